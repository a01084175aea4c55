source flow/acq_top_sp/tree.tcl
