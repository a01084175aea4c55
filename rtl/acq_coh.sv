// Coherent read-modify-write of the cell sums in two sets of even and odd banks.
module acq_coh (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_mode,

  // CELL, one cycle before its read
  input  logic          sweep,
  input  logic [8:0]    cell_index,
  input  logic          first,
  input  logic          last,
  input  logic          diff,
  input  logic          init,
  input  logic          set,

  // PARTIAL SUM, two cycles after the read
  input  logic [11:0]   partial_i,
  input  logic [11:0]   partial_q,

  // DIFFERENTIAL HAND-OFF, in the write cycle
  output logic          diff_valid,
  output logic          diff_init,
  output logic [8:0]    diff_cell,
  output logic [15:0]   current_i,
  output logic [15:0]   current_q,
  output logic [15:0]   prior_i,
  output logic [15:0]   prior_q,

  // BIST, bank index {set, odd}
  input  logic [3:0]    bist_en,
  input  logic [3:0]    bist_read,
  input  logic [3:0]    bist_write,
  input  logic [3:0][7:0]  bist_addr,
  input  logic [3:0][31:0] bist_wdata,
  output logic [3:0][31:0] bank_rdata
);

  // CELL PIPELINE
  // Stage 1 reads, stage 3 adds, stage 4 writes, exactly three cycles after the read.
  logic       valid1;
  logic       valid2;
  logic       valid3;
  logic       valid4;
  logic [8:0] cell1;
  logic [8:0] cell2;
  logic [8:0] cell3;
  logic [8:0] cell4;
  logic       first1;
  logic       first2;
  logic       first3;
  logic       set1;
  logic       set2;
  logic       set3;
  logic       segment1;
  logic       segment2;
  logic       segment3;
  logic       segment4;
  logic       init1;
  logic       init2;
  logic       init3;
  logic       init4;

  always_ff @(posedge clk) begin
    cell1 <= cell_index;
    cell2 <= cell1;
    cell3 <= cell2;
    cell4 <= cell3;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid1 <= 1'b0;
      valid2 <= 1'b0;
      valid3 <= 1'b0;
      valid4 <= 1'b0;
      first1 <= 1'b0;
      first2 <= 1'b0;
      first3 <= 1'b0;
      set1 <= 1'b0;
      set2 <= 1'b0;
      set3 <= 1'b0;
      segment1 <= 1'b0;
      segment2 <= 1'b0;
      segment3 <= 1'b0;
      segment4 <= 1'b0;
      init1 <= 1'b0;
      init2 <= 1'b0;
      init3 <= 1'b0;
      init4 <= 1'b0;
    end else begin
      valid1 <= sweep;
      valid2 <= valid1;
      valid3 <= valid2;
      valid4 <= valid3;
      first1 <= first;
      first2 <= first1;
      first3 <= first2;
      set1 <= set;
      set2 <= set1;
      set3 <= set2;
      segment1 <= last && diff;
      segment2 <= segment1;
      segment3 <= segment2;
      segment4 <= segment3;
      init1 <= init;
      init2 <= init1;
      init3 <= init2;
      init4 <= init3;
    end
  end

  // BANK REQUESTS
  // The current set is read in every segment but the block's first, and the prior set only for
  // the differential update. Consecutive cells fall in opposite banks, so no bank sees its read
  // and a write in one cycle.
  logic [3:0]       read_q;
  logic [3:0]       write_q;
  logic [3:0][7:0]  addr_q;
  logic [31:0]      wdata_q;
  logic [3:0][31:0] rdata;
  logic [3:0][31:0] rdata_q;

  for (genvar m = 0; m < 4; m++) begin : bank
    localparam bit BANK_SET = (m / 2) == 1;
    localparam bit BANK_ODD = (m % 2) == 1;

    logic read_next;
    logic write_next;

    assign read_next = sweep && (cell_index[0] == BANK_ODD)
                       && ((set == BANK_SET && !first) || (set != BANK_SET && last && diff));
    assign write_next = valid3 && (cell3[0] == BANK_ODD) && (set3 == BANK_SET);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_q[m] <= 1'b0;
        write_q[m] <= 1'b0;
      end else begin
        read_q[m] <= read_next;
        write_q[m] <= write_next;
      end
    end

    always_ff @(posedge clk) begin
      addr_q[m] <= write_next ? cell3[8:1] : cell_index[8:1];
    end

    acq_sram_256x32 u_sram (
      .clk(clk),
      .rst_n(rst_n),
      .read(read_q[m]),
      .write(write_q[m]),
      .addr(addr_q[m]),
      .wdata(wdata_q),
      .rdata(rdata[m]),
      .bist_en(bist_en[m]),
      .bist_read(bist_read[m]),
      .bist_write(bist_write[m]),
      .bist_addr(bist_addr[m]),
      .bist_wdata(bist_wdata[m]),
      .test_mode(test_mode)
    );

    // Read data is registered beside the macro before any logic.
    always_ff @(posedge clk) begin
      rdata_q[m] <= rdata[m];
    end
  end

  assign bank_rdata = rdata;

  // ACCUMULATE
  logic [31:0]        current_word;
  logic [31:0]        prior_word;
  logic signed [15:0] sum_i;
  logic signed [15:0] sum_q;

  assign current_word = first3 ? 32'd0 : rdata_q[{set3, cell3[0]}];
  assign prior_word = rdata_q[{!set3, cell3[0]}];

  function automatic logic [15:0] add_saturate(input logic [15:0] sum, input logic [11:0] partial);
    logic signed [16:0] total;
    total = 17'($signed(sum)) + 17'($signed(partial));
    if (total > 17'sd32767) begin
      add_saturate = 16'h7fff;
    end else if (total < -17'sd32768) begin
      add_saturate = 16'h8000;
    end else begin
      add_saturate = total[15:0];
    end
  endfunction

  assign sum_i = add_saturate(current_word[15:0], partial_i);
  assign sum_q = add_saturate(current_word[31:16], partial_q);

  always_ff @(posedge clk) begin
    wdata_q <= {sum_q, sum_i};
    prior_i <= prior_word[15:0];
    prior_q <= prior_word[31:16];
  end

  // DIFFERENTIAL HAND-OFF
  assign diff_valid = valid4 && segment4;
  assign diff_init = init4;
  assign diff_cell = cell4;
  assign current_i = wdata_q[15:0];
  assign current_q = wdata_q[31:16];

  // SEQUENCE CHECKS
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

  for (genvar m = 0; m < 4; m++) begin : check
    property write_after_read;
      @(posedge clk) disable iff (!checks_on)
        write_q[m] && !$past(first3) |-> $past(read_q[m], 3) && $past(addr_q[m], 3) == addr_q[m];
    endproperty

    assert property (write_after_read) else $error("acq_coh: bank %0d written without its read three cycles before", m);
  end

endmodule
