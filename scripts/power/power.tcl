source flow/config.tcl

set window $::env(WINDOW)
set out $::env(OUT)
set units $::env(UNITS)
set min_annotated 0.95
file mkdir $out

proc stop {message} {
  puts "POWER FAIL $message"
  exit 1
}

# DESIGN
# The level's routed netlist at the typical corner, with the partition's own
# view standing in for each partition copy at the top.
read_libraries typ
read_verilog $::env(NETLIST)
link_design $level
set ::env(TEST_PINS_HELD) 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# PARASITICS
set spef $::env(SPEF)
if {![file exists $spef]} {
  stop "no parasitics: $spef does not exist"
}
if {[catch {read_spef $spef} message]} {
  stop "no parasitics: $spef could not be read: $message"
}
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers[^\n]*\n(.*)Found (\d+) partially unannotated drivers} $annotation \
    -> unannotated listing partial]} {
  stop "no parasitics: the annotation report of $spef could not be read"
}

# Open outputs, such as the spare cells' and that of the unused tie cell
# in each revision pair, drive no net or a net without a load. Such a net
# has no wire to extract, so these drivers are taken off the count. A pin
# that cannot be looked up stays on it.
set open_outputs 0
foreach name [split $listing \n] {
  set iterm [[ord::get_db_block] findITerm [string trim $name]]
  if {$iterm eq "NULL"} {
    continue
  }
  set net [$iterm getNet]
  if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
    incr open_outputs
  }
}
set unannotated [expr {$unannotated - $open_outputs}]
if {$open_outputs > 0} {
  puts "parasitics: $open_outputs open outputs without a load"
}
if {$unannotated > 0 || $partial > 0} {
  stop "parasitics missing: $unannotated drivers without and $partial only partly covered by $spef"
}
puts "parasitics: every driver annotated from $spef"

# CLASSES
# Each cell is counted as a clock-tree cell when every output carries a
# clock, as an SRAM, as a register, or as logic. Partition copies at the top
# count with their own run.
set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
set classes {}
set cell_of {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  dict set cell_of $name $cell
  if {$master eq $partition} {
    continue
  }
  if {[string match RM_* $master]} {
    dict set classes $name sram
    continue
  }
  set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
  set clocked [expr {[llength $outputs] > 0}]
  foreach pin $outputs {
    if {[llength [get_property $pin clocks]] == 0} {
      set clocked 0
      break
    }
  }
  if {$clocked} {
    dict set classes $name clock
  } elseif {[dict exists $registers $name]} {
    dict set classes $name register
  } else {
    dict set classes $name logic
  }
}

# UNITS
# A cell belongs to the unit that its name starts with. A repair buffer or
# tie without one takes the unit of its loads when they all share one, and
# stays outside the units otherwise. A tree cell without one is shared out
# among the units in proportion to the clock pins that it reaches, so that
# the trunk is carried by the registers that it serves.
set block [ord::get_db_block]
set unit_of {}
set loads_of {}
foreach inst [$block getInsts] {
  set name [string map {\\[ [ \\] ]} [$inst getName]]
  set loads {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getIoType] ne "OUTPUT"} {
      continue
    }
    foreach load [$net getITerms] {
      if {[$load getIoType] ne "OUTPUT"} {
        lappend loads [string map {\\[ [ \\] ]} [[$load getInst] getName]]
      }
    }
    if {[llength [$net getBTerms]] > 0} {
      lappend loads ""
    }
  }
  dict set loads_of $name [lsort -unique $loads]
  set prefix [lindex [split $name .] 0]
  if {$prefix in $units && $prefix ne $name} {
    dict set unit_of $name $prefix
  } elseif {[[$inst getMaster] getName] eq $partition} {
    dict set unit_of $name outside
  }
}

proc is_clock_cell {name} {
  global classes
  return [expr {[dict exists $classes $name] && [dict get $classes $name] eq "clock"}]
}

set changed 1
while {$changed} {
  set changed 0
  dict for {name loads} $loads_of {
    if {[dict exists $unit_of $name] || [is_clock_cell $name]} {
      continue
    }
    set found {}
    set open 0
    foreach load $loads {
      if {$load eq "" || ![dict exists $loads_of $load]} {
        lappend found outside
      } elseif {[dict exists $unit_of $load]} {
        lappend found [dict get $unit_of $load]
      } else {
        set open 1
      }
    }
    set found [lsort -unique $found]
    if {[llength $found] > 1 || ([llength $found] == 1 && !$open)} {
      dict set unit_of $name [expr {[llength $found] == 1 ? [lindex $found 0] : "outside"}]
      set changed 1
    }
  }
}

# Clock pins reached from a cell, counted by unit
set sinks_of {}
proc sinks {name} {
  global sinks_of loads_of unit_of
  if {[dict exists $sinks_of $name]} {
    return [dict get $sinks_of $name]
  }
  set counts {}
  if {[is_clock_cell $name]} {
    foreach load [dict get $loads_of $name] {
      dict for {unit count} [sinks $load] {
        dict incr counts $unit $count
      }
    }
  } elseif {$name ne "" && [dict exists $unit_of $name]} {
    dict set counts [dict get $unit_of $name] 1
  } else {
    dict set counts outside 1
  }
  dict set sinks_of $name $counts
  return $counts
}

