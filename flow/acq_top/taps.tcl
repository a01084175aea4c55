# SUPPLY TAPS
# The grid makes a pin at both ends of every TopMetal2 strap. Each rail keeps
# three on the west edge and three on the east, on the straps nearest to a
# sixth, a half and five sixths of the die height.
set block [ord::get_db_block]
set die [$block getDieArea]

foreach net_name {VDD VSS} {
  set term [$block findBTerm $net_name]
  set ends [dict create west {} east {}]
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set side [expr {[$box xMin] == [$die xMin] ? "west" : "east"}]
      dict lappend ends $side [list [expr {([$box yMin] + [$box yMax]) / 2}] \
        [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach pin [$term getBPins] {
    odb::dbBPin_destroy $pin
  }
  foreach side {west east} {
    set candidates [dict get $ends $side]
    if {[llength $candidates] < $supply_taps_per_edge} {
      error "$net_name has [llength $candidates] strap ends on the $side edge"
    }
    foreach share {0.1667 0.5 0.8333} {
      set aim [expr {[$die yMin] + $share * [$die dy]}]
      set nearest [lindex [lsort -real -index 0 [lmap candidate $candidates {
        list [expr {abs([lindex $candidate 0] - $aim)}] {*}[lrange $candidate 1 end]
      }]] 0]
      lassign $nearest distance layer x1 y1 x2 y2
      set pin [odb::dbBPin_create $term]
      odb::dbBox_create $pin $layer $x1 $y1 $x2 $y2
      $pin setPlacementStatus FIRM
      puts [format "Supply tap %s %s at y %.1f um" $net_name $side [expr {($y1 + $y2) / 2.0 / [[ord::get_db_tech] getDbUnitsPerMicron]}]]
    }
  }
}
