set out [lindex $argv 0]
set top [lindex $argv 1]
set part [lindex $argv 2]
set top_netlist [expr {[llength $argv] > 3 ? [lindex $argv 3] : "$top/place.v"}]
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set partitions 4

proc chain_lengths {report} {
  set lengths [dict create]
  set handle [open $report]
  foreach line [split [read $handle] "\n"] {
    if {[lindex $line 0] eq "chain"} {
      dict set lengths [lindex $line 1] [lindex $line 4]
    }
  }
  close $handle
  return $lengths
}

# CHAIN LENGTHS
# Port order: the chains of partition 0, then 1 to 3, then the top's own.
set part_lengths [chain_lengths $part/reports/scan_chains.txt]
set top_lengths [chain_lengths $top/reports/scan_chains.txt]
set per_part [dict size $part_lengths]
file mkdir $out
set handle [open $out/chains.hex w]
for {set port 0} {$port < $partitions * $per_part} {incr port} {
  puts $handle [format %x [dict get $part_lengths [expr {$port % $per_part}]]]
}
foreach port [lsort -integer [dict keys $top_lengths]] {
  if {$port != [expr {$partitions * $per_part}] + [lsearch [lsort -integer [dict keys $top_lengths]] $port]} {
    error "top chain on scan_in\[$port\] does not follow the partitions' chains"
  }
  puts $handle [format %x [dict get $top_lengths $port]]
}
close $handle

# FILES
# The SRAM models are read in their functional form, since the timing form
# takes its inputs from timing checks that are switched off.
set handle [open $out/files.f w]
puts $handle +define+FUNCTIONAL
puts $handle $kit/sg13g2_stdcell/verilog/sg13g2_udp.v
puts $handle $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
puts $handle $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
puts $handle $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
puts $handle $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
puts $handle rtl/acq_pkg.sv
puts $handle $part/place.v
puts $handle $top_netlist
puts $handle tests/scan/scan_tb.sv
close $handle
puts "[expr {$partitions * $per_part + [dict size $top_lengths]}] chains in $out/chains.hex"
