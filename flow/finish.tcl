source flow/config.tcl
source flow/corners.tcl

read_corner_libraries $timing_corners
# A level with a step after routing (RECOVERED) starts from its database.
read_db $build/[expr {[info exists ::env(RECOVERED)] ? "recover" : "route"}].odb
read_constraints_after_tree $::env(SDC)
stage_hook finish

# FILL
# Plain fill cells only, because the kit's decap cells break rule M1.b.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
report_utilization $build/reports/final_utilization.txt
filler_placement $fill_cells
global_connect
check_placement

# CHECKS
set antennas [check_antennas -report_file $build/reports/final_antennas.txt]

# OUTPUTS
# Written ahead of extraction, which drops the router's patches.
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells $fill_cells $build/final.v

# PARASITICS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
read_spef $build/final.spef
report_stage final
set handle [open $build/reports/final_summary.txt w]
puts $handle "antenna_violations $antennas"
close $handle
