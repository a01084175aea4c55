lassign $argv source out

proc read_file {name} {
  set handle [open $name]
  set text [read $handle]
  close $handle
  return $text
}

proc write_file {name text} {
  set handle [open $name w]
  puts -nonewline $handle $text
  close $handle
}

# PLANTED FAULTS
# Slow root wires, a slow last wire into the 512x64's clock pin and into the
# clock pin of the seg_load pin register, one net without parasitics, and
# every repair buffer named as hold repair names its cells. One flop loses
# its clock in the layout and the netlist.
set slow_pins {u_diff.u_sram.u_macro:A_CLK 500000.0 u_ctl.load_q$_DFF_PN0_:CLK 200000.0}   ;# ohms
set root_port clk
set root_ohms 200000.0         ;# on each wire of the root net
set renamed rebuffer
set unclocked {u_ctl.half_q$_DFF_PN0_}

file mkdir $out

# SPEF
set text [read_file $source/final.spef]
set names [dict create]
set header_end [string first "\n*D_NET" $text]
foreach {line index name} [regexp -all -inline -line {^\*(\d+) (\S+)$} [string range $text 0 $header_end]] {
  dict set names $name *$index
}
set targets [dict create]
foreach {pin ohms} $slow_pins {
  lassign [split $pin :] instance terminal
  set instance [regsub -all {[.$]} $instance {\\&}]
  if {![dict exists $names $instance]} {
    error "$instance is not in $source/final.spef"
  }
  dict set targets [dict get $names $instance]:$terminal $ohms
}

set sections [split [string range $text $header_end+1 end] "\n"]
set head [string range $text 0 $header_end]
set output [open $out/final.spef w]
puts -nonewline $output [regsub -all -line "^(\\*\\d+ )$renamed" $head "\\1hold$renamed"]
set dropped ""
set hit 0
set section {}
proc flush_section {} {
  global section output targets root_port root_ohms dropped hit
  if {[llength $section] == 0} {
    return
  }
  set first [lindex $section 0]
  set root [expr {[lsearch -regexp $section "^\\*P $root_port "] >= 0}]
  if {$dropped eq "" && !$root && [string match {*D_NET*} $first] && [lsearch -regexp $section {:Q O}] >= 0} {
    set dropped [lindex $first 1]
    set section {}
    return
  }
  set in_res 0
  foreach line $section {
    if {[string match {\*RES*} $line]} {
      set in_res 1
    } elseif {[string match {\*END*} $line]} {
      set in_res 0
    } elseif {$in_res && [llength $line] == 4} {
      lassign $line number from to ohms
      if {$root} {
        set ohms $root_ohms
      }
      foreach node [list $from $to] {
        if {[dict exists $targets $node]} {
          set ohms [dict get $targets $node]
          incr hit
        }
      }
      set line "$number $from $to $ohms"
    }
    puts $output $line
  }
  set section {}
}
foreach line $sections {
  if {[string match {\*D_NET*} $line]} {
    flush_section
  }
  lappend section $line
}
flush_section
close $output
if {$hit < [dict size $targets] || $dropped eq ""} {
  error "planted $hit of [dict size $targets] slow pins, dropped net '$dropped'"
}

# LAYOUT AND NETLIST
proc rename_buffers {text} {
  global renamed
  return [regsub -all "(\[ (\])${renamed}(\\d)" $text "\\1hold${renamed}\\2"]
}

set def [rename_buffers [read_file $source/final.def]]
set pin "( $unclocked CLK ) "
set at [string first $pin $def]
if {$at < 0} {
  error "no clock pin of $unclocked in $source/final.def"
}
write_file $out/final.def [string replace $def $at [expr {$at + [string length $pin] - 1}]]

set netlist [rename_buffers [read_file $source/final.v]]
set start [string first " \\$unclocked " $netlist]
set end [string first ";" $netlist $start]
if {$start < 0 || ![regsub {\.CLK\([^)]*\)} [string range $netlist $start $end] {.CLK()} cell]} {
  error "no clock pin of $unclocked in $source/final.v"
}
write_file $out/final.v [string replace $netlist $start $end $cell]

puts "fault copy in $out: slow pins $slow_pins, root wires of $root_ohms ohms, net $dropped without parasitics, $unclocked without clock"
