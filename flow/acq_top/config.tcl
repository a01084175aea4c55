# FLOORPLAN
set core_margin 50.0             ;# die edge to core, room for the supply ring
set partition_channel 20.0       ;# plain channel between neighbouring partitions
set band_height 300.0            ;# horizontal band of top logic between the partition rows
set strip_width 170.0            ;# east strip with the keep-out, ring, TAP and test control
set sram_channel 40.0            ;# between the facing pin edges of the buffer rows
set sram_gap 40.0                ;# channel between the two buffer columns
set keepout_size 150.0           ;# process monitor at the north-east corner of the die

proc macro_halo {master} {
  global sram_halo partition partition_channel
  if {$master eq $partition} {
    return [expr {$partition_channel / 2.0}]
  }
  return $sram_halo
}

# PINS
set pin_pitch_horizontal 1.26    ;# three Metal3 tracks
set pin_pitch_vertical 1.44      ;# three Metal4 tracks

# NON-SCAN FLOPS
# The TAP keeps test access during scan, and u_test makes the domain clocks,
# the internal scan enable and the reset bypass, so neither joins a chain.
set non_scan {u_tap.* u_test.*}

# SCAN
set scan_enable {pin u_part0 scan_en}        ;# the internal scan enable, as the partitions get it

# POWER
set supply_pin_layers {}
set top_metal2_width 5.0
set top_metal2_pitch 60.0
set supply_taps_per_edge 3
set ring_width 18.0
set ring_spacing 5.0             ;# wide TopMetal2 lines need 5 um
set ring_offset 4.0
