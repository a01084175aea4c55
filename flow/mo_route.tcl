source flow/config.tcl
source flow/corners.tcl

read_corner_libraries $timing_corners
read_db $build/mo_patch.odb
read_constraints_after_tree $::env(SDC)

set block [ord::get_db_block]
set cell_count [llength [$block getInsts]]

# GLOBAL ROUTE OF THE CHANGED NETS
# The patch was made in a session of its own, so each changed net loses its
# wires and has its pins taken off and put back, which marks it for the
# incremental route. Metal5 gets no room, so that the new routes keep to
# Metal4 and below and an antenna on them can still be cured by a jump up.
set handle [open $build/mo_touched.txt]
set names [split [string trim [read $handle]] "\n"]
close $handle
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 1.0
global_route -start_incremental
set rerouted 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "touched net $name is not in the patched layout"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  # Spare cells and tie nets are dont_touch, which also bars taking a pin off.
  set marked {}
  foreach object [concat [list $net] [lmap iterm [$net getITerms] {$iterm getInst}]] {
    if {[$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend marked $object
    }
  }
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  foreach object $marked {
    $object setDoNotTouch 1
  }
  incr rerouted
}
global_route -end_incremental
set_global_routing_layer_adjustment Metal5 0.15
estimate_parasitics -global_routing
puts "Nets routed again: $rerouted"
report_stage mo_grt

# DETAILED ROUTE
# Wires already in the design stay unless they must make way. The detailed
# router leaves the guides' layers on long nets, so blockages fill the free
# Metal5 round the changed nets while they are routed, clear of every shape
# already there. They go before any antenna is cured, by bridges to a higher
# layer only, since a diode is a cell.
set blockages {}
set handle [open $build/mo_blockages.txt]
foreach line [split [string trim [read $handle]] "\n"] {
  lassign $line layer x1 y1 x2 y2
  lappend blockages [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2]
}
close $handle
puts "Routing blockages: [llength $blockages]"
set route_options [list -output_drc $build/reports/mo_route_drc.rpt -bottom_routing_layer Metal1 \
  -top_routing_layer Metal5 -verbose 1]
detailed_route {*}$route_options
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}
set antennas [check_antennas -report_file $build/reports/mo_route_antennas.txt]
for {set round 0} {$antennas > 0 && $round < 3} {incr round} {
  repair_antennas -jumper_only
  detailed_route {*}$route_options
  set antennas [check_antennas -report_file $build/reports/mo_route_antennas.txt]
}
set violations [detailed_route_num_drvs]
if {[llength [$block getInsts]] != $cell_count} {
  error "routing changed the cell count from $cell_count to [llength [$block getInsts]]"
}

# REPORTS
estimate_parasitics -global_routing
report_stage mo_route
set handle [open $build/reports/mo_route_summary.txt w]
puts $handle "nets_touched $rerouted"
puts $handle "router_violations $violations"
puts $handle "antenna_violations $antennas"
close $handle
write_db $build/mo_route.odb
