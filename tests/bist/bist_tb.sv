// Memory BIST of all 24 SRAMs from the test access port, on the netlists.
`timescale 1ns/1ps

module bist_tb;
  import acq_pkg::*;

  localparam real RING_PERIOD = 20.0;
  localparam real TCK_PERIOD = 100.0;
  localparam int  DONE_CYCLES = 6000;     // done after run reaches clk
  localparam int  SYNC_CYCLES = 16;       // run into clk, done and fail back to tck
  localparam int  MARCH_PASSES = 5;       // March C- reads and writes every word five times each
  localparam int  SRAMS = 24;
  localparam int  PARTITIONS = 4;

  localparam logic [3:0] IR_MBIST = 4'b0011;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;

  // PORTS
  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   ring_clk = 1'b0;
  logic                   ring_rst_n = 1'b0;
  logic                   tck = 1'b0;
  logic                   trst_n = 1'b0;
  logic                   tms = 1'b1;
  logic                   tdi = 1'b0;
  wire                    tdo;
  wire                    smp_ready;
  wire                    rpt_valid;
  wire  [31:0]            rpt_data;
  wire                    rpt_first;
  wire                    ring_out_valid;
  wire  [15:0]            ring_out_data;
  wire  [SCAN_CHAINS-1:0] scan_out;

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
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  // CLOCKS
  // +period_ns sets the main clock, so that a speed grade runs BIST at its own.
  real clk_period;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 8.0;
    $display("bist_tb: clk period %0.3f ns", clk_period);
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #1.5;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // SRAM ACCESSES
  // Reads and writes of every macro while counting is on, at the macro pins.
  bit counting = 1'b0;
  int writes [SRAMS];
  int reads [SRAMS];
  int words [SRAMS];

  `define BIST_TB_COUNT(INDEX, MACRO, WORDS) \
    initial words[INDEX] = WORDS; \
    always @(posedge MACRO.A_CLK) begin \
      if (counting && MACRO.A_MEN === 1'b1) begin \
        if (MACRO.A_WEN === 1'b1) begin \
          writes[INDEX]++; \
        end else if (MACRO.A_REN === 1'b1) begin \
          reads[INDEX]++; \
        end \
      end \
    end

  `BIST_TB_COUNT(0, dut.\u_smp_buf.u_sram0.u_macro , 256)
  `BIST_TB_COUNT(1, dut.\u_smp_buf.u_sram1.u_macro , 256)
  `BIST_TB_COUNT(2, dut.\u_smp_buf.u_sram2.u_macro , 256)
  `BIST_TB_COUNT(3, dut.\u_smp_buf.u_sram3.u_macro , 256)
  `BIST_TB_COUNT(4, dut.u_part0.\u_coh.bank[0].u_sram.u_macro , 256)
  `BIST_TB_COUNT(5, dut.u_part0.\u_coh.bank[1].u_sram.u_macro , 256)
  `BIST_TB_COUNT(6, dut.u_part0.\u_coh.bank[2].u_sram.u_macro , 256)
  `BIST_TB_COUNT(7, dut.u_part0.\u_coh.bank[3].u_sram.u_macro , 256)
  `BIST_TB_COUNT(8, dut.u_part0.\u_diff.u_sram.u_macro , 512)
  `BIST_TB_COUNT(9, dut.u_part1.\u_coh.bank[0].u_sram.u_macro , 256)
  `BIST_TB_COUNT(10, dut.u_part1.\u_coh.bank[1].u_sram.u_macro , 256)
  `BIST_TB_COUNT(11, dut.u_part1.\u_coh.bank[2].u_sram.u_macro , 256)
  `BIST_TB_COUNT(12, dut.u_part1.\u_coh.bank[3].u_sram.u_macro , 256)
  `BIST_TB_COUNT(13, dut.u_part1.\u_diff.u_sram.u_macro , 512)
  `BIST_TB_COUNT(14, dut.u_part2.\u_coh.bank[0].u_sram.u_macro , 256)
  `BIST_TB_COUNT(15, dut.u_part2.\u_coh.bank[1].u_sram.u_macro , 256)
  `BIST_TB_COUNT(16, dut.u_part2.\u_coh.bank[2].u_sram.u_macro , 256)
  `BIST_TB_COUNT(17, dut.u_part2.\u_coh.bank[3].u_sram.u_macro , 256)
  `BIST_TB_COUNT(18, dut.u_part2.\u_diff.u_sram.u_macro , 512)
  `BIST_TB_COUNT(19, dut.u_part3.\u_coh.bank[0].u_sram.u_macro , 256)
  `BIST_TB_COUNT(20, dut.u_part3.\u_coh.bank[1].u_sram.u_macro , 256)
  `BIST_TB_COUNT(21, dut.u_part3.\u_coh.bank[2].u_sram.u_macro , 256)
  `BIST_TB_COUNT(22, dut.u_part3.\u_coh.bank[3].u_sram.u_macro , 256)
  `BIST_TB_COUNT(23, dut.u_part3.\u_diff.u_sram.u_macro , 512)

  `undef BIST_TB_COUNT

  // PARTITION RESULTS
  wire [PARTITIONS-1:0] part_done = {dut.u_part3.bist_done, dut.u_part2.bist_done, dut.u_part1.bist_done, dut.u_part0.bist_done};
  wire [PARTITIONS-1:0] part_fail = {dut.u_part3.bist_fail, dut.u_part2.bist_fail, dut.u_part1.bist_fail, dut.u_part0.bist_fail};

  // TAP
  // TDO changes on the falling edge, so it is read just before each rising edge.
  int errors = 0;

  task automatic tap_step(input logic mode, input logic data, output logic seen);
    tms = mode;
    tdi = data;
    #(TCK_PERIOD / 2.0);
    seen = tdo;
    tck = 1'b1;
    #(TCK_PERIOD / 2.0);
    tck = 1'b0;
  endtask

  task automatic tap_move(input logic mode);
    logic seen;
    tap_step(mode, 1'b0, seen);
  endtask

  // From Run-Test/Idle through a shift of four bits back to Run-Test/Idle,
  // returning what was shifted out.
  task automatic tap_shift4(input logic [3:0] value, output logic [3:0] shifted);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, value[i], shifted[i]);
    end
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  task automatic load_instruction(input logic [3:0] instruction);
    logic [3:0] captured;
    tap_move(1'b1);
    tap_move(1'b1);
    tap_shift4(instruction, captured);
    if (captured !== IR_CAPTURE) begin
      errors++;
      $error("bist_tb: Capture-IR gave %b on tdo, expected %b", captured, IR_CAPTURE);
    end
  endtask

  // One access of the MBIST register: run and inject are written, and
  // {fail, done, inject, run} as captured is returned.
  task automatic mbist_access(input logic run, input logic inject, output logic [3:0] status);
    tap_move(1'b1);
    tap_shift4({2'b00, inject, run}, status);
  endtask

  // Polls until done, or fails after the specification's bound.
  task automatic wait_done(input logic run, input logic inject, output logic [3:0] status, output realtime took);
    realtime start;
    start = $realtime;
    do begin
      mbist_access(run, inject, status);
    end while (status[2] !== 1'b1 && $realtime - start < (DONE_CYCLES + SYNC_CYCLES) * clk_period + 20 * TCK_PERIOD);
    took = $realtime - start;
    if (status[2] !== 1'b1) begin
      errors++;
      $error("bist_tb: done not seen within %0.0f ns (status %b)", took, status);
    end
  endtask

  task automatic expect_status(input logic [3:0] status, input logic [3:0] expected, input string what);
    if (status !== expected) begin
      errors++;
      $error("bist_tb: %s: MBIST register {fail, done, inject, run} = %b, expected %b", what, status, expected);
    end else begin
      $display("bist_tb: %s: {fail, done, inject, run} = %b", what, status);
    end
  endtask

  // SEQUENCE
  initial begin
    logic [3:0] status;
    realtime    took;
    int         wrong;

    // Resets with the main and ring clocks running, then the TAP from Test-Logic-Reset
    #(4 * TCK_PERIOD);
    @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #(TCK_PERIOD);
    trst_n = 1'b1;
    repeat (5) tap_move(1'b1);
    tap_move(1'b0);
    load_instruction(IR_MBIST);

    // Test without inject
    counting = 1'b1;
    mbist_access(1'b1, 1'b0, status);
    wait_done(1'b1, 1'b0, status, took);
    counting = 1'b0;
    expect_status(status, 4'b0101, "run");
    $display("bist_tb: done seen %0.0f ns after the write of run", took);
    if (part_done !== '1 || part_fail !== '0) begin
      errors++;
      $error("bist_tb: partition done %b and fail %b, expected 1111 and 0000", part_done, part_fail);
    end
    wrong = 0;
    for (int m = 0; m < SRAMS; m++) begin
      if (writes[m] != MARCH_PASSES * words[m] || reads[m] != MARCH_PASSES * words[m]) begin
        wrong++;
        $error("bist_tb: SRAM %0d had %0d writes and %0d reads, expected %0d each", m, writes[m], reads[m], MARCH_PASSES * words[m]);
      end
    end
    if (wrong == 0) begin
      $display("bist_tb: every one of the %0d SRAMs was written and read %0d times per word", SRAMS, MARCH_PASSES);
    end
    errors += wrong;

    // Run low clears the result
    mbist_access(1'b0, 1'b0, status);
    #(20 * TCK_PERIOD);
    mbist_access(1'b0, 1'b0, status);
    expect_status(status, 4'b0000, "run cleared");

    // Test with inject, written together with the rising run
    mbist_access(1'b1, 1'b1, status);
    wait_done(1'b1, 1'b1, status, took);
    expect_status(status, 4'b1111, "run with inject");
    if (part_fail !== '1) begin
      errors++;
      $error("bist_tb: partition fail %b with inject, expected 1111", part_fail);
    end

    if (errors == 0) begin
      $display("BIST PASS");
    end else begin
      $display("BIST FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    wait (clk_period > 0.0);
    #(4.0 * (DONE_CYCLES + SYNC_CYCLES) * clk_period + 200 * TCK_PERIOD);
    $fatal(1, "bist_tb: watchdog");
  end

endmodule
