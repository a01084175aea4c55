# ROOT CLOCK GATES
# The root gates are the clock gates on the clk port's net. They are moved to
# the centre of the four partition clock pins, so that the five branches after
# them stay short and alike and the trunk from the west edge takes most of the
# insertion delay.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set root_gates {}
foreach term [[$block findNet clk] getITerms] {
  if {[[[$term getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
    lappend root_gates [$term getInst]
  }
}
if {[llength $root_gates] != 5} {
  error "found [llength $root_gates] root clock gates on clk"
}

set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition} {
    set box [[$inst findITerm clk] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }
}
set centre_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
set centre_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]

set offset [expr {-2.0 * $dbu * 8}]
foreach inst $root_gates {
  $inst setLocation [expr {round($centre_x + $offset)}] [expr {round($centre_y)}]
  set offset [expr {$offset + 8.0 * $dbu}]
  puts [format "Root gate %s at %.1f %.1f um" [$inst getName] [expr {$centre_x / $dbu}] [expr {$centre_y / $dbu}]]
}
detailed_placement
