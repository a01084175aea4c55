source scripts/read_routed.tcl
source scripts/results.tcl

set insertion_limit 5.1
set skew_limit 0.6
set sram_branch_limit 0.15
set crossing_limit 0.1
set hold_share_limit 2.0
set prefix clocks-$level_name-$corner

# CONSTRAINTS
# The functional mode as sign-off reads it, with the test pins held off.
set ::env(TEST_PINS_HELD) 1
set ::clock_tree_built 1
read_sdc [mode_constraints func]
set_propagated_clock [all_clocks]

result $prefix-parasitics [expr {$unannotated == 0}] \
  "$unannotated drivers without parasitics, $partial in part"

# CLOCK PINS
# Early and late latency of the rising clock edge at each register clock pin,
# SRAM clock pins included, keyed by the pin's name.
# Unused spare flops have their clock pins tied low by their group and are
# left out. A spare put to use by a metal change counts as any register.
set register_pins [dict create]
set spare_flops 0
foreach pin [all_registers -clock_pins] {
  set instance [regsub {/[^/]+$} [get_full_name $pin] {}]
  if {[info exists spare_prefix] && [string match ${spare_prefix}* [lindex [split $instance /] end]]} {
    set driver [lindex [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] 0]
    if {$driver ne "" && [get_property [get_cells -of_objects $driver] ref_name] eq "sg13g2_tielo"} {
      incr spare_flops
      continue
    }
  }
  dict set register_pins [get_full_name $pin] $instance
}
set pin_of_register [dict create]
dict for {pin instance} $register_pins {
  dict set pin_of_register $instance $pin
}

# Clock, early and late latency of a pin, for the clock whose rising edge
# arrives there. A pin that two clocks reach counts for the first.
proc latency {pin} {
  global clocks_of
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  set found {}
  foreach {line name rise_early rise_late fall_early fall_late} \
      [regexp -all -inline {\((\S+) \^\) r (\S+):(\S+) f (\S+):(\S+)} $text] {
    set edge [sta::time_sta_ui [lindex [[get_clocks $name] waveform] 0]]
    if {$rise_early ne "---"} {
      lappend found [list $name [expr {$rise_early - $edge}] [expr {$rise_late - $edge}]]
    } elseif {$fall_early ne "---"} {
      lappend found [list $name [expr {$fall_early - $edge}] [expr {$fall_late - $edge}]]
    }
  }
  dict set clocks_of $pin [llength $found]
  return [lindex $found 0]
}

set latencies [dict create]
set clock_of [dict create]
set clocks_of [dict create]
set untimed {}
foreach pin [dict keys $register_pins] {
  set value [latency $pin]
  if {$value eq ""} {
    lappend untimed $pin
  } else {
    dict set clock_of $pin [lindex $value 0]
    dict set latencies $pin [lrange $value 1 2]
  }
}

proc timed {pins} {
  global latencies
  set found {}
  foreach pin $pins {
    if {[dict exists $latencies $pin]} {
      lappend found $pin
    }
  }
  return $found
}

# Least and greatest of the early and of the late latencies of a pin set
proc bounds {pins} {
  global latencies
  set early {}
  set late {}
  foreach pin $pins {
    lassign [dict get $latencies $pin] low high
    lappend early $low
    lappend late $high
  }
  return [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early] \
    [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late]]
}

proc skew_of {pins} {
  lassign [bounds $pins] early_min early_max late_min late_max
  return [expr {max($early_max - $early_min, $late_max - $late_min)}]
}

# Largest distance of an early or late latency from the mean of its side
proc offset_of {pins} {
  global latencies
  set worst 0.0
  foreach side {0 1} {
    set values [lmap pin $pins {lindex [dict get $latencies $pin] $side}]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    foreach value $values {
      set worst [expr {max($worst, abs($value - $mean))}]
    }
  }
  return $worst
}

