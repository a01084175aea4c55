# TIMING CORNERS
# From the clock tree on, setup and hold are repaired at the slow and the
# fast corner together.
set timing_corners {slow fast}
set hold_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

# Hold is repaired to 0.1 ns at both corners, so that the SRAMs' data inputs,
# whose hold is long, still meet it on extracted wires. Setup keeps 0.1 ns for
# sign-off's extraction, which reads the slow corner at maximum RC.
foreach {margin value} {hold_margin 0.1 setup_margin 0.1} {
  if {![info exists $margin]} {
    set $margin $value
  }
}

proc read_corner_libraries {names} {
  global platform sram_folder tech_lef cell_lef srams corners sram_corners level partition partition_views
  define_corners {*}$names
  read_lef $tech_lef
  read_lef $cell_lef
  foreach sram $srams {
    read_lef [lindex [glob -nocomplain $platform/lef/$sram.lef $sram_folder/lef/$sram.lef] 0]
  }
  if {$level ne $partition} {
    read_lef $partition_views/$partition.lef
  }
  foreach corner $names {
    read_liberty -corner $corner $platform/lib/sg13g2_stdcell_[dict get $corners $corner].lib
    foreach sram $srams {
      set name ${sram}_[dict get $sram_corners $corner].lib
      read_liberty -corner $corner [lindex [glob -nocomplain $platform/lib/$name $sram_folder/lib/$name] 0]
    }
    if {$level ne $partition} {
      read_liberty -corner $corner $partition_views/${partition}_$corner.lib
    }
  }
}

# Settings and commands that belong to the layout tool itself, for every
# stage or for one. The common ones follow each reading of the constraints,
# whose wire values would replace them.
proc stage_hook {name} {
  if {[info exists ::env(LAYOUT_HOOKS)] && [file exists $::env(LAYOUT_HOOKS)/$name.tcl]} {
    uplevel #0 [list source $::env(LAYOUT_HOOKS)/$name.tcl]
  }
}

# The constraints are read again once the tree stands, so that the port
# budgets count from the registers' mean clock arrival.
proc read_constraints_after_tree {sdc} {
  set ::clock_tree_built 1
  read_constraints $sdc
  set_propagated_clock [all_clocks]
  stage_hook common
}

# CLOCK ARRIVALS
# Latency of every rising clock pin of a clock at one corner, midway between
# early and late, macros included.
proc clock_arrivals {clock corner} {
  set head "($clock ^) r "
  set found {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -clock_pins] {
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
      dict set found [get_full_name $pin] [expr {($early + $late) / 2.0}]
    }
  }
  return $found
}

proc spread {arrivals} {
  set values [dict values $arrivals]
  if {[llength $values] == 0} {
    return {0 0 0}
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list $low $high [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
}

# Hold repair names the cells that it adds hold1, hold2 and so on.
proc hold_cell_area {} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  return $area
}

proc filler_area {} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[string match sg13g2_fill_* [$master getName]]} {
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  return $area
}

# STAGE REPORTS
# Setup and hold at each corner, the clock spread of each domain, and the
# area of hold cells against all standard cells.
proc report_stage {stage} {
  global build timing_corners
  file mkdir $build/reports
  set handle [open $build/reports/${stage}_timing.txt w]
  foreach corner $timing_corners {
    puts $handle [format "setup_worst_slack_ns/%s %.3f" $corner [worst_slack -max -scene $corner]]
    puts $handle [format "setup_tns_ns/%s %.3f" $corner [total_negative_slack -max -scene $corner]]
    puts $handle [format "hold_worst_slack_ns/%s %.3f" $corner [worst_slack -min -scene $corner]]
    puts $handle [format "hold_tns_ns/%s %.3f" $corner [total_negative_slack -min -scene $corner]]
  }
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    foreach corner $timing_corners {
      lassign [spread [clock_arrivals $clock $corner]] low high mean
      puts $handle [format "clock_latency_ns/%s/%s %.3f %.3f %.3f" $clock $corner $low $mean $high]
      puts $handle [format "clock_spread_ns/%s/%s %.3f" $clock $corner [expr {$high - $low}]]
    }
  }
  set hold_area [hold_cell_area]
  set cells [expr {[standard_cell_area] - [filler_area]}]
  puts $handle [format "hold_cell_um2 %.1f" $hold_area]
  puts $handle [format "standard_cell_um2 %.1f" $cells]
  puts $handle [format "hold_cell_pct %.2f" [expr {100.0 * $hold_area / $cells}]]
  close $handle
  set handle [open $build/reports/${stage}_timing.txt]
  puts [read $handle]
  close $handle
  report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew capacitance fanout} -digits 3 \
    > $build/reports/${stage}_setup.txt
  report_checks -path_delay min -group_path_count 20 -sort_by_slack -fields {slew capacitance fanout} -digits 3 \
    > $build/reports/${stage}_hold.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/${stage}_electrical.txt
}
