source flow/config.tcl
source flow/corners.tcl

# One routed layout in one mode: worst setup at the slow corner and worst
# hold at the fast one, over every endpoint and over the endpoints in the
# cells that the change uses.
set layout $::env(LAYOUT)
set mode $::env(MODE)
read_corner_libraries {slow fast}
read_db $layout/final.odb
if {$mode eq "func"} {
  set ::env(TEST_PINS_HELD) 1
}
set ::clock_tree_built 1
read_constraints $::env(MODE_SDC)
set_propagated_clock [all_clocks]
stage_hook common
read_spef $layout/final.spef

set changed {}
if {[info exists ::env(CHANGED_CELLS)] && [file exists $::env(CHANGED_CELLS)]} {
  set handle [open $::env(CHANGED_CELLS)]
  foreach name [split [string trim [read $handle]] "\n"] {
    set pins [get_pins -quiet [string map {[ \\[ ] \\]} $name]/*]
    if {[llength $pins] > 0} {
      lappend changed {*}$pins
    }
  }
  close $handle
}

set handle [open $::env(OUT) w]
foreach {check delay corner} {setup max slow hold min fast} {
  puts $handle [format "%s %s %s %.3f" $mode $check $corner [worst_slack -$delay -scene $corner]]
  report_checks -path_delay $delay -scene $corner -group_path_count 5 -sort_by_slack -digits 3 > [file rootname $::env(OUT)]_worst_$check.rpt
  if {[llength $changed] > 0} {
    with_output_to_variable path {report_checks -path_delay $delay -scene $corner -through $changed -digits 3}
    set worst ""
    regexp -line {^\s*(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} $path -> worst
    puts $handle [format "%s %s_changed %s %s" $mode $check $corner [expr {$worst eq "" ? "none" : $worst}]]
    set paths [open [file rootname $::env(OUT)]_$check.rpt w]
    puts $paths $path
    close $paths
  }
}
close $handle
