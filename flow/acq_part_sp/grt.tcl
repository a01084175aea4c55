source flow/acq_part_lp/grt.tcl
