// Differential multiply and accumulate into the 512x64, and the read-out of cell metrics.
module acq_diff (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // CELL FROM THE COHERENT UPDATE
  input  logic        in_valid,
  input  logic        in_init,
  input  logic [8:0]  in_cell,
  input  logic [15:0] current_i,
  input  logic [15:0] current_q,
  input  logic [15:0] prior_i,
  input  logic [15:0] prior_q,
  input  logic        pending,         // a differential cell in the pin register
  input  logic        start,

  // READ-OUT
  output logic        pk_valid,
  output logic [31:0] pk_metric,
  output logic [8:0]  pk_cell,
  output logic        pk_busy,

  // BIST
  input  logic        bist_en,
  input  logic        bist_read,
  input  logic        bist_write,
  input  logic [8:0]  bist_addr,
  input  logic [63:0] bist_wdata,
  output logic [63:0] ram_rdata
);

  // Cycles from the pin register to the last differential write.
  localparam logic [3:0] DRAIN = 4'd11;

  // OPERANDS
  // The coherent sums change in every cycle of every sweep. The operands are loaded only with a
  // differential cell, so the multipliers switch only when their products are used.
  logic signed [15:0] held_current_i;
  logic signed [15:0] held_current_q;
  logic [15:0]        held_prior_i;
  logic [15:0]        held_prior_q;
  logic               valid0;
  logic               init0;
  logic [8:0]         cell0;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      held_current_i <= current_i;
      held_current_q <= current_q;
      held_prior_i <= prior_i;
      held_prior_q <= prior_q;
    end
    cell0 <= in_cell;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid0 <= 1'b0;
      init0 <= 1'b0;
    end else begin
      valid0 <= in_valid;
      init0 <= in_init;
    end
  end

  // CELL PIPELINE
  logic       valid1;
  logic       valid2;
  logic       valid3;
  logic       init1;
  logic       init2;
  logic       init3;
  logic [8:0] cell1;
  logic [8:0] cell2;
  logic [8:0] cell3;

  always_ff @(posedge clk) begin
    cell1 <= cell0;
    cell2 <= cell1;
    cell3 <= cell2;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      init1 <= 1'b0;
      init2 <= 1'b0;
      init3 <= 1'b0;
    end else begin
      valid1 <= valid0;
      valid2 <= valid1;
      valid3 <= valid2;
      init1 <= init0;
      init2 <= init1;
      init3 <= init2;
    end
  end

  // MULTIPLY, STAGE 1
  // Each product is split on the prior's bytes into two 16x8 products.
  logic signed [8:0] prior_i_low;
  logic signed [7:0] prior_i_high;
  logic signed [8:0] prior_q_low;
  logic signed [7:0] prior_q_high;

  assign prior_i_low = {1'b0, held_prior_i[7:0]};
  assign prior_i_high = held_prior_i[15:8];
  assign prior_q_low = {1'b0, held_prior_q[7:0]};
  assign prior_q_high = held_prior_q[15:8];

  logic signed [23:0] ii_low;          // current I times prior I
  logic signed [23:0] ii_high;
  logic signed [23:0] qq_low;          // current Q times prior Q
  logic signed [23:0] qq_high;
  logic signed [23:0] qi_low;          // current Q times prior I
  logic signed [23:0] qi_high;
  logic signed [23:0] iq_low;          // current I times prior Q
  logic signed [23:0] iq_high;

  always_ff @(posedge clk) begin
    ii_low <= held_current_i * prior_i_low;
    ii_high <= held_current_i * prior_i_high;
    qq_low <= held_current_q * prior_q_low;
    qq_high <= held_current_q * prior_q_high;
    qi_low <= held_current_q * prior_i_low;
    qi_high <= held_current_q * prior_i_high;
    iq_low <= held_current_i * prior_q_low;
    iq_high <= held_current_i * prior_q_high;
  end

  // MULTIPLY, STAGE 2
  function automatic logic signed [32:0] joined(input logic signed [23:0] low, input logic signed [23:0] high);
    joined = (33'(high) <<< 8) + 33'(low);
  endfunction

  logic signed [32:0] real_part;
  logic signed [32:0] imag_part;

  always_ff @(posedge clk) begin
    real_part <= joined(ii_low, ii_high) + joined(qq_low, qq_high);
    imag_part <= joined(qi_low, qi_high) - joined(iq_low, iq_high);
  end

  // MULTIPLY, STAGE 3
  logic signed [22:0] real_round;
  logic signed [22:0] imag_round;

  always_ff @(posedge clk) begin
    real_round <= 23'((real_part + 33'sd512) >>> 10);
    imag_round <= 23'((imag_part + 33'sd512) >>> 10);
  end

  // ACCUMULATE
  logic [63:0]        rdata;
  logic [63:0]        rdata_q;
  logic [63:0]        old_word;
  logic signed [31:0] next_i;
  logic signed [31:0] next_q;

  function automatic logic [31:0] add_saturate(input logic [31:0] sum, input logic signed [22:0] product);
    logic signed [32:0] total;
    total = 33'($signed(sum)) + 33'(product);
    if (total > 33'sd2147483647) begin
      add_saturate = 32'h7fff_ffff;
    end else if (total < -33'sd2147483648) begin
      add_saturate = 32'h8000_0000;
    end else begin
      add_saturate = total[31:0];
    end
  endfunction

  assign old_word = init3 ? 64'd0 : rdata_q;
  assign next_i = add_saturate(old_word[31:0], real_round);
  assign next_q = add_saturate(old_word[63:32], imag_round);

  // READ-OUT ADDRESSES
  logic       readout;
  logic [8:0] readout_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readout <= 1'b0;
      readout_addr <= 9'd0;
    end else if (start) begin
      readout <= 1'b1;
      readout_addr <= 9'd0;
    end else if (readout) begin
      readout_addr <= readout_addr + 9'd1;
      if (readout_addr == 9'd511) begin
        readout <= 1'b0;
      end
    end
  end

  // SRAM REQUESTS
  // A cell is read two cycles after its hand-off and written three cycles after that. Cells come
  // every second cycle, so reads and writes take alternate cycles.
  logic        read_next;
  logic        write_next;
  logic        read_q;
  logic        write_q;
  logic [8:0]  addr_q;
  logic [63:0] wdata_q;

  assign read_next = (valid0 && !init0) || readout;
  assign write_next = valid3;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= 1'b0;
      write_q <= 1'b0;
    end else begin
      read_q <= read_next;
      write_q <= write_next;
    end
  end

  always_ff @(posedge clk) begin
    addr_q <= write_next ? cell3 : (readout ? readout_addr : cell0);
    wdata_q <= {next_q, next_i};
  end

  acq_sram_512x64 u_sram (
    .clk(clk),
    .rst_n(rst_n),
    .read(read_q),
    .write(write_q),
    .addr(addr_q),
    .wdata(wdata_q),
    .rdata(rdata),
    .bist_en(bist_en),
    .bist_read(bist_read),
    .bist_write(bist_write),
    .bist_addr(bist_addr),
    .bist_wdata(bist_wdata),
    .test_mode(test_mode)
  );

  // Read data is registered beside the macro before any logic.
  always_ff @(posedge clk) begin
    rdata_q <= rdata;
  end

  assign ram_rdata = rdata;

  // METRIC PIPELINE
  logic        metric1;
  logic        metric2;
  logic        metric3;
  logic        metric4;
  logic        metric5;
  logic [31:0] magnitude_i;
  logic [31:0] magnitude_q;
  logic [31:0] larger;
  logic [31:0] smaller;
  logic [8:0]  out_cell;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      metric1 <= 1'b0;
      metric2 <= 1'b0;
      metric3 <= 1'b0;
      metric4 <= 1'b0;
      metric5 <= 1'b0;
    end else begin
      metric1 <= readout;
      metric2 <= metric1;
      metric3 <= metric2;
      metric4 <= metric3;
      metric5 <= metric4;
    end
  end

  // The magnitude of -2^31 is 2^31, which still fits the unsigned word.
  always_ff @(posedge clk) begin
    magnitude_i <= rdata_q[31] ? -rdata_q[31:0] : rdata_q[31:0];
    magnitude_q <= rdata_q[63] ? -rdata_q[63:32] : rdata_q[63:32];
    larger <= (magnitude_i > magnitude_q) ? magnitude_i : magnitude_q;
    smaller <= (magnitude_i > magnitude_q) ? magnitude_q : magnitude_i;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pk_valid <= 1'b0;
      pk_metric <= 32'd0;
      pk_cell <= 9'd0;
      out_cell <= 9'd0;
    end else begin
      pk_valid <= metric5;
      if (start) begin
        out_cell <= 9'd0;
      end else if (metric5) begin
        pk_metric <= larger + (smaller >> 1);
        pk_cell <= out_cell;
        out_cell <= out_cell + 9'd1;
      end
    end
  end

  // BUSY
  logic [3:0] drain;
  logic       busy_next;

  assign busy_next = pending || drain != 4'd0 || start || readout
                     || metric1 || metric2 || metric3 || metric4 || metric5;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain <= 4'd0;
      pk_busy <= 1'b0;
    end else begin
      if (pending) begin
        drain <= DRAIN;
      end else if (drain != 4'd0) begin
        drain <= drain - 4'd1;
      end
      pk_busy <= busy_next;
    end
  end

  // SEQUENCE CHECKS
  // Written with === so that values before the first reset do not count as failures.
  logic drain_open;

  assign drain_open = drain != 4'd0;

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

  always_ff @(posedge clk) begin
    if (checks_on) begin
      assert (!(read_next === 1'b1 && write_next === 1'b1)) else $error("acq_diff: read and write of the 512x64 in one cycle");
      assert (!(readout === 1'b1 && (valid0 === 1'b1 || valid3 === 1'b1))) else $error("acq_diff: read-out during a differential update");
      assert (!(start === 1'b1 && (pending === 1'b1 || drain_open === 1'b1))) else $error("acq_diff: read-out started while differential work is in flight");
    end
  end

endmodule
