source flow/config.tcl

read_libraries $corner
read_db $build/scan.odb

# SUPPLY CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
if {[llength $supply_pin_layers] > 0} {
  define_pdn_grid -name core -pins $supply_pin_layers
} else {
  define_pdn_grid -name core
}
add_pdn_stripe -grid core -layer Metal1 -followpins -width $rail_width
add_pdn_stripe -grid core -layer TopMetal1 -width $top_metal1_width -pitch $top_metal1_pitch \
  -offset [expr {$top_metal1_pitch / 2.0}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM GRID
# The SRAMs' supply pins run upright on Metal4, so Metal5 straps cross them
# and carry the supply up to the TopMetal1 straps.
define_pdn_grid -macro -name sram -cells {RM_IHPSG13_.*} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
  -offset [expr {$sram_strap_pitch / 4.0}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

if {[file exists flow/$level/pdn.tcl]} {
  source flow/$level/pdn.tcl
}
pdngen
if {[file exists flow/$level/taps.tcl]} {
  source flow/$level/taps.tcl
}

# CHECKS
file mkdir $build/reports
check_power_grid -net VDD -error_file $build/reports/pdn_vdd.txt
check_power_grid -net VSS -error_file $build/reports/pdn_vss.txt
write_db $build/pdn.odb
