# PARTITION CLOCKS
# The top's registers at the partition edge sit behind the engine's idle gate
# and the gates from synthesis, and with the spare groups in the band their
# clock arrived 0.14 ns after the partitions' pin registers, over the limit
# of 0.1 ns for the crossing registers' balance.
# Each partition's clock pin gets a buffer of its own, of the size that brings
# the partition's registers nearest to the mean of the top's crossing
# registers at the slow corner. The partition's own latency is the middle of
# the clock tree path that its view gives.
proc mid_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 4 $pin]
  if {![regexp {\(clk \^\) r (\S+):(\S+)} $text -> early late]} {
    error "no rising clk arrival at $pin"
  }
  return [expr {($early + $late) / 2.0}]
}

set handle [open $partition_views/${partition}_slow.lib]
set view [read $handle]
close $handle
set tree_path {}
set pattern {timing_type : KIND_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\("([0-9.]+)}
foreach kind {min max} {
  if {![regexp [string map [list KIND $kind] $pattern] $view -> value]} {
    error "no $kind clock tree path in the partition's slow view"
  }
  lappend tree_path $value
}
set inside [expr {([lindex $tree_path 0] + [lindex $tree_path 1]) / 2.0}]

set partitions [lmap inst [get_cells -filter "ref_name == $partition"] {get_full_name $inst}]
set edge_pins {}
foreach instance $partitions {
  foreach pin [get_pins $instance/*] {
    if {[regsub {\[.*} [get_property $pin lib_pin_name] {}] in {clk rst_n scan_en test_mode scan_in scan_out}} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      foreach start [get_fanin -to $pin -startpoints_only -trace_arcs enabled] {
        if {[string match */CLK [get_full_name $start]]} {
          lappend edge_pins [get_full_name $start]
        }
      }
    } else {
      foreach end [get_fanout -from $pin -endpoints_only -trace_arcs enabled] {
        set clock [get_pins -quiet [regsub {/[^/]+$} [get_full_name $end] {}]/CLK]
        if {[llength $clock] > 0} {
          lappend edge_pins [get_full_name $clock]
        }
      }
    }
  }
}
set edge_pins [lsort -unique $edge_pins]
set target [expr {[tcl::mathop::+ {*}[lmap pin $edge_pins {mid_arrival $pin}]] / [llength $edge_pins] -
  $partition_clock_routed_excess}]
puts [format "%d crossing registers of the top at %.3f ns, partition latency %.3f ns" [llength $edge_pins] $target $inside]

set handle [open $build/reports/partition_clocks.txt w]
foreach instance $partitions {
  set pin $instance/clk
  set before [expr {[mid_arrival $pin] + $inside}]
  set buffer [insert_buffer -buffer_cell [lindex $partition_clock_buffers 0] -load_pins [get_pins $pin] \
    -buffer_name partition_clock_buffer -net_name partition_clock_net]
  set inst [[ord::get_db_block] findInst [get_full_name $buffer]]
  set best {}
  foreach master $partition_clock_buffers {
    $inst swapMaster [[ord::get_db] findMaster $master]
    estimate_parasitics -placement
    set error [expr {abs([mid_arrival $pin] + $inside - $target)}]
    if {$best eq "" || $error < [lindex $best 0]} {
      set best [list $error $master]
    }
  }
  lassign $best error master
  $inst swapMaster [[ord::get_db] findMaster $master]
  estimate_parasitics -placement
  set after [expr {[mid_arrival $pin] + $inside}]
  puts [format "%s: registers at %.3f ns, by %s at %.3f ns" $instance $before $master $after]
  puts $handle [format "%s %s %.3f %.3f %.3f" $instance $master $before $after $target]
}
close $handle
