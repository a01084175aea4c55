# Clock gates that synthesis inferred, as opposed to those that the RTL
# places through its gate wrapper (instance u_cell). The wrapper's gates keep
# the test pin that the RTL gives them, so a root gate stays off the scan
# enable.
proc inferred_clock_gates {} {
  global clock_gate_cell
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $clock_gate_cell && ![string match *.u_cell [$inst getName]]} {
      lappend gates $inst
    }
  }
  return $gates
}

proc by_name {insts} {
  set named [dict create]
  foreach inst $insts {
    dict set named [$inst getName] $inst
  }
  return [lmap name [lsort -dictionary [dict keys $named]] {dict get $named $name}]
}

proc gated_loads {gate} {
  set loads {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# JOINED GATES
# Synthesis gives a gate at most eight registers, the cell's fanout limit, so
# a set of registers on one enable gets several gates with the same clock and
# enable. Each set is joined behind the first of its gates, whose output the
# clock tree then buffers, so that every gate takes the whole set.
proc join_clock_gates {} {
  set sets [dict create]
  foreach gate [inferred_clock_gates] {
    set key [list [[[$gate findITerm CLK] getNet] getName] [[[$gate findITerm GATE] getNet] getName]]
    dict lappend sets $key $gate
  }
  set removed 0
  dict for {key gates} $sets {
    set gates [by_name $gates]
    set kept [[[lindex $gates 0] findITerm GCLK] getNet]
    foreach gate [lrange $gates 1 end] {
      set net [[$gate findITerm GCLK] getNet]
      foreach iterm [gated_loads $gate] {
        $iterm disconnect
        $iterm connect $kept
      }
      odb::dbInst_destroy $gate
      odb::dbNet_destroy $net
      incr removed
    }
  }
  puts "Clock gates joined: [dict size $sets] enables, $removed gates removed"
}

# TEST PINS
# Synthesis ties the test pin of each gate low. It goes to the scan enable,
# so that every gate is open while the chains shift. A tie cell that is left
# without loads is removed.
proc connect_gate_test_pins {enable} {
  set connected 0
  foreach gate [inferred_clock_gates] {
    set test [$gate findITerm SCE]
    set tie [$test getNet]
    if {$tie eq $enable} {
      continue
    }
    $test disconnect
    $test connect $enable
    incr connected
    if {$tie ne "NULL" && [llength [$tie getITerms]] == 1 && [llength [$tie getBTerms]] == 0} {
      set driver [[lindex [$tie getITerms] 0] getInst]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $tie
    }
  }
  puts "Clock gate test pins on [$enable getName]: $connected"
}

proc report_clock_gates {file} {
  set handle [open $file w]
  puts $handle [format "%-44s %-44s %6s" gate enable bits]
  set gates 0
  set bits 0
  foreach gate [by_name [inferred_clock_gates]] {
    set count [llength [gated_loads $gate]]
    puts $handle [format "%-44s %-44s %6d" [$gate getName] [[[$gate findITerm GATE] getNet] getName] $count]
    incr gates
    incr bits $count
  }
  puts $handle "gates $gates"
  puts $handle "bits $bits"
  close $handle
}

# GATED NETS
# The kit's fanout limit of 8 holds on clocks too. The tree builder may leave
# a small gated net with no buffer, so a gated net that still drives more than
# eight pins gets buffers of its own, one for each eight pins in order of
# place, and again above them until the gate drives eight at most.
proc buffer_gated_nets {buffer} {
  set added 0
  foreach gate [inferred_clock_gates] {
    set count [llength [gated_loads $gate]]
    while {[llength [set loads [gated_loads $gate]]] > 8} {
      set placed {}
      foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] x y
        lappend placed [list $x $y [$iterm getInst] [[$iterm getMTerm] getName]]
      }
      set placed [lsort -integer -index 1 [lsort -integer -index 0 $placed]]
      for {set first 0} {$first < [llength $placed]} {incr first 8} {
        set pins {}
        foreach load [lrange $placed $first [expr {$first + 7}]] {
          lappend pins [get_pins [[lindex $load 2] getName]/[lindex $load 3]]
        }
        insert_buffer -buffer_cell $buffer -load_pins $pins -buffer_name gated_buffer -net_name gated_net
        incr added
      }
    }
    if {$count > 8} {
      puts "Gated net behind [$gate getName]: $count pins"
    }
  }
  puts "Buffers on gated nets: $added"
}
