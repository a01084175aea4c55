// Dwell, block and segment sequencer that drives the partitions in lock-step.
module acq_seq
  import acq_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,  // read by the checks alone

  // CONFIGURATION
  output logic        cfg_fetch,
  input  logic        cfg_fresh,
  input  logic        cfg_run,
  input  logic [10:0] cfg_dwell,
  output logic        dwell_start,

  // SAMPLE BUFFER AND CODE
  input  logic        block_ready,
  output logic        rd_en,
  output logic [8:0]  rd_addr,
  input  logic        code_ready,
  output logic        code_block,
  output logic        code_restore,
  output logic        code_save,

  // SEGMENT CONTROL
  output logic        seg_load,
  output logic        seg_half,
  output logic        seg_sweep,
  output logic [8:0]  seg_cell,
  output logic        seg_shift,
  output logic        seg_first,
  output logic        seg_last,
  output logic        seg_diff,
  output logic        seg_diff_init,
  output logic        seg_set,
  output logic        seg_phase_rst,

  // READ-OUT
  output logic [3:0]  pk_start,
  input  logic [3:0]  pk_busy,
  input  logic        pk_word,
  input  logic        report_free,
  input  logic        sorter_busy,

  output logic        st_running
);

  localparam int SEG_W = $clog2(SEGS);
  localparam int WORD_W = $clog2(LOAD_WORDS);
  localparam logic [SEG_W-1:0] LAST_SEG = SEG_W'(SEGS - 1);
  localparam logic [WORD_W-1:0] LAST_WORD = WORD_W'(LOAD_WORDS - 1);

  typedef enum logic [3:0] {
    S_IDLE,
    S_ASK,          // cfg_fetch is out
    S_CLEAR,        // waiting for cfg_fresh to fall
    S_FETCH,        // waiting for the fresh copy
    S_SEEK,         // dwell_start is out
    S_WAIT,         // waiting for a block and the code
    S_START,
    S_LOAD,
    S_SWEEP,
    S_GAP,          // idle cycles before a load
    S_DRAIN         // idle cycles after a block
  } block_state_t;

  typedef enum logic [2:0] {
    R_IDLE,
    R_WAIT,
    R_START,
    R_RUN,
    R_DRAIN
  } read_state_t;

  // STATE
  block_state_t      state;
  logic [SEG_W-1:0]  seg;
  logic [WORD_W-1:0] word;
  logic [8:0]        sweep_cell;
  logic              skip;        // idle half of a half-rate cell
  logic [3:0]        gap;
  logic [10:0]       block;
  logic [10:0]       block_end;

  read_state_t       read_state;
  logic [1:0]        read_part;
  logic [8:0]        read_count;
  logic              read_pending;
  logic [3:0]        busy;

  block_state_t      state_next;
  logic [SEG_W-1:0]  seg_next;
  logic [WORD_W-1:0] word_next;
  logic [8:0]        sweep_cell_next;
  logic              skip_next;
  logic [3:0]        gap_next;
  logic [10:0]       block_next;

  read_state_t       read_state_next;
  logic [1:0]        read_part_next;
  logic [8:0]        read_count_next;
  logic              read_pending_next;

  // ARBITRATION
  // A read-out never starts inside a last segment or in the drain after a block, and a
  // last segment never starts while a partition reads out. The read-out wins a tie.
  // Block 1 overwrites the differential sums, so its last segment waits for the whole
  // read-out of the previous dwell.
  logic last_seg;
  logic protected_span;
  logic read_active;
  logic read_go;
  logic last_go;
  logic dwell_done;

  assign last_seg = (seg == LAST_SEG);
  assign protected_span = (state == S_DRAIN) || (last_seg && (state == S_START || state == S_LOAD || state == S_SWEEP));
  assign read_active = (read_state == R_START) || (read_state == R_RUN) || (read_state == R_DRAIN);
  assign read_go = (read_state == R_WAIT) && !busy[read_part] && (read_part != 2'd0 || report_free) && !protected_span;
  assign last_go = ((block == 11'd1) ? !read_pending : !read_active) && !read_go;
  assign dwell_done = (state == S_DRAIN) && (gap == 4'd0) && (block == block_end);

  // BLOCK SEQUENCE
  always_comb begin
    state_next = state;
    seg_next = seg;
    word_next = word;
    sweep_cell_next = sweep_cell;
    skip_next = skip;
    gap_next = gap;
    block_next = block;

    case (state)
      S_IDLE: begin
        if (cfg_fresh && cfg_run) begin
          state_next = S_ASK;
        end
      end
      S_ASK: begin
        state_next = S_CLEAR;
      end
      S_CLEAR: begin
        if (!cfg_fresh) begin
          state_next = S_FETCH;
        end
      end
      S_FETCH: begin
        if (cfg_fresh) begin
          state_next = cfg_run ? S_SEEK : S_IDLE;
          block_next = 11'd0;
        end
      end
      S_SEEK: begin
        state_next = S_WAIT;
      end
      S_WAIT: begin
        if (block_ready && code_ready) begin
          state_next = S_START;
          seg_next = '0;
        end
      end
      S_START: begin
        state_next = S_LOAD;
        word_next = '0;
      end
      S_LOAD: begin
        word_next = word + 1'b1;
        if (word == LAST_WORD) begin
          state_next = S_SWEEP;
          sweep_cell_next = 9'd0;
          skip_next = 1'b0;
        end
      end
      S_SWEEP: begin
        if (!skip && sweep_cell == 9'd511) begin
          skip_next = 1'b0;
          if (last_seg) begin
            state_next = S_DRAIN;
            gap_next = 4'd15;
          end else begin
            state_next = S_GAP;
            gap_next = 4'd2;
            seg_next = seg + 1'b1;
          end
        end else begin
          skip_next = last_seg && !skip;
          if (!last_seg || skip) begin
            sweep_cell_next = sweep_cell + 9'd1;
          end
        end
      end
      S_GAP: begin
        if (gap != 4'd0) begin
          gap_next = gap - 4'd1;
        end else if (!last_seg || last_go) begin
          state_next = S_START;
        end
      end
      S_DRAIN: begin
        if (gap != 4'd0) begin
          gap_next = gap - 4'd1;
        end else if (block == block_end) begin
          state_next = S_IDLE;
        end else begin
          state_next = S_WAIT;
          block_next = block + 11'd1;
        end
      end
      default: begin
        state_next = S_IDLE;
      end
    endcase
  end

  // READ-OUT SEQUENCE
  always_comb begin
    read_state_next = read_state;
    read_part_next = read_part;
    read_count_next = read_count;
    read_pending_next = read_pending;

    case (read_state)
      R_WAIT: begin
        if (read_go) begin
          read_state_next = R_START;
        end
      end
      R_START: begin
        read_state_next = R_RUN;
        read_count_next = 9'd0;
      end
      R_RUN: begin
        if (pk_word) begin
          read_count_next = read_count + 9'd1;
          if (read_count == 9'd511) begin
            read_state_next = R_DRAIN;
          end
        end
      end
      R_DRAIN: begin
        if (!busy[read_part]) begin
          if (read_part == 2'd3) begin
            read_state_next = R_IDLE;
            read_pending_next = 1'b0;
          end else begin
            read_state_next = R_WAIT;
            read_part_next = read_part + 2'd1;
          end
        end
      end
      default: begin
        read_state_next = R_IDLE;
      end
    endcase

    if (dwell_done) begin
      read_state_next = R_WAIT;
      read_part_next = 2'd0;
      read_pending_next = 1'b1;
    end
  end

  // REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_IDLE;
      seg <= '0;
      word <= '0;
      sweep_cell <= 9'd0;
      skip <= 1'b0;
      gap <= 4'd0;
      block <= 11'd0;
      block_end <= 11'd0;
      read_state <= R_IDLE;
      read_part <= 2'd0;
      read_count <= 9'd0;
      read_pending <= 1'b0;
      busy <= 4'd0;
    end else begin
      state <= state_next;
      seg <= seg_next;
      word <= word_next;
      sweep_cell <= sweep_cell_next;
      skip <= skip_next;
      gap <= gap_next;
      block <= block_next;
      if (state == S_FETCH) begin
        block_end <= cfg_dwell - 11'd1;
      end
      read_state <= read_state_next;
      read_part <= read_part_next;
      read_count <= read_count_next;
      read_pending <= read_pending_next;
      busy <= pk_busy;
    end
  end

  // OUTPUTS
  // Every output is a register loaded from the next state, so all of them change together.
  // RUNNING also covers the sorter until the report buffer holds the report, so that the
  // engine never reads idle while a report is still to come.
  logic load_next;
  logic sweep_next;
  logic start_next;
  logic running_next;

  assign load_next = (state_next == S_LOAD);
  assign sweep_next = (state_next == S_SWEEP) && !skip_next;
  assign start_next = (state_next == S_START);
  assign running_next = !(state_next == S_IDLE || state_next == S_ASK || state_next == S_CLEAR || state_next == S_FETCH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_fetch <= 1'b0;
      dwell_start <= 1'b0;
      rd_en <= 1'b0;
      rd_addr <= 9'd0;
      code_block <= 1'b0;
      code_restore <= 1'b0;
      code_save <= 1'b0;
      seg_load <= 1'b0;
      seg_half <= 1'b0;
      seg_sweep <= 1'b0;
      seg_cell <= 9'd0;
      seg_shift <= 1'b0;
      seg_first <= 1'b0;
      seg_last <= 1'b0;
      seg_diff <= 1'b0;
      seg_diff_init <= 1'b0;
      seg_set <= 1'b0;
      seg_phase_rst <= 1'b0;
      pk_start <= 4'd0;
      st_running <= 1'b0;
    end else begin
      cfg_fetch <= (state_next == S_ASK);
      dwell_start <= (state_next == S_SEEK);
      seg_phase_rst <= (state_next == S_SEEK);

      rd_en <= load_next;
      rd_addr <= {seg_next, word_next};
      seg_load <= load_next;
      seg_half <= load_next && ({seg_next, word_next} == 9'd511);

      seg_sweep <= sweep_next;
      seg_cell <= sweep_cell_next;
      seg_shift <= sweep_next && sweep_cell_next[0];
      code_save <= sweep_next && (sweep_cell_next == 9'd0);

      code_block <= start_next && (seg_next == '0);
      code_restore <= start_next && (seg_next != '0);
      if (start_next) begin
        seg_first <= (seg_next == '0);
        seg_last <= (seg_next == LAST_SEG);
      end
      if (start_next && seg_next == '0) begin
        seg_set <= !seg_set;
        seg_diff <= (block_next != 11'd0);
        seg_diff_init <= (block_next == 11'd1);
      end

      pk_start <= (read_state_next == R_START) ? (4'd1 << read_part_next) : 4'd0;
      st_running <= running_next || read_pending_next || sorter_busy;
    end
  end

  // CHECKS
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
      assert ((dwell_done && read_pending) !== 1'b1) else $error("acq_seq: a read-out was still pending at the end of a dwell");
      assert ((state == S_START && last_seg && block > 11'd1 && read_pending) !== 1'b1) else $error("acq_seq: a read-out was pending in a later block");
      assert ((pk_word && read_state != R_RUN) !== 1'b1) else $error("acq_seq: a read-out word outside a read-out");
    end
  end

endmodule
