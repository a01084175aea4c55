# The partition's chains 2, 0 and 1 unless a level and its chains are given
set cut_chain [expr {[info exists ::env(CUT_CHAIN)] ? $::env(CUT_CHAIN) : 2}]
set join_chains [expr {[info exists ::env(JOIN_CHAINS)] ? $::env(JOIN_CHAINS) : {0 1}}]
if {![info exists ::env(LEVEL)]} {
  set ::env(LEVEL) acq_part
}
set ::env(BUILD_DIR) [file dirname $::env(DEF)]
set ::env(THREADS) 1
set ::env(DONT_USE) {}
source flow/config.tcl
read_libraries $corner
read_def $::env(DEF)
set block [ord::get_db_block]

# The next flop on a chain, through the buffers and inverters that repair adds
proc next_flop {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      return $inst
    }
    if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set found [next_flop [$output getNet]]
          if {$found ne "NULL"} {
            return $found
          }
        }
      }
    }
  }
  return NULL
}

proc chain_of {port} {
  global block
  set flops {}
  set net [[$block findBTerm $port] getNet]
  while {[set flop [next_flop $net]] ne "NULL"} {
    lappend flops $flop
    set net [[$flop findITerm Q] getNet]
  }
  return $flops
}

# CUT
# One chain loses the scan data of its middle flop.
set chain [chain_of "scan_in\[$cut_chain\]"]
set cut [lindex $chain [expr {[llength $chain] / 2}]]
[$cut findITerm SCD] disconnect
puts "cut chain $cut_chain before [$cut getName]"

# JOIN
# The first chain runs on into the second instead of its own output, which
# makes one chain of twice the length.
lassign $join_chains from into
set first [lindex [chain_of "scan_in\[$from\]"] end]
set second [lindex [chain_of "scan_in\[$into\]"] 0]
foreach iterm [[[$block findBTerm "scan_out\[$from\]"] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    [[$iterm getInst] findITerm A] disconnect
  }
}
[$second findITerm SCD] disconnect
[$second findITerm SCD] connect [[$first findITerm Q] getNet]
puts "joined chain $from into chain $into at [$second getName]"

write_def $::env(OUT)
write_verilog $::env(NETLIST)
