set level $::env(LEVEL)
set build $::env(BUILD_DIR)
# A speed grade builds a level again with settings of its own in flow/LEVEL_GRADE
set grade [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : ""}]
set threads $::env(THREADS)
set_thread_count $threads

# KIT
# The files are those that sign-off reads: the flow's platform first, then
# the kit's SRAM folder for macros that the platform lacks.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_folder $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set srams {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
set corners [dict create slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C]
set sram_corners [dict create slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C]
set site CoreSite
set row_height 3.78

# Hardened partition as seen from the top
set partition acq_part
set partition_views $::env(PARTITION_VIEWS)

# CELLS
# Synthesis bars the same cells, so scan flops come only from the swap and
# delay cells only from hold repair.
set dont_use $::env(DONT_USE)

# FLOORPLAN
# Tracks follow the cells' grid (0.48 um sites, 3.78 um rows) on Metal1 to Metal5.
set tracks {
  Metal1 0.48 0.42
  Metal2 0.48 0.42
  Metal3 0.48 0.42
  Metal4 0.48 0.42
  Metal5 0.48 0.42
  TopMetal1 2.28 2.28
  TopMetal2 4.0 4.0
}
set signal_layers Metal2-Metal5
set pin_layer_vertical Metal4
set pin_layer_horizontal Metal3
set sram_halo 5.0

# POWER
set rail_width 0.44
set sram_strap_width 2.0
set sram_strap_pitch 20.0
set top_metal1_width 2.2
set top_metal1_pitch 50.4

# TIMING
set corner slow
set ocv_derate 0.05
set setup_uncertainty 0.24
set hold_uncertainty 0.05

# PLACEMENT
set place_density 0.70

proc read_libraries {corner} {
  global platform sram_folder tech_lef cell_lef srams corners sram_corners level partition partition_views
  read_lef $tech_lef
  read_lef $cell_lef
  foreach sram $srams {
    read_lef [lindex [glob -nocomplain $platform/lef/$sram.lef $sram_folder/lef/$sram.lef] 0]
  }
  read_liberty $platform/lib/sg13g2_stdcell_[dict get $corners $corner].lib
  foreach sram $srams {
    set name ${sram}_[dict get $sram_corners $corner].lib
    read_liberty [lindex [glob -nocomplain $platform/lib/$name $sram_folder/lib/$name] 0]
  }
  if {$level ne $partition} {
    read_lef $partition_views/$partition.lef
    read_liberty $partition_views/${partition}_$corner.lib
  }
}

proc read_constraints {sdc} {
  global platform ocv_derate setup_uncertainty hold_uncertainty dont_use signal_layers
  read_sdc $sdc
  set_timing_derate -early [expr {1.0 - $ocv_derate}]
  set_timing_derate -late [expr {1.0 + $ocv_derate}]
  set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
  set_clock_uncertainty -hold $hold_uncertainty [all_clocks]
  source $platform/setRC.tcl
  set_dont_use $dont_use
  set_routing_layers -signal $signal_layers
}

# Standard-cell area over the core less macros and their halos, as the plan
# defines utilization; the sign-off figure counts the macros instead.
proc union_area {boxes} {
  set xs {}
  set ys {}
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    lappend xs $x1 $x2
    lappend ys $y1 $y2
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set xa [lindex $xs $i]
    set xb [lindex $xs [expr {$i + 1}]]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set ya [lindex $ys $j]
      set yb [lindex $ys [expr {$j + 1}]]
      foreach box $boxes {
        lassign $box x1 y1 x2 y2
        if {$x1 <= $xa && $xb <= $x2 && $y1 <= $ya && $yb <= $y2} {
          set area [expr {$area + ($xb - $xa) * ($yb - $ya)}]
          break
        }
      }
    }
  }
  return $area
}

proc clip_box {box core} {
  lassign $box x1 y1 x2 y2
  lassign $core cx1 cy1 cx2 cy2
  return [list [expr {max($x1, $cx1)}] [expr {max($y1, $cy1)}] [expr {min($x2, $cx2)}] [expr {min($y2, $cy2)}]]
}

# Scan twins of the flops that synthesis maps
set scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# The outline is sized on the cells as they stand after the scan swap, so that
# utilization holds once the wider scan flops are in.
proc planned_cell_area {} {
  global scan_twins
  set db [ord::get_db]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad]} {
      continue
    }
    if {[dict exists $scan_twins [$master getName]]} {
      set master [$db findMaster [dict get $scan_twins [$master getName]]]
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {$area / $dbu / $dbu}]
}

