# BALANCE WITH THE PARTITIONS
# The tree builder balances the top's registers against the earliest register
# of a partition, as the partition's timing view gives its tree, so the top's
# crossing registers came 0.16 ns ahead of the partitions' mean at the slow
# corner and 0.08 ns at the fast one. One buffer after the top's root gate
# delays that whole branch and halves both gaps.
set gate [lindex $root_gates [lsearch -exact [lmap inst $root_gates {$inst getName}] u_test.u_gate_top.u_cell]]
set branch [[$gate findITerm GCLK] getNet]
lassign [$gate getLocation] gate_x gate_y
set delay_buffer [insert_buffer -net [$branch getName] -buffer_cell sg13g2_buf_16 -buffer_name clk_top_delay \
  -net_name clk_top_delayed -location [list [expr {double($gate_x) / $dbu}] [expr {double($gate_y) / $dbu}]]]
set_dont_touch $delay_buffer
detailed_placement
estimate_parasitics -placement
report_stage cts_balance
