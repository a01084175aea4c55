source flow/config.tcl
source flow/corners.tcl

read_corner_libraries $timing_corners
read_db $build/grt.odb
read_constraints_after_tree $::env(SDC)
read_guides $build/grt.guide
stage_hook route

# DETAILED ROUTE
# Antenna violations are cured by the router's own passes and then by diodes
# on the routed nets, each followed by another route of what changed.
detailed_route -output_drc $build/reports/route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
  -verbose 1
set antennas [check_antennas -report_file $build/reports/route_antennas.txt]
for {set round 0} {$antennas > 0 && $round < 3} {incr round} {
  repair_antennas sg13g2_antennanp -ratio_margin 10
  detailed_placement
  detailed_route -output_drc $build/reports/route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
    -verbose 1
  set antennas [check_antennas -report_file $build/reports/route_antennas.txt]
}
set violations [detailed_route_num_drvs]

# REPORTS
estimate_parasitics -global_routing
report_stage route
set handle [open $build/reports/route_summary.txt w]
puts $handle "router_violations $violations"
puts $handle "antenna_violations $antennas"
close $handle
write_db $build/route.odb
write_def $build/route.def