proc mean_late {pins} {
  global latencies
  set values [lmap pin $pins {lindex [dict get $latencies $pin] 1}]
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# DOMAINS
# Register clock pins behind a gate's output, through the buffers and clock
# gates on the way. The walk is restarted at the hierarchical pins of each
# net that it reaches, because the timer's walk does not enter an instance
# of the hierarchy from a driver outside it.
proc net_pins {pin} {
  return [get_pins -of_objects [get_nets -of_objects $pin]]
}

proc sinks_behind {source} {
  global register_pins
  set sinks {}
  set visited [dict create]
  set front [net_pins $source]
  while {[llength $front] > 0} {
    set next {}
    foreach pin [get_fanout -from $front -trace_arcs enabled] {
      set name [get_full_name $pin]
      if {[dict exists $visited $name]} {
        continue
      }
      dict set visited $name 1
      set instance [regsub {/[^/]+$} $name {}]
      if {[dict exists $register_pins $name]} {
        lappend sinks $name
      } elseif {[get_property $pin direction] ne "output"} {
        continue
      } elseif {[llength [get_pins -quiet $instance/GCLK]] > 0} {
        lappend next {*}[net_pins [get_pins $instance/GCLK]]
      } else {
        foreach other [net_pins $pin] {
          if {[get_property $other is_hierarchical] && ![dict exists $visited [get_full_name $other]]} {
            lappend next $other
          }
        }
      }
    }
    set front $next
  }
  return [lsort -unique $sinks]
}

# The main clock splits at the root gates into the top's domain and one for
# each partition. Registers ahead of the gates keep the name of the clock that
# reaches them, as do the ring and TAP registers.
set domains [dict create]
set gated [dict create]
foreach gate [lsort [lmap cell [get_cells -quiet {u_test.u_gate_*.u_cell}] {get_full_name $cell}]] {
  regexp {u_gate_([^.]+)\.u_cell$} $gate -> name
  set sinks [sinks_behind [get_pins $gate/GCLK]]
  dict set domains clk_$name $sinks
  foreach pin $sinks {
    dict set gated $pin 1
  }
}
dict for {pin clock} $clock_of {
  if {![dict exists $gated $pin]} {
    dict lappend domains $clock $pin
  }
}

# Every register belongs to exactly one domain and has a latency.
set seen [dict create]
set shared 0
dict for {domain sinks} $domains {
  foreach pin $sinks {
    if {[dict exists $seen $pin]} {
      incr shared
    }
    dict set seen $pin $domain
  }
}
set loose [expr {[dict size $register_pins] - [dict size $seen]}]
dict for {pin count} $clocks_of {
  if {$count > 1} {
    incr shared
  }
}
set spare_note [expr {$spare_flops > 0 ? "; $spare_flops unused spare flops left out" : ""}]
result $prefix-coverage [expr {$loose == 0 && $shared == 0 && [llength $untimed] == 0}] \
  "[dict size $register_pins] register clock pins in [dict size $domains] domains;\
  $loose in none, $shared in two or reached by two clocks, [llength $untimed] without an arrival [lrange $untimed 0 2]$spare_note"

# INSERTION DELAY AND SKEW
dict for {domain sinks} $domains {
  set timed [timed $sinks]
  if {[llength $timed] == 0} {
    result $prefix-insertion-$domain 0 "no timed register in the domain"
    continue
  }
  lassign [bounds $timed] early_min early_max late_min late_max
  result $prefix-insertion-$domain [expr {$late_max <= $insertion_limit}] \
    [format "%.3f ns latest, %.3f ns earliest, %d pins, limit %.1f" $late_max $early_min [llength $timed] $insertion_limit]
  set skew [skew_of $timed]
  result $prefix-skew-$domain [expr {$skew <= $skew_limit}] \
    [format "%.3f ns (late %.3f to %.3f, early %.3f to %.3f), limit %.2f" \
      $skew $late_min $late_max $early_min $early_max $skew_limit]
}

# 512X64 BRANCH
# The macro's clock pin and every register that captures its read data. A
# speed grade may schedule the macro's clock ahead of its captures, and at the
# top that offset comes from the settings of the grade's partition.
if {![info exists sram_clock_offset] && $grade ne "" && [file exists flow/${partition}_$grade/config.tcl]} {
  set settings [interp create]
  $settings eval [list source flow/${partition}_$grade/config.tcl]
  foreach name {sram_clock_offset sram_clock_tolerance} {
    if {[$settings eval [list info exists $name]]} {
      set $name [$settings eval [list set $name]]
    }
  }
  interp delete $settings
}

proc mid_arrival {pins} {
  global latencies
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [tcl::mathop::+ {*}[dict get $latencies $pin]] / 2.0}]
  }
  return [expr {$sum / [llength $pins]}]
}

