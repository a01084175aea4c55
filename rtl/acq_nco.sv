// Carrier NCO and complex mixer for the partition's two Doppler bins.
module acq_nco (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_mode,  // read by the checks alone
  input  logic            load,
  input  logic            half,
  input  logic            phase_rst,
  input  logic [31:0]     data,
  input  logic [15:0]     freq0,
  input  logic [15:0]     freq1,
  output logic [3:0][9:0] mix0,        // {Q, I} of four mixed samples
  output logic [3:0][9:0] mix1
);

  // SAMPLE REGISTER
  logic [31:0] data_q;

  always_ff @(posedge clk) begin
    data_q <= data;
  end

  // PHASE ACCUMULATORS
  logic [1:0][15:0]     freq;
  logic [1:0][3:0][2:0] octant;
  logic [1:0][3:0][9:0] mix;

  assign freq[0] = freq0;
  assign freq[1] = freq1;
  assign mix0 = mix[0];
  assign mix1 = mix[1];

  // The checks hold from the first reset on, since from a random start the
  // registers hold arbitrary values until reset has acted. In test mode the
  // partition's inputs follow the top's scan chains, so the checks stay off
  // from then until the next reset outside test mode.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (test_mode) begin
      checks_on <= 1'b0;
    end else if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  for (genvar b = 0; b < 2; b++) begin : bin
    logic [15:0] phase;
    logic [15:0] base;
    logic [15:0] thrice;
    logic [15:0] twice;
    logic [15:0] four_times;

    assign twice = {freq[b][14:0], 1'b0};
    assign four_times = {freq[b][13:0], 2'b0};
    assign base = phase_rst ? 16'd0 : phase;

    always_ff @(posedge clk) begin
      thrice <= freq[b] + twice;
    end

    // Each sample takes the phase before its own advance.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        phase <= 16'd0;
      end else if (load) begin
        phase <= base + (half ? twice : four_times);
      end else begin
        phase <= base;
      end
    end

    // The carrier word is held for a dwell, so the registered triple is current at every load.
    always_ff @(posedge clk) begin
      if (checks_on) begin
        assert (!(load === 1'b1 && thrice !== freq[b] + twice)) else $error("acq_nco: carrier word changed just before a tap load");
      end
    end

    // Only the top three bits of each sample's phase pick the carrier octant.
    always_ff @(posedge clk) begin
      octant[b][0] <= base[15:13];
      octant[b][1] <= 3'((base + freq[b]) >> 13);
      octant[b][2] <= 3'((base + twice) >> 13);
      octant[b][3] <= 3'((base + thrice) >> 13);
    end
  end

  // MIXER
  // The table's products repeat a quarter turn apart: for the octant j, mI = term(j) and
  // mQ = term(j + 2), with term = 2I, I+Q, 2Q, Q-I and their negatives for j = 4 to 7.
  // The clamp to +-15 is symmetric, so it is taken before the negation.
  function automatic logic [4:0] term(input logic [2:0] octant_index, input logic signed [3:0] sample_i,
                                      input logic signed [3:0] sample_q);
    logic signed [5:0] value;
    logic signed [4:0] clamped;

    case (octant_index[1:0])
      2'd0: value = 6'(sample_i) <<< 1;
      2'd1: value = 6'(sample_i) + 6'(sample_q);
      2'd2: value = 6'(sample_q) <<< 1;
      default: value = 6'(sample_q) - 6'(sample_i);
    endcase

    if (value > 6'sd15) begin
      clamped = 5'sd15;
    end else if (value < -6'sd15) begin
      clamped = -5'sd15;
    end else begin
      clamped = value[4:0];
    end

    term = octant_index[2] ? -clamped : clamped;
  endfunction

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      for (int k = 0; k < 4; k++) begin
        mix[b][k][4:0] = term(octant[b][k], data_q[8*k +: 4], data_q[8*k+4 +: 4]);
        mix[b][k][9:5] = term(octant[b][k] + 3'd2, data_q[8*k +: 4], data_q[8*k+4 +: 4]);
      end
    end
  end

endmodule
