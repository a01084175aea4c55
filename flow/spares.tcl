# SPARE GROUPS
# Each group fills two rows: the flops on the lower row, the gates on the
# upper one, and tie cells after them. Every input of the group is held by one
# of its own tie cells, so that a metal change can free it without touching
# another group.
set spare_lower_row {
  flop0 sg13g2_sdfrbp_1
  flop1 sg13g2_sdfrbp_1
}
set spare_upper_row {
  nand0 sg13g2_nand2_1
  nand1 sg13g2_nand2_1
  nor0 sg13g2_nor2_1
  nor1 sg13g2_nor2_1
  inv0 sg13g2_inv_2
  inv1 sg13g2_inv_2
  mux sg13g2_mux2_1
  xor sg13g2_xor2_1
  aoi sg13g2_a21oi_1
  oai sg13g2_o21ai_1
  buf sg13g2_buf_2
  delay sg13g2_dlygate4sd3_1
}
set spare_tie_low sg13g2_tielo
set spare_tie_high sg13g2_tiehi
set spare_tie_fanout 8              ;# the kit's fanout limit

proc spare_input_count {} {
  global spare_lower_row spare_upper_row
  set count 0
  foreach {name master} [concat $spare_lower_row $spare_upper_row] {
    foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
        incr count
      }
    }
  }
  return $count
}

# Lower-row cells, then upper-row cells, each as name master, with the tie
# cells shared out so that the two rows come out about equally long
proc spare_rows {} {
  global spare_lower_row spare_upper_row spare_tie_low spare_tie_high spare_tie_fanout
  set ties [expr {int(ceil(double([spare_input_count]) / $spare_tie_fanout))}]
  set lower $spare_lower_row
  set upper $spare_upper_row
  for {set index 0} {$index < $ties} {incr index} {
    set cell [list tie$index $spare_tie_low]
    if {[spare_row_width $lower] <= [spare_row_width $upper]} {
      lappend lower {*}$cell
    } else {
      lappend upper {*}$cell
    }
  }
  lappend upper tiehi $spare_tie_high
  return [list $lower $upper]
}

proc spare_row_width {cells} {
  set width 0.0
  foreach {name master} $cells {
    set width [expr {$width + [lindex [master_size $master] 0]}]
  }
  return $width
}

proc spare_group_size {} {
  global row_height
  lassign [spare_rows] lower upper
  return [list [expr {max([spare_row_width $lower], [spare_row_width $upper])}] [expr {2 * $row_height}]]
}

proc spare_group_area {} {
  set area 0.0
  foreach row [spare_rows] {
    foreach {name master} $row {
      lassign [master_size $master] width height
      set area [expr {$area + $width * $height}]
    }
  }
  return $area
}

# SITES
# A regular grid over the core, from the level's pitch (spare_pitch_y where
# the rows are spaced otherwise) and phase. A group
# stands at a grid point only if its box keeps clear of every macro's halo,
# the level's own keep-outs and the rows along the core's edges, where the
# pins come in. Points that fail are left empty, never moved.
proc spare_sites {core_x core_y width height} {
  global spare_pitch spare_pitch_y spare_edge_clearance row_height
  set pitch_y [expr {[info exists spare_pitch_y] ? $spare_pitch_y : $spare_pitch}]
  lassign [spare_group_size] group_width group_height
  lassign [spare_phase $width $height] phase_x phase_y
  set blocked {}
  foreach macro [macro_plan $core_x $core_y $width $height] {
    lassign $macro name x y orient macro_width macro_height
    set halo [macro_halo [lindex [macro_master $name] 0]]
    lappend blocked [list [expr {$x - $halo}] [expr {$y - $halo}] \
      [expr {$x + $macro_width + $halo}] [expr {$y + $macro_height + $halo}]]
  }
  lappend blocked {*}[spare_keepouts $core_x $core_y $width $height]
  set sites {}
  for {set grid_y $phase_y} {$grid_y < $height} {set grid_y [expr {$grid_y + $pitch_y}]} {
    for {set grid_x $phase_x} {$grid_x < $width} {set grid_x [expr {$grid_x + $spare_pitch}]} {
      set x [expr {$core_x + round(($grid_x - $group_width / 2.0) / 0.48) * 0.48}]
      set y [expr {$core_y + round(($grid_y - $group_height / 2.0) / $row_height) * $row_height}]
      set box [list $x $y [expr {$x + $group_width}] [expr {$y + $group_height}]]
      if {$x < $core_x + $spare_edge_clearance || $y < $core_y + $spare_edge_clearance ||
          [lindex $box 2] > $core_x + $width - $spare_edge_clearance ||
          [lindex $box 3] > $core_y + $height - $spare_edge_clearance} {
        continue
      }
      set clear 1
      foreach other $blocked {
        lassign $other x1 y1 x2 y2
        if {[lindex $box 0] < $x2 && $x1 < [lindex $box 2] && [lindex $box 1] < $y2 && $y1 < [lindex $box 3]} {
          set clear 0
          break
        }
      }
      if {$clear} {
        lappend sites [list $x $y]
      }
    }
  }
  return $sites
}

