# PARTITION CLOCKS
# With the mended RTL the top's crossing registers came out 0.110 ns from
# their mean at the slow corner (limit 0.10), the partitions' pin registers
# early and the top's late. Each partition clock pin gets the buffer size
# that brings its registers nearest to the top's crossing registers, aimed
# early by what routing has added before.
set partition_clock_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set partition_clock_routed_excess 0.07
source flow/acq_top_sp/tree.tcl
