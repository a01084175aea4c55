set ::env(LEVEL) acq_top
set ::env(GRADE) row
set ::env(BUILD_DIR) [file dirname $::env(DEF)]
set ::env(THREADS) 1
set ::env(DONT_USE) {}
source flow/config.tcl
read_libraries $corner
read_def $::env(DEF)
set block [ord::get_db_block]

# The first scan flop on a net, through the buffers that repair adds
proc first_flop {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      return $inst
    }
    if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set found [first_flop [$output getNet]]
          if {$found ne "NULL"} {
            return $found
          }
        }
      }
    }
  }
  return NULL
}

# SPLICE
# The chain before the top's first one ends in the last partition. Its
# output net now feeds the top chain's first flop, whose old scan input
# goes on to the freed output port. The spliced chain then crosses from the
# partition's stagger phase into the top's with no lockup latch.
set into $::env(INTO)
set from [expr {$into - 1}]
set port_out [$block findBTerm "scan_out\[$from\]"]
set partition_net [$port_out getNet]
set flop [first_flop [[$block findBTerm "scan_in\[$into\]"] getNet]]
if {$flop eq "NULL"} {
  error "no scan flop behind scan_in\[$into\]"
}
set scan_data [$flop findITerm SCD]
set top_net [$scan_data getNet]
$scan_data disconnect
$scan_data connect $partition_net
$port_out disconnect
$port_out connect $top_net
puts "scan_out\[$from\] now ends scan_in\[$into\]'s old start, and [$flop getName] follows the partition chain"
write_def $::env(OUT)
