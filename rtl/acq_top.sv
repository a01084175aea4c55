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
  output logic                   rpt_first,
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

  // CLOCKS, RESETS AND TEST MODE
  logic       clk_top;
  logic [3:0] clk_part;
  logic       ring_clk_int;
  logic       ring_rst_n_int;
  logic       rst_n_top;
  logic       test_mode;
  logic       scan_en_int;
  logic       scan_mode;
  logic       bist_run;
  logic       bist_inject;
  logic       bist_done;
  logic       bist_fail;

  acq_test u_test (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .clk_top(clk_top),
    .clk_part(clk_part),
    .ring_clk_int(ring_clk_int),
    .test_mode(test_mode),
    .scan_en_int(scan_en_int),
    .rst_n_top(rst_n_top),
    .ring_rst_n_int(ring_rst_n_int)
  );

  acq_tap u_tap (
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .scan_mode(scan_mode),
    .bist_run(bist_run),
    .bist_inject(bist_inject),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  // REGISTER RING
  logic         cfg_fetch;
  logic         cfg_fresh;
  logic         cfg_run;
  logic [10:0]  cfg_dwell;
  logic [5:0]   cfg_prn;
  logic [10:0]  cfg_phase;
  logic [127:0] cfg_freq;
  logic         st_running;
  logic         st_report_full;
  logic         st_aligned;
  logic [7:0]   st_align_errors;
  logic [15:0]  st_dwells;

  acq_ring u_ring (
    .ring_clk(ring_clk_int),
    .ring_rst_n(ring_rst_n_int),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .clk(clk_top),
    .rst_n(rst_n_top),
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

  // SAMPLE STREAM
  logic        buf_valid;
  logic        buf_ready;
  logic        buf_first;
  logic [31:0] buf_data;
  logic [1:0]  buf_room;

  acq_smp_in u_smp_in (
    .clk(clk_top),
    .rst_n(rst_n_top),
    .smp_valid(smp_valid),
    .smp_ready(smp_ready),
    .smp_first(smp_first),
    .smp_data(smp_data),
    .out_valid(buf_valid),
    .out_ready(buf_ready),
    .out_first(buf_first),
    .out_data(buf_data),
    .room_next(buf_room)
  );

  // SAMPLE BUFFER
  logic         rd_en;
  logic [8:0]   rd_addr;
  logic [31:0]  rd_data;
  logic         block_ready;
  logic         sram_en;
  logic [3:0]   sram_read;
  logic [3:0]   sram_write;
  logic [31:0]  sram_addr;
  logic [127:0] sram_wdata;
  logic [127:0] sram_rdata;

  acq_smp_buf u_smp_buf (
    .clk(clk_top),
    .rst_n(rst_n_top),
    .test_mode(test_mode),
    .in_valid(buf_valid),
    .in_ready(buf_ready),
    .in_first(buf_first),
    .in_data(buf_data),
    .room_next(buf_room),
    .rd_en(rd_en),
    .rd_addr(rd_addr),
    .rd_data(rd_data),
    .block_ready(block_ready),
    .st_aligned(st_aligned),
    .st_align_errors(st_align_errors),
    .bist_en(sram_en),
    .bist_read(sram_read),
    .bist_write(sram_write),
    .bist_addr(sram_addr),
    .bist_wdata(sram_wdata),
    .bist_rdata(sram_rdata)
  );

  // SEQUENCER
  logic       dwell_start;
  logic       code_ready;
  logic       code_block;
  logic       code_restore;
  logic       code_save;
  logic       seg_load;
  logic       seg_half;
  logic       seg_sweep;
  logic [8:0] seg_cell;
  logic       seg_shift;
  logic       seg_first;
  logic       seg_last;
  logic       seg_diff;
  logic       seg_diff_init;
  logic       seg_set;
  logic       seg_phase_rst;
  logic [3:0] pk_start;
  logic [3:0] pk_busy;
  logic       pk_word;
  logic       report_free;
  logic       sorter_busy;

  acq_seq u_seq (
    .clk(clk_top),
    .rst_n(rst_n_top),
    .test_mode(test_mode),
    .cfg_fetch(cfg_fetch),
    .cfg_fresh(cfg_fresh),
    .cfg_run(cfg_run),
    .cfg_dwell(cfg_dwell),
    .dwell_start(dwell_start),
    .block_ready(block_ready),
    .rd_en(rd_en),
    .rd_addr(rd_addr),
    .code_ready(code_ready),
    .code_block(code_block),
    .code_restore(code_restore),
    .code_save(code_save),
    .seg_load(seg_load),
    .seg_half(seg_half),
    .seg_sweep(seg_sweep),
    .seg_cell(seg_cell),
    .seg_shift(seg_shift),
    .seg_first(seg_first),
    .seg_last(seg_last),
    .seg_diff(seg_diff),
    .seg_diff_init(seg_diff_init),
    .seg_set(seg_set),
    .seg_phase_rst(seg_phase_rst),
    .pk_start(pk_start),
    .pk_busy(pk_busy),
    .pk_word(pk_word),
    .report_free(report_free),
    .sorter_busy(sorter_busy),
    .st_running(st_running)
  );

  // CODE GENERATOR
  logic [3:0] code;

  acq_code u_code (
    .clk(clk_top),
    .rst_n(rst_n_top),
    .start(dwell_start),
    .prn(cfg_prn),
    .phase(cfg_phase),
    .ready(code_ready),
    .block_start(code_block),
    .restore(code_restore),
    .save(code_save),
    .load(seg_load),
    .shift(seg_shift),
    .code(code)
  );

  // SEGMENT BROADCAST
  logic [3:0]       part_load;
  logic [3:0]       part_half;
  logic [3:0][31:0] part_data;
  logic [3:0][3:0]  part_code;
  logic [3:0]       part_sweep;
  logic [3:0][8:0]  part_cell;
  logic [3:0]       part_shift;
  logic [3:0]       part_first;
  logic [3:0]       part_last;
  logic [3:0]       part_diff;
  logic [3:0]       part_diff_init;
  logic [3:0]       part_set;
  logic [3:0]       part_phase_rst;
  logic [3:0]       part_pk_start;
  logic [3:0][15:0] part_freq0;
  logic [3:0][15:0] part_freq1;

  acq_bcast u_bcast (
    .clk(clk_top),
    .rst_n(rst_n_top),
    .test_mode(test_mode),
    .seg_load(seg_load),
    .seg_half(seg_half),
    .seg_sweep(seg_sweep),
    .seg_cell(seg_cell),
    .seg_shift(seg_shift),
    .seg_first(seg_first),
    .seg_last(seg_last),
    .seg_diff(seg_diff),
    .seg_diff_init(seg_diff_init),
    .seg_set(seg_set),
    .seg_phase_rst(seg_phase_rst),
    .pk_start(pk_start),
    .dwell_start(dwell_start),
    .code(code),
    .data(rd_data),
    .cfg_freq(cfg_freq),
    .part_load(part_load),
    .part_half(part_half),
    .part_data(part_data),
    .part_code(part_code),
    .part_sweep(part_sweep),
    .part_cell(part_cell),
    .part_shift(part_shift),
    .part_first(part_first),
    .part_last(part_last),
    .part_diff(part_diff),
    .part_diff_init(part_diff_init),
    .part_set(part_set),
    .part_phase_rst(part_phase_rst),
    .part_pk_start(part_pk_start),
    .part_freq0(part_freq0),
    .part_freq1(part_freq1)
  );

  // PARTITIONS
  logic [3:0]       pk_valid;
  logic [3:0][31:0] pk_metric;
  logic [3:0][8:0]  pk_cell;
  logic             part_run;
  logic             part_inject;
  logic [3:0]       part_done;
  logic [3:0]       part_fail;

  acq_part u_part0 (
    .clk(clk_part[0]),
    .rst_n(rst_n_top),
    .seg_load(part_load[0]),
    .seg_half(part_half[0]),
    .seg_data(part_data[0]),
    .seg_code(part_code[0]),
    .seg_sweep(part_sweep[0]),
    .seg_cell(part_cell[0]),
    .seg_shift(part_shift[0]),
    .seg_first(part_first[0]),
    .seg_last(part_last[0]),
    .seg_diff(part_diff[0]),
    .seg_diff_init(part_diff_init[0]),
    .seg_set(part_set[0]),
    .seg_phase_rst(part_phase_rst[0]),
    .cfg_freq0(part_freq0[0]),
    .cfg_freq1(part_freq1[0]),
    .pk_start(part_pk_start[0]),
    .pk_valid(pk_valid[0]),
    .pk_metric(pk_metric[0]),
    .pk_cell(pk_cell[0]),
    .pk_busy(pk_busy[0]),
    .bist_run(part_run),
    .bist_inject(part_inject),
    .bist_done(part_done[0]),
    .bist_fail(part_fail[0]),
    .test_mode(test_mode),
    .scan_en(scan_en_int),
    .scan_in(scan_in[0*SCAN_PART +: SCAN_PART]),
    .scan_out(scan_out[0*SCAN_PART +: SCAN_PART])
  );

  acq_part u_part1 (
    .clk(clk_part[1]),
    .rst_n(rst_n_top),
    .seg_load(part_load[1]),
    .seg_half(part_half[1]),
    .seg_data(part_data[1]),
    .seg_code(part_code[1]),
    .seg_sweep(part_sweep[1]),
    .seg_cell(part_cell[1]),
    .seg_shift(part_shift[1]),
    .seg_first(part_first[1]),
    .seg_last(part_last[1]),
    .seg_diff(part_diff[1]),
    .seg_diff_init(part_diff_init[1]),
    .seg_set(part_set[1]),
    .seg_phase_rst(part_phase_rst[1]),
    .cfg_freq0(part_freq0[1]),
    .cfg_freq1(part_freq1[1]),
    .pk_start(part_pk_start[1]),
    .pk_valid(pk_valid[1]),
    .pk_metric(pk_metric[1]),
    .pk_cell(pk_cell[1]),
    .pk_busy(pk_busy[1]),
    .bist_run(part_run),
    .bist_inject(part_inject),
    .bist_done(part_done[1]),
    .bist_fail(part_fail[1]),
    .test_mode(test_mode),
    .scan_en(scan_en_int),
    .scan_in(scan_in[1*SCAN_PART +: SCAN_PART]),
    .scan_out(scan_out[1*SCAN_PART +: SCAN_PART])
  );

  acq_part u_part2 (
    .clk(clk_part[2]),
    .rst_n(rst_n_top),
    .seg_load(part_load[2]),
    .seg_half(part_half[2]),
    .seg_data(part_data[2]),
    .seg_code(part_code[2]),
    .seg_sweep(part_sweep[2]),
    .seg_cell(part_cell[2]),
    .seg_shift(part_shift[2]),
    .seg_first(part_first[2]),
    .seg_last(part_last[2]),
    .seg_diff(part_diff[2]),
    .seg_diff_init(part_diff_init[2]),
    .seg_set(part_set[2]),
    .seg_phase_rst(part_phase_rst[2]),
    .cfg_freq0(part_freq0[2]),
    .cfg_freq1(part_freq1[2]),
    .pk_start(part_pk_start[2]),
    .pk_valid(pk_valid[2]),
    .pk_metric(pk_metric[2]),
    .pk_cell(pk_cell[2]),
    .pk_busy(pk_busy[2]),
    .bist_run(part_run),
    .bist_inject(part_inject),
    .bist_done(part_done[2]),
    .bist_fail(part_fail[2]),
    .test_mode(test_mode),
    .scan_en(scan_en_int),
    .scan_in(scan_in[2*SCAN_PART +: SCAN_PART]),
    .scan_out(scan_out[2*SCAN_PART +: SCAN_PART])
  );

  acq_part u_part3 (
    .clk(clk_part[3]),
    .rst_n(rst_n_top),
    .seg_load(part_load[3]),
    .seg_half(part_half[3]),
    .seg_data(part_data[3]),
    .seg_code(part_code[3]),
    .seg_sweep(part_sweep[3]),
    .seg_cell(part_cell[3]),
    .seg_shift(part_shift[3]),
    .seg_first(part_first[3]),
    .seg_last(part_last[3]),
    .seg_diff(part_diff[3]),
    .seg_diff_init(part_diff_init[3]),
    .seg_set(part_set[3]),
    .seg_phase_rst(part_phase_rst[3]),
    .cfg_freq0(part_freq0[3]),
    .cfg_freq1(part_freq1[3]),
    .pk_start(part_pk_start[3]),
    .pk_valid(pk_valid[3]),
    .pk_metric(pk_metric[3]),
    .pk_cell(pk_cell[3]),
    .pk_busy(pk_busy[3]),
    .bist_run(part_run),
    .bist_inject(part_inject),
    .bist_done(part_done[3]),
    .bist_fail(part_fail[3]),
    .test_mode(test_mode),
    .scan_en(scan_en_int),
    .scan_in(scan_in[3*SCAN_PART +: SCAN_PART]),
    .scan_out(scan_out[3*SCAN_PART +: SCAN_PART])
  );

  // PEAK SORTER AND REPORT
  acq_peak u_peak (
    .clk(clk_top),
    .rst_n(rst_n_top),
    .test_mode(test_mode),
    .pk_valid(pk_valid),
    .pk_metric(pk_metric),
    .pk_cell(pk_cell),
    .pk_word(pk_word),
    .report_free(report_free),
    .sorter_busy(sorter_busy),
    .rpt_valid(rpt_valid),
    .rpt_ready(rpt_ready),
    .rpt_data(rpt_data),
    .rpt_first(rpt_first),
    .st_report_full(st_report_full),
    .st_dwells(st_dwells)
  );

  // MEMORY BIST
  acq_top_bist u_bist (
    .clk(clk_top),
    .rst_n(rst_n_top),
    .bist_run(bist_run),
    .bist_inject(bist_inject),
    .sram_en(sram_en),
    .sram_read(sram_read),
    .sram_write(sram_write),
    .sram_addr(sram_addr),
    .sram_wdata(sram_wdata),
    .sram_rdata(sram_rdata),
    .part_run(part_run),
    .part_inject(part_inject),
    .part_done(part_done),
    .part_fail(part_fail),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  // SCAN
  // The top's own chains are stitched into its netlist after synthesis, so their
  // outputs are tied here.
  assign scan_out[SCAN_CHAINS-1:4*SCAN_PART] = '0;

  // CHECKS
  // The checks hold from the first reset on, since from a random start the
  // registers hold arbitrary values until reset has acted. In test mode scan
  // shifting drives the partitions' outputs and this unit's clock, so the checks
  // stay off from then until the next reset outside test mode.
  logic checks_on = 1'b0;

  always_ff @(posedge clk_top) begin
    if (test_mode) begin
      checks_on <= 1'b0;
    end else if (!rst_n_top) begin
      checks_on <= 1'b1;
    end
  end

  always_ff @(posedge clk_top) begin
    if (checks_on) begin
      assert ((|(part_pk_start & pk_busy)) !== 1'b1) else $error("acq_top: read-out start while a partition is busy");
    end
  end

endmodule
