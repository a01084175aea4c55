# A derivative top places its ports by its own file
set pin_settings [lindex [level_settings pins.tcl] end]
if {$pin_settings ne "flow/acq_top/pins.tcl"} {
  source $pin_settings
  return
}

# PINS BY INTERFACE
lassign [master_size $partition] part_width part_height
set core [$block getCoreArea]
set band_centre [expr {double([$core yMin]) / $dbu + $part_height + $band_height / 2.0}]
set strip_x [expr {double([$core xMin]) / $dbu + 2 * $part_width + $partition_channel}]

# The sample stream enters the sample buffer's channel from the west, beside the clock and reset.
set west [interface_ports {clk rst_n smp_*}]
place_port_row $west left [expr {$band_centre - ([llength $west] - 1) * $pin_pitch_horizontal / 2.0}] $pin_pitch_horizontal

# The report leaves the band's east end.
set east [interface_ports {rpt_*}]
place_port_row $east right [expr {$band_centre - ([llength $east] - 1) * $pin_pitch_horizontal / 2.0}] $pin_pitch_horizontal

# Ring, TAP and scan ports at the south end of the east strip
set south [concat \
  [interface_ports {ring_clk ring_rst_n ring_in_* ring_out_*}] \
  [interface_ports {tck trst_n tms tdi tdo}] \
  [interface_ports {scan_en scan_in* scan_out*}]]
place_port_row $south bottom [expr {$strip_x + 5.0}] $pin_pitch_vertical

set placed [concat $west $east $south]
set missing {}
foreach port [interface_ports *] {
  if {$port ni $placed} {
    lappend missing $port
  }
}
if {[llength $missing] > 0} {
  error "ports without an interface: $missing"
}
