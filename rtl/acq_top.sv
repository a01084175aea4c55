// Differentially coherent GNSS acquisition engine, top level.
module acq_top
  import acq_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   smp_valid,
  output logic                   smp_ready,
  input  logic                   smp_first,
  input  logic [31:0]            smp_data,
  output logic                   rpt_valid,
  input  logic                   rpt_ready,
  output logic [31:0]            rpt_data,
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic                   ring_in_valid,
  input  logic [15:0]            ring_in_data,
  output logic                   ring_out_valid,
  output logic [15:0]            ring_out_data,
  input  logic                   tck,
  input  logic                   trst_n,
  input  logic                   tms,
  input  logic                   tdi,
  output logic                   tdo,
  input  logic                   scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Port shell: the units are being written.
  assign smp_ready = 1'b0;
  assign rpt_valid = 1'b0;
  assign rpt_data = '0;
  assign ring_out_valid = 1'b0;
  assign ring_out_data = '0;
  assign tdo = 1'b0;
  assign scan_out = '0;

endmodule
