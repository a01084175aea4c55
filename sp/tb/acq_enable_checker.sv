module acq_enable_checker
  import acq_bench_pkg::*;
  import acq_spare_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        seg_load,
  input  logic        seg_sweep,
  input  logic        seg_phase_rst,
  input  logic        load_q,
  input  logic        sweep_q,
  input  logic [31:0] data_q,
  input  logic [3:0]  code_q,
  input  logic [8:0]  cell_q,
  input  logic [31:0] freqs_q,      // freq1_q and freq0_q
  input  logic [3:0]  code_a,
  input  logic [8:0]  cell_a
);

  localparam int SHOWN = 3;   // violations printed for each group

  string instance_name;       // %m inside the loops below would name their blocks

  initial begin
    control_checkers++;
    instance_name = $sformatf("%m");
  end

  // ENABLE GROUPS
  // Group 0 is data_q, 1 code_q and cell_q, 2 the carrier words, 3 code_a and cell_a.
  localparam int GROUPS = 4;

  function automatic string group_name(input int g);
    case (g)
      0: return "data_q";
      1: return "code_q, cell_q";
      2: return "freq0_q, freq1_q";
      default: return "code_a, cell_a";
    endcase
  endfunction

  function automatic logic [31:0] value(input int g);
    case (g)
      0: return data_q;
      1: return {19'b0, code_q, cell_q};
      2: return freqs_q;
      default: return {19'b0, code_a, cell_a};
    endcase
  endfunction

  // STATE BEFORE EACH EDGE
  // The checks start with a reset outside test mode and stop in test mode, as the engine's own
  // checks do.
  bit                armed = 1'b0;
  bit                edge_seen = 1'b0;
  logic [GROUPS-1:0] enable;
  logic [31:0]       previous [GROUPS];
  int                shown [GROUPS];

  initial
    foreach (shown[g])
      shown[g] = 0;

  always @(posedge clk) begin
    if (test_mode !== 1'b0)
      armed = 1'b0;
    else if (rst_n === 1'b0)
      armed = 1'b1;
    enable = {load_q | sweep_q, seg_phase_rst, seg_load | seg_sweep, seg_load};
    for (int g = 0; g < GROUPS; g++)
      previous[g] = value(g);
    edge_seen = armed;
  end

  // A reset inside a sweep leaves cell_a one cell behind cell_q, where a stuck enable shows.
  always @(negedge rst_n)
    if (armed && sweep_q === 1'b1 && cell_a !== cell_q)
      sweep_resets++;

  // JUDGEMENT AFTER EACH EDGE
  always @(negedge clk) begin
    if (edge_seen) begin
      for (int g = 0; g < GROUPS; g++) begin
        if (enable[g] !== 1'b1 && value(g) !== previous[g]) begin
          shown[g]++;
          if (shown[g] <= SHOWN)
            checker_fail($sformatf("%s: %s changed from %0h to %0h with its enable low%s", instance_name, group_name(g),
                                   previous[g], value(g), rst_n !== 1'b1 ? " in reset" : ""));
        end
      end
    end
    edge_seen = 1'b0;
  end

endmodule
