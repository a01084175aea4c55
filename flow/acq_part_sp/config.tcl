source flow/acq_part_lp/config.tcl

# SPARE CELLS
# The groups stand on a grid of 180 um across, centred in the core, and 186 um
# up, from a row along the middle of the channel between the bank rows to one
# just below the 512x64, so that the registers there are as near to a group as
# the others. The crossing of the two bank channels stays clear, since a group
# there made the router detour a bank output to 242 um (64.9 fF on a limit of
# 64). The pins enter along the north edge only, so the rows there are kept
# clear and groups may reach the other edges. The flops are non-scan: each
# group ties its clocks low, which the stitch would take for a domain of its
# own, and a metal change links a used one into its chain.
set spare_prefix spare_
set spare_pitch 180.0
set spare_pitch_y 186.0
set spare_edge_clearance 1.0
set spare_pin_strip 30.0

proc spare_phase {width height} {
  global spare_pitch spare_pitch_y bank_master bank_channel
  lassign [master_size $bank_master] bank_width bank_height
  set columns [expr {int($width / $spare_pitch)}]
  return [list [expr {($width - ($columns - 1) * $spare_pitch) / 2.0}] \
    [expr {fmod($bank_height + $bank_channel / 2.0, $spare_pitch_y)}]]
}

proc spare_keepouts {core_x core_y width height} {
  global spare_pin_strip bank_master bank_channel bank_gap
  lassign [master_size $bank_master] bank_width bank_height
  set top [expr {$core_y + $height}]
  set crossing_x [expr {$core_x + $bank_width}]
  set crossing_y [expr {$core_y + $bank_height}]
  return [list \
    [list $core_x [expr {$top - $spare_pin_strip}] [expr {$core_x + $width}] $top] \
    [list $crossing_x $crossing_y [expr {$crossing_x + $bank_gap}] [expr {$crossing_y + $bank_channel}]]]
}
