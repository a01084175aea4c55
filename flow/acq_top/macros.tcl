set buffer_master RM_IHPSG13_1P_256x32_c2_bm_bist

# Two rows of partitions with the band of top logic between them and the east
# strip beside them. The partitions are turned so that the pin cluster of each
# (north-east corner when upright) faces the band next to the channel between
# its row's two partitions.
proc core_size {cell_area} {
  global partition partition_channel band_height strip_width site row_height
  lassign [master_size $partition] part_width part_height
  set width [expr {2 * $part_width + $partition_channel + $strip_width}]
  set height [expr {2 * $part_height + $band_height}]
  return [list [expr {ceil($width / 0.48) * 0.48}] [expr {ceil($height / $row_height) * $row_height}]]
}

proc macro_plan {core_x core_y width height} {
  global partition partition_channel band_height buffer_master sram_channel sram_gap
  lassign [master_size $partition] part_width part_height
  set east_x [expr {$core_x + $part_width + $partition_channel}]
  set north_y [expr {$core_y + $height - $part_height}]
  set slots [dict create \
    u_part0 [list $core_x $core_y R0] \
    u_part1 [list $east_x $core_y MY] \
    u_part2 [list $core_x $north_y MX] \
    u_part3 [list $east_x $north_y R180]]
  set plan {}
  foreach name [macros_of $partition] {
    if {![dict exists $slots $name]} {
      error "partition $name has no place"
    }
    lappend plan [list $name {*}[dict get $slots $name] $part_width $part_height]
  }

  # The sample buffer is a 2x2 block at the band's west end, both rows facing
  # the channel between them, which the sample stream enters from the west.
  lassign [master_size $buffer_master] sram_width sram_height
  set band_y [expr {$core_y + $part_height}]
  set band_top [expr {$north_y}]
  set lower_y [expr {($band_y + $band_top - 2 * $sram_height - $sram_channel) / 2.0}]
  set lower_y [expr {round($lower_y / 0.005) * 0.005}]
  set upper_y [expr {$lower_y + $sram_height + $sram_channel}]
  set slots [list \
    [list $core_x $lower_y MX] \
    [list [expr {$core_x + $sram_width + $sram_gap}] $lower_y MX] \
    [list $core_x $upper_y R0] \
    [list [expr {$core_x + $sram_width + $sram_gap}] $upper_y R0]]
  foreach name [macros_of $buffer_master] slot $slots {
    if {$name eq ""} {
      continue
    }
    if {$slot eq ""} {
      error "more sample buffer SRAMs than slots: $name"
    }
    lappend plan [list $name {*}$slot $sram_width $sram_height]
  }
  return $plan
}

# A derivative top's outline and macro places replace these
foreach settings [level_settings macros.tcl] {
  if {$settings ne "flow/acq_top/macros.tcl"} {
    source $settings
  }
}
