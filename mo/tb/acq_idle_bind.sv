bind acq_top acq_idle_checker u_idle_checker (
  .clk         (clk),
  .rst_n       (rst_n),
  .test_mode   (test_mode),
  .bist_run    (part_run),
  .clk_eng     (clk_eng),
  .clk_part    (clk_part),
  .report_full (st_report_full),
  .rpt_valid   (rpt_valid),
  .idle        (st_idle)
);
