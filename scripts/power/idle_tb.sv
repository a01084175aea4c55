module acq_idle_tb;

  import acq_pkg::SCAN_CHAINS;
  import acq_pkg::IDCODE;

  // CLOCKS
  localparam real CLK_PERIOD = 8.0;
  localparam real RING_PERIOD = 20.0;
  localparam real TCK_PERIOD = 100.0;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic tck = 1'b0;

  always #(CLK_PERIOD / 2.0 * 1ns) clk = ~clk;
  always #(RING_PERIOD / 2.0 * 1ns) ring_clk = ~ring_clk;
  always #(TCK_PERIOD / 2.0 * 1ns) tck = ~tck;

  // PORTS
  logic                   rst_n = 1'b1;
  logic                   smp_valid = 1'b0;
  logic                   smp_ready;
  logic                   smp_first = 1'b0;
  logic [31:0]            smp_data = '0;
  logic                   rpt_valid;
  logic                   rpt_ready = 1'b1;
  logic [31:0]            rpt_data;
  logic                   rpt_first;
  logic                   ring_rst_n = 1'b1;
  logic                   ring_in_valid = 1'b0;
  logic [15:0]            ring_in_data = '0;
  logic                   ring_out_valid;
  logic [15:0]            ring_out_data;
  logic                   trst_n = 1'b1;
  logic                   tms = 1'b0;
  logic                   tdi = 1'b0;
  logic                   tdo;
  logic                   scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  acq_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .smp_valid      (smp_valid),
    .smp_ready      (smp_ready),
    .smp_first      (smp_first),
    .smp_data       (smp_data),
    .rpt_valid      (rpt_valid),
    .rpt_ready      (rpt_ready),
    .rpt_data       (rpt_data),
    .rpt_first      (rpt_first),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .tck            (tck),
    .trst_n         (trst_n),
    .tms            (tms),
    .tdi            (tdi),
    .tdo            (tdo),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("IDLE FAIL at %0.1f ns: %s", $realtime / 1ns, message);
  endtask

  // TEST ACCESS PORT
  task automatic tap_step(input logic mode, input logic data, output logic sampled);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    sampled = tdo;
  endtask

  // From Run-Test/Idle through Shift-DR and back, with IDCODE selected since reset
  task automatic read_idcode(output logic [31:0] value);
    logic sampled;
    tap_step(1'b1, 1'b0, sampled);
    tap_step(1'b0, 1'b0, sampled);
    tap_step(1'b0, 1'b0, sampled);
    for (int i = 0; i < 32; i++) begin
      tap_step(i == 31, 1'b0, sampled);
      value[i] = sampled;
    end
    tap_step(1'b1, 1'b0, sampled);
    tap_step(1'b0, 1'b0, sampled);
  endtask

  // WINDOW
  // The power window and the end of the run come from the plusargs, so that
  // the trace and the bench use the same times.
  longint idle_from_ns = 5000;
  longint idle_to_ns = 45000;
  logic   in_window = 1'b0;

  initial begin
    void'($value$plusargs("idle_from_ns=%d", idle_from_ns));
    void'($value$plusargs("idle_to_ns=%d", idle_to_ns));
  end

  always @(posedge clk) begin
    if (in_window) begin
      if (rpt_valid !== 1'b0)
        fail("rpt_valid is not low while idle");
    end
  end

  always @(posedge ring_clk) begin
    if (in_window && ring_out_valid !== 1'b0)
      fail("ring_out_valid is not low while idle");
  end

  always @(posedge tck) begin
    if (in_window && tdo !== 1'b0)
      fail("tdo is not low in Run-Test/Idle");
  end

  // SEQUENCE
  // Resets as the design bench applies them: the TAP leaves reset first, so
  // that scan mode is clear before the other domains start.
  initial begin : run
    logic [31:0] idcode;
    logic        sampled;

    #(1ns);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    trst_n = 1'b0;
    repeat (3) @(negedge tck);
    trst_n = 1'b1;
    tms = 1'b0;
    fork
      begin
        repeat (8) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (6) @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
      repeat (3) tap_step(1'b0, 1'b0, sampled);
    join

    read_idcode(idcode);
    if (idcode !== IDCODE)
      fail($sformatf("IDCODE reads %08h, expected %08h", idcode, IDCODE));

    // TMS stays low from here, so the controller rests in Run-Test/Idle.
    if ($realtime / 1ns >= idle_from_ns)
      fail($sformatf("setup ran to %0.1f ns, past the window start", $realtime / 1ns));
    #((idle_from_ns * 1.0 - $realtime / 1ns) * 1ns);
    in_window = 1'b1;
    $display("FIGURE idle_from_ns %0d", idle_from_ns);
    #((idle_to_ns - idle_from_ns) * 1ns);
    in_window = 1'b0;
    $display("FIGURE idle_to_ns %0d", idle_to_ns);

    #(100ns);
    if (errors == 0)
      $display("IDLE PASS");
    else
      $display("IDLE FAIL %0d errors", errors);
    $finish;
  end

endmodule
