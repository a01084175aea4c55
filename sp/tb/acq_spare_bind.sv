bind acq_mbist acq_engine_checker u_engine_checker (
  .clk    (clk),
  .rst_n  (rst_n),
  .run    (run),
  .inject (inject),
  .done   (done),
  .fail   (fail)
);

bind acq_part_ctl acq_enable_checker u_enable_checker (
  .clk           (clk),
  .rst_n         (rst_n),
  .test_mode     (test_mode),
  .seg_load      (seg_load),
  .seg_sweep     (seg_sweep),
  .seg_phase_rst (seg_phase_rst),
  .load_q        (load_q),
  .sweep_q       (sweep_q),
  .data_q        (data_q),
  .code_q        (code_q),
  .cell_q        (cell_q),
  .freqs_q       ({freq1_q, freq0_q}),
  .code_a        (code_a),
  .cell_a        (cell_a)
);

bind acq_top acq_drain_checker u_drain_checker (
  .clk           (clk),
  .rst_n         (rst_n),
  .test_mode     (test_mode),
  .clk_part      (clk_part),
  .seg_load      (part_load),
  .seg_sweep     (part_sweep),
  .seg_shift     (part_shift),
  .seg_phase_rst (part_phase_rst),
  .pk_start      (part_pk_start),
  .pk_busy       (pk_busy)
);
