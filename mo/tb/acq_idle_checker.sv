module acq_idle_checker
  import acq_bench_pkg::checker_fail;
  import acq_idle_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       bist_run,      // BIST run bit after its synchronizer
  input  logic       clk_eng,
  input  logic [3:0] clk_part,
  input  logic       report_full,
  input  logic       rpt_valid,
  input  logic       idle           // STATUS.IDLE before its crossing to the ring
);

  localparam int RESET_HOLD_EDGES = 16;   // clk edges after the release of rst_n with IDLE at 0
  localparam int BIST_HOLD_EDGES = 16;    // the same after the run bit falls
  localparam int SHOWN = 3;               // violations printed for each rule

  // A flattened top keeps none of the nets bound here, so the checker stands down.
  bit active;

  initial begin
    active = !$test$plusargs("flat=top");
    if (active)
      idle_checkers++;
    foreach (idle_violations[i])
      idle_violations[i] = 0;
  end

  function automatic void violation(input idle_rule_t rule, input string message);
    idle_violations[rule]++;
    if (idle_violations[rule] <= SHOWN)
      checker_fail($sformatf("idle: %s", message));
  endfunction

  // GATED CLOCK EDGES
  // Clock 0 is clk_eng and clock 1 + q is clk_part[q].
  localparam int CLOCKS = 5;

  logic [CLOCKS-1:0] gated;
  int                rises [CLOCKS];

  assign gated = {clk_part, clk_eng};

  initial
    foreach (rises[g])
      rises[g] = 0;

  for (genvar g = 0; g < CLOCKS; g++) begin : rise
    always @(posedge gated[g]) rises[g]++;
  end

  // JUDGEMENT
  // IDLE and the report buffer are sampled at each rising edge of clk, before the edge acts, and
  // judged at the falling edge that follows, when every gated clock of that edge has risen or
  // not. The checks start with a reset outside test mode and stop in test mode until the next
  // such reset, since the engine's state is undefined after scan mode. IDLE must be 0 in test
  // mode all the same. The first reset after power-up is judged from its fourth edge, because
  // the test-mode and reset synchronizers act only on their own clock edges.
  int      reset_edges = 0;      // clk edges of the present reset
  int      since_reset = 0;      // clk edges since the release of rst_n
  int      since_bist = 1000;    // clk edges since the run bit fell
  bit      reset_seen = 1'b0;
  bit      armed = 1'b0;
  bit      sampled = 1'b0;
  logic    idle_sample;
  logic    full_sample;
  realtime rise_time = 0;

  always @(posedge clk) begin
    rise_time = $realtime;
    if (rst_n !== 1'b1)
      reset_edges++;
    else
      reset_edges = 0;
    if (test_mode !== 1'b0) begin
      armed = 1'b0;
    end else if (active && reset_edges >= (reset_seen ? 1 : 4)) begin
      armed = 1'b1;
      reset_seen = 1'b1;
    end
    sampled = armed && rst_n === 1'b1;
    idle_sample = idle;
    full_sample = report_full;

    if (reset_seen && test_mode !== 1'b0 && idle !== 1'b0)
      violation(SCAN, $sformatf("IDLE is %b in scan mode", idle));
    if (armed) begin
      if ($isunknown(idle) && rst_n === 1'b1)
        violation(UNKNOWN, $sformatf("IDLE is %b", idle));
      if (idle === 1'b1 && (report_full !== 1'b0 || rpt_valid !== 1'b0))
        violation(REPORT, $sformatf("IDLE is 1 with REPORT_FULL %b and rpt_valid %b", report_full, rpt_valid));
      if (idle === 1'b1 && (rst_n !== 1'b1 || since_reset < RESET_HOLD_EDGES))
        violation(RESET_HOLD, rst_n !== 1'b1 ? "IDLE is 1 while rst_n is low"
                              : $sformatf("IDLE is 1 %0d clk edges after the release of rst_n", since_reset));
      if (idle === 1'b1 && since_bist < BIST_HOLD_EDGES)
        violation(BIST_HOLD, bist_run !== 1'b0 ? "IDLE is 1 while the BIST runs"
                             : $sformatf("IDLE is 1 %0d clk edges after the BIST run bit fell", since_bist));
    end

    if (rst_n !== 1'b1)
      since_reset = 0;
    else if (since_reset < 1000)
      since_reset++;
    if (bist_run !== 1'b0)
      since_bist = 0;
    else if (since_bist < 1000)
      since_bist++;
  end

  always @(negedge clk) begin
    bit any_rise;
    any_rise = 1'b0;
    for (int g = 0; g < CLOCKS; g++)
      if (rises[g] != 0)
        any_rise = 1'b1;
    if (sampled) begin
      if (idle_sample === 1'b1 && any_rise)
        violation(CLOCKED, $sformatf("a gated clock rose at %0.1f ns with IDLE at 1", rise_time / 1ns));
      if (idle_sample === 1'b0 && full_sample === 1'b0 && !any_rise)
        violation(GATES_OPEN, $sformatf("IDLE is 0 with the gated clocks stopped at %0.1f ns and no report waiting",
                                        rise_time / 1ns));
      if (idle_sample === 1'b1)
        idle_edges++;
      else
        awake_edges++;
    end
    sampled = 1'b0;
    foreach (rises[g])
      rises[g] = 0;
  end

endmodule
