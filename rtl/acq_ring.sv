// Register ring node, register file and their crossings to the engine clock.
module acq_ring (
  input  logic          ring_clk,
  input  logic          ring_rst_n,
  input  logic          ring_in_valid,
  input  logic [15:0]   ring_in_data,
  output logic          ring_out_valid,
  output logic [15:0]   ring_out_data,
  input  logic          clk,
  input  logic          rst_n,
  input  logic          cfg_fetch,
  output logic          cfg_fresh,
  output logic          cfg_run,
  output logic [10:0]   cfg_dwell,
  output logic [5:0]    cfg_prn,
  output logic [10:0]   cfg_phase,
  output logic [127:0]  cfg_freq,
  input  logic          st_running,
  input  logic          st_report_full,
  input  logic          st_aligned,
  input  logic [7:0]    st_align_errors,
  input  logic [15:0]   st_dwells
);

  logic         access;
  logic         access_write;
  logic [7:0]   access_addr;
  logic [15:0]  access_wdata;
  logic [15:0]  access_rdata;
  logic [15:0]  status_word;
  logic [15:0]  dwells_word;
  logic         run_written;
  logic         commit;
  logic [3:0]   sets;
  logic         commit_pending;
  logic         run;
  logic [10:0]  dwell;
  logic [5:0]   prn;
  logic [10:0]  phase;
  logic [127:0] freq;

  acq_ring_node u_node (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .access(access),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_rdata(access_rdata)
  );

  acq_regfile u_regs (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .access(access),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_rdata(access_rdata),
    .status_word(status_word),
    .dwells_word(dwells_word),
    .commit_pending(commit_pending),
    .run_written(run_written),
    .commit(commit),
    .sets(sets),
    .run(run),
    .dwell(dwell),
    .prn(prn),
    .phase(phase),
    .freq(freq)
  );

  acq_cfg_cdc u_cdc (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .run_written(run_written),
    .commit(commit),
    .sets(sets),
    .commit_pending(commit_pending),
    .run(run),
    .dwell(dwell),
    .prn(prn),
    .phase(phase),
    .freq(freq),
    .status_word(status_word),
    .dwells_word(dwells_word),
    .clk(clk),
    .rst_n(rst_n),
    .cfg_fetch(cfg_fetch),
    .cfg_fresh(cfg_fresh),
    .cfg_run(cfg_run),
    .cfg_dwell(cfg_dwell),
    .cfg_prn(cfg_prn),
    .cfg_phase(cfg_phase),
    .cfg_freq(cfg_freq),
    .st_running(st_running),
    .st_report_full(st_report_full),
    .st_aligned(st_aligned),
    .st_align_errors(st_align_errors),
    .st_dwells(st_dwells)
  );

endmodule
