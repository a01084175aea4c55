# One row of partitions along the north edge, turned MX, R180, MX, R180 from
# the west, so that their pin clusters meet in pairs at the first and third
# channels. The band of top logic runs along the south edge.
proc core_size {cell_area} {
  global partition partition_channel strip_width slot_height core_margin row_height band_height
  lassign [master_size $partition] part_width part_height
  set width [expr {4 * $part_width + 3 * $partition_channel + $strip_width}]
  set core_y [expr {ceil($core_margin / $row_height) * $row_height}]
  set height [expr {floor(($slot_height - 2 * $core_y) / $row_height) * $row_height}]
  set band_height [expr {$height - $part_height}]
  return [list [expr {ceil($width / 0.48) * 0.48}] $height]
}

# Sample buffer x ranges, from the west core edge (specification, release 1.5)
set buffer_slots {0.0 1467.84 2624.16 3732.00}

proc macro_plan {core_x core_y width height} {
  global partition partition_channel buffer_master buffer_slots
  lassign [master_size $partition] part_width part_height
  set north_y [expr {$core_y + $height - $part_height}]
  set plan {}
  set orients {u_part0 MX u_part1 R180 u_part2 MX u_part3 R180}
  foreach name [macros_of $partition] {
    if {![dict exists $orients $name]} {
      error "partition $name has no place"
    }
    set index [string range $name end end]
    set x [expr {$core_x + $index * ($part_width + $partition_channel)}]
    lappend plan [list $name $x $north_y [dict get $orients $name] $part_width $part_height]
  }

  # The SRAMs stand against the band's south edge with their pins facing north.
  lassign [master_size $buffer_master] sram_width sram_height
  foreach name [macros_of $buffer_master] offset $buffer_slots {
    if {$name eq "" || $offset eq ""} {
      error "sample buffer SRAMs and slots differ: [macros_of $buffer_master]"
    }
    lappend plan [list $name [expr {$core_x + $offset}] $core_y MX $sram_width $sram_height]
  }
  return $plan
}
