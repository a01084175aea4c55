`timescale 1ns/1ps

module acq_bist_skew_tb;

  localparam real CLK_PERIOD = 8.0;
  localparam real TCK_PERIOD = 100.0;
  localparam real SKEW = 0.3;             // extra delay of the slower wire
  localparam real LANDING_STEP = 0.1;
  localparam int  LANDINGS = 80;          // one clk period
  localparam int  LANDING_EDGES = 8;      // clk edges from the wait to the aligned Update-DR
  localparam int  DONE_CYCLES = 6200;     // run into clk, the March, the way back and one poll
  localparam int  CLEAR_STEPS = 4;

  localparam logic [3:0] IR_MBIST = 4'b0011;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic clk_eng;
  logic rst_n = 1'b0;
  logic tck = 1'b0;
  logic trst_n = 1'b0;

  initial forever #(CLK_PERIOD / 2.0) clk = ~clk;

  // The ECO copy clocks its engines from a gate that opens with the synchronized run, which
  // gives them the edges of clk from then on.
  assign clk_eng = clk;

  // TEST ACCESS PORT
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic scan_mode;
  logic tap_run;
  logic tap_inject;
  logic bist_done;
  logic bist_fail;

  acq_tap u_tap (
    .tck(tck),
    .trst_n(trst_n),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .scan_mode(scan_mode),
    .bist_run(tap_run),
    .bist_inject(tap_inject),
    .bist_done(bist_done),
    .bist_fail(bist_fail)
  );

  // WIRES TO THE SYNCHRONIZER
  real  run_delay = 0.0;
  real  inject_delay = 0.0;
  logic bist_run = 1'b0;
  logic bist_inject = 1'b0;

  always @(tap_run) bist_run <= #(run_delay) tap_run;
  always @(tap_inject) bist_inject <= #(inject_delay) tap_inject;

  // SRAMS
  // Read data comes one cycle after the read and holds until the next one, as at the wrapper.
  logic         sram_en;
  logic [3:0]   sram_read;
  logic [3:0]   sram_write;
  logic [31:0]  sram_addr;
  logic [127:0] sram_wdata;
  logic [127:0] sram_rdata;

  for (genvar m = 0; m < 4; m++) begin : sram
    logic [31:0] memory [256];
    logic [31:0] rdata;

    always @(posedge clk) begin
      if (sram_en && sram_write[m]) begin
        memory[sram_addr[8*m +: 8]] <= sram_wdata[32*m +: 32];
      end else if (sram_en && sram_read[m]) begin
        rdata <= memory[sram_addr[8*m +: 8]];
      end
    end

    assign sram_rdata[32*m +: 32] = rdata;
  end

  // PARTITIONS
  // Done and passing throughout, so that the result is the top engines' alone.
  logic       part_run;
  logic       part_inject;
  logic [3:0] part_done = 4'b1111;
  logic [3:0] part_fail = 4'b0000;

  // Ports by name, so that the ECO copy's clk_eng is joined as well.
  acq_top_bist u_bist (.*);

  // ORDER AT THE SYNCHRONIZER
  // The clk edge at which the first stage takes each bit's new value.
  longint cycle = 0;
  longint run_taken;
  longint inject_taken;
  logic   run_sampled = 1'b0;
  logic   inject_sampled = 1'b0;

  always @(posedge clk) begin
    cycle++;
    if (bist_run !== run_sampled) begin
      run_sampled = bist_run;
      run_taken = cycle;
    end
    if (bist_inject !== inject_sampled) begin
      inject_sampled = bist_inject;
      inject_taken = cycle;
    end
  end

  // VERDICT
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL at %0.1f ns: %s", $realtime, message);
    $error("%s", message);
  endtask

  // TAP
  // TDO changes on the falling edge, so it is read just before each rising edge.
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

  task automatic load_instruction(input logic [3:0] instruction);
    logic [3:0] captured;
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, instruction[i], captured[i]);
    end
    tap_move(1'b1);
    tap_move(1'b0);
    if (captured !== IR_CAPTURE) begin
      fail($sformatf("Capture-IR gave %b, expected %b", captured, IR_CAPTURE));
    end
  endtask

  // One MBIST access from Run-Test/Idle back to it, which writes run and inject and returns
  // {fail, done, inject, run} as captured. With a lead above 0, tck is held low before
  // Update-DR so that its falling edge comes that many ns before a clk edge. The standard
  // lets tck stop low, and every tck phase stays at least half a period.
  task automatic mbist_access(input logic run, input logic inject, input real lead, output logic [3:0] captured);
    logic [3:0] value;
    value = {2'b00, inject, run};
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, value[i], captured[i]);
    end

    tms = 1'b1;
    #(TCK_PERIOD / 2.0);
    if (lead > 0.0) begin
      @(posedge clk);
      #(LANDING_EDGES * CLK_PERIOD - TCK_PERIOD / 2.0 - lead);
    end
    tck = 1'b1;
    #(TCK_PERIOD / 2.0);
    tck = 1'b0;

    tap_move(1'b0);
  endtask

  // Polls until done, for at most the cycles that done may take.
  task automatic wait_done(input logic run, input logic inject, output logic [3:0] captured);
    longint start;
    start = cycle;
    do begin
      mbist_access(run, inject, 0.0, captured);
    end while (captured[2] !== 1'b1 && cycle - start < DONE_CYCLES);
  endtask

  // Run low clears done and fail, and inject keeps the value written with it.
  task automatic clear(input logic inject, input string label);
    logic [3:0] captured;
    mbist_access(1'b0, inject, 0.0, captured);
    repeat (CLEAR_STEPS) tap_move(1'b0);
    mbist_access(1'b0, inject, 0.0, captured);
    if (captured !== {2'b00, inject, 1'b0}) begin
      fail($sformatf("%s: run low left MBIST at %b", label, captured));
    end
  endtask

  // SWEEP
  // Each landing runs a test with inject written together with the rising run, then a plain
  // test written together with inject falling from 1, each to done.
  task automatic sweep(input string name, input real run_wire, input real inject_wire);
    logic [3:0] captured;
    real        lead;
    int         inject_wrong;
    int         plain_wrong;
    int         split;
    int         run_first;
    inject_wrong = 0;
    plain_wrong = 0;
    split = 0;
    run_first = 0;
    run_delay = run_wire;
    inject_delay = inject_wire;
    $display("case %s: run wire %0.2f ns, inject wire %0.2f ns, %0d landings %0.2f to %0.2f ns before a clk edge",
             name, run_wire, inject_wire, LANDINGS, LANDING_STEP / 2.0, LANDING_STEP * (LANDINGS - 0.5));

    for (int landing = 0; landing < LANDINGS; landing++) begin
      lead = LANDING_STEP * (landing + 0.5);

      // Inject test
      mbist_access(1'b1, 1'b1, lead, captured);
      wait_done(1'b1, 1'b1, captured);
      split += (run_taken != inject_taken);
      run_first += (run_taken < inject_taken);
      if (captured !== 4'b1111) begin
        inject_wrong++;
        fail($sformatf("%s, landing %0.2f ns: inject test read MBIST %b, expected 1111", name, lead, captured));
      end
      clear(1'b1, $sformatf("%s, landing %0.2f ns, inject test", name, lead));

      // Plain test
      mbist_access(1'b1, 1'b0, lead, captured);
      wait_done(1'b1, 1'b0, captured);
      split += (run_taken != inject_taken);
      run_first += (run_taken < inject_taken);
      if (captured !== 4'b0101) begin
        plain_wrong++;
        fail($sformatf("%s, landing %0.2f ns: plain test after inject read MBIST %b, expected 0101", name, lead, captured));
      end
      clear(1'b0, $sformatf("%s, landing %0.2f ns, plain test", name, lead));
    end

    $display("order %s: run and inject taken on different clk edges in %0d of %0d writes, run first in %0d",
             name, split, 2 * LANDINGS, run_first);
    if (split == 0) begin
      fail($sformatf("%s: no landing put run and inject on different clk edges", name));
    end
    if (inject_wrong == 0) begin
      $display("PASS %s inject: done = 1 and fail = 1 at all %0d landings", name, LANDINGS);
    end else begin
      $display("FAIL %s inject: fail = 0 or no done at %0d of %0d landings", name, inject_wrong, LANDINGS);
    end
    if (plain_wrong == 0) begin
      $display("PASS %s plain: done = 1 and fail = 0 at all %0d landings", name, LANDINGS);
    end else begin
      $display("FAIL %s plain: fail = 1 or no done at %0d of %0d landings", name, plain_wrong, LANDINGS);
    end
  endtask

  // SEQUENCE
  initial begin
    logic [3:0] captured;

    // Resets with tck running, then the TAP from Test-Logic-Reset
    repeat (4) tap_move(1'b1);
    @(negedge clk);
    rst_n = 1'b1;
    trst_n = 1'b1;
    repeat (5) tap_move(1'b1);
    tap_move(1'b0);
    load_instruction(IR_MBIST);
    mbist_access(1'b0, 1'b0, 0.0, captured);
    if (captured !== 4'b0000) begin
      fail($sformatf("MBIST captured %b after reset, expected 0000", captured));
    end

    sweep("inject_late", 0.0, SKEW);
    sweep("run_late", SKEW, 0.0);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(4.0 * LANDINGS * (DONE_CYCLES * CLK_PERIOD + 50 * TCK_PERIOD));
    $display("BENCH FAIL at %0.1f ns: watchdog", $realtime);
    $fatal(1, "watchdog");
  end

endmodule