proc macro_master {name} {
  set inst [[ord::get_db_block] findInst $name]
  return [[$inst getMaster] getName]
}

# The spare area and the outline depend on each other, so the group count is
# settled over a few rounds of the level's own sizing.
proc spare_outline {cell_area} {
  global core_margin row_height
  set count 0
  set area [spare_group_area]
  for {set round 0} {$round < 10} {incr round} {
    lassign [core_size [expr {$cell_area + $count * $area}]] width height
    set core_x [expr {ceil($core_margin / 0.48) * 0.48}]
    set core_y [expr {ceil($core_margin / $row_height) * $row_height}]
    set found [llength [spare_sites $core_x $core_y $width $height]]
    if {$found == $count} {
      return [list $count [expr {$cell_area + $count * $area}]]
    }
    set count $found
  }
  error "spare group count does not settle: $count"
}

# PLACEMENT OF THE GROUPS
# Fixed before global placement, so that the logic flows round them, and
# marked dont_touch so that no repair, recovery or buffering changes them.
proc row_orient_at {y_dbu} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y_dbu} {
      return [$row getOrient]
    }
  }
  error "no row at [expr {$y_dbu / 1000.0}] um for a spare group"
}

proc place_spare_groups {file} {
  global spare_prefix spare_tie_fanout
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_x [expr {double([$core xMin]) / $dbu}]
  set core_y [expr {double([$core yMin]) / $dbu}]
  set sites [spare_sites $core_x $core_y [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
  set handle [open $file w]
  puts $handle "group,x_um,y_um,instance,master"
  set group 0
  foreach site $sites {
    lassign $site x y
    set name [format "%sg%02d" $spare_prefix $group]
    set inputs {}
    set ties {}
    set members {}
    set row_y [expr {round($y * $dbu)}]
    foreach row [spare_rows] {
      set orient [row_orient_at $row_y]
      set cell_x [expr {round($x * $dbu)}]
      foreach {suffix master} $row {
        set inst [odb::dbInst_create $block [$db findMaster $master] ${name}_$suffix]
        $inst setOrient $orient
        $inst setLocation $cell_x $row_y
        $inst setPlacementStatus FIRM
        lappend members $inst
        puts $handle [format "%d,%.2f,%.2f,%s,%s" $group [expr {$cell_x / double($dbu)}] \
          [expr {$row_y / double($dbu)}] ${name}_$suffix $master]
        set cell_x [expr {$cell_x + [[$inst getMaster] getWidth]}]
        if {[string match tie* $suffix]} {
          if {$suffix ne "tiehi"} {
            lappend ties $inst
          }
          continue
        }
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
            lappend inputs $iterm
          }
        }
      }
      set row_y [expr {$row_y + [[[lindex [$block getRows] 0] getSite] getHeight]}]
    }

    # Every input low: data, scan enable, clock, and the flops' reset asserted
    set index 0
    foreach tie $ties {
      set net [odb::dbNet_create $block [string map {_tie _low} [$tie getName]]]
      [$tie findITerm L_LO] connect $net
      foreach iterm [lrange $inputs $index [expr {$index + $spare_tie_fanout - 1}]] {
        $iterm connect $net
      }
      $net setDoNotTouch 1
      incr index $spare_tie_fanout
    }
    if {$index < [llength $inputs]} {
      error "group $name has [llength $inputs] inputs for [llength $ties] tie cells"
    }
    foreach inst $members {
      $inst setDoNotTouch 1
    }
    incr group
  }
  close $handle
  puts "Spare groups $group of [spare_group_area] um2, [format %.0f [expr {$group * [spare_group_area]}]] um2 in all"
  return $group
}

