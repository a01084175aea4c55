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

  // PIN REGISTERS AND ALIGNMENT
  logic        nco_load;
  logic        nco_half;
  logic        nco_phase_rst;
  logic [31:0] nco_data;
  logic [15:0] nco_freq0;
  logic [15:0] nco_freq1;
  logic        pmf_load;
  logic [3:0]  pmf_code;
  logic        pmf_shift;
  logic        pmf_bin;
  logic        coh_sweep;
  logic [8:0]  coh_cell;
  logic        coh_first;
  logic        coh_last;
  logic        coh_diff;
  logic        coh_init;
  logic        coh_set;
  logic        diff_pending;
  logic        diff_start;
  logic        bist_run_q;
  logic        bist_inject_q;

  acq_part_ctl u_ctl (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .seg_load(seg_load),
    .seg_half(seg_half),
    .seg_data(seg_data),
    .seg_code(seg_code),
    .seg_sweep(seg_sweep),
    .seg_cell(seg_cell),
    .seg_shift(seg_shift),
    .seg_first(seg_first),
    .seg_last(seg_last),
    .seg_diff(seg_diff),
    .seg_diff_init(seg_diff_init),
    .seg_set(seg_set),
    .seg_phase_rst(seg_phase_rst),
    .cfg_freq0(cfg_freq0),
    .cfg_freq1(cfg_freq1),
    .pk_start(pk_start),
    .bist_run(bist_run),
    .bist_inject(bist_inject),
    .nco_load(nco_load),
    .nco_half(nco_half),
    .nco_phase_rst(nco_phase_rst),
    .nco_data(nco_data),
    .nco_freq0(nco_freq0),
    .nco_freq1(nco_freq1),
    .pmf_load(pmf_load),
    .pmf_code(pmf_code),
    .pmf_shift(pmf_shift),
    .pmf_bin(pmf_bin),
    .coh_sweep(coh_sweep),
    .coh_cell(coh_cell),
    .coh_first(coh_first),
    .coh_last(coh_last),
    .coh_diff(coh_diff),
    .coh_init(coh_init),
    .coh_set(coh_set),
    .diff_pending(diff_pending),
    .diff_start(diff_start),
    .bist_run_q(bist_run_q),
    .bist_inject_q(bist_inject_q)
  );

  // CARRIER NCO AND MIXER
  logic [3:0][9:0] mix0;
  logic [3:0][9:0] mix1;

  acq_nco u_nco (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .load(nco_load),
    .half(nco_half),
    .phase_rst(nco_phase_rst),
    .data(nco_data),
    .freq0(nco_freq0),
    .freq1(nco_freq1),
    .mix0(mix0),
    .mix1(mix1)
  );

  // MATCHED FILTER
  logic [11:0] partial_i;
  logic [11:0] partial_q;

  acq_pmf u_pmf (
    .clk(clk),
    .scan_en(scan_en),
    .load(pmf_load),
    .code_in(pmf_code),
    .shift(pmf_shift),
    .bin(pmf_bin),
    .mix0(mix0),
    .mix1(mix1),
    .partial_i(partial_i),
    .partial_q(partial_q)
  );

  // COHERENT UPDATE
  logic             diff_valid;
  logic             diff_init;
  logic [8:0]       diff_cell;
  logic [15:0]      current_i;
  logic [15:0]      current_q;
  logic [15:0]      prior_i;
  logic [15:0]      prior_q;
  logic [3:0]       bank_bist_en;
  logic [3:0]       bank_bist_read;
  logic [3:0]       bank_bist_write;
  logic [3:0][7:0]  bank_bist_addr;
  logic [3:0][31:0] bank_bist_wdata;
  logic [3:0][31:0] bank_rdata;

  acq_coh u_coh (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .sweep(coh_sweep),
    .cell_index(coh_cell),
    .first(coh_first),
    .last(coh_last),
    .diff(coh_diff),
    .init(coh_init),
    .set(coh_set),
    .partial_i(partial_i),
    .partial_q(partial_q),
    .diff_valid(diff_valid),
    .diff_init(diff_init),
    .diff_cell(diff_cell),
    .current_i(current_i),
    .current_q(current_q),
    .prior_i(prior_i),
    .prior_q(prior_q),
    .bist_en(bank_bist_en),
    .bist_read(bank_bist_read),
    .bist_write(bank_bist_write),
    .bist_addr(bank_bist_addr),
    .bist_wdata(bank_bist_wdata),
    .bank_rdata(bank_rdata)
  );

  // DIFFERENTIAL UPDATE AND READ-OUT
  logic        ram_bist_en;
  logic        ram_bist_read;
  logic        ram_bist_write;
  logic [8:0]  ram_bist_addr;
  logic [63:0] ram_bist_wdata;
  logic [63:0] ram_rdata;

  acq_diff u_diff (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .in_valid(diff_valid),
    .in_init(diff_init),
    .in_cell(diff_cell),
    .current_i(current_i),
    .current_q(current_q),
    .prior_i(prior_i),
    .prior_q(prior_q),
    .pending(diff_pending),
    .start(diff_start),
    .pk_valid(pk_valid),
    .pk_metric(pk_metric),
    .pk_cell(pk_cell),
    .pk_busy(pk_busy),
    .bist_en(ram_bist_en),
    .bist_read(ram_bist_read),
    .bist_write(ram_bist_write),
    .bist_addr(ram_bist_addr),
    .bist_wdata(ram_bist_wdata),
    .ram_rdata(ram_rdata)
  );

  // MEMORY BIST
  acq_part_bist u_bist (
    .clk(clk),
    .rst_n(rst_n),
    .run(bist_run_q),
    .inject(bist_inject_q),
    .done(bist_done),
    .fail(bist_fail),
    .bank_en(bank_bist_en),
    .bank_read(bank_bist_read),
    .bank_write(bank_bist_write),
    .bank_addr(bank_bist_addr),
    .bank_wdata(bank_bist_wdata),
    .bank_rdata(bank_rdata),
    .diff_en(ram_bist_en),
    .diff_read(ram_bist_read),
    .diff_write(ram_bist_write),
    .diff_addr(ram_bist_addr),
    .diff_wdata(ram_bist_wdata),
    .diff_rdata(ram_rdata)
  );

  // SCAN
  // Chains are stitched after placement, so the outputs stay tied until then.
  assign scan_out = '0;

endmodule
