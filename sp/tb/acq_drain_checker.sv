module acq_drain_checker
  import acq_bench_pkg::*;
  import acq_spare_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic [3:0] clk_part,
  input  logic [3:0] seg_load,
  input  logic [3:0] seg_sweep,
  input  logic [3:0] seg_shift,
  input  logic [3:0] seg_phase_rst,
  input  logic [3:0] pk_start,
  input  logic [3:0] pk_busy
);

  // A partition's pipelines empty in 16 of its own edges with no work at its pins, so its clock
  // may stop only after that many.
  localparam int DRAIN_EDGES = 16;

  string instance_name;   // %m inside the loops below would name their blocks
  bit    active;          // a flattened top keeps none of the nets bound here

  initial begin
    active = !$test$plusargs("flat=top");
    if (active)
      drain_checkers++;
    instance_name = $sformatf("%m");
  end

  // PARTITION CLOCK EDGES
  int rises [4];

  initial
    foreach (rises[q])
      rises[q] = 0;

  for (genvar q = 0; q < 4; q++) begin : rise
    always @(posedge clk_part[q]) rises[q]++;
  end

  // WORK AT THE PINS BEFORE EACH EDGE
  bit         armed = 1'b0;
  logic [3:0] work;
  logic [3:0] reading;

  always @(posedge clk) begin
    if (test_mode !== 1'b0)
      armed = 1'b0;
    else if (rst_n === 1'b0)
      armed = active;
    work = seg_load | seg_sweep | seg_shift | seg_phase_rst | pk_start | pk_busy;
    reading = pk_busy;
  end

  // JUDGEMENT AT EACH STOP
  // Each clk edge is judged at the falling edge after it, when every partition clock has risen or
  // not. Idle edges are counted only while the clock runs, and a stop after a read-out is counted
  // for the bench.
  int quiet [4];
  bit running [4];
  bit read_out [4];

  initial
    foreach (quiet[q]) begin
      quiet[q] = 0;
      running[q] = 1'b0;
      read_out[q] = 1'b0;
    end

  always @(negedge clk) begin
    for (int q = 0; q < 4; q++) begin
      if (!armed || !watch) begin
        running[q] = 1'b0;
        read_out[q] = 1'b0;
      end else if (rises[q] != 0) begin
        if (work[q] !== 1'b0)
          quiet[q] = 0;
        else if (quiet[q] < 1000)
          quiet[q]++;
        if (reading[q] === 1'b1)
          read_out[q] = 1'b1;
        running[q] = 1'b1;
      end else if (running[q]) begin
        if (quiet[q] < DRAIN_EDGES)
          checker_fail($sformatf("%s: clk_part[%0d] stopped %0d edges after the last work at its pins, fewer than %0d",
                                 instance_name, q, quiet[q], DRAIN_EDGES));
        if (read_out[q])
          drains++;
        running[q] = 1'b0;
        read_out[q] = 1'b0;
      end
      rises[q] = 0;
    end
  end

endmodule