# The tree builder stops on a dont_touch flop, so the spare flops are released
# around it and marked again after.
proc spare_flops_touchable {touchable} {
  global spare_prefix
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ${spare_prefix}* [$inst getName]] && [string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch [expr {!$touchable}]
    }
  }
}

# REVISION CELLS
# Global placement puts the tie cell that carries a revision bit next to its
# register and the open one anywhere. Each pair is then set down as one unit,
# on free sites of the row nearest the used cell, and fixed there before
# repair and legalization, because repair merges tie cells that drive the same
# constant and legalization would part the two.
proc revision_pairs {} {
  set pairs {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match *revision*u_tie_high $name]} {
      set other [[ord::get_db_block] findInst [regsub {u_tie_high$} $name u_tie_low]]
      if {$other eq "NULL"} {
        error "revision cell $name has no partner"
      }
      lappend pairs [list $inst $other]
    }
  }
  return $pairs
}

proc boxes_overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

proc revision_pair_place {x y width taken} {
  set block [ord::get_db_block]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set reach [expr {100 * $site}]
  set near [list [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] [expr {$y + $reach}]]
  set obstacles {}
  foreach box $taken {
    if {[boxes_overlap $box $near]} {
      lappend obstacles $box
    }
  }
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && [boxes_overlap $box $near]} {
      lappend obstacles $box
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  # Candidates by distance from the used cell's place, nearest first
  set candidates {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {abs([$box yMin] - $y) > $reach || [$box xMax] < $x - $reach || [$box xMin] > $x + $reach} {
      continue
    }
    for {set shift -100} {$shift <= 100} {incr shift} {
      set left [expr {[$box xMin] + (($x - [$box xMin]) / $site + $shift) * $site}]
      if {$left < [$box xMin] || $left + $width > [$box xMax]} {
        continue
      }
      lappend candidates [list [expr {abs($left - $x) + abs([$box yMin] - $y)}] $left [$box yMin] [$box yMax] \
        [$row getOrient]]
    }
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate cost left bottom top orient
    set box [list $left $bottom [expr {$left + $width}] $top]
    set free 1
    foreach other $obstacles {
      if {[boxes_overlap $box $other]} {
        set free 0
        break
      }
    }
    if {$free} {
      return [list $left $bottom $orient $box]
    }
  }
  error "no free sites for a revision pair near [expr {$x / 1000.0}] [expr {$y / 1000.0}] um"
}

proc pair_revision_cells {} {
  set pairs [revision_pairs]
  set taken {}
  foreach pair $pairs {
    lassign $pair high low
    set used $high
    set open $low
    if {[[$low findITerm L_LO] getNet] ne "NULL"} {
      set used $low
      set open $high
    }
    lassign [$used getLocation] x y
    set width [expr {[[$used getMaster] getWidth] + [[$open getMaster] getWidth]}]
    lassign [revision_pair_place $x $y $width $taken] left bottom orient box
    lappend taken $box
    foreach inst [list $used $open] {
      $inst setOrient $orient
      $inst setLocation $left $bottom
      $inst setPlacementStatus FIRM
      $inst setDoNotTouch 1
      set left [expr {$left + [[$inst getMaster] getWidth]}]
    }
    foreach iterm [$used getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        [$iterm getNet] setDoNotTouch 1
      }
    }
  }
  puts "Revision pairs [llength $pairs]"
}
