source flow/acq_top_sp/config.tcl
