source flow/acq_top_lp/config.tcl

# SPARE CELLS
# The grid of 180 um runs along the middle of the band and of the east strip,
# the top's only standard-cell areas, and leaves out the north-east keep-out.
# The flops are non-scan for the reason given at the partition.
set spare_prefix spare_
set spare_pitch 180.0
set spare_edge_clearance 20.0

proc spare_phase {width height} {
  global partition partition_channel band_height strip_width spare_pitch
  lassign [master_size $partition] part_width part_height
  set strip_middle [expr {2 * $part_width + $partition_channel + $strip_width / 2.0}]
  set band_middle [expr {$part_height + $band_height / 2.0}]
  return [list [expr {fmod($strip_middle, $spare_pitch)}] [expr {fmod($band_middle, $spare_pitch)}]]
}

proc spare_keepouts {core_x core_y width height} {
  global keepout_size
  set die_x [expr {2 * $core_x + $width}]
  set die_y [expr {2 * $core_y + $height}]
  return [list [list [expr {$die_x - $keepout_size}] [expr {$die_y - $keepout_size}] $die_x $die_y]]
}

# PARTITION CLOCKS
# Routed, a partition clock buffer chosen on the tree's estimates put the
# partitions' pin registers 0.07 ns later than the top's crossing registers
# (0.19 ns later than estimated against 0.12 ns for the top's), so the
# buffer aims that much early.
set partition_clock_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set partition_clock_routed_excess 0.07