set branches 0
foreach macro [lsort [lmap cell [get_cells -hier -quiet -filter "ref_name == RM_IHPSG13_1P_512x64_c2_bm_bist"] {get_full_name $cell}]] {
  incr branches
  set outputs [get_pins $macro/A_DOUT*]
  set captures {}
  foreach end [get_fanout -from $outputs -endpoints_only -trace_arcs enabled] {
    set instance [regsub {/[^/]+$} [get_full_name $end] {}]
    if {[dict exists $pin_of_register $instance]} {
      lappend captures [dict get $pin_of_register $instance]
    }
  }
  set captures [lsort -unique $captures]
  set clock_pin $macro/A_CLK
  set pins [list $clock_pin {*}$captures]
  set timed [timed $pins]
  set name [regsub -all {[/.]} [regsub {\.u_macro$} $macro {}] {-}]
  if {[llength $timed] != [llength $pins] || [llength $captures] < [llength $outputs]} {
    result $prefix-sram512-$name 0 \
      "[llength $captures] capture registers for [llength $outputs] outputs, [expr {[llength $pins] - [llength $timed]}] untimed"
    continue
  }
  set spread [skew_of $pins]
  lassign [dict get $latencies $clock_pin] macro_early macro_late
  lassign [bounds $captures] early_min early_max late_min late_max
  if {[info exists sram_clock_offset]} {
    # Offset of the mean capture arrival over the macro's, each midway between
    # early and late as the clock tree stage measures them. The window holds
    # at the slow corner, where the stage sets the offset and the read binds.
    # At the fast corner every delay is about half as long, so there the
    # macro's clock need only lead its captures, by no more than the window.
    set macro_at [mid_arrival [list $clock_pin]]
    set capture_at [mid_arrival $captures]
    set offset [expr {$capture_at - $macro_at}]
    if {$corner eq "slow"} {
      set ok [expr {abs($offset - $sram_clock_offset) <= $sram_clock_tolerance}]
      set rule [format "target %.2f within %.2f" $sram_clock_offset $sram_clock_tolerance]
    } else {
      set high [expr {$sram_clock_offset + $sram_clock_tolerance}]
      set ok [expr {$offset > 0.0 && $offset <= $high}]
      set rule [format "above 0 and at most %.2f" $high]
    }
    result $prefix-sram512-$name $ok \
      [format "offset %.3f ns (clock pin at %.3f, %d capture registers at %.3f, late %.3f to %.3f), %s" \
        $offset $macro_at [llength $captures] $capture_at $late_min $late_max $rule]
    continue
  }
  result $prefix-sram512-$name [expr {$spread <= $sram_branch_limit}] \
    [format "%.3f ns over the clock pin (late %.3f) and %d capture registers (late %.3f to %.3f), limit %.2f" \
      $spread $macro_late [llength $captures] $late_min $late_max $sram_branch_limit]
}
if {$branches == 0} {
  result $prefix-sram512 0 "no 512x64 found"
}

