source flow/acq_part_lp/place.tcl
