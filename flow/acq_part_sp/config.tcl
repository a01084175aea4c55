source flow/acq_part_lp/config.tcl

# SPARE CELLS
# The groups stand on a grid of 180 um whose lines run along the middle of the
# channels between the banks, so that the registers there are as near to a
# group as the others. Their flops are non-scan: each group ties its clocks
# low, which the stitch would take for a domain of its own, and a metal change
# links a used one into its chain.
set spare_prefix spare_
set spare_pitch 180.0
set spare_edge_clearance 20.0

proc spare_phase {width height} {
  global spare_pitch bank_master bank_channel bank_gap
  lassign [master_size $bank_master] bank_width bank_height
  return [list [expr {fmod($bank_width + $bank_gap / 2.0, $spare_pitch)}] \
    [expr {fmod($bank_height + $bank_channel / 2.0, $spare_pitch)}]]
}

proc spare_keepouts {core_x core_y width height} {
  return {}
}
