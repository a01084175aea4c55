// Root clock gates with the scan stagger sequencer, test mode and reset synchronizers.
module acq_test (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic       scan_mode,
  input  logic       scan_en,
  output logic       clk_top,
  output logic [3:0] clk_part,
  output logic       ring_clk_int,
  output logic       test_mode,
  output logic       scan_en_int,
  output logic       rst_n_top,
  output logic       ring_rst_n_int
);

  // Frames of five main cycles, one per domain edge.
  typedef enum logic [1:0] {
    FRAME_SHIFT = 2'd0,     // domain q clocked in cycle q
    FRAME_BEFORE = 2'd1,    // empty, scan_en_int falls in cycle 2
    FRAME_CAPTURE = 2'd2,   // all domains clocked in cycle 0
    FRAME_AFTER = 2'd3      // empty, scan_en_int takes scan_en of cycle 0 in cycle 2
  } frame_t;

  logic [2:0] cycle;        // main cycle of the next rising edge within the frame
  frame_t     frame;
  frame_t     frame_next;
  logic       frame_end;
  logic       scan_en_sample;
  logic [4:0] gate_enable;  // top, then partitions 0 to 3

  // TEST MODE
  // This synchronizer has no reset, because the tester drives rst_n in scan mode and must not leave test mode by it.
  acq_sync u_mode_sync (
    .clk(clk),
    .rst_n(1'b1),
    .d(scan_mode),
    .q(test_mode)
  );

  // STAGGER SEQUENCER
  // The frame counter runs from the release of rst_n_top, which the tester drives directly in scan mode, so it sets cycle 0. Outside test mode the frame stays empty with scan_en_int low.
  assign frame_end = (cycle == 3'd4);

  always_comb begin
    case (frame)
      FRAME_SHIFT: frame_next = scan_en_sample ? FRAME_SHIFT : FRAME_BEFORE;
      FRAME_BEFORE: frame_next = FRAME_CAPTURE;
      FRAME_CAPTURE: frame_next = FRAME_AFTER;
      default: frame_next = scan_en_sample ? FRAME_SHIFT : FRAME_AFTER;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n_top) begin
    if (!rst_n_top) begin
      cycle <= '0;
    end else begin
      cycle <= frame_end ? 3'd0 : cycle + 3'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n_top) begin
    if (!rst_n_top) begin
      frame <= FRAME_AFTER;
      scan_en_sample <= 1'b0;
      scan_en_int <= 1'b0;
    end else if (!test_mode) begin
      frame <= FRAME_AFTER;
      scan_en_sample <= 1'b0;
      scan_en_int <= 1'b0;
    end else begin
      if (cycle == 3'd0) begin
        scan_en_sample <= scan_en;
      end
      if (cycle == 3'd2 && frame == FRAME_BEFORE) begin
        scan_en_int <= 1'b0;
      end
      if (cycle == 3'd2 && frame == FRAME_AFTER) begin
        scan_en_int <= scan_en_sample;
      end
      if (frame_end) begin
        frame <= frame_next;
      end
    end
  end

  // GATE ENABLES
  // Outside test mode the gates open once scan_en_int is low, so leaving test mode while shifting ends on a staggered edge.
  always_comb begin
    for (int domain = 0; domain < 5; domain++) begin
      gate_enable[domain] = ~test_mode & ~scan_en_int;
      if (frame == FRAME_SHIFT && cycle == 3'(domain)) begin
        gate_enable[domain] = 1'b1;
      end
      if (frame == FRAME_CAPTURE && cycle == 3'd0) begin
        gate_enable[domain] = 1'b1;
      end
    end
  end

  // ROOT CLOCK GATES
  acq_clock_gate u_gate_top (
    .clk(clk),
    .enable(gate_enable[0]),
    .test_enable(1'b0),
    .gclk(clk_top)
  );

  acq_clock_gate u_gate_part0 (
    .clk(clk),
    .enable(gate_enable[1]),
    .test_enable(1'b0),
    .gclk(clk_part[0])
  );

  acq_clock_gate u_gate_part1 (
    .clk(clk),
    .enable(gate_enable[2]),
    .test_enable(1'b0),
    .gclk(clk_part[1])
  );

  acq_clock_gate u_gate_part2 (
    .clk(clk),
    .enable(gate_enable[3]),
    .test_enable(1'b0),
    .gclk(clk_part[2])
  );

  acq_clock_gate u_gate_part3 (
    .clk(clk),
    .enable(gate_enable[4]),
    .test_enable(1'b0),
    .gclk(clk_part[3])
  );

  // RING CLOCK
  // In test mode the ring registers shift with the top domain.
  acq_clock_mux u_ring_clock_mux (
    .clk0(ring_clk),
    .clk1(clk_top),
    .select(test_mode),
    .clk_out(ring_clk_int)
  );

  // RESET SYNCHRONIZERS
  acq_reset_sync u_reset_sync (
    .clk(clk_top),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(rst_n_top)
  );

  acq_reset_sync u_ring_reset_sync (
    .clk(ring_clk_int),
    .rst_n_in(ring_rst_n),
    .test_mode(test_mode),
    .rst_n_out(ring_rst_n_int)
  );

  // CHECKS
  // The checks hold from a reset on, since from a random start the frame registers
  // hold arbitrary values until reset has acted. rst_n_top clears scan_en_int and the
  // frame at once, so the checks also rest while it is low and until it has been
  // high at the four edges over which the first check looks back.
  logic       reset_seen = 1'b0;
  logic [3:0] reset_free = '0;    // rst_n_top high at the last four edges, after a reset

  always_ff @(posedge clk) begin
    reset_seen <= reset_seen | !rst_n_top;
    reset_free <= {reset_free[2:0], reset_seen & rst_n_top};
  end

  // The internal scan enable may move only in the middle cycle of a frame whose five edges clock no domain. It is checked two cycles after the move, when the whole frame is past.
  property scan_enable_moves_in_empty_frame;
    @(posedge clk) disable iff (!scan_mode || !rst_n_top || !(&reset_free))
      ($past(scan_en_int) != $past(scan_en_int, 2)) |-> ($past(cycle, 2) == 3'd2) && (gate_enable == '0) && ($past(gate_enable) == '0) && ($past(gate_enable, 2) == '0) && ($past(gate_enable, 3) == '0) && ($past(gate_enable, 4) == '0);
  endproperty

  assert property (scan_enable_moves_in_empty_frame) else $error("acq_test: scan_en_int changed in a frame that clocks a domain");

  // A shift frame clocks exactly one domain on each edge.
  assert property (@(posedge clk) disable iff (!scan_mode || !rst_n_top || !(&reset_free)) (frame == FRAME_SHIFT) |-> $onehot(gate_enable)) else $error("acq_test: shift edge clocks other than one domain");

endmodule
