source flow/config.tcl
source scripts/results.tcl

set corner $::env(CORNER)
set layout [expr {[info exists ::env(LAYOUT)] ? $::env(LAYOUT) : $build}]
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

set load_factor 1.25
set level_limit_pct [expr {0.8 * $load_factor}]   ;# each level's share of 1.6% at the load
set total_limit_pct 2.0
set shift_period 40.0                             ;# ns, one pulse in five main cycles
set scan_toggle 0.5                               ;# a flushed pattern changes half the bits

# DESIGN
# The routed layout with its grid, and the partition as its abstract at the top.
read_libraries $corner
read_def $layout/final.def
read_spef $layout/final.spef
read_sdc [mode_constraints shift]
set_propagated_clock [all_clocks]

# SHIFT ACTIVITY
# Every flop output and every data input changes in half of the shift pulses
# of its domain. The clocks toggle as the constraints define them, so the
# trunk ahead of the root gates runs at the main clock.
set density [expr {$scan_toggle / $shift_period}]
set_power_activity -pins [all_registers -output_pins] -density $density
set_power_activity -input -density $density

# PARTITION LOAD
# Each partition copy draws at its pins what the partition's own run found.
set partition_instances {}
set partition_power 0.0
if {$level ne $partition} {
  set handle [open $::env(PARTITION_RESULT)]
  set partition_result [read $handle]
  close $handle
  if {![regexp -line {^power_w (\S+)$} $partition_result -> partition_power]} {
    error "no partition power in $::env(PARTITION_RESULT)"
  }
  foreach cell [get_cells -filter "ref_name == $partition"] {
    lappend partition_instances [get_full_name $cell]
    set_pdnsim_inst_power -inst [get_full_name $cell] -power $partition_power
  }
}
with_output_to_variable power_text {report_power -digits 4}
if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $power_text -> design_power]} {
  error "no total in report_power"
}
set own_power $design_power
foreach instance $partition_instances {
  with_output_to_variable text {report_power -instances [get_cells $instance] -digits 6}
  if {[regexp -line "^\\s*\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)\\s+$instance\\s*\$" $text -> view_power]} {
    set own_power [expr {$own_power - $view_power}]
  }
}
set total_power [expr {$own_power + [llength $partition_instances] * $partition_power}]

# SOURCES
# At the top, each rail is fed at its six TopMetal2 taps. A partition is fed
# along its TopMetal1 pins where the top's TopMetal2 straps cross them.
set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set top_settings flow/acq_top/config.tcl
if {$grade ne ""} {
  lappend top_settings flow/acq_top_$grade/config.tcl
}
foreach file $top_settings {
  if {[file exists $file]} {
    set handle [open $file]
    regexp -line {^set top_metal2_pitch (\S+)} [read $handle] -> strap_pitch
    close $handle
  }
}
regexp {_(\d+p\d+)V_} [dict get $corners $corner] -> volts
set supply [string map {p .} $volts]
proc write_sources {net volts file} {
  global block dbu level partition strap_pitch
  set handle [open $file w]
  set count 0
  foreach bpin [[$block findBTerm $net] getBPins] {
    foreach box [$bpin getBoxes] {
      set x1 [expr {[$box xMin] / $dbu}]
      set y1 [expr {[$box yMin] / $dbu}]
      set x2 [expr {[$box xMax] / $dbu}]
      set y2 [expr {[$box yMax] / $dbu}]
      if {$level ne $partition} {
        puts $handle [format "%.3f,%.3f,%.3f,%.3f" [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] \
          [expr {min($x2 - $x1, $y2 - $y1)}] $volts]
        incr count
        continue
      }
      set vertical [expr {$y2 - $y1 > $x2 - $x1}]
      set width [expr {$vertical ? $x2 - $x1 : $y2 - $y1}]
      set low [expr {$vertical ? $y1 : $x1}]
      set high [expr {$vertical ? $y2 : $x2}]
      for {set at [expr {$low + $strap_pitch / 2}]} {$at < $high} {set at [expr {$at + $strap_pitch}]} {
        set x [expr {$vertical ? ($x1 + $x2) / 2 : $at}]
        set y [expr {$vertical ? $at : ($y1 + $y2) / 2}]
        puts $handle [format "%.3f,%.3f,%.3f,%.3f" $x $y $width $volts]
        incr count
      }
    }
  }
  close $handle
  return $count
}

# DROP
# Static drop is linear in the load, so the drop at 1.25 times the shift
# load is 1.25 times the drop at the load.
set result_lines [list "power_w $total_power"]
foreach {net volts} [list VDD $supply VSS 0.0] {
  set sources [write_sources $net $volts $report_dir/$net.vsrc]
  with_output_to_variable grid_text {analyze_power_grid -net $net -vsrc $report_dir/$net.vsrc \
    -voltage_file $report_dir/$net.voltage.csv -error_file $report_dir/$net.errors.txt}
  puts $grid_text
  set key ir-shift-$level_name-$net
  if {$sources == 0 || ![regexp -line {^Worstcase IR drop\s*:\s*(\S+) V} $grid_text -> drop]} {
    result $key 0 "no drop reported, $sources sources"
    continue
  }
  set drop_pct [expr {100.0 * $load_factor * $drop / $supply}]
  lappend result_lines "${net}_drop_v $drop"
  result $key [expr {$drop_pct <= $level_limit_pct}] \
    [format "%.3f%% at %.2f times the load (%.2f mV at %.2f mW), limit %.2f%%, %d sources" \
      $drop_pct $load_factor [expr {1000.0 * $drop}] [expr {1000.0 * $total_power}] $level_limit_pct $sources]
  if {$level ne $partition} {
    if {![regexp -line "^${net}_drop_v (\\S+)\$" $partition_result -> partition_drop]} {
      result ir-shift$grade_key-$net 0 "no partition drop for $net"
      continue
    }
    set sum_pct [expr {100.0 * $load_factor * ($drop + $partition_drop) / $supply}]
    result ir-shift$grade_key-$net [expr {$sum_pct <= $total_limit_pct}] \
      [format "%.3f%% at %.2f times the load (top %.2f mV and partition %.2f mV), limit %.1f%%" \
        $sum_pct $load_factor [expr {1000.0 * $drop}] [expr {1000.0 * $partition_drop}] $total_limit_pct]
  }
}
set handle [open $report_dir/ir_shift.txt w]
puts $handle [join $result_lines "\n"]
close $handle

report_verdict "shift drop $level_name $corner"
