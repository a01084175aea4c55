set level $::env(LEVEL)
set stage $::env(STAGE)
set layout_file [expr {$stage eq "floorplan" ? $::env(DB) : $::env(DEF)}]
set views $::env(PARTITION_VIEWS)
set pending_file signoff/pending

# The flow's own settings and views, read as the flow reads them
set ::env(BUILD_DIR) [file dirname $layout_file]
set ::env(THREADS) 1
set ::env(DONT_USE) {}
source flow/config.tcl
set level_name [expr {$grade eq "" ? $level : "${level}_$grade"}]

# The derivative top fits a slot along a chip's south side, with its
# partitions in one row, and the slot takes the place of the near-square
# outline. Its routed DEF takes the placed checks too, for the wires in the
# keep-out.
set row [expr {$level eq "acq_top" && $grade eq "row"}]
set slot_width 4850.0
set slot_height 1500.0

# DESIGN
# The floorplan figure comes from the database after the scan swap, which
# holds the synthesized cells with their scan flops and nothing else.
if {$stage eq "floorplan"} {
  read_db $layout_file
} else {
  read_lef $tech_lef
  read_lef $cell_lef
  foreach sram $srams {
    read_lef [lindex [glob -nocomplain $platform/lef/$sram.lef $sram_folder/lef/$sram.lef] 0]
  }
  if {$level eq "acq_top"} {
    read_lef $views/acq_part.lef
  }
  read_def $layout_file
}

set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set results {}

proc result {name ok figure} {
  global results
  lappend results [list $name [expr {$ok ? "PASS" : "FAIL"}] $figure]
}

proc box_um {box} {
  global dbu
  return [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}

# INSTANCES
set die [box_um [$block getDieArea]]
set core [box_um [$block getCoreArea]]
lassign $core core_x1 core_y1 core_x2 core_y2
set cell_area 0.0
set macros {}
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  if {[string match "*fill*" [$master getName]] || [string match "*decap*" [$master getName]] || [$master isEndCap]} {
    continue
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}
if {$stage ne "floorplan"} {
  result placed [expr {$unplaced == 0}] "$unplaced unplaced instances"
}

# UTILIZATION BY THE PLAN'S DEFINITION
# Standard-cell area over the core less the macros and their halos.
set boxes {}
foreach inst $macros {
  set halo [macro_halo [[$inst getMaster] getName]]
  lassign [box_um [$inst getBBox]] x1 y1 x2 y2
  lappend boxes [list [expr {max($x1 - $halo, $core_x1)}] [expr {max($y1 - $halo, $core_y1)}] \
    [expr {min($x2 + $halo, $core_x2)}] [expr {min($y2 + $halo, $core_y2)}]]
}
set free [expr {($core_x2 - $core_x1) * ($core_y2 - $core_y1) - [union_area $boxes]}]
set utilization [expr {100.0 * $cell_area / $free}]
set figure [format "%.2f%% at %s, %.0f um2 of cells in %.0f um2 free core" $utilization $stage $cell_area $free]
if {$stage ne "floorplan"} {
  # Scan, clock and repair cells come after the outline is fixed, so the
  # placed and final figures are reported beside the target, not held to it.
  puts "INFO     floorplan-$level_name-utilization-$stage $figure"
} elseif {$level eq "acq_part"} {
  # The outline is sized to 62% and then rounded up to whole sites and rows,
  # so the figure may miss 62.0 by what one row and one site column change.
  set core_width [expr {$core_x2 - $core_x1}]
  set core_height [expr {$core_y2 - $core_y1}]
  set rounding [expr {$utilization * ($row_height * $core_width + 0.48 * $core_height) / $free}]
  result utilization [expr {abs($utilization - 62.0) <= $rounding}] \
    [format "%s, target 62.0%% within %.2f points of rounding" $figure $rounding]
} else {
  puts "INFO     floorplan-$level_name-utilization-$stage $figure (no target at the top)"
}

if {$stage eq "floorplan" || ($stage eq "final" && !$row)} {
  set failed 0
  foreach item $results {
    lassign $item name verdict figure
    if {$verdict eq "FAIL"} {
      incr failed
    }
    puts [format "%-8s %-32s %s" $verdict floorplan-$level_name-$name $figure]
  }
  puts "floorplan check $level_name at $stage: $failed failed"
  exit [expr {$failed > 0}]
}

# MACRO ORIENTATION
# SRAMs keep R0, MX, MY or R180 so that their Metal4 supply pins run upright.
set bad {}
foreach inst $macros {
  set orient [$inst getOrient]
  if {$orient ni {R0 MX MY R180}} {
    lappend bad "[$inst getName]:$orient"
  }
}
result macro_orientation [expr {[llength $bad] == 0}] "[llength $macros] macros; wrong: $bad"

# ROUTING LAYERS
set top_signal [lindex [split $signal_layers -] end]
result routing_layers [expr {$top_signal eq "Metal5"}] "signals on $signal_layers"
if {$level eq "acq_part"} {
  result supply_pins [expr {$supply_pin_layers eq "TopMetal1"}] "supply pins on $supply_pin_layers"
}

# PIN SIDES
proc pin_side {bterm} {
  global core dbu die
  lassign $die dx1 dy1 dx2 dy2
  set sides {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lassign [box_um $box] x1 y1 x2 y2
      if {abs($x1 - $dx1) < 0.01} { lappend sides west }
      if {abs($x2 - $dx2) < 0.01} { lappend sides east }
      if {abs($y1 - $dy1) < 0.01} { lappend sides south }
      if {abs($y2 - $dy2) < 0.01} { lappend sides north }
    }
  }
  return [lsort -unique $sides]
}

