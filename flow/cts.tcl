source flow/config.tcl
source flow/corners.tcl

read_corner_libraries $timing_corners
read_db $build/place.odb
read_constraints $::env(SDC)
stage_hook common
stage_hook cts

# PORT BUFFERS
# Sign-off wants a buffer between every switching port and the logic.
buffer_ports -inputs -outputs
detailed_placement

# CLOCK TREE
# The kit's fanout limit of 8 holds on clock nets too, so no cluster of sinks
# may be larger.
set cluster_size 8
set tree_skew 0.1
set tree_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
foreach settings [level_settings cts.tcl] {
  source $settings
}
estimate_parasitics -placement
if {[info exists spare_prefix]} {
  source flow/spares.tcl
  spare_flops_touchable 1
}
clock_tree_synthesis -sink_clustering_size $cluster_size -max_skew $tree_skew -buf_list $tree_buffers \
  -root_buf sg13g2_buf_16
if {[info exists spare_prefix]} {
  spare_flops_touchable 0
}
report_cts -out_file $build/reports/cts_tree.txt
if {[info exists clock_gate_cell]} {
  source flow/clock_gates.tcl
  buffer_gated_nets [lindex $tree_buffers 0]
}

# CONSTRAINTS ON THE TREE
read_constraints_after_tree $::env(SDC)
estimate_parasitics -placement
foreach settings [level_settings tree.tcl] {
  source $settings
}
report_stage cts_tree

# REPAIR
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $setup_margin -skip_cell_moves
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement
estimate_parasitics -placement

# REPORTS
report_stage cts
report_utilization $build/reports/cts_utilization.txt
write_db $build/cts.odb
write_def $build/cts.def
