bind acq_top acq_gate_checker u_gate_checker (
  .clk           (clk),
  .rst_n         (rst_n),
  .test_mode     (test_mode),
  .bist_run      (part_run),
  .engine_busy   (engine_busy),
  .clk_eng       (clk_eng),
  .clk_part      (clk_part),
  .seg_load      (part_load),
  .seg_sweep     (part_sweep),
  .seg_shift     (part_shift),
  .seg_phase_rst (part_phase_rst),
  .pk_start      (part_pk_start),
  .pk_busy       (pk_busy)
);
