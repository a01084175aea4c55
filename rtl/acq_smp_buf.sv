// Ping-pong sample buffer of two 512-word halves with block alignment on smp_first.
module acq_smp_buf (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // WRITE SIDE
  input  logic         in_valid,
  output logic         in_ready,
  input  logic         in_first,
  input  logic [31:0]  in_data,
  output logic [1:0]   room_next,

  // READ SIDE
  input  logic         rd_en,
  input  logic [8:0]   rd_addr,
  output logic [31:0]  rd_data,      // two cycles after rd_en
  output logic         block_ready,

  // STATUS
  output logic         st_aligned,
  output logic [7:0]   st_align_errors,

  // BIST
  input  logic         bist_en,
  input  logic [3:0]   bist_read,
  input  logic [3:0]   bist_write,
  input  logic [31:0]  bist_addr,
  input  logic [127:0] bist_wdata,
  output logic [127:0] bist_rdata
);

  logic       aligned;
  logic [8:0] position;
  logic       fill_half;
  logic [1:0] full;
  logic       read_half;
  logic       release_block;
  logic [7:0] align_errors;

  // WORD CLASSIFICATION
  logic       accept;
  logic       write_word;
  logic       bad_word;
  logic [8:0] write_addr;
  logic       block_done;

  assign in_ready = !full[fill_half];
  assign accept = in_valid && in_ready;
  assign write_word = accept && (in_first || (aligned && position != 9'd0));
  assign bad_word = accept && aligned && (in_first ? (position != 9'd0) : (position == 9'd0));
  assign write_addr = in_first ? 9'd0 : position;
  assign block_done = write_word && (write_addr == 9'd511);

  // NEXT STATE
  logic       aligned_next;
  logic [8:0] position_next;
  logic       fill_half_next;
  logic [1:0] full_next;
  logic       read_half_next;

  always_comb begin
    aligned_next = aligned;
    position_next = position;
    fill_half_next = fill_half;
    full_next = full;
    read_half_next = read_half;

    if (write_word) begin
      aligned_next = 1'b1;
      position_next = write_addr + 9'd1;
    end else if (bad_word) begin
      aligned_next = 1'b0;
    end

    if (block_done) begin
      full_next[fill_half] = 1'b1;
      fill_half_next = !fill_half;
    end

    if (release_block) begin
      full_next[read_half] = 1'b0;
      read_half_next = !read_half;
    end
  end

  // Room counts the words the stream may still send before both halves are full.
  always_comb begin
    if (full_next[fill_half_next]) begin
      room_next = 2'd0;
    end else if (full_next[!fill_half_next] && position_next == 9'd511) begin
      room_next = 2'd1;
    end else begin
      room_next = 2'd2;
    end
  end

  // WRITE STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned <= 1'b0;
      position <= 9'd0;
      fill_half <= 1'b0;
      full <= 2'b00;
      read_half <= 1'b0;
      release_block <= 1'b0;
      align_errors <= 8'd0;
    end else begin
      aligned <= aligned_next;
      position <= position_next;
      fill_half <= fill_half_next;
      full <= full_next;
      read_half <= read_half_next;
      release_block <= rd_en && (rd_addr == 9'd511);
      if (bad_word && align_errors != 8'hFF) begin
        align_errors <= align_errors + 8'd1;
      end
    end
  end

  assign block_ready = full[read_half];
  assign st_aligned = aligned;
  assign st_align_errors = align_errors;

  // BANK SELECT
  // Bank 2h+k holds words 256k to 256k+255 of half h.
  logic [3:0] bank_write;
  logic [3:0] bank_read;

  always_comb begin
    bank_write = 4'b0000;
    bank_read = 4'b0000;
    if (write_word) begin
      bank_write[{fill_half, write_addr[8]}] = 1'b1;
    end
    if (rd_en) begin
      bank_read[{read_half, rd_addr[8]}] = 1'b1;
    end
  end

  // BANKS
  logic [3:0][31:0] bank_rdata;

  acq_sram_256x32 u_sram0 (
    .clk(clk),
    .rst_n(rst_n),
    .read(bank_read[0]),
    .write(bank_write[0]),
    .addr(bank_read[0] ? rd_addr[7:0] : write_addr[7:0]),
    .wdata(in_data),
    .rdata(bank_rdata[0]),
    .bist_en(bist_en),
    .bist_read(bist_read[0]),
    .bist_write(bist_write[0]),
    .bist_addr(bist_addr[7:0]),
    .bist_wdata(bist_wdata[31:0]),
    .test_mode(test_mode)
  );

  acq_sram_256x32 u_sram1 (
    .clk(clk),
    .rst_n(rst_n),
    .read(bank_read[1]),
    .write(bank_write[1]),
    .addr(bank_read[1] ? rd_addr[7:0] : write_addr[7:0]),
    .wdata(in_data),
    .rdata(bank_rdata[1]),
    .bist_en(bist_en),
    .bist_read(bist_read[1]),
    .bist_write(bist_write[1]),
    .bist_addr(bist_addr[15:8]),
    .bist_wdata(bist_wdata[63:32]),
    .test_mode(test_mode)
  );

  acq_sram_256x32 u_sram2 (
    .clk(clk),
    .rst_n(rst_n),
    .read(bank_read[2]),
    .write(bank_write[2]),
    .addr(bank_read[2] ? rd_addr[7:0] : write_addr[7:0]),
    .wdata(in_data),
    .rdata(bank_rdata[2]),
    .bist_en(bist_en),
    .bist_read(bist_read[2]),
    .bist_write(bist_write[2]),
    .bist_addr(bist_addr[23:16]),
    .bist_wdata(bist_wdata[95:64]),
    .test_mode(test_mode)
  );

  acq_sram_256x32 u_sram3 (
    .clk(clk),
    .rst_n(rst_n),
    .read(bank_read[3]),
    .write(bank_write[3]),
    .addr(bank_read[3] ? rd_addr[7:0] : write_addr[7:0]),
    .wdata(in_data),
    .rdata(bank_rdata[3]),
    .bist_en(bist_en),
    .bist_read(bist_read[3]),
    .bist_write(bist_write[3]),
    .bist_addr(bist_addr[31:24]),
    .bist_wdata(bist_wdata[127:96]),
    .test_mode(test_mode)
  );

  assign bist_rdata = bank_rdata;

  // READ PIPELINE
  // The capture registers sit next to the macros and take every cycle, because the
  // wrapper holds its output between reads.
  logic [3:0][31:0] capture;
  logic [1:0]       read_bank;
  logic [1:0]       capture_bank;
  logic             read_tail;
  logic             capture_tail;

  always_ff @(posedge clk) begin
    capture <= bank_rdata;
    read_bank <= {read_half, rd_addr[8]};
    capture_bank <= read_bank;
    read_tail <= (rd_addr == 9'd511);
    capture_tail <= read_tail;
  end

  // Samples 2046 and 2047 do not exist, so the upper half of word 511 goes out as zero taps.
  always_comb begin
    rd_data = capture[capture_bank];
    if (capture_tail) begin
      rd_data[31:16] = 16'd0;
    end
  end

  // CHECKS
  // The checks hold from the first reset on, since from a random start the
  // registers hold arbitrary values until reset has acted. In test mode scan
  // shifting drives the partitions' outputs and this unit's clock, so the checks
  // stay off from then until the next reset outside test mode.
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
      assert ((rd_en && !full[read_half]) !== 1'b1) else $error("acq_smp_buf: read of a half that holds no block");
    end
  end

endmodule
