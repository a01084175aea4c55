set source $::env(LAYOUT)
set out $::env(OUT)
read_db $source/final.odb
set block [ord::get_db_block]

# PLANTED FAULT
# The first leaf buffer below the first clock gate is taken out, and its
# registers join the net that fed it, which then drives more than eight
# sinks on wires that reach only the old ones.
set gate_masters {sg13g2_slgcp_1 sg13g2_lgcp_1}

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

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $gate_masters} {
    lappend gates [list [$inst getName] $inst]
  }
}
if {[llength $gates] == 0} {
  error "no clock gate in $source/final.odb"
}
set gate [lindex [lsort -index 0 $gates] 0 1]

set leaf NULL
set front [buffer_loads [output_net $gate]]
while {$leaf eq "NULL" && [llength $front] > 0} {
  set next {}
  foreach buffer $front {
    set below [buffer_loads [output_net $buffer]]
    if {[llength $below] == 0} {
      set leaf $buffer
      break
    }
    lappend next {*}$below
  }
  set front $next
}
if {$leaf eq "NULL"} {
  error "no leaf buffer below [$gate getName]"
}

set lost [output_net $leaf]
foreach iterm [$leaf getITerms] {
  if {[$iterm isInputSignal]} {
    set feed [$iterm getNet]
  }
}
set moved 0
foreach iterm [$lost getITerms] {
  if {[$iterm getInst] ne $leaf} {
    $iterm disconnect
    $iterm connect $feed
    incr moved
  }
}
set leaf_name [$leaf getName]
odb::dbInst_destroy $leaf
odb::dbNet_destroy $lost

file mkdir $out
write_def $out/final.def
write_verilog -remove_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1} $out/final.v
file copy -force $source/final.spef $out/final.spef
puts "fault copy in $out: $leaf_name removed below [$gate getName],\
  [$feed getName] now drives [expr {[llength [$feed getITerms]] - 1}] pins"
