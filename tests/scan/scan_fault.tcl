set ::env(LEVEL) acq_part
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
# Chain 2 loses the scan data of its middle flop.
set chain [chain_of {scan_in[2]}]
set cut [lindex $chain [expr {[llength $chain] / 2}]]
[$cut findITerm SCD] disconnect
puts "cut chain 2 before [$cut getName]"

# JOIN
# Chain 0 runs on into chain 1 instead of its own output, which makes one
# chain of twice the length.
set first [lindex [chain_of {scan_in[0]}] end]
set second [lindex [chain_of {scan_in[1]}] 0]
foreach iterm [[[$block findBTerm {scan_out[0]}] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    [[$iterm getInst] findITerm A] disconnect
  }
}
[$second findITerm SCD] disconnect
[$second findITerm SCD] connect [[$first findITerm Q] getNet]
puts "joined chain 0 into chain 1 at [$second getName]"

write_def $::env(OUT)
write_verilog $::env(NETLIST)
