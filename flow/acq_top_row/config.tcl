source flow/acq_top_sp/config.tcl

# FLOORPLAN
# The slot is 4,850 by 1,500 um. The core takes the most rows that fit its
# height, and the band is what the partitions leave of them.
set slot_width 4850.0
set slot_height 1500.0
set strip_width 170.0
set cluster_margin 87.0          ;# clear of a pin cluster on each side, for the wires fanning out of it

# SPARE CELLS
# Two rows of groups in the band, 130 um apart, and a column up the middle of
# the strip. A 120 um pitch keeps the registers beside the SRAMs, where a
# grid point falls in a halo, within 150 um of a group.
set spare_pitch 120.0
set spare_pitch_y 130.0

proc spare_phase {width height} {
  global partition partition_channel strip_width spare_pitch
  lassign [master_size $partition] part_width part_height
  set strip_middle [expr {4 * $part_width + 3 * $partition_channel + $strip_width / 2.0}]
  return [list [expr {fmod($strip_middle, $spare_pitch)}] 65.0]
}

# POWER
# The taps sit on the short edges, so the TopMetal2 straps carry the current
# along the die (see the specification, release 1.5).
set top_metal2_width 10.0
set top_metal2_pitch 40.0

# PLACEMENT
set source_reach 300.0           ;# each side of the middle channel, clear of the inner SRAMs
set report_width 510.0           ;# east of the SRAM beyond cluster B
set test_reach 650.0             ;# ring node, TAP and test control, west of the middle channel
set skid_width 470.0             ;# over the west SRAM
