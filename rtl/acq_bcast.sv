// Segment broadcast pipeline of equal depth to the four partitions.
module acq_bcast
  import acq_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,  // read by the checks alone

  // SEQUENCER, CODE AND SAMPLE BUFFER
  input  logic               seg_load,
  input  logic               seg_half,
  input  logic               seg_sweep,
  input  logic [8:0]         seg_cell,
  input  logic               seg_shift,
  input  logic               seg_first,
  input  logic               seg_last,
  input  logic               seg_diff,
  input  logic               seg_diff_init,
  input  logic               seg_set,
  input  logic               seg_phase_rst,
  input  logic [3:0]         pk_start,
  input  logic               dwell_start,
  input  logic [3:0]         code,           // one cycle after the controls
  input  logic [31:0]        data,           // two cycles after the controls
  input  logic [127:0]       cfg_freq,

  // PARTITIONS
  output logic [3:0]         part_load,
  output logic [3:0]         part_half,
  output logic [3:0][31:0]   part_data,
  output logic [3:0][3:0]    part_code,
  output logic [3:0]         part_sweep,
  output logic [3:0][8:0]    part_cell,
  output logic [3:0]         part_shift,
  output logic [3:0]         part_first,
  output logic [3:0]         part_last,
  output logic [3:0]         part_diff,
  output logic [3:0]         part_diff_init,
  output logic [3:0]         part_set,
  output logic [3:0]         part_phase_rst,
  output logic [3:0]         part_pk_start,
  output logic [3:0][15:0]   part_freq0,
  output logic [3:0][15:0]   part_freq1
);

  typedef struct packed {
    logic       load;
    logic       half;
    logic       sweep;
    logic [8:0] cell_index;
    logic       shift;
    logic       first;
    logic       last;
    logic       diff;
    logic       diff_init;
    logic       set;
    logic       phase_rst;
  } control_t;

  control_t control;

  assign control.load = seg_load;
  assign control.half = seg_half;
  assign control.sweep = seg_sweep;
  assign control.cell_index = seg_cell;
  assign control.shift = seg_shift;
  assign control.first = seg_first;
  assign control.last = seg_last;
  assign control.diff = seg_diff;
  assign control.diff_init = seg_diff_init;
  assign control.set = seg_set;
  assign control.phase_rst = seg_phase_rst;

  // ALIGNMENT TO THE SAMPLES
  control_t   control_delay1;
  control_t   control_delay2;
  logic [3:0] start_delay1;
  logic [3:0] start_delay2;
  logic [3:0] code_delay1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_delay1 <= '0;
      control_delay2 <= '0;
      start_delay1 <= 4'd0;
      start_delay2 <= 4'd0;
    end else begin
      control_delay1 <= control;
      control_delay2 <= control_delay1;
      start_delay1 <= pk_start;
      start_delay2 <= start_delay1;
    end
  end

  always_ff @(posedge clk) begin
    code_delay1 <= code;
  end

  // SHARED STAGE
  control_t    control_shared;
  logic [3:0]  start_shared;
  logic [3:0]  code_shared;
  logic [31:0] data_shared;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_shared <= '0;
      start_shared <= 4'd0;
    end else begin
      control_shared <= control_delay2;
      start_shared <= start_delay2;
    end
  end

  always_ff @(posedge clk) begin
    code_shared <= code_delay1;
    data_shared <= data;
  end

  // PARTITION COPIES
  // Each partition gets its own copy of the last stage, so no register drives two
  // partitions. Synthesis must keep the four copies apart.
  control_t [3:0] control_copy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_copy <= '0;
      part_pk_start <= 4'd0;
    end else begin
      control_copy <= {4{control_shared}};
      part_pk_start <= start_shared;
    end
  end

  always_ff @(posedge clk) begin
    part_code <= {4{code_shared}};
    part_data <= {4{data_shared}};
  end

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      part_load[q] = control_copy[q].load;
      part_half[q] = control_copy[q].half;
      part_sweep[q] = control_copy[q].sweep;
      part_cell[q] = control_copy[q].cell_index;
      part_shift[q] = control_copy[q].shift;
      part_first[q] = control_copy[q].first;
      part_last[q] = control_copy[q].last;
      part_diff[q] = control_copy[q].diff;
      part_diff_init[q] = control_copy[q].diff_init;
      part_set[q] = control_copy[q].set;
      part_phase_rst[q] = control_copy[q].phase_rst;
    end
  end

  // CARRIER WORDS
  // The words are taken at the dwell start and held for the dwell. Each partition has
  // its own two words, so these registers are already one copy a partition.
  always_ff @(posedge clk) begin
    if (dwell_start) begin
      for (int q = 0; q < 4; q++) begin
        part_freq0[q] <= cfg_freq[32 * q +: 16];
        part_freq1[q] <= cfg_freq[32 * q + 16 +: 16];
      end
    end
  end

  // SEQUENCE CHECKS
  // These follow the rules that the partitions rely on, as seen at partition 0.
  localparam int LOAD_COUNT_W = $clog2(LOAD_WORDS + 1);

  logic [4:0]              idle_run;      // idle cycles just before this one, saturating
  logic                    after_block;   // no load since a block's last cell
  logic [LOAD_COUNT_W-1:0] loads;         // loads of the segment in progress
  logic [8:0]              next_cell;
  logic [4:0]              held;          // first, last, diff, diff_init, set of the segment

  logic                    active;
  logic [4:0]              flags;

  assign active = part_load[0] || part_sweep[0];
  assign flags = {part_first[0], part_last[0], part_diff[0], part_diff_init[0], part_set[0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_run <= 5'd31;
      after_block <= 1'b0;
      loads <= '0;
      next_cell <= 9'd0;
      held <= 5'd0;
    end else begin
      if (active) begin
        idle_run <= 5'd0;
        held <= flags;
      end else if (idle_run != 5'd31) begin
        idle_run <= idle_run + 5'd1;
      end
      if (part_load[0]) begin
        loads <= loads + 1'b1;
        after_block <= 1'b0;
      end
      if (part_sweep[0]) begin
        next_cell <= part_cell[0] + 9'd1;
        if (part_cell[0] == 9'd511) begin
          loads <= '0;
          after_block <= part_last[0];
        end
      end
    end
  end

  // The checks hold from the first reset on, since from a random start the
  // registers hold arbitrary values until reset has acted. In test mode scan
  // shifting drives the partitions' outputs and this unit's clock, so the checks
  // stay off from then until the next reset outside test mode.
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
      assert ((part_load[0] && part_sweep[0]) !== 1'b1) else $error("acq_bcast: load and cell in one cycle");
      assert ((part_load[0] && loads == '0 && idle_run < (after_block ? 5'd16 : 5'd4)) !== 1'b1) else $error("acq_bcast: too few idle cycles before a load");
      assert ((part_load[0] && loads != '0 && idle_run != 5'd0) !== 1'b1) else $error("acq_bcast: tap load not consecutive");
      assert ((part_load[0] && next_cell != 9'd0) !== 1'b1) else $error("acq_bcast: tap load inside a sweep");
      assert ((part_sweep[0] && part_cell[0] == 9'd0 && loads != LOAD_COUNT_W'(LOAD_WORDS)) !== 1'b1) else $error("acq_bcast: sweep without a full tap load");
      assert ((part_sweep[0] && part_cell[0] != next_cell) !== 1'b1) else $error("acq_bcast: cells out of order");
      assert ((part_sweep[0] && part_cell[0] != 9'd0 && idle_run != (part_last[0] ? 5'd1 : 5'd0)) !== 1'b1) else $error("acq_bcast: cell rate differs from the segment's");
      assert ((part_shift[0] == (part_sweep[0] && part_cell[0][0])) !== 1'b0) else $error("acq_bcast: code shift not with an odd cell");
      assert ((active && !(part_load[0] && loads == '0) && flags != held) !== 1'b1) else $error("acq_bcast: segment flags changed inside a segment");
      assert ((part_load[0] && loads == '0 && !part_first[0] && flags[2:0] != held[2:0]) !== 1'b1) else $error("acq_bcast: block flags changed inside a block");
      assert ((part_pk_start != 4'd0 && after_block && idle_run < 5'd16) !== 1'b1) else $error("acq_bcast: read-out start too soon after a block");
      assert ((part_pk_start != 4'd0 && part_last[0] && (loads != '0 || part_load[0])) !== 1'b1) else $error("acq_bcast: read-out start inside a last segment");
    end
  end

endmodule
