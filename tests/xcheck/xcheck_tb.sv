// Four-state reset check: no control signal of the engine is unknown once the resets have acted.
`timescale 1ns/1ps

module xcheck_tb;
  import acq_pkg::*;

  localparam real CLK_PERIOD = 8.0;
  localparam real RING_PERIOD = 20.0;
  localparam real TCK_PERIOD = 100.0;
  localparam real RESET_NS = 500.0;       // all three resets, at least 2 tck cycles
  localparam real ACTED_NS = 300.0;       // checks start while the resets are still low
  localparam int  IDLE_CYCLES = 400;
  localparam int  BURST_WORDS = 520;      // one block and the start of the next
  localparam int  TAIL_CYCLES = 2000;
  localparam int  PARTITIONS = 4;

  // PORTS
  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   smp_valid = 1'b0;
  wire                    smp_ready;
  logic                   smp_first = 1'bx;
  logic [31:0]            smp_data = 'x;
  wire                    rpt_valid;
  logic                   rpt_ready = 1'b1;
  wire  [31:0]            rpt_data;
  wire                    rpt_first;
  logic                   ring_clk = 1'b0;
  logic                   ring_rst_n = 1'b0;
  logic                   ring_in_valid = 1'b0;
  logic [15:0]            ring_in_data = 'x;
  wire                    ring_out_valid;
  wire  [15:0]            ring_out_data;
  logic                   tck = 1'b0;
  logic                   trst_n = 1'b0;
  logic                   tms = 1'b1;
  logic                   tdi = 1'b0;
  wire                    tdo;
  logic                   scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = 'x;
  wire  [SCAN_CHAINS-1:0] scan_out;

  acq_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .smp_valid(smp_valid),
    .smp_ready(smp_ready),
    .smp_first(smp_first),
    .smp_data(smp_data),
    .rpt_valid(rpt_valid),
    .rpt_ready(rpt_ready),
    .rpt_data(rpt_data),
    .rpt_first(rpt_first),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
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

  // CLOCKS
  // The ring and test clocks start off the main clock's edges, so that no
  // sample of the checks falls on one of their edges.
  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #1.5;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  initial begin
    #3.0;
    forever #(TCK_PERIOD / 2.0) tck = ~tck;
  end

  // CONTROL SIGNALS
  // Outputs of the top, then at each partition boundary the outputs and the
  // control inputs that the top drives. Data words are left out.
  localparam int TOP_SIGNALS = 5 + SCAN_CHAINS;
  localparam int PART_SIGNALS = 22 + SCAN_PART;
  localparam int SIGNALS = TOP_SIGNALS + PARTITIONS * PART_SIGNALS;

  wire [PART_SIGNALS-1:0] part_control [PARTITIONS];

  assign part_control[0] = {dut.u_part0.pk_valid, dut.u_part0.pk_busy, dut.u_part0.bist_done, dut.u_part0.bist_fail, dut.u_part0.scan_out,
                            dut.u_part0.clk, dut.u_part0.rst_n, dut.u_part0.seg_load, dut.u_part0.seg_half, dut.u_part0.seg_sweep,
                            dut.u_part0.seg_shift, dut.u_part0.seg_first, dut.u_part0.seg_last, dut.u_part0.seg_diff,
                            dut.u_part0.seg_diff_init, dut.u_part0.seg_set, dut.u_part0.seg_phase_rst, dut.u_part0.pk_start,
                            dut.u_part0.bist_run, dut.u_part0.bist_inject, dut.u_part0.test_mode, dut.u_part0.scan_en,
                            dut.u_part0.seg_cell[0]};
  assign part_control[1] = {dut.u_part1.pk_valid, dut.u_part1.pk_busy, dut.u_part1.bist_done, dut.u_part1.bist_fail, dut.u_part1.scan_out,
                            dut.u_part1.clk, dut.u_part1.rst_n, dut.u_part1.seg_load, dut.u_part1.seg_half, dut.u_part1.seg_sweep,
                            dut.u_part1.seg_shift, dut.u_part1.seg_first, dut.u_part1.seg_last, dut.u_part1.seg_diff,
                            dut.u_part1.seg_diff_init, dut.u_part1.seg_set, dut.u_part1.seg_phase_rst, dut.u_part1.pk_start,
                            dut.u_part1.bist_run, dut.u_part1.bist_inject, dut.u_part1.test_mode, dut.u_part1.scan_en,
                            dut.u_part1.seg_cell[0]};
  assign part_control[2] = {dut.u_part2.pk_valid, dut.u_part2.pk_busy, dut.u_part2.bist_done, dut.u_part2.bist_fail, dut.u_part2.scan_out,
                            dut.u_part2.clk, dut.u_part2.rst_n, dut.u_part2.seg_load, dut.u_part2.seg_half, dut.u_part2.seg_sweep,
                            dut.u_part2.seg_shift, dut.u_part2.seg_first, dut.u_part2.seg_last, dut.u_part2.seg_diff,
                            dut.u_part2.seg_diff_init, dut.u_part2.seg_set, dut.u_part2.seg_phase_rst, dut.u_part2.pk_start,
                            dut.u_part2.bist_run, dut.u_part2.bist_inject, dut.u_part2.test_mode, dut.u_part2.scan_en,
                            dut.u_part2.seg_cell[0]};
  assign part_control[3] = {dut.u_part3.pk_valid, dut.u_part3.pk_busy, dut.u_part3.bist_done, dut.u_part3.bist_fail, dut.u_part3.scan_out,
                            dut.u_part3.clk, dut.u_part3.rst_n, dut.u_part3.seg_load, dut.u_part3.seg_half, dut.u_part3.seg_sweep,
                            dut.u_part3.seg_shift, dut.u_part3.seg_first, dut.u_part3.seg_last, dut.u_part3.seg_diff,
                            dut.u_part3.seg_diff_init, dut.u_part3.seg_set, dut.u_part3.seg_phase_rst, dut.u_part3.pk_start,
                            dut.u_part3.bist_run, dut.u_part3.bist_inject, dut.u_part3.test_mode, dut.u_part3.scan_en,
                            dut.u_part3.seg_cell[0]};

  function automatic string part_signal_name(int bit_index);
    string names [PART_SIGNALS - SCAN_PART];
    names = '{"pk_valid", "pk_busy", "bist_done", "bist_fail",
              "clk", "rst_n", "seg_load", "seg_half", "seg_sweep", "seg_shift", "seg_first", "seg_last", "seg_diff",
              "seg_diff_init", "seg_set", "seg_phase_rst", "pk_start", "bist_run", "bist_inject", "test_mode", "scan_en",
              "seg_cell[0]"};
    // Bits are numbered from the right of the concatenation.
    bit_index = PART_SIGNALS - 1 - bit_index;
    if (bit_index < 4) begin
      return names[bit_index];
    end
    if (bit_index < 4 + SCAN_PART) begin
      return $sformatf("scan_out[%0d]", SCAN_PART - 1 - (bit_index - 4));
    end
    return names[bit_index - SCAN_PART];
  endfunction

  function automatic string top_signal_name(int bit_index);
    case (bit_index)
      0: return "smp_ready";
      1: return "rpt_valid";
      2: return "ring_out_valid";
      3: return "tdo";
      4: return "rpt_first";
      default: return $sformatf("scan_out[%0d]", bit_index - 5);
    endcase
  endfunction

  // CHECKS
  // Every main cycle, 2 ns after the rising edge, from ACTED_NS on. Each
  // unknown signal is listed at the end with its first and last unknown
  // sample, and the list is judged outside the bench.
  logic [TOP_SIGNALS-1:0] top_control;
  bit                     checking = 1'b0;
  longint                 samples = 0;
  longint                 unknown_count [SIGNALS];
  realtime                first_unknown [SIGNALS];
  realtime                last_unknown [SIGNALS];

  assign top_control = {scan_out, rpt_first, tdo, ring_out_valid, rpt_valid, smp_ready};

  function automatic string signal_name(int index);
    if (index < TOP_SIGNALS) begin
      return top_signal_name(index);
    end
    index -= TOP_SIGNALS;
    return $sformatf("u_part%0d.%s", index / PART_SIGNALS, part_signal_name(index % PART_SIGNALS));
  endfunction

  function automatic void note(int index, logic value);
    if ($isunknown(value)) begin
      if (unknown_count[index] == 0) begin
        first_unknown[index] = $realtime;
      end
      unknown_count[index]++;
      last_unknown[index] = $realtime;
    end
  endfunction

  always @(posedge clk) begin
    #2.0;
    if (checking) begin
      samples++;
      for (int i = 0; i < TOP_SIGNALS; i++) begin
        note(i, top_control[i]);
      end
      for (int q = 0; q < PARTITIONS; q++) begin
        for (int i = 0; i < PART_SIGNALS; i++) begin
          note(TOP_SIGNALS + q * PART_SIGNALS + i, part_control[q][i]);
        end
      end
    end
  end

  // ACTIVITY
  // The run must show that the ring write and the burst reached the engine.
  int ring_responses = 0;
  int words_taken = 0;
  int loads_seen = 0;

  always @(posedge ring_clk) begin
    if (ring_out_valid === 1'b1 && ring_out_data === {2'b11, RING_NODE, 8'h01}) begin
      ring_responses++;
    end
  end

  always @(posedge clk) begin
    if (smp_valid === 1'b1 && smp_ready === 1'b1) begin
      words_taken++;
    end
    if (dut.u_part0.seg_load === 1'b1) begin
      loads_seen++;
    end
  end

  // RING WRITE
  task automatic ring_write(input logic [7:0] address, input logic [15:0] data);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {2'b01, RING_NODE, address};
    @(negedge ring_clk);
    ring_in_data = data;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = 'x;
  endtask

  // SAMPLE BURST
  task automatic send_words(input int count);
    int sent;
    sent = 0;
    @(negedge clk);
    smp_valid = 1'b1;
    smp_first = 1'b1;
    smp_data = $urandom();
    while (sent < count) begin
      @(posedge clk);
      if (smp_ready === 1'b1) begin
        sent++;
      end
      @(negedge clk);
      if (smp_ready === 1'b1 || sent == count) begin
        smp_first = 1'b0;
        smp_data = $urandom();
      end
    end
    smp_valid = 1'b0;
    smp_first = 1'bx;
    smp_data = 'x;
  endtask

  // SEQUENCE
  initial begin
    int errors;
    int unknown_signals;

    #(ACTED_NS);
    checking = 1'b1;
    #(RESET_NS - ACTED_NS);
    @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    trst_n = 1'b1;

    repeat (IDLE_CYCLES) @(posedge clk);
    ring_write(8'h01, 16'h0001);
    repeat (100) @(posedge clk);
    send_words(BURST_WORDS);
    repeat (TAIL_CYCLES) @(posedge clk);

    errors = 0;
    if (ring_responses != 1) begin
      errors++;
      $error("xcheck_tb: %0d responses to the CTRL write, expected 1", ring_responses);
    end
    if (words_taken != BURST_WORDS) begin
      errors++;
      $error("xcheck_tb: %0d stream words taken, expected %0d", words_taken, BURST_WORDS);
    end
    if (loads_seen == 0) begin
      errors++;
      $error("xcheck_tb: no tap load reached u_part0, so the engine did not start");
    end

    unknown_signals = 0;
    for (int i = 0; i < SIGNALS; i++) begin
      if (unknown_count[i] > 0) begin
        unknown_signals++;
        $display("XCHECK UNKNOWN %s first %0.1f ns last %0.1f ns in %0d of %0d samples", signal_name(i),
                 first_unknown[i], last_unknown[i], unknown_count[i], samples);
      end
    end
    $display("xcheck_tb: %0d samples of %0d control signals from %0.1f ns, %0d stream words, %0d tap load cycles",
             samples, SIGNALS, ACTED_NS, words_taken, loads_seen);
    if (errors == 0) begin
      $display("XCHECK DONE %0d unknown", unknown_signals);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(RESET_NS + (IDLE_CYCLES + 100 + 4 * BURST_WORDS + TAIL_CYCLES) * CLK_PERIOD + 10000.0);
    $fatal(1, "xcheck_tb: watchdog");
  end

endmodule