proc standard_cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![$master isPad]} {
      set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {$area / $dbu / $dbu}]
}

# Each macro's box grown by its level's halo, in microns
proc macro_keepouts {} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set boxes {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set halo [macro_halo [$master getName]]
    lappend boxes [list \
      [expr {double([$box xMin]) / $dbu - $halo}] \
      [expr {double([$box yMin]) / $dbu - $halo}] \
      [expr {double([$box xMax]) / $dbu + $halo}] \
      [expr {double([$box yMax]) / $dbu + $halo}]]
  }
  return $boxes
}

# Ports in the order given, one every pitch along an edge of the die, from a
# start coordinate along that edge.
proc place_port_row {ports edge start pitch} {
  global pin_layer_vertical pin_layer_horizontal
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set die [$block getDieArea]
  set position $start
  foreach port $ports {
    switch $edge {
      top {
        place_pin -pin_name $port -layer $pin_layer_vertical -force_to_die_boundary \
          -location [list $position [expr {double([$die yMax]) / $dbu}]]
      }
      bottom {
        place_pin -pin_name $port -layer $pin_layer_vertical -force_to_die_boundary \
          -location [list $position [expr {double([$die yMin]) / $dbu}]]
      }
      left {
        place_pin -pin_name $port -layer $pin_layer_horizontal -force_to_die_boundary \
          -location [list [expr {double([$die xMin]) / $dbu}] $position]
      }
      right {
        place_pin -pin_name $port -layer $pin_layer_horizontal -force_to_die_boundary \
          -location [list [expr {double([$die xMax]) / $dbu}] $position]
      }
    }
    set position [expr {$position + $pitch}]
  }
  return $position
}

# Port names of an interface, buses in ascending bit order
proc interface_ports {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -dictionary -unique $names]
}

proc report_utilization {file} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_box [list [expr {double([$core xMin]) / $dbu}] [expr {double([$core yMin]) / $dbu}] \
    [expr {double([$core xMax]) / $dbu}] [expr {double([$core yMax]) / $dbu}]]
  lassign $core_box cx1 cy1 cx2 cy2
  set core_area [expr {($cx2 - $cx1) * ($cy2 - $cy1)}]
  set clipped {}
  set macro_area 0.0
  foreach box [macro_keepouts] {
    lappend clipped [clip_box $box $core_box]
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  set keepout [union_area $clipped]
  set cells [standard_cell_area]
  set free [expr {$core_area - $keepout}]
  set handle [open $file w]
  puts $handle [format "core_um2 %.1f" $core_area]
  puts $handle [format "core_width_um %.2f" [expr {$cx2 - $cx1}]]
  puts $handle [format "core_height_um %.2f" [expr {$cy2 - $cy1}]]
  puts $handle [format "macro_um2 %.1f" $macro_area]
  puts $handle [format "macro_and_halo_um2 %.1f" $keepout]
  puts $handle [format "standard_cell_um2 %.1f" $cells]
  puts $handle [format "utilization_pct %.2f" [expr {100.0 * $cells / $free}]]
  puts $handle [format "utilization_with_macros_pct %.2f" [expr {100.0 * ($cells + $macro_area) / $core_area}]]
  close $handle
  puts [format "Utilization %.2f%% of %.3f mm2 free core (%.3f mm2 core)" \
    [expr {100.0 * $cells / $free}] [expr {$free / 1e6}] [expr {$core_area / 1e6}]]
}

# MACROS BY QUERY
proc macros_of {master} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

proc master_size {master} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set cell [[ord::get_db] findMaster $master]
  return [list [expr {double([$cell getWidth]) / $dbu}] [expr {double([$cell getHeight]) / $dbu}]]
}

# The level's settings files of one name, the grade's after the level's own
proc level_settings {name} {
  global level grade
  set files {}
  foreach folder [list flow/$level [expr {$grade eq "" ? "" : "flow/${level}_$grade"}]] {
    if {$folder ne "" && [file exists $folder/$name]} {
      lappend files $folder/$name
    }
  }
  return $files
}

foreach settings [level_settings config.tcl] {
  source $settings
}
