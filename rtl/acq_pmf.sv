// Partial matched filter with its tap and code registers and a pipelined adder tree.
module acq_pmf
  import acq_pkg::*;
(
  input  logic            clk,
  input  logic            scan_en,
  input  logic            load,
  input  logic [3:0]      code_in,
  input  logic            shift,
  input  logic            bin,
  input  logic [3:0][9:0] mix0,        // {Q, I} of four mixed samples, bin 0
  input  logic [3:0][9:0] mix1,
  output logic [11:0]     partial_i,
  output logic [11:0]     partial_q
);

  localparam int LEVELS = $clog2(TAPS);
  localparam int STAGES = (LEVELS + 1) / 2;
  localparam int LATENCY = 4;

  // TAP REGISTERS
  logic                 tap_clk;
  logic [TAPS-1:0][9:0] tap0;
  logic [TAPS-1:0][9:0] tap1;

  acq_clock_gate u_tap_gate (
    .clk(clk),
    .enable(load),
    .test_enable(scan_en),
    .gclk(tap_clk)
  );

  // Four samples enter at the top, so the first sample of a segment ends at tap 0.
  always_ff @(posedge tap_clk) begin
    tap0 <= {mix0, tap0[TAPS-1:4]};
    tap1 <= {mix1, tap1[TAPS-1:4]};
  end

  // CODE REGISTER
  logic [TAPS-1:0] code;

  always_ff @(posedge clk) begin
    if (load) begin
      code <= {code_in, code[TAPS-1:4]};
    end else if (shift) begin
      code <= {code_in[0], code[TAPS-1:1]};
    end
  end

  // TERMS
  // A chip of 1 negates its tap. The XOR gives the one's complement, and the missing +1 of every
  // term rides as a carry into the adders below (pending bits).
  logic signed [4:0] term_i [TAPS];
  logic signed [4:0] term_q [TAPS];

  always_comb begin
    for (int k = 0; k < TAPS; k++) begin
      term_i[k] = (bin ? tap1[k][4:0] : tap0[k][4:0]) ^ {5{code[k]}};
      term_q[k] = (bin ? tap1[k][9:5] : tap0[k][9:5]) ^ {5{code[k]}};
    end
  end

  // ADDER TREE
  // Each level adds pairs and takes one pending bit as carry, and the root takes the last two.
  // Registers follow every second level and the root.
  for (genvar n = 1; n <= LEVELS; n++) begin : level
    localparam int WIDTH = 5 + n;
    localparam int NODES = TAPS >> n;
    localparam bit REGISTERED = (n % 2 == 0) || (n == LEVELS);

    logic signed [WIDTH-1:0] sum_i [NODES];
    logic signed [WIDTH-1:0] sum_q [NODES];
    logic signed [WIDTH-1:0] next_i [NODES];
    logic signed [WIDTH-1:0] next_q [NODES];

    for (genvar j = 0; j < NODES; j++) begin : node
      logic signed [WIDTH-1:0] left_i;
      logic signed [WIDTH-1:0] right_i;
      logic signed [WIDTH-1:0] left_q;
      logic signed [WIDTH-1:0] right_q;
      logic                    carry;
      logic                    held;

      if (n == 1) begin : leaf
        assign left_i = WIDTH'(term_i[2*j]);
        assign right_i = WIDTH'(term_i[2*j+1]);
        assign left_q = WIDTH'(term_q[2*j]);
        assign right_q = WIDTH'(term_q[2*j+1]);
        assign carry = code[2*j+1];
        assign held = code[2*j];
      end else begin : inner
        assign left_i = WIDTH'(level[n-1].sum_i[2*j]);
        assign right_i = WIDTH'(level[n-1].sum_i[2*j+1]);
        assign left_q = WIDTH'(level[n-1].sum_q[2*j]);
        assign right_q = WIDTH'(level[n-1].sum_q[2*j+1]);
        assign carry = level[n-1].pending.pend[2*j+1];
        assign held = level[n-1].pending.pend[2*j];
      end

      if (n == LEVELS) begin : root
        assign next_i[j] = left_i + right_i + WIDTH'(carry) + WIDTH'(held);
        assign next_q[j] = left_q + right_q + WIDTH'(carry) + WIDTH'(held);
      end else begin : pair
        assign next_i[j] = left_i + right_i + WIDTH'(carry);
        assign next_q[j] = left_q + right_q + WIDTH'(carry);
      end
    end

    if (REGISTERED) begin : stage
      always_ff @(posedge clk) begin
        sum_i <= next_i;
        sum_q <= next_q;
      end
    end else begin : through
      assign sum_i = next_i;
      assign sum_q = next_q;
    end

    if (n < LEVELS) begin : pending
      logic [NODES-1:0] pend;
      logic [NODES-1:0] next_pend;

      for (genvar j = 0; j < NODES; j++) begin : node
        assign next_pend[j] = level[n].node[j].held;
      end

      if (REGISTERED) begin : stage
        always_ff @(posedge clk) begin
          pend <= next_pend;
        end
      end else begin : through
        assign pend = next_pend;
      end
    end
  end

  // OUTPUT ALIGNMENT
  // With fewer taps the tree has fewer stages. The sum is then delayed, so that it always
  // reaches the coherent update LATENCY cycles after its cell.
  logic signed [11:0] root_i;
  logic signed [11:0] root_q;

  assign root_i = 12'(level[LEVELS].sum_i[0]);
  assign root_q = 12'(level[LEVELS].sum_q[0]);

  if (STAGES == LATENCY) begin : aligned
    assign partial_i = root_i;
    assign partial_q = root_q;
  end else begin : padded
    logic [LATENCY-STAGES-1:0][11:0] delay_i;
    logic [LATENCY-STAGES-1:0][11:0] delay_q;

    always_ff @(posedge clk) begin
      delay_i[0] <= root_i;
      delay_q[0] <= root_q;
      for (int k = 1; k < LATENCY - STAGES; k++) begin
        delay_i[k] <= delay_i[k-1];
        delay_q[k] <= delay_q[k-1];
      end
    end

    assign partial_i = delay_i[LATENCY-STAGES-1];
    assign partial_q = delay_q[LATENCY-STAGES-1];
  end

endmodule
