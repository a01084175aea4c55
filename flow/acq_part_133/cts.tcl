# PIN BUFFERS
# Stitching by location can start a chain far from its scan input, and the
# top then drives that whole wire through the pin (102 fF on scan_in[0] at
# 8 ns). Such a pin gets a buffer of its own beside it.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set limit [expr {round($pin_buffer_distance * $dbu)}]
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {![string match {scan_in\[*\]} $port]} {
    continue
  }
  set net [$bterm getNet]
  set pin [$bterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set nearest {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest eq "" || $nearest <= $limit} {
    continue
  }
  set name [regsub -all {[\[\]]} $port _]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $pin_buffer_cell] pin_buffer_$name]
  set loads [odb::dbNet_create $block pin_buffer_net_$name]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $loads
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $loads
  set core [$block getCoreArea]
  $buffer setLocation [expr {min(max($pin_x, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}] \
    [expr {min(max($pin_y, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setPlacementStatus PLACED
  puts [format "Pin buffer on %s, first cell was %.0f um away" $port [expr {double($nearest) / $dbu}]]
}
detailed_placement