proc expected_side {name} {
  global level
  if {$level eq "acq_part"} {
    return north
  }
  foreach {pattern side} {
    clk west rst_n west smp_* west
    rpt_* east
    ring_* south tck south trst_n south tms south tdi south tdo south scan_* south
  } {
    if {[string match $pattern $name]} {
      return $side
    }
  }
  return unknown
}

set bad {}
set count 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  incr count
  set name [$bterm getName]
  set sides [pin_side $bterm]
  if {$sides ne [expected_side [regsub {\[.*} $name {}]]} {
    lappend bad "$name:$sides"
  }
}
result pin_sides [expr {[llength $bad] == 0 && $count > 0}] "$count signal pins; misplaced: [lrange $bad 0 9]"

if {$level eq "acq_part"} {
  # One cluster in the east half of the north edge.
  set west_most $core_x2
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set west_most [expr {min($west_most, [lindex [box_um $box] 0])}]
      }
    }
  }
  set middle [expr {($core_x1 + $core_x2) / 2.0}]
  result pin_cluster [expr {$west_most >= $middle}] [format "westmost pin at %.1f um, core middle %.1f um" $west_most $middle]
}

# PARTITION PLACES, CHANNELS AND KEEP-OUT
if {$level eq "acq_top"} {
  if {$row} {
    set wanted [dict create u_part0 MX u_part1 R180 u_part2 MX u_part3 R180]
  } else {
    set wanted [dict create u_part0 R0 u_part1 MY u_part2 MX u_part3 R180]
  }
  set bad {}
  set part_boxes [dict create]
  foreach name [dict keys $wanted] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend bad "$name:missing"
      continue
    }
    dict set part_boxes $name [box_um [$inst getBBox]]
    if {[$inst getOrient] ne [dict get $wanted $name]} {
      lappend bad "$name:[$inst getOrient]"
    }
  }
  result partition_orientation [expr {[llength $bad] == 0}] "wrong: $bad"

  if {[dict size $part_boxes] == 4} {
    set gaps {}
    foreach {west east} {u_part0 u_part1 u_part2 u_part3} {
      lappend gaps [expr {[lindex [dict get $part_boxes $east] 0] - [lindex [dict get $part_boxes $west] 2]}]
    }
    set widest [tcl::mathfunc::max {*}$gaps]
    if {!$row} {
      result channels [expr {$widest <= 40.0 && [tcl::mathfunc::min {*}$gaps] >= 0.0}] [format "channels %s um, limit 40" $gaps]
    }
  }

  if {$row && [dict size $part_boxes] == 4} {
    # ONE ROW ALONG THE NORTH EDGE
    # West to east in name order, level with each other, against the core's
    # north edge, and with every partition pin on the edge that faces the band.
    set bad {}
    set places {}
    set previous ""
    foreach name {u_part0 u_part1 u_part2 u_part3} {
      lassign [dict get $part_boxes $name] x1 y1 x2 y2
      lappend places [format "%s x %.1f-%.1f" $name $x1 $x2]
      if {abs($y2 - $core_y2) > 0.01} {
        lappend bad [format "%s top at %.2f, core top %.2f" $name $y2 $core_y2]
      }
      if {$previous ne "" && $x1 < [lindex [dict get $part_boxes $previous] 2]} {
        lappend bad "$name not east of $previous"
      }
      set inst [$block findInst $name]
      set away 0
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getBBox] eq "NULL"} {
          continue
        }
        if {[[$iterm getBBox] yMin] / $dbu > $y1 + 1.0} {
          incr away
        }
      }
      if {$away > 0} {
        lappend bad "$name has $away pins off its south edge"
      }
      set previous $name
    }
    result partition_places [expr {[llength $bad] == 0}] \
      [format "%s, y %.2f-%.2f%s" [join $places ", "] [lindex [dict get $part_boxes u_part0] 1] \
        [lindex [dict get $part_boxes u_part0] 3] [expr {[llength $bad] ? "; wrong: [join $bad {; }]" : ""}]]

    # PLAIN CHANNELS
    # Nothing placed between neighbouring partitions, over their height.
    set gaps {}
    set crowded {}
    foreach {west east} {u_part0 u_part1 u_part1 u_part2 u_part2 u_part3} {
      lassign [dict get $part_boxes $west] wx1 wy1 wx2 wy2
      lassign [dict get $part_boxes $east] ex1 ey1 ex2 ey2
      lappend gaps [expr {$ex1 - $wx2}]
      set channel [list $wx2 [expr {max($wy1, $ey1)}] $ex1 [expr {min($wy2, $ey2)}]]
      set count 0
      foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] && [overlaps [box_um [$inst getBBox]] $channel]} {
          incr count
        }
      }
      if {$count > 0} {
        lappend crowded "$count cells between $west and $east"
      }
    }
    result channels [expr {[tcl::mathfunc::max {*}$gaps] <= 40.0 && [tcl::mathfunc::min {*}$gaps] >= 0.0 &&
      [llength $crowded] == 0}] \
      [format "channels %s um, limit 40; %s" [lmap gap $gaps {format %.2f $gap}] \
        [expr {[llength $crowded] ? [join $crowded {, }] : "no cells in them"}]]

    # SRAMS CLEAR OF THE PIN CLUSTERS
    # A cluster spans the pins of the two partitions whose pins meet across a
    # channel, as placed. Only Metal5 crosses an SRAM, and the cluster's wires
    # need the layers below it, so no 256x32 may overlap a cluster in x.
    set clusters {}
    foreach {label pair} {A {u_part0 u_part1} B {u_part2 u_part3}} {
      set low {}
      set high {}
      foreach name $pair {
        foreach iterm [[$block findInst $name] getITerms] {
          if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getBBox] eq "NULL"} {
            continue
          }
          lappend low [expr {[[$iterm getBBox] xMin] / $dbu}]
          lappend high [expr {[[$iterm getBBox] xMax] / $dbu}]
        }
      }
      if {[llength $low] > 0} {
        lappend clusters $label [tcl::mathfunc::min {*}$low] [tcl::mathfunc::max {*}$high]
      }
    }
    set under {}
    set nearest ""
    set buffers 0
    foreach inst $macros {
      if {![string match RM_IHPSG13_1P_256x32* [[$inst getMaster] getName]]} {
        continue
      }
      incr buffers
      lassign [box_um [$inst getBBox]] x1 y1 x2 y2
      foreach {label low high} $clusters {
        if {$x1 < $high && $low < $x2} {
          lappend under "[$inst getName] under cluster $label"
        } else {
          set gap [expr {max($low - $x2, $x1 - $high)}]
          if {$nearest eq "" || $gap < $nearest} {
            set nearest $gap
          }
        }
      }
    }
    set spans [lmap {label low high} $clusters {format "%s x %.1f-%.1f" $label $low $high}]
    result sram_clusters [expr {[llength $clusters] == 6 && $buffers == 4 && [llength $under] == 0}] \
      [format "%d 256x32 SRAMs, clusters %s; %s" $buffers [join $spans ", "] \
        [expr {[llength $under] ? [join $under {, }] : [format "nearest SRAM %.1f um clear" $nearest]}]]
  }

  lassign $die dx1 dy1 dx2 dy2
  set keepout [list [expr {$dx2 - 150.0}] [expr {$dy2 - 150.0}] $dx2 $dy2]
  set inside {}
  foreach inst [$block getInsts] {
    if {[overlaps [box_um [$inst getBBox]] $keepout]} {
      lappend inside [$inst getName]
    }
  }
  set wires 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set bbox [$wire getBBox]
    if {$bbox ne "" && $bbox ne "NULL" && [overlaps [box_um $bbox] $keepout]} {
      incr wires
    }
  }
  set blocked 0
  foreach blockage [$block getBlockages] {
    lassign [box_um [$blockage getBBox]] x1 y1 x2 y2
    if {$x1 <= [lindex $keepout 0] + 0.01 && $y1 <= [lindex $keepout 1] + 0.01 && $x2 >= $dx2 - 0.01 && $y2 >= $dy2 - 0.01} {
      set blocked 1
    }
  }
  set layers {}
  foreach obstruction [$block getObstructions] {
    lassign [box_um [$obstruction getBBox]] x1 y1 x2 y2
    if {$x1 <= [lindex $keepout 0] + 0.01 && $y1 <= [lindex $keepout 1] + 0.01 && $x2 >= $dx2 - 0.01 && $y2 >= $dy2 - 0.01} {
      lappend layers [[$obstruction getBBox] getTechLayer]
    }
  }
  set obstructed [llength [lsort -unique [lmap layer $layers {$layer getName}]]]
  result keepout [expr {[llength $inside] == 0 && $wires == 0 && $blocked && $obstructed >= 7}] \
    "[llength $inside] instances, $wires signal shapes inside; placement blockage $blocked; $obstructed layers obstructed"

  set width [expr {$dx2 - $dx1}]
  set height [expr {$dy2 - $dy1}]
  set aspect [expr {$width / $height}]
  if {$row} {
    result outline [expr {$width <= $slot_width && $height <= $slot_height}] \
      [format "%.2f x %.2f um, %.0f um2, slot %.0f x %.0f um" $width $height [expr {$width * $height}] $slot_width $slot_height]
  } else {
    result outline [expr {$aspect >= 0.9 && $aspect <= 1.1}] [format "%.0f x %.0f um, aspect %.3f" $width $height $aspect]
  }
}

# VERDICT
set pending {}
if {[file exists $pending_file]} {
  set handle [open $pending_file]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*(floorplan-\S+)\s} $line -> key]} {
      lappend pending $key
    }
  }
  close $handle
}
set failed 0
foreach item $results {
  lassign $item name verdict figure
  set key floorplan-$level_name-$name
  if {$verdict eq "FAIL" && $key in $pending} {
    set verdict PENDING
  } elseif {$verdict eq "FAIL"} {
    incr failed
  } elseif {$key in $pending} {
    # A pending row under which nothing fails must go.
    set verdict STALE
    incr failed
  }
  puts [format "%-8s %-32s %s" $verdict $key $figure]
}
puts "floorplan check $level_name: $failed failed"
exit [expr {$failed > 0}]
