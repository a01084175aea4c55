# PINS BY INTERFACE
lassign [master_size $partition] part_width part_height
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set band_top [expr {double([$core yMax]) / $dbu - $part_height}]
lassign [master_size $buffer_master] sram_width sram_height

# The sample stream enters above the west SRAM, beside its skid buffer.
set west [interface_ports {clk rst_n smp_*}]
set west_centre [expr {($core_y + $sram_height + $sram_halo + $band_top) / 2.0}]
place_port_row $west left [expr {$west_centre - ([llength $west] - 1) * $pin_pitch_horizontal / 2.0}] $pin_pitch_horizontal

# The report leaves the band's east end.
set east [interface_ports {rpt_*}]
set east_centre [expr {($core_y + $band_top) / 2.0}]
place_port_row $east right [expr {$east_centre - ([llength $east] - 1) * $pin_pitch_horizontal / 2.0}] $pin_pitch_horizontal

# Ring, TAP and scan ports on the south edge between the inner SRAMs, where
# the ring node, the TAP and the test control sit at the middle channel.
set south [concat \
  [interface_ports {ring_clk ring_rst_n ring_in_* ring_out_*}] \
  [interface_ports {tck trst_n tms tdi tdo}] \
  [interface_ports {scan_en scan_in* scan_out*}]]
set middle [expr {$core_x + 2 * $part_width + 1.5 * $partition_channel}]
place_port_row $south bottom [expr {$middle - ([llength $south] - 1) * $pin_pitch_vertical / 2.0}] $pin_pitch_vertical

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
