source scripts/read_routed.tcl
source scripts/results.tcl

set mode $::env(MODE)
set report_dir $::env(REPORT_DIR)
set prefix flat$grade_key-$mode-$corner
file mkdir $report_dir

# CONSTRAINTS
# As sign-off reads each mode, with the test pins held in the functional one.
if {$mode eq "func"} {
  set ::env(TEST_PINS_HELD) 1
}
set ::clock_tree_built 1
read_sdc [mode_constraints $mode]
set_propagated_clock [all_clocks]

result $prefix-parasitics [expr {$unannotated == 0 && [llength $partition_instances] > 0}] \
  "$unannotated drivers without parasitics, $partial in part, [llength $partition_instances] partition copies"

# BOUNDARY
# Every pin of every partition copy but its clock, so that a path through
# one of them crosses the edge.
set boundary {}
foreach instance $partition_instances {
  foreach pin [get_pins $instance/*] {
    if {[lindex [split [get_full_name $pin] /] end] ne "clk"} {
      lappend boundary $pin
    }
  }
}

proc worst_of {text} {
  set worst ""
  foreach {line slack} [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} $text] {
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# SLACK
foreach {check delay} {setup max hold min} {
  set wns [worst_slack -$delay]
  set tns [total_negative_slack -$delay]
  report_checks -path_delay $delay -group_path_count 20 -sort_by_slack -fields {slew capacitance fanout} -digits 3 \
    > $report_dir/${mode}_${corner}_$check.txt
  with_output_to_variable crossing \
    {report_checks -path_delay $delay -through $boundary -group_path_count 10 -sort_by_slack -digits 3}
  set handle [open $report_dir/${mode}_${corner}_${check}_crossing.txt w]
  puts $handle $crossing
  close $handle
  set crossing_worst [worst_of $crossing]
  if {$crossing_worst eq ""} {
    set crossing_worst none
  }
  result $prefix-$check [expr {$wns >= 0.0 && $crossing_worst ne "none"}] \
    [format "WNS %.3f ns, TNS %.3f ns, worst across the partition edge %s ns" $wns $tns $crossing_worst]
}

report_verdict "flat timing $mode $corner"
