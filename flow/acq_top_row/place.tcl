# REVISION CELLS
# The die's centre lies inside the partition row, and global placement left
# tie cells there, out of reach of the pairing that follows it. The pairs
# start fixed in the band beside the TAP and the ring node, at the middle
# channel, held there through global placement alone, and the pairing then
# sets each down on free sites near there.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
lassign [master_size $partition] part_width part_height
set start_x [expr {[$core xMin] + round((2 * $part_width + 1.5 * $partition_channel - 40.0) / 0.48) * 480}]
set start_y [expr {[$core yMin] + 20 * round($row_height * $dbu)}]
set offset 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[string match *u_revision*u_tie_* [$inst getName]]} {
    $inst setLocation [expr {$start_x + $offset}] $start_y
    $inst setPlacementStatus FIRM
    set offset [expr {$offset + 4800}]
  }
}

# UNIT REGIONS
# The sorter, its read-out registers and the broadcast source stand at the
# middle channel, halfway between the clusters, so that the read-out from
# either outer partition stays short (design review J3). The report buffer's
# entries and the sorter's logic stand there too: at the east end the entries
# put 337 more wires over the east inner SRAM, where cluster B's wires pass,
# and the first global route overflowed there. The report port's registers
# stand at the band's east end beside the ports, a register transfer of one
# word from the entries. The ring node, the TAP and the test control stand
# west of the middle, since more of the traffic leaves it eastwards, and the
# stream's skid buffer at the west end. The regions guide global placement
# alone: repair puts the buffers that it adds into the region of their
# driver, which stranded a scan enable tree at a region's edge.
proc unit_region {name box patterns} {
  global block dbu
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[regexp "^$pattern" [$inst getName]]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    error "region $name holds no cell"
  }
  puts "Region $name: $count cells in $box"
}

set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_east [expr {double([$core xMax]) / $dbu}]
set band_top [expr {double([$core yMax]) / $dbu - $part_height - $partition_channel / 2.0}]
set middle [expr {$core_x + 2 * $part_width + 1.5 * $partition_channel}]
set pin_rows 20.0
unit_region source [list [expr {$middle - $source_reach}] [expr {$core_y + $pin_rows}] \
  [expr {$middle + $source_reach}] $band_top] {{u_bcast\.data_} {u_peak\.(?!rpt_|word_index)}}
unit_region test [list [expr {$middle - $test_reach}] [expr {$core_y + $pin_rows}] \
  [expr {$middle - $source_reach / 3.0}] $band_top] {{u_ring\.} {u_tap\.} {u_test\.}}
unit_region report [list [expr {$core_east - $report_width}] [expr {$core_y + $pin_rows}] \
  [expr {$core_east - $pin_rows}] $band_top] {{u_peak\.(rpt_|word_index)}}
unit_region skid [list [expr {$core_x + $pin_rows}] [expr {$core_y + $pin_rows}] \
  [expr {$core_x + $skid_width}] $band_top] {{u_smp_in\.}}

# Each SRAM's 32 capture registers, its BIST controller and its wrapper's
# cells stand in the rows north of it.
foreach name [macros_of [lindex $srams 0]] {
  regexp {u_sram([0-9]+)} $name -> index
  set box [[$block findInst $name] getBBox]
  set bits {}
  for {set bit [expr {32 * $index}]} {$bit < 32 * ($index + 1)} {incr bit} {
    lappend bits $bit
  }
  set bits [join $bits |]
  unit_region capture$index [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMax]) / $dbu + $sram_halo}] \
    [expr {double([$box xMax]) / $dbu}] $band_top] [list "u_smp_buf\\.capture\\\\?\\\[($bits)\\\\?\\\]" \
    "u_bist\\.sram\\\\?\\\[$index\\\\?\\\]\\." "u_smp_buf\\.u_sram$index\\.(?!u_macro)"]
}

# REGIONS AND FIXED CELLS AFTER GLOBAL PLACEMENT
rename global_placement global_placement_of_tool
proc global_placement {args} {
  global_placement_of_tool {*}$args
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[string match *u_revision*u_tie_* [$inst getName]]} {
      $inst setPlacementStatus PLACED
    }
  }
  foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
  }
  foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
  }
}
