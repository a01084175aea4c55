source flow/config.tcl
source flow/corners.tcl

read_corner_libraries $timing_corners
read_db $build/cts.odb
read_constraints_after_tree $::env(SDC)
stage_hook grt

# LAYER CAPACITY
# Crowding on Metal2 slows detailed routing most, so the lower layers keep
# more of their tracks free than the upper ones.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
foreach settings [level_settings grt.tcl] {
  source $settings
}

# GLOBAL ROUTE
global_route -congestion_report_file $build/reports/grt_congestion.rpt
estimate_parasitics -global_routing
report_stage grt_route

# REPAIR ON THE ROUTES
# Limits and setup keep a margin for what detailed routing adds.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin $setup_margin -skip_cell_moves
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells

# The repairs moved and added cells, so their nets are routed again.
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# ANTENNAS
repair_antennas sg13g2_antennanp -ratio_margin 10
check_antennas -report_file $build/reports/grt_antennas.txt
check_placement

# REPORTS
report_stage grt
report_utilization $build/reports/grt_utilization.txt
write_guides $build/grt.guide
write_db $build/grt.odb
write_def $build/grt.def
