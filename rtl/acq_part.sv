// Partition of the acquisition engine: two Doppler bins by 256 code phases.
module acq_part
  import acq_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 seg_load,
  input  logic                 seg_half,
  input  logic [31:0]          seg_data,
  input  logic [3:0]           seg_code,
  input  logic                 seg_sweep,
  input  logic [8:0]           seg_cell,
  input  logic                 seg_shift,
  input  logic                 seg_first,
  input  logic                 seg_last,
  input  logic                 seg_diff,
  input  logic                 seg_diff_init,
  input  logic                 seg_set,
  input  logic                 seg_phase_rst,
  input  logic [15:0]          cfg_freq0,
  input  logic [15:0]          cfg_freq1,
  input  logic                 pk_start,
  output logic                 pk_valid,
  output logic [31:0]          pk_metric,
  output logic [8:0]           pk_cell,
  output logic                 pk_busy,
  input  logic                 bist_run,
  input  logic                 bist_inject,
  output logic                 bist_done,
  output logic                 bist_fail,
  input  logic                 test_mode,
  input  logic                 scan_en,
  input  logic [SCAN_PART-1:0] scan_in,
  output logic [SCAN_PART-1:0] scan_out
);

  // Port shell: the units are being written.
  assign pk_valid = 1'b0;
  assign pk_metric = '0;
  assign pk_cell = '0;
  assign pk_busy = 1'b0;
  assign bist_done = 1'b0;
  assign bist_fail = 1'b0;
  assign scan_out = '0;

endmodule
