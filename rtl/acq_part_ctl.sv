// Pin registers and control alignment of the partition.
module acq_part_ctl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,  // read by the checks alone

  // PINS
  input  logic        seg_load,
  input  logic        seg_half,
  input  logic [31:0] seg_data,
  input  logic [3:0]  seg_code,
  input  logic        seg_sweep,
  input  logic [8:0]  seg_cell,
  input  logic        seg_shift,
  input  logic        seg_first,
  input  logic        seg_last,
  input  logic        seg_diff,
  input  logic        seg_diff_init,
  input  logic        seg_set,
  input  logic        seg_phase_rst,
  input  logic [15:0] cfg_freq0,
  input  logic [15:0] cfg_freq1,
  input  logic        pk_start,
  input  logic        bist_run,
  input  logic        bist_inject,

  // CARRIER NCO
  output logic        nco_load,
  output logic        nco_half,
  output logic        nco_phase_rst,
  output logic [31:0] nco_data,
  output logic [15:0] nco_freq0,
  output logic [15:0] nco_freq1,

  // MATCHED FILTER, one cycle later
  output logic        pmf_load,
  output logic [3:0]  pmf_code,
  output logic        pmf_shift,
  output logic        pmf_bin,

  // COHERENT UPDATE, one cycle before its read
  output logic        coh_sweep,
  output logic [8:0]  coh_cell,
  output logic        coh_first,
  output logic        coh_last,
  output logic        coh_diff,
  output logic        coh_init,
  output logic        coh_set,

  // DIFFERENTIAL UPDATE AND BIST
  output logic        diff_pending,
  output logic        diff_start,
  output logic        bist_run_q,
  output logic        bist_inject_q
);

  // PIN REGISTERS
  logic [31:0] data_q;
  logic [3:0]  code_q;
  logic [8:0]  cell_q;
  logic [15:0] freq0_q;
  logic [15:0] freq1_q;
  logic        load_q;
  logic        half_q;
  logic        sweep_q;
  logic        shift_q;
  logic        first_q;
  logic        last_q;
  logic        diff_q;
  logic        init_q;
  logic        set_q;
  logic        phase_rst_q;
  logic        start_q;
  logic        run_q;
  logic        inject_q;

  always_ff @(posedge clk) begin
    data_q <= seg_data;
    code_q <= seg_code;
    cell_q <= seg_cell;
    freq0_q <= cfg_freq0;
    freq1_q <= cfg_freq1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_q <= 1'b0;
      half_q <= 1'b0;
      sweep_q <= 1'b0;
      shift_q <= 1'b0;
      first_q <= 1'b0;
      last_q <= 1'b0;
      diff_q <= 1'b0;
      init_q <= 1'b0;
      set_q <= 1'b0;
      phase_rst_q <= 1'b0;
      start_q <= 1'b0;
      run_q <= 1'b0;
      inject_q <= 1'b0;
    end else begin
      load_q <= seg_load;
      half_q <= seg_half;
      sweep_q <= seg_sweep;
      shift_q <= seg_shift;
      first_q <= seg_first;
      last_q <= seg_last;
      diff_q <= seg_diff;
      init_q <= seg_diff_init;
      set_q <= seg_set;
      phase_rst_q <= seg_phase_rst;
      start_q <= pk_start;
      run_q <= bist_run;
      inject_q <= bist_inject;
    end
  end

  assign nco_load = load_q;
  assign nco_half = half_q;
  assign nco_phase_rst = phase_rst_q;
  assign nco_data = data_q;
  assign nco_freq0 = freq0_q;
  assign nco_freq1 = freq1_q;
  assign diff_pending = sweep_q && last_q && diff_q;
  assign diff_start = start_q;
  assign bist_run_q = run_q;
  assign bist_inject_q = inject_q;

  // MATCHED FILTER ALIGNMENT
  // The mixer takes one cycle, so the code register and the sweep follow the taps by one.
  logic [3:0] code_a;
  logic [8:0] cell_a;
  logic       load_a;
  logic       shift_a;
  logic       sweep_a;
  logic       first_a;
  logic       last_a;
  logic       diff_a;
  logic       init_a;
  logic       set_a;

  always_ff @(posedge clk) begin
    code_a <= code_q;
    cell_a <= cell_q;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_a <= 1'b0;
      shift_a <= 1'b0;
      sweep_a <= 1'b0;
      first_a <= 1'b0;
      last_a <= 1'b0;
      diff_a <= 1'b0;
      init_a <= 1'b0;
      set_a <= 1'b0;
    end else begin
      load_a <= load_q;
      shift_a <= shift_q;
      sweep_a <= sweep_q;
      first_a <= first_q;
      last_a <= last_q;
      diff_a <= diff_q;
      init_a <= init_q;
      set_a <= set_q;
    end
  end

  assign pmf_load = load_a;
  assign pmf_code = code_a;
  assign pmf_shift = shift_a;
  assign pmf_bin = cell_a[0];

  // COHERENT ALIGNMENT
  // The coherent read is issued two cycles after the cell enters the adder tree, so that its
  // data and the partial sum arrive together.
  always_ff @(posedge clk) begin
    coh_cell <= cell_a;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coh_sweep <= 1'b0;
      coh_first <= 1'b0;
      coh_last <= 1'b0;
      coh_diff <= 1'b0;
      coh_init <= 1'b0;
      coh_set <= 1'b0;
    end else begin
      coh_sweep <= sweep_a;
      coh_first <= first_a;
      coh_last <= last_a;
      coh_diff <= diff_a;
      coh_init <= init_a;
      coh_set <= set_a;
    end
  end

  // SEQUENCE CHECKS
  // The tap and code registers may change only between sweeps, the code shifts after every odd
  // cell, and the two samples past the block end arrive as zeros. The pins are checked for each.
  logic [8:0] next_cell;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_cell <= 9'd0;
    end else if (sweep_q) begin
      next_cell <= cell_q + 9'd1;
    end
  end

  // The checks hold from the first reset on, since from a random start the
  // registers hold arbitrary values until reset has acted. In test mode the
  // partition's inputs follow the top's scan chains, so the checks stay off
  // from then until the next reset outside test mode.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (test_mode) begin
      checks_on <= 1'b0;
    end else if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_on) begin
      assert (!(load_q === 1'b1 && next_cell !== 9'd0)) else $error("acq_part_ctl: tap load inside a sweep");
      assert (!(sweep_q === 1'b1 && cell_q !== next_cell)) else $error("acq_part_ctl: cells out of order");
      assert (!(sweep_q === 1'b1 && load_q === 1'b1)) else $error("acq_part_ctl: tap load and cell in one cycle");
      assert (!(load_q === 1'b1 && half_q === 1'b1 && data_q[31:16] !== 16'd0)) else $error("acq_part_ctl: samples past the block end are not zero");
      assert (!(shift_q === 1'b1 && !(sweep_q === 1'b1 && cell_q[0] === 1'b1))) else $error("acq_part_ctl: code shift without an odd cell");
      assert (!(sweep_q === 1'b1 && cell_q[0] === 1'b1 && shift_q !== 1'b1)) else $error("acq_part_ctl: odd cell without a code shift");
    end
  end

endmodule
