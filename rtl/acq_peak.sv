// Peak sorter of the eight largest cells, with the report buffer and stream.
module acq_peak (
  input  logic             clk,
  input  logic             rst_n,

  // READ-OUT
  input  logic [3:0]       pk_valid,
  input  logic [3:0][31:0] pk_metric,
  input  logic [3:0][8:0]  pk_cell,
  output logic             pk_word,
  output logic             report_free,

  // REPORT PORT
  output logic             rpt_valid,
  input  logic             rpt_ready,
  output logic [31:0]      rpt_data,

  // STATUS
  output logic             st_report_full,
  output logic [15:0]      st_dwells
);

  // CROSSING REGISTERS
  logic [3:0]       in_valid;
  logic [3:0][31:0] in_metric;
  logic [3:0][8:0]  in_cell;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 4'd0;
    end else begin
      in_valid <= pk_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_metric <= pk_metric;
    in_cell <= pk_cell;
  end

  assign pk_word = |in_valid;

  // READ-OUT MUX
  // Partitions read out one at a time, so the valid bits select and give the
  // partition number of the global cell index.
  logic        new_valid;
  logic [31:0] new_metric;
  logic [10:0] new_cell;
  logic [31:0] select_metric;
  logic [8:0]  select_cell;
  logic [1:0]  select_part;

  always_comb begin
    select_metric = 32'd0;
    select_cell = 9'd0;
    select_part = 2'd0;
    for (int q = 0; q < 4; q++) begin
      if (in_valid[q]) begin
        select_metric = select_metric | in_metric[q];
        select_cell = select_cell | in_cell[q];
        select_part = select_part | 2'(q);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      new_valid <= 1'b0;
    end else begin
      new_valid <= pk_word;
    end
  end

  always_ff @(posedge clk) begin
    new_metric <= select_metric;
    new_cell <= {select_part, select_cell};
  end

  // SORTER
  // Entries stay in descending order with the empty ones last. Cells arrive in ascending
  // index, so a strict compare leaves equal metrics in ascending index.
  logic [7:0]       entry_valid;
  logic [7:0][31:0] entry_metric;
  logic [7:0][10:0] entry_cell;
  logic [10:0]      cells_seen;
  logic             sorted;
  logic [7:0]       larger;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      larger[i] = !entry_valid[i] || (new_metric > entry_metric[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (new_valid) begin
      if (larger[0]) begin
        entry_metric[0] <= new_metric;
        entry_cell[0] <= new_cell;
      end
      for (int i = 1; i < 8; i++) begin
        if (larger[i - 1]) begin
          entry_metric[i] <= entry_metric[i - 1];
          entry_cell[i] <= entry_cell[i - 1];
        end else if (larger[i]) begin
          entry_metric[i] <= new_metric;
          entry_cell[i] <= new_cell;
        end
      end
    end
  end

  // REPORT BUFFER
  logic             report_full;
  logic [7:0][31:0] report_metric;
  logic [7:0][10:0] report_cell;
  logic [4:0]       word_index;
  logic [15:0]      dwells;
  logic [2:0]       rank;

  always_ff @(posedge clk) begin
    if (sorted) begin
      report_metric <= entry_metric;
      report_cell <= entry_cell;
    end
  end

  assign rank = word_index[3:1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 8'd0;
      cells_seen <= 11'd0;
      sorted <= 1'b0;
      report_full <= 1'b0;
      word_index <= 5'd0;
      dwells <= 16'd0;
      rpt_valid <= 1'b0;
      rpt_data <= 32'd0;
    end else begin
      if (new_valid) begin
        entry_valid <= {entry_valid[6:0], 1'b1};
        cells_seen <= cells_seen + 11'd1;
      end
      sorted <= new_valid && (cells_seen == 11'd2047);

      if (sorted) begin
        entry_valid <= 8'd0;
        report_full <= 1'b1;
        word_index <= 5'd0;
        rpt_valid <= 1'b1;
        rpt_data <= {8'hAC, 8'd8, dwells};
      end else if (rpt_valid && rpt_ready) begin
        if (word_index == 5'd16) begin
          report_full <= 1'b0;
          rpt_valid <= 1'b0;
          dwells <= dwells + 16'd1;
        end else begin
          word_index <= word_index + 5'd1;
          rpt_data <= word_index[0] ? report_metric[rank] : {13'd0, rank, 5'd0, report_cell[rank]};
        end
      end
    end
  end

  assign report_free = !report_full;
  assign st_report_full = report_full;
  assign st_dwells = dwells;

  // CHECKS
  always_ff @(posedge clk) begin
    assert ($onehot0(in_valid) !== 1'b0) else $error("acq_peak: two partitions read out at once");
    assert ((new_valid && new_cell != cells_seen) !== 1'b1) else $error("acq_peak: read-out cell out of order");
    assert ((sorted && (new_valid || report_full)) !== 1'b1) else $error("acq_peak: read-out ended while the report buffer was busy");
  end

endmodule
