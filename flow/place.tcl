source flow/config.tcl

read_libraries $corner
read_db $build/pdn.odb
read_constraints $::env(SDC)
foreach settings [level_settings place.tcl] {
  source $settings
}

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density
if {[info exists spare_prefix]} {
  source flow/spares.tcl
  pair_revision_cells
}

# SCAN CHAINS
# Stitched by location once the flops have their global places.
source flow/scan_stitch.tcl

# REPAIR
# The scan enable reaches every flop, so it gets its buffer tree here.
estimate_parasitics -placement
repair_design
repair_timing -setup

# DETAILED PLACEMENT
detailed_placement
check_placement
estimate_parasitics -placement

# REPORTS
file mkdir $build/reports
report_utilization $build/reports/place_utilization.txt
report_design_area
set handle [open $build/reports/place_timing.txt w]
puts $handle [format "setup_wns_ns %.3f" [expr {min(0.0, [worst_slack -max])}]]
puts $handle [format "setup_tns_ns %.3f" [total_negative_slack -max]]
puts $handle [format "setup_worst_slack_ns %.3f" [worst_slack -max]]
puts $handle [format "hold_worst_slack_ns %.3f" [worst_slack -min]]
close $handle
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew capacitance fanout} -digits 3 \
  > $build/reports/place_setup.txt
report_checks -path_delay max -group_path_count 200 -sort_by_slack -format end -digits 3 \
  > $build/reports/place_setup_ends.txt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 3 > $build/reports/place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/place_electrical.txt

write_db $build/place.odb
write_def $build/place.def
write_verilog $build/place.v
