source scripts/read_routed.tcl
source scripts/results.tcl

set fanout_limit 8
set slew_limit_ps [expr {[info exists ::env(SLEW_LIMIT_PS)] ? $::env(SLEW_LIMIT_PS) : 150}]
set gate_masters {sg13g2_slgcp_1 sg13g2_lgcp_1}
set prefix gated_clocks-$level_name-$corner

# CONSTRAINTS
# The functional mode as sign-off reads it, with the test pins held off.
set ::env(TEST_PINS_HELD) 1
set ::clock_tree_built 1
read_sdc [mode_constraints func]
set_propagated_clock [all_clocks]

result $prefix-parasitics [expr {$unannotated == 0 && $partial == 0}] \
  "$unannotated drivers without parasitics, $partial in part"

# GATED TREES
# From each gate's output through buffers, inverters and any other cell on
# the way, down to register clock pins, macro clock pins and the clock pins
# of further gates, which start trees of their own. Each driver on the way
# is one gated net.
set clock_gates [get_cells -hier -quiet -filter "ref_name == [join $gate_masters { || ref_name == }]"]
set stops [dict create]
foreach cell [concat $clock_gates [all_registers -cells]] {
  dict set stops [get_full_name $cell] 1
}

# A walk ends at a clock pin, at any pin of a register, SRAM or gate, and at
# a port.
proc stops_walk {pin} {
  global stops
  if {[get_property $pin is_register_clock] || [catch {get_property $pin instance} instance]} {
    return 1
  }
  return [dict exists $stops [get_full_name $instance]]
}

# Leaf pins on a driver's net. At each hierarchical pin the walk goes on
# from the pin itself, because the timer's walk from a driver does not enter
# an instance of the hierarchy.
proc net_loads {driver} {
  set loads {}
  set seen [dict create [get_full_name $driver] 1]
  set front [get_pins -of_objects [get_nets -of_objects $driver]]
  while {[llength $front] > 0} {
    set next {}
    foreach pin $front {
      set name [get_full_name $pin]
      if {[dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      if {![get_property $pin is_hierarchical]} {
        lappend loads $pin
        continue
      }
      foreach inner [get_fanout -from $pin -pin_levels 1] {
        if {[get_property $inner direction] ne "output"} {
          lappend next $inner
        }
      }
    }
    set front $next
  }
  return $loads
}

proc worst_slew {pins} {
  set worst 0.0
  foreach pin $pins {
    foreach edge {rise fall} {
      set slew [get_property $pin slew_max_$edge]
      if {[string is double -strict $slew]} {
        set worst [expr {max($worst, $slew)}]
      }
    }
  }
  return [expr {1000.0 * $worst}]
}

puts [format "%-40s %-48s %6s %8s" gate "gated net (driver pin)" sinks slew_ps]
foreach gate [lsort [lmap gate $clock_gates {get_full_name $gate}]] {
  set front [get_pins $gate/GCLK]
  set visited [dict create]
  set nets 0
  set registers 0
  set largest 0
  set largest_net ""
  set slowest 0.0
  set slowest_net ""
  set over {}
  while {[llength $front] > 0} {
    set next {}
    foreach driver $front {
      set name [get_full_name $driver]
      if {[dict exists $visited $name]} {
        continue
      }
      dict set visited $name 1
      set loads [net_loads $driver]
      set sinks [llength $loads]
      set slew [worst_slew $loads]
      puts [format "%-40s %-48s %6d %8.1f" $gate $name $sinks $slew]
      incr nets
      if {$sinks > $largest} {
        set largest $sinks
        set largest_net $name
      }
      if {$slew > $slowest} {
        set slowest $slew
        set slowest_net $name
      }
      if {$sinks > $fanout_limit || $slew > $slew_limit_ps} {
        lappend over $name
      }
      foreach pin $loads {
        if {[get_property $pin is_register_clock]} {
          incr registers
        }
        if {![stops_walk $pin]} {
          foreach output [get_fanout -from $pin -pin_levels 1 -trace_arcs all] {
            if {[get_full_name $output] ne [get_full_name $pin]} {
              lappend next $output
            }
          }
        }
      }
    }
    set front $next
  }
  set key $prefix-[regsub -all {[/.\[\]]+} [regsub {\.u_cell$} $gate {}] {-}]
  result $key [expr {[llength $over] == 0 && $registers > 0}] \
    [format "%d nets, %d register clock pins; most sinks %d (%s), limit %d; worst slew %.1f ps (%s), limit %.0f%s" \
      $nets $registers $largest $largest_net $fanout_limit $slowest $slowest_net $slew_limit_ps \
      [expr {[llength $over] ? "; over a limit: [lrange $over 0 4]" : ""}]]
}
if {[llength $clock_gates] == 0} {
  result $prefix-gates 0 "no cell of [join $gate_masters { or }] found"
}

report_verdict "gated clock check $level_name $corner"
