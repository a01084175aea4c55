// C/A code generator that steps the local code in half-chips.
module acq_code (
  input  logic        clk,
  input  logic        rst_n,

  // DWELL START
  input  logic        start,
  input  logic [5:0]  prn,
  input  logic [10:0] phase,
  output logic        ready,

  // STEPPING
  input  logic        block_start,   // back to the state of the dwell start
  input  logic        restore,       // back to the saved start of the next segment
  input  logic        save,
  input  logic        load,          // four half-chips
  input  logic        shift,         // one half-chip
  output logic [3:0]  code
);

  // Each state is {G2, G1} with stage n of IS-GPS-200 section 3.3.2.3 at bit n-1.
  function automatic logic [19:0] step(input logic [19:0] state);
    logic [9:0] g1;
    logic [9:0] g2;
    g1 = state[9:0];
    g2 = state[19:10];
    step = {g2[8:0], g2[1] ^ g2[2] ^ g2[5] ^ g2[7] ^ g2[8] ^ g2[9], g1[8:0], g1[2] ^ g1[9]};
  endfunction

  function automatic logic chip(input logic g1_out, input logic [9:0] g2, input logic [9:0] taps);
    chip = g1_out ^ (^(g2 & taps));
  endfunction

  // G2 tap pairs of IS-GPS-200 Table 3-Ia, as two stage numbers in hex digits
  function automatic logic [9:0] tap_mask(input logic [5:0] number);
    logic [7:0] pair;
    case (number)
      6'd2: pair = 8'h37;
      6'd3: pair = 8'h48;
      6'd4: pair = 8'h59;
      6'd5: pair = 8'h19;
      6'd6: pair = 8'h2A;
      6'd7: pair = 8'h18;
      6'd8: pair = 8'h29;
      6'd9: pair = 8'h3A;
      6'd10: pair = 8'h23;
      6'd11: pair = 8'h34;
      6'd12: pair = 8'h56;
      6'd13: pair = 8'h67;
      6'd14: pair = 8'h78;
      6'd15: pair = 8'h89;
      6'd16: pair = 8'h9A;
      6'd17: pair = 8'h14;
      6'd18: pair = 8'h25;
      6'd19: pair = 8'h36;
      6'd20: pair = 8'h47;
      6'd21: pair = 8'h58;
      6'd22: pair = 8'h69;
      6'd23: pair = 8'h13;
      6'd24: pair = 8'h46;
      6'd25: pair = 8'h57;
      6'd26: pair = 8'h68;
      6'd27: pair = 8'h79;
      6'd28: pair = 8'h8A;
      6'd29: pair = 8'h16;
      6'd30: pair = 8'h27;
      6'd31: pair = 8'h38;
      6'd32: pair = 8'h49;
      default: pair = 8'h26;
    endcase
    tap_mask = (10'd1 << (pair[7:4] - 4'd1)) | (10'd1 << (pair[3:0] - 4'd1));
  endfunction

  // SEEK
  // The dwell start state steps from chip 0 by the chip count modulo four first and then
  // by four chips a cycle, so code phase 2045 is reached in 256 cycles.
  logic        seeking;
  logic [9:0]  remaining;
  logic [9:0]  remaining_next;
  logic [19:0] start_state;
  logic        start_half;
  logic [9:0]  taps;

  logic [19:0] seek_one;
  logic [19:0] seek_two;
  logic [19:0] seek_three;
  logic [19:0] seek_four;
  logic [19:0] seek_state;

  assign seek_one = step(start_state);
  assign seek_two = step(seek_one);
  assign seek_three = step(seek_two);
  assign seek_four = step(seek_three);

  always_comb begin
    case (remaining[1:0])
      2'd1: seek_state = seek_one;
      2'd2: seek_state = seek_two;
      2'd3: seek_state = seek_three;
      default: seek_state = (remaining == 10'd0) ? start_state : seek_four;
    endcase
    if (remaining[1:0] != 2'd0) begin
      remaining_next = {remaining[9:2], 2'b00};
    end else if (remaining != 10'd0) begin
      remaining_next = remaining - 10'd4;
    end else begin
      remaining_next = 10'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seeking <= 1'b0;
      remaining <= 10'd0;
      ready <= 1'b0;
    end else if (start) begin
      seeking <= 1'b1;
      remaining <= phase[10:1];
      ready <= 1'b0;
    end else if (seeking) begin
      seeking <= (remaining_next != 10'd0);
      remaining <= remaining_next;
      ready <= (remaining_next == 10'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      start_state <= '1;
      start_half <= phase[0];
      taps <= tap_mask(prn);
    end else if (seeking) begin
      start_state <= seek_state;
    end
  end

  // WORKING STATE
  logic [19:0] state;
  logic        half;
  logic [19:0] saved_state;
  logic        saved_half;

  logic [19:0] ahead_one;
  logic [19:0] ahead_two;
  logic        chip0;
  logic        chip1;
  logic        chip2;

  assign ahead_one = step(state);
  assign ahead_two = step(ahead_one);
  assign chip0 = chip(state[9], state[19:10], taps);
  assign chip1 = chip(ahead_one[9], ahead_one[19:10], taps);
  assign chip2 = chip(ahead_two[9], ahead_two[19:10], taps);

  always_ff @(posedge clk) begin
    if (block_start) begin
      state <= start_state;
      half <= start_half;
    end else if (restore) begin
      state <= saved_state;
      half <= saved_half;
    end else if (load) begin
      state <= ahead_two;
    end else if (shift) begin
      half <= !half;
      if (half) begin
        state <= ahead_one;
      end
    end

    if (save) begin
      saved_state <= state;
      saved_half <= half;
    end

    // Half-chip n + k of a load is chip (n + k) div 2, so the half bit picks the pairs.
    if (load) begin
      code <= {half ? chip2 : chip1, chip1, half ? chip1 : chip0, chip0};
    end else if (shift) begin
      code <= {3'b000, chip0};
    end
  end

endmodule
