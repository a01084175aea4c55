source flow/acq_top_sp/recover.tcl
