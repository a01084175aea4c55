// Gate-level flush of every scan chain of the engine: shift, capture and shift again.
`timescale 1ns/1ps

module scan_tb;
  import acq_pkg::*;

  localparam real CLK_PERIOD = 8.0;
  localparam real TCK_PERIOD = 100.0;
  localparam int MARGIN = 64;          // shifts beyond the longest chain in each phase
  localparam int MAX_LENGTH = 1000;
  localparam int DOMAINS = 5;          // the top, then partitions 0 to 3

  // PORTS
  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   ring_clk = 1'b0;
  logic                   ring_rst_n = 1'b0;
  logic                   tck = 1'b0;
  logic                   trst_n = 1'b0;
  logic                   tms = 1'b1;
  logic                   tdi = 1'b0;
  logic                   scan_en = 1'b1;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire  [SCAN_CHAINS-1:0] scan_out;
  wire                    smp_ready;
  wire                    rpt_valid;
  wire  [31:0]            rpt_data;
  wire                    rpt_first;
  wire                    ring_out_valid;
  wire  [15:0]            ring_out_data;
  wire                    tdo;

  acq_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .smp_valid(1'b0),
    .smp_ready(smp_ready),
    .smp_first(1'b0),
    .smp_data(32'd0),
    .rpt_valid(rpt_valid),
    .rpt_ready(1'b0),
    .rpt_data(rpt_data),
    .rpt_first(rpt_first),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(1'b0),
    .ring_in_data(16'd0),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  // CHAINS
  int unsigned chain_length [SCAN_CHAINS];
  int          longest;
  int          errors = 0;
  int          flushed = 0;                   // pattern bits compared after a full pass
  int          changed_bits [DOMAINS];        // captured bits that differ from the load
  logic        pattern [2][SCAN_CHAINS][$];   // bits shifted in, by phase
  logic        response [2][SCAN_CHAINS][$];  // scan_out before each shift, by phase
  logic [SCAN_CHAINS-1:0] held;                // scan_out at the end of the last frame

  function automatic int domain_of(int chain);
    return (chain < 4 * SCAN_PART) ? 1 + chain / SCAN_PART : 0;
  endfunction

  // PARTITION CLOCK PINS
  // The domain clocks come from u_test. The partitions' clock pins are
  // watched, while the top's clock has no pin and only its chains show that
  // it shifted.
  logic [3:0] part_clock;
  logic [3:0] part_rose;
  assign part_clock = {dut.u_part3.clk, dut.u_part2.clk, dut.u_part1.clk, dut.u_part0.clk};

  always @(posedge part_clock[0]) part_rose[0] = 1'b1;
  always @(posedge part_clock[1]) part_rose[1] = 1'b1;
  always @(posedge part_clock[2]) part_rose[2] = 1'b1;
  always @(posedge part_clock[3]) part_rose[3] = 1'b1;

  // TAP
  task automatic tap_step(input logic mode, input logic data);
    tms = mode;
    tdi = data;
    #(TCK_PERIOD / 2.0) tck = 1'b1;
    #(TCK_PERIOD / 2.0) tck = 1'b0;
  endtask

  task automatic tap_shift(input logic [31:0] value, input int bits);
    for (int i = 0; i < bits; i++) begin
      tap_step(i == bits - 1, value[i]);
    end
  endtask

  // Test-Logic-Reset, Run-Test/Idle, IR = SCAN_MODE, TEST_CTRL = 1, back to
  // Run-Test/Idle. Five edges with tms high come first, because the TAP's
  // reset is released through a synchronizer on tck.
  task automatic enter_scan_mode();
    repeat (5) tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_shift(32'b0010, 4);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_step(1'b0, 1'b0);
    tap_shift(32'b1, 1);
    tap_step(1'b1, 1'b0);
    tap_step(1'b0, 1'b0);
  endtask

  // FRAMES
  // One frame is five cycles of clk from the release of rst_n. What each
  // frame must clock follows from scan_en as sampled in its cycle 0. A shift
  // frame clocks the top in cycle 0 and partition q in cycle q + 1. The shift
  // frame that first samples scan_en low still shifts, and is followed by an
  // empty, a capture and an empty frame.
  typedef enum {SHIFT, BEFORE, CAPTURE, AFTER} frame_t;
  frame_t expected = AFTER;
  int     shifts [2] = '{0, 0};
  int     phase = 0;
  int     captures = 0;

  task automatic run_frame(input logic enable);
    logic [3:0] seen [5];
    logic       sampled;
    frame_t     kind;

    kind = expected;
    for (int cycle = 0; cycle < 5; cycle++) begin
      if (cycle == 0) begin
        scan_en = enable;
      end
      part_rose = '0;
      @(posedge clk);
      #(CLK_PERIOD / 4.0);
      seen[cycle] = part_rose;
      if (cycle == 0) begin
        sampled = scan_en;
      end
    end
    @(negedge clk);

    // Partition pins against the frame kind
    for (int cycle = 0; cycle < 5; cycle++) begin
      logic [3:0] wanted;
      wanted = '0;
      if (kind == SHIFT && cycle > 0) begin
        wanted[cycle - 1] = 1'b1;
      end
      if (kind == CAPTURE && cycle == 0) begin
        wanted = '1;
      end
      if (seen[cycle] !== wanted) begin
        errors++;
        $error("scan_tb: %s frame, cycle %0d: partition clocks rose %b, expected %b", kind.name(), cycle, seen[cycle], wanted);
      end
    end

    // Chains shift once in a shift frame, and are driven after it.
    if (kind == SHIFT) begin
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        response[phase][chain].push_back(held[chain]);
        pattern[phase][chain].push_back(scan_in[chain]);
        scan_in[chain] = 1'($urandom());
      end
      shifts[phase]++;
    end
    held = scan_out;
    if (kind == CAPTURE) begin
      captures++;
    end

    case (kind)
      SHIFT: expected = sampled ? SHIFT : BEFORE;
      BEFORE: expected = CAPTURE;
      CAPTURE: expected = AFTER;
      default: expected = sampled ? SHIFT : AFTER;
    endcase
  endtask

  // CHECKS
  // Before shift k a chain of L flops shows the bit shifted in at shift
  // k - L, so every read from shift L on is a flushed pattern bit.
  task automatic check_flush(input int which);
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      int length;
      int wrong;
      length = chain_length[chain];
      wrong = 0;
      for (int k = length; k < shifts[which]; k++) begin
        flushed++;
        if (response[which][chain][k] !== pattern[which][chain][k - length]) begin
          wrong++;
        end
      end
      if (wrong > 0) begin
        errors++;
        $error("scan_tb: phase %0d, scan_out[%0d]: %0d of %0d flushed bits wrong for a chain of %0d", which + 1, chain, wrong, shifts[which] - length, length);
      end
    end
  endtask

  // The captured state leaves a chain in the first L reads of the second
  // phase. It must be known, and in every domain some chain must differ from
  // its loaded pattern, which shows that the domain took its capture edge.
  task automatic check_capture();
    for (int domain = 0; domain < DOMAINS; domain++) begin
      changed_bits[domain] = 0;
    end
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      int length;
      int unknown;
      length = chain_length[chain];
      unknown = 0;
      for (int k = 0; k < length; k++) begin
        logic captured;
        logic loaded;
        captured = response[1][chain][k];
        loaded = pattern[0][chain][shifts[0] - length + k];
        if ($isunknown(captured)) begin
          unknown++;
        end else if (captured !== loaded) begin
          changed_bits[domain_of(chain)]++;
        end
      end
      if (unknown > 0) begin
        errors++;
        $error("scan_tb: scan_out[%0d]: %0d of %0d captured bits unknown", chain, unknown, length);
      end
    end
    for (int domain = 0; domain < DOMAINS; domain++) begin
      if (changed_bits[domain] == 0) begin
        errors++;
        $error("scan_tb: domain %0d captured nothing that differs from its loaded pattern", domain);
      end
    end
  endtask

  // SEQUENCE
  initial begin
    string lengths_file;
    int    frames;

    if (!$value$plusargs("chains=%s", lengths_file)) begin
      $fatal(1, "scan_tb: +chains=FILE with one chain length a line is needed");
    end
    $readmemh(lengths_file, chain_length);
    longest = 0;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      if (chain_length[chain] == 0 || chain_length[chain] > MAX_LENGTH) begin
        $fatal(1, "scan_tb: chain %0d has length %0d", chain, chain_length[chain]);
      end
      longest = (chain_length[chain] > longest) ? chain_length[chain] : longest;
    end
    frames = longest + MARGIN;
    $display("scan_tb: %0d chains, longest %0d flops, %0d shifts a phase", SCAN_CHAINS, longest, frames);

    // Resets, then scan mode from the TAP
    #(TCK_PERIOD);
    trst_n = 1'b1;
    #(TCK_PERIOD);
    enter_scan_mode();
    repeat (8) @(posedge clk);

    // In scan mode the tester's release of rst_n sets cycle 0 of the first frame.
    @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;

    // Load
    while (shifts[0] < frames) begin
      run_frame(shifts[0] < frames - 1);
    end

    // Capture
    phase = 1;
    while (expected != AFTER || captures == 0) begin
      run_frame(1'b0);
    end

    // Unload with a second pattern
    while (shifts[1] < frames) begin
      run_frame(shifts[1] < frames - 1);
    end

    if (captures != 1) begin
      errors++;
      $error("scan_tb: %0d capture frames, expected 1", captures);
    end
    check_flush(0);
    check_capture();
    check_flush(1);

    if (errors == 0) begin
      $display("scan_tb: %0d chains flushed, %0d pattern bits compared", SCAN_CHAINS, flushed);
      $display("scan_tb: captured bits that differ from the load, top then partitions 0 to 3: %0d %0d %0d %0d %0d",
               changed_bits[0], changed_bits[1], changed_bits[2], changed_bits[3], changed_bits[4]);
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(20.0 * (MAX_LENGTH + MARGIN + 8) * 5 * CLK_PERIOD);
    $fatal(1, "scan_tb: watchdog");
  end

endmodule
