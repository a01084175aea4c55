set source $::env(LAYOUT)
set out $::env(OUT)
read_db $source/final.odb
set block [ord::get_db_block]

# PLANTED FAULT
# Of the leaf buffers below the top's clock gates, the one whose loads
# together with its feed's make the most sinks is taken out, and its
# registers join the net that fed it, which then drives more than eight
# sinks on wires that reach only the old ones.
set gate_masters {sg13g2_slgcp_1 sg13g2_lgcp_1}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc buffer_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc sinks {net} {
  return [expr {[llength [$net getITerms]] - 1}]
}

set leaf NULL
set most 0
foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] ni $gate_masters} {
    continue
  }
  set front [buffer_loads [output_net $gate]]
  while {[llength $front] > 0} {
    set next {}
    foreach buffer $front {
      set below [buffer_loads [output_net $buffer]]
      if {[llength $below] == 0} {
        set merged [expr {[sinks [input_net $buffer]] - 1 + [sinks [output_net $buffer]]}]
        if {$merged > $most} {
          set most $merged
          set leaf $buffer
        }
      }
      lappend next {*}$below
    }
    set front $next
  }
}
if {$leaf eq "NULL" || $most <= 8} {
  error "no leaf buffer below a clock gate whose removal leaves more than eight sinks"
}

set lost [output_net $leaf]
set feed [input_net $leaf]
foreach iterm [$lost getITerms] {
  if {[$iterm getInst] ne $leaf} {
    $iterm disconnect
    $iterm connect $feed
  }
}
set leaf_name [$leaf getName]
odb::dbInst_destroy $leaf
odb::dbNet_destroy $lost

file mkdir $out
write_def $out/final.def
write_verilog -remove_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1} $out/final.v
file copy -force $source/final.spef $out/final.spef
puts "fault copy in $out: $leaf_name removed, [$feed getName] now drives [sinks $feed] pins"
