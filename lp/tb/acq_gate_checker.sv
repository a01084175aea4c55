module acq_gate_checker
  import acq_bench_pkg::checker_errors;
  import acq_gate_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       bist_run,       // BIST run bit after its synchronizer
  input  logic       engine_busy,
  input  logic       clk_eng,
  input  logic [3:0] clk_part,
  input  logic [3:0] seg_load,
  input  logic [3:0] seg_sweep,
  input  logic [3:0] seg_shift,
  input  logic [3:0] seg_phase_rst,
  input  logic [3:0] pk_start,
  input  logic [3:0] pk_busy
);

  // Edges of clk are counted by the value that each input held just before the edge. A gate may
  // open one edge after its reason appears, because its enable may pass one register.
  localparam int RESET_OPEN = 16;   // edges after the release of rst_n that every gated clock gets
  localparam int RESET_CLOSE = 24;  // the same, with the reset synchronizer and that register
  localparam int BIST_OPEN = 4;     // edges after the run bit falls that every gated clock gets
  localparam int BIST_CLOSE = 24;
  localparam int STOP_EDGES = 4;    // edges after engine_busy falls by which every gate is closed
  localparam int SHOWN = 3;         // violations printed for each rule

  initial gate_checkers++;

  // GATED CLOCK EDGES
  // Clock 0 is clk_eng and clock 1 + q is clk_part[q].
  localparam int CLOCKS = 5;

  logic [CLOCKS-1:0] gated;
  int                rise_count [CLOCKS];
  realtime           rise_time [CLOCKS];

  assign gated = {clk_part, clk_eng};

  for (genvar g = 0; g < CLOCKS; g++) begin : rise
    initial rise_count[g] = 0;

    always @(posedge gated[g]) begin
      rise_count[g]++;
      rise_time[g] = $realtime;
    end
  end

  function automatic string clock_name(input int g);
    return g == 0 ? "clk_eng" : $sformatf("clk_part[%0d]", g - 1);
  endfunction

  // VIOLATIONS
  // The first few of each rule are printed, so that one rule broken at every edge cannot hide
  // the others.
  initial
    foreach (gate_violations[i])
      gate_violations[i] = 0;

  function automatic void violation(input gate_rule_t rule, input string message);
    gate_violations[rule]++;
    if (gate_violations[rule] > SHOWN) begin
      quiet_violations++;
      return;
    end
    checker_errors++;
    $display("BENCH FAIL at %0.1f ns: gating: %s", $realtime / 1ns, message);
    $error("gating: %s", message);
  endfunction

  // STATE BEFORE EACH EDGE
  bit         armed = 1'b0;
  realtime    clk_rise_time = 0;
  longint     edge_count = 0;
  int         reset_edges = 0;
  int         since_release = 1000;
  int         busy_edges = 0;
  int         busy_low = 1000;
  int         bist_edges = 0;
  int         bist_low = 1000;
  logic [3:0] commands = '0;
  logic [3:0] readout = '0;

  // The checks start with a reset outside scan mode and stop in scan mode, which leaves the
  // engine's state undefined until the next reset.
  always @(posedge clk) begin
    clk_rise_time = $realtime;
    edge_count++;
    if (test_mode !== 1'b0)
      armed = 1'b0;
    else if (rst_n === 1'b0)
      armed = 1'b1;

    if (rst_n !== 1'b1) begin
      reset_edges++;
      since_release = 0;
    end else begin
      reset_edges = 0;
      if (since_release < 1000)
        since_release++;
    end

    if (engine_busy === 1'b1) begin
      busy_edges++;
      busy_low = 0;
    end else begin
      busy_edges = 0;
      if (busy_low < 1000)
        busy_low++;
    end

    if (bist_run === 1'b1) begin
      bist_edges++;
      bist_low = 0;
    end else begin
      bist_edges = 0;
      if (bist_low < 1000)
        bist_low++;
    end

    if (armed && rst_n === 1'b1 && $isunknown(engine_busy))
      violation(UNKNOWN, $sformatf("engine_busy is %b at clk edge %0d", engine_busy, edge_count));

    commands = seg_load | seg_sweep | seg_shift | seg_phase_rst | pk_start;
    readout = pk_busy;
  end

  // JUDGEMENT OF EACH EDGE
  // Each edge is judged at the falling edge that follows it, when every gated clock has risen or
  // not. A gated edge that does not come with a rising edge of clk is a glitch.
  int counted [CLOCKS];

  initial
    foreach (counted[g])
      counted[g] = 0;

  always @(negedge clk) begin
    logic [CLOCKS-1:0] rose;
    bit                reset_open;
    bit                bist_open;
    bit                busy_open;
    bit                must_stop;
    string             reason;

    for (int g = 0; g < CLOCKS; g++) begin
      rose[g] = rise_count[g] != counted[g];
      if (edge_count > 0 && rise_count[g] - counted[g] > 1)
        violation(GLITCH, $sformatf("%s rose %0d times in one clk cycle, before %0.1f ns", clock_name(g),
                                    rise_count[g] - counted[g], $realtime / 1ns));
      else if (edge_count > 0 && rose[g] && rise_time[g] != clk_rise_time)
        violation(GLITCH, $sformatf("%s rose at %0.3f ns, away from the clk edge at %0.3f ns", clock_name(g),
                                    rise_time[g] / 1ns, clk_rise_time / 1ns));
      counted[g] = rise_count[g];
    end

    if (armed) begin
      reset_open = reset_edges >= 2 || (since_release >= 1 && since_release <= RESET_OPEN);
      busy_open = busy_edges >= 2;
      bist_open = bist_edges >= 2 || (bist_low >= 1 && bist_low <= BIST_OPEN);
      must_stop = reset_edges == 0 && since_release > RESET_CLOSE && busy_low > STOP_EDGES && bist_low > BIST_CLOSE;

      // Open gates
      if ((reset_open || busy_open || bist_open) && rose != '1) begin
        reason = reset_open ? (reset_edges > 0 ? "while rst_n is low" : $sformatf("%0d edges after rst_n", since_release))
               : busy_open ? "while engine_busy is high"
               : bist_run === 1'b1 ? "while the BIST runs" : $sformatf("%0d edges after the BIST ended", bist_low);
        for (int g = 0; g < CLOCKS; g++) begin
          if (!rose[g]) begin
            violation(reset_open ? RESET_RUN : busy_open ? BUSY_RUN : BIST_RUN,
                      $sformatf("%s missed the clk edge at %0.1f ns %s", clock_name(g), clk_rise_time / 1ns, reason));
            break;
          end
        end
      end

      // Closed gates
      if (must_stop && rose != '0) begin
        for (int g = 0; g < CLOCKS; g++) begin
          if (rose[g]) begin
            violation(STOP, $sformatf("%s rose at %0.1f ns with engine_busy low for %0d edges%s and no reset or BIST",
                                      clock_name(g), clk_rise_time / 1ns, busy_low, busy_low >= 1000 ? " or more" : ""));
            break;
          end
        end
      end

      // Partition inputs while stopped
      for (int q = 0; q < 4; q++) begin
        if (!rose[1 + q] && commands[q] !== 1'b0)
          violation(COMMAND, $sformatf("u_part%0d got a load, sweep, shift, phase reset or read-out start at %0.1f ns with its clock stopped",
                                       q, clk_rise_time / 1ns));
        if (!rose[1 + q] && readout[q] !== 1'b0)
          violation(READOUT, $sformatf("u_part%0d has pk_busy %b at %0.1f ns with its clock stopped", q, readout[q],
                                       clk_rise_time / 1ns));
      end

      func_edges++;
      if (rose == '0)
        stopped_edges++;
    end
  end

endmodule