# PIN AND CROSSING REGISTERS
# Data pins of the partition, which are registered on both sides of its edge.
# The reset, test and scan pins are not.
proc data_pin {name} {
  set base [regsub {\[.*} [lindex [split $name /] end] {}]
  return [expr {$base ni {clk rst_n scan_en test_mode scan_in scan_out}}]
}

proc registers_from {pins} {
  global pin_of_register
  set found {}
  foreach end [get_fanout -from $pins -endpoints_only -trace_arcs enabled] {
    set instance [regsub {/[^/]+$} [get_full_name $end] {}]
    if {[dict exists $pin_of_register $instance]} {
      lappend found [dict get $pin_of_register $instance]
    }
  }
  return [lsort -unique $found]
}

proc registers_to {pins} {
  global register_pins
  set found {}
  foreach start [get_fanin -to $pins -startpoints_only -trace_arcs enabled] {
    if {[dict exists $register_pins [get_full_name $start]]} {
      lappend found [get_full_name $start]
    }
  }
  return [lsort -unique $found]
}

if {$level eq $partition} {
  set inputs {}
  set outputs {}
  foreach port [all_inputs] {
    if {[data_pin [get_name $port]]} {
      lappend inputs $port
    }
  }
  foreach port [all_outputs] {
    if {[data_pin [get_name $port]]} {
      lappend outputs $port
    }
  }
  set groups [dict create pins [lsort -unique [concat [registers_from $inputs] [registers_to $outputs]]]]
  set item pin_registers
} else {
  # One target for the top's crossing registers and the pin registers of
  # every partition copy, since hold across the edge depends on all of them.
  set groups [dict create]
  set top_side {}
  foreach instance $partition_instances {
    set inputs {}
    set outputs {}
    foreach pin [get_pins $instance/*] {
      if {![data_pin [get_full_name $pin]]} {
        continue
      }
      if {[get_property $pin direction] eq "input"} {
        lappend inputs $pin
      } else {
        lappend outputs $pin
      }
    }
    dict set groups $instance [lsort -unique [concat [registers_from $inputs] [registers_to $outputs]]]
    lappend top_side {*}[registers_to $inputs] {*}[registers_from $outputs]
  }
  dict set groups top [lsort -unique $top_side]
  set item crossing_registers
}
set balanced {}
set parts {}
dict for {group pins} $groups {
  set timed [timed $pins]
  lappend balanced {*}$timed
  if {[llength $timed] > 0} {
    lappend parts [format "%s %d at %.3f" $group [llength $timed] [mean_late $timed]]
  } else {
    lappend parts "$group none"
  }
}
set empty [lsearch -all -inline $parts "* none"]
if {[llength $balanced] == 0 || [llength $empty] > 0} {
  result $prefix-$item 0 "no registers found: [join $parts {, }]"
} else {
  set offset [offset_of $balanced]
  result $prefix-$item [expr {$offset <= $crossing_limit}] \
    [format "%.3f ns from their mean at most, limit %.2f; late means %s" $offset $crossing_limit [join $parts {, }]]
}

# HOLD CELLS
# Hold repair names the buffers and delay cells that it adds hold*, and delay
# cells are barred from every other step, so either mark counts. The share is
# of standard-cell area without fill. It does not depend on the corner.
set areas [dict create]
proc cell_area {master} {
  global areas
  if {![dict exists $areas $master]} {
    set cells [get_lib_cells -quiet */$master]
    dict set areas $master [expr {[llength $cells] ? [get_property [lindex $cells 0] area] : -1}]
  }
  return [dict get $areas $master]
}

if {$corner eq "slow"} {
  set totals [dict create]
  set missing {}
  foreach cell [get_cells -hier *] {
    set master [get_property $cell ref_name]
    if {$master eq $partition || [string match RM_IHPSG13_* $master] || [string match sg13g2_fill_* $master] ||
        [string match sg13g2_decap_* $master]} {
      continue
    }
    set name [get_full_name $cell]
    set owner [expr {[regexp {^(u_part[^/]*)/} $name -> copy] ? $copy : $level}]
    set area [cell_area $master]
    if {$area < 0} {
      lappend missing $master
      continue
    }
    set hold [expr {[string match hold* [lindex [split $name /] end]] || [string match sg13g2_dlygate* $master]}]
    if {![dict exists $totals $owner,cells]} {
      dict set totals $owner,cells 0.0
      dict set totals $owner,hold 0.0
    }
    dict set totals $owner,cells [expr {[dict get $totals $owner,cells] + $area}]
    if {$hold} {
      dict set totals $owner,hold [expr {[dict get $totals $owner,hold] + $area}]
    }
  }
  set missing [lsort -unique $missing]
  set engine_cells 0.0
  set engine_hold 0.0
  foreach owner [list $level {*}$partition_instances] {
    if {![dict exists $totals $owner,cells]} {
      result clocks-$level_name-hold_cells 0 "no cells counted in $owner"
      continue
    }
    set cells [dict get $totals $owner,cells]
    set hold [dict get $totals $owner,hold]
    set engine_cells [expr {$engine_cells + $cells}]
    set engine_hold [expr {$engine_hold + $hold}]
    set share [expr {100.0 * $hold / $cells}]
    set key [expr {$owner eq $level ? "clocks-$level_name-hold_cells" : "clocks-$level_name-hold_cells-$owner"}]
    result $key [expr {$share < $hold_share_limit && [llength $missing] == 0}] \
      [format "%.2f%% (%.1f of %.1f um2), limit %.1f%%%s" $share $hold $cells $hold_share_limit \
        [expr {[llength $missing] ? "; no Liberty area for $missing" : ""}]]
  }
  if {[llength $partition_instances] > 0 && $engine_cells > 0} {
    set share [expr {100.0 * $engine_hold / $engine_cells}]
    result clocks-$level_name-hold_cells-engine [expr {$share < $hold_share_limit && [llength $missing] == 0}] \
      [format "%.2f%% (%.1f of %.1f um2), limit %.1f%%" $share $engine_hold $engine_cells $hold_share_limit]
  }
}

report_verdict "clock check $level_name $corner"