set shares_of {}
dict for {name class} $classes {
  if {[dict exists $unit_of $name]} {
    dict set shares_of $name [list [dict get $unit_of $name] 1.0]
  } elseif {$class eq "clock"} {
    set counts [sinks $name]
    set total [tcl::mathop::+ 0 {*}[dict values $counts]]
    set shares {}
    dict for {unit count} $counts {
      lappend shares $unit [expr {double($count) / max($total, 1)}]
    }
    dict set shares_of $name $shares
  } else {
    dict set shares_of $name [list outside 1.0]
  }
}

# OTHER PINS OF REGISTERS
set register_pins {}
dict for {name class} $classes {
  if {$class eq "register"} {
    foreach pin [get_pins -of_objects [dict get $cell_of $name]] {
      if {![get_property $pin is_register_clock]} {
        lappend register_pins $pin
      }
    }
  }
}

# CLOCKS OFF
# The timer gives every pin of a clock network its clock's activity, whatever
# the simulation recorded, so a gated clock that stood still would count as
# running. The clocks served only to class the cells above, and are removed
# before any power is computed, so that every pin takes its simulated
# activity, as in sign-off's power check.
delete_clock [all_clocks]

# POWER OF EACH SCOPE
set scene [sta::cmd_scene]
set all_pins [get_pins */*]
foreach port [get_ports *] {
  lappend all_pins [sta::get_port_pin $port]
}
set table [open $out/$window.tsv w]
puts $table "scope\tunit\tkind\tmw"
set summary [open $out/${window}_summary.tsv w]
puts $summary "scope\tannotated_pct\ttotal_mw\tinternal_mw\tswitching_mw\tleakage_mw\tclock_mw\tsequential_mw\tcombinational_mw\tmacro_mw"

foreach scope $::env(SCOPES) {
  # ACTIVITY
  # Annotations of the scope before are taken off first, so that the count
  # below is this file's alone.
  unset_power_activity -pins $all_pins
  if {[catch {read_saif -scope $scope $::env(SAIF)} message]} {
    stop "$::env(SAIF) could not be read: $message"
  }
  with_output_to_variable counts {report_activity_annotation}
  set annotated 0
  set pin_total 0
  foreach {line origin count} [regexp -all -inline -line {^(\S+)\s+(\d+)$} $counts] {
    incr pin_total $count
    if {$origin eq "saif"} {
      set annotated $count
    }
  }
  if {$pin_total == 0 || double($annotated) / $pin_total < $min_annotated} {
    stop [format "%s covers %d of %d pins of %s (%.1f%%, at least %.0f%% needed)" \
      $::env(SAIF) $annotated $pin_total $scope [expr {$pin_total ? 100.0 * $annotated / $pin_total : 0}] \
      [expr {100 * $min_annotated}]]
  }

  # FULL ACTIVITY
  set powers {}
  dict for {name class} $classes {
    dict set powers $name [sta::instance_power [dict get $cell_of $name] $scene]
  }

  # With every other pin of the registers held still at its own duty, a
  # register's internal power is the part that its clock pin draws.
  set held {}
  foreach pin $register_pins {
    dict lappend held [lindex [get_property $pin activity] 1] $pin
  }
  dict for {duty pins} $held {
    set_power_activity -pins $pins -density 0 -duty $duty
  }
  set clocked {}
  dict for {name class} $classes {
    if {$class eq "register"} {
      dict set clocked $name [lindex [sta::instance_power [dict get $cell_of $name] $scene] 0]
    }
  }

  # SUMS
  set sums {}
  foreach key {total internal switching leakage clock sequential combinational macro} {
    dict set sums $key 0.0
  }
  set cells {}
  dict for {name class} $classes {
    lassign [dict get $powers $name] internal switching leakage total
    set dynamic [expr {$internal + $switching}]
    switch $class {
      clock {
        set parts [list clock_tree $dynamic]
        dict set sums clock [expr {[dict get $sums clock] + $total}]
      }
      sram {
        set parts [list sram $dynamic]
        dict set sums macro [expr {[dict get $sums macro] + $total}]
      }
      register {
        set clock_part [dict get $clocked $name]
        set parts [list register_clock $clock_part logic [expr {$dynamic - $clock_part}]]
        dict set sums sequential [expr {[dict get $sums sequential] + $total}]
      }
      logic {
        set parts [list logic $dynamic]
        dict set sums combinational [expr {[dict get $sums combinational] + $total}]
      }
    }
    lappend parts leakage $leakage
    foreach {unit share} [dict get $shares_of $name] {
      foreach {kind value} $parts {
        dict lappend cells $unit $kind [expr {$share * $value}]
      }
    }
    foreach {key value} [list total $total internal $internal switching $switching leakage $leakage] {
      dict set sums $key [expr {[dict get $sums $key] + $value}]
    }
  }
  dict for {unit items} $cells {
    set kinds {}
    foreach {kind value} $items {
      if {![dict exists $kinds $kind]} {
        dict set kinds $kind 0.0
      }
      dict set kinds $kind [expr {[dict get $kinds $kind] + $value}]
    }
    dict for {kind value} $kinds {
      puts $table [format "%s\t%s\t%s\t%.6f" $scope $unit $kind [expr {1e3 * $value}]]
    }
  }
  set figures [list $scope [format %.2f [expr {100.0 * $annotated / $pin_total}]]]
  foreach key {total internal switching leakage clock sequential combinational macro} {
    lappend figures [format %.6f [expr {1e3 * [dict get $sums $key]}]]
  }
  puts $summary [join $figures \t]
  puts [format "POWER %s %s %.3f mW (%d of %d pins annotated)" $window $scope \
    [expr {1e3 * [dict get $sums total]}] $annotated $pin_total]
}
close $table
close $summary
