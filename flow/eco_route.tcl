source flow/config.tcl
source flow/corners.tcl

read_corner_libraries $timing_corners
read_db $build/eco_place.odb
read_constraints_after_tree $::env(SDC)

set block [ord::get_db_block]
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Cells that exist now, so that those added later can be told apart
proc cells_now {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells $inst 1
  }
  return $cells
}

# Legal sites for the cells added since, with every other cell locked
proc place_added {before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $before $inst] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

# GLOBAL ROUTE OF THE CHANGED NETS
# The patch was made in a session of its own, so each changed net loses its
# wires and has its pins taken off and put back, which marks it for the
# incremental route.
set handle [open $build/eco_touched.txt]
set names [split [string trim [read $handle]] "\n"]
close $handle
global_route -start_incremental
set rerouted 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  incr rerouted
}
global_route -end_incremental
estimate_parasitics -global_routing
puts "Nets routed again: $rerouted"
report_stage eco_grt

# REPAIR
# The start met setup and hold everywhere, so only endpoints that the change
# made negative are repaired, without margin. Their new cells are placed with
# every other cell locked and routed in a second incremental round.
set setup_worst [worst_slack -max]
set hold_worst [worst_slack -min]
set repair_cells 0
if {$setup_worst < 0 || $hold_worst < 0} {
  set before [cells_now]
  global_route -start_incremental
  if {$setup_worst < 0} {
    repair_timing -setup -setup_margin 0 -skip_cell_moves
  }
  if {$hold_worst < 0} {
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin 0
    set_dont_use $hold_cells
  }
  place_added $before
  global_route -end_incremental
  estimate_parasitics -global_routing
  set repair_cells [expr {[llength [$block getInsts]] - [dict size $before]}]
  report_stage eco_repair
}
puts [format "Setup %.3f ns, hold %.3f ns before repair, %d cells added by it" $setup_worst $hold_worst $repair_cells]
write_db $build/eco_grt.odb

# DETAILED ROUTE
# Wires already in the design stay unless they must make way. Only the new
# diodes may move when they are legalized.
detailed_route -output_drc $build/reports/eco_route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
  -verbose 1
set antennas [check_antennas -report_file $build/reports/eco_route_antennas.txt]
for {set round 0} {$antennas > 0 && $round < 3} {incr round} {
  set before [cells_now]
  repair_antennas sg13g2_antennanp -ratio_margin 10
  place_added $before
  detailed_route -output_drc $build/reports/eco_route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5 \
    -verbose 1
  set antennas [check_antennas -report_file $build/reports/eco_route_antennas.txt]
}
set violations [detailed_route_num_drvs]

# REPORTS
estimate_parasitics -global_routing
report_stage eco_route
set handle [open $build/reports/eco_route_summary.txt w]
puts $handle "nets_rerouted $rerouted"
puts $handle [format "setup_before_repair_ns %.3f" $setup_worst]
puts $handle [format "hold_before_repair_ns %.3f" $hold_worst]
puts $handle "repair_cells $repair_cells"
puts $handle "router_violations $violations"
puts $handle "antenna_violations $antennas"
close $handle
write_db $build/eco_route.odb
