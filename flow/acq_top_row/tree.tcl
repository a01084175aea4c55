source flow/acq_top_sp/tree.tcl

# PARTITION CLOCKS WITHOUT A BUFFER
# The branches to the partition pins run up to 1.2 mm here, and a buffer at
# the pin made every partition later than the top's crossing registers
# whatever its size (by 0.15 ns estimated with the largest, and 0.12 ns routed
# at the slow corner). Where the branch alone comes nearer to the target, the
# buffer is taken out again.
set block [ord::get_db_block]
set handle [open $build/reports/partition_clocks.txt a]
foreach instance $partitions {
  set pin [[$block findInst $instance] findITerm clk]
  set buffer [[[$pin getNet] getFirstOutput] getInst]
  if {![string match partition_clock_buffer* [$buffer getName]]} {
    error "no partition clock buffer drives $instance/clk"
  }
  set buffered [expr {[mid_arrival $instance/clk] + $inside}]
  set output [$pin getNet]
  set input [[$buffer findITerm A] getNet]
  $pin disconnect
  $pin connect $input
  estimate_parasitics -placement
  set direct [expr {[mid_arrival $instance/clk] + $inside}]
  if {abs($direct - $target) < abs($buffered - $target)} {
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
    puts [format "%s: buffer taken out, registers at %.3f ns" $instance $direct]
    puts $handle [format "%s none %.3f %.3f %.3f" $instance $buffered $direct $target]
  } else {
    $pin disconnect
    $pin connect $output
  }
}
close $handle
estimate_parasitics -placement
