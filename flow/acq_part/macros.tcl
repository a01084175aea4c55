set bank_master RM_IHPSG13_1P_256x32_c2_bm_bist
set diff_master RM_IHPSG13_1P_512x64_c2_bm_bist

# The four banks form a 2x2 block in the south-west corner, away from the pins.
# The lower row is mirrored so that both rows face the channel between them,
# which opens east towards the matched filter. A second channel between the
# columns opens it to the north too, because one mouth alone could not carry
# the wires of the logic that fills it. The 512x64 lies along the north
# edge at the west end with its pins facing south, where the differential unit
# sits, and leaves the east end of that edge to the pin cluster.
proc macro_plan {core_x core_y width height} {
  global bank_master diff_master bank_channel bank_gap
  lassign [master_size $bank_master] bank_width bank_height
  lassign [master_size $diff_master] diff_width diff_height
  set plan {}
  set slots [list \
    [list $core_x $core_y MX] \
    [list [expr {$core_x + $bank_width + $bank_gap}] $core_y MX] \
    [list $core_x [expr {$core_y + $bank_height + $bank_channel}] R0] \
    [list [expr {$core_x + $bank_width + $bank_gap}] [expr {$core_y + $bank_height + $bank_channel}] R0]]
  foreach name [macros_of $bank_master] slot $slots {
    if {$name eq ""} {
      continue
    }
    if {$slot eq ""} {
      error "more banks than slots: $name"
    }
    lappend plan [list $name {*}$slot $bank_width $bank_height]
  }
  foreach name [macros_of $diff_master] {
    lappend plan [list $name $core_x [expr {$core_y + $height - $diff_height}] R0 $diff_width $diff_height]
  }
  return $plan
}

# A square core whose free part holds the cells at the target utilization.
# The macros stay at the same corners whatever the size, so a few rounds settle it.
proc core_size {cell_area} {
  global utilization sram_halo pin_pitch pin_corner_gap diff_master site row_height
  set least [expr {[llength [get_ports *]] * $pin_pitch + $pin_corner_gap}]
  if {[llength [macros_of $diff_master]] > 0} {
    set least [expr {$least + [lindex [master_size $diff_master] 0] + $sram_halo}]
  }
  set side [expr {max($least, sqrt($cell_area / $utilization))}]
  for {set round 0} {$round < 20} {incr round} {
    set boxes {}
    set core [list 0 0 $side $side]
    foreach macro [macro_plan 0 0 $side $side] {
      lassign $macro name x y orient macro_width macro_height
      lappend boxes [clip_box [list [expr {$x - $sram_halo}] [expr {$y - $sram_halo}] \
        [expr {$x + $macro_width + $sram_halo}] [expr {$y + $macro_height + $sram_halo}]] $core]
    }
    set side [expr {max($least, sqrt([union_area $boxes] + $cell_area / $utilization))}]
  }
  set width [expr {ceil($side / 0.48) * 0.48}]
  set height [expr {ceil($side / $row_height) * $row_height}]
  return [list $width $height]
}
