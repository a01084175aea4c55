source flow/acq_part_lp/tree.tcl
