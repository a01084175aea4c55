// Peak sorter of the eight largest cells, with the report buffer and stream.
module acq_peak (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,  // read by the checks alone

  // READ-OUT
  input  logic [3:0]       pk_valid,
  input  logic [3:0][31:0] pk_metric,
  input  logic [3:0][8:0]  pk_cell,
  output logic             pk_word,
  output logic             report_free,
  output logic             sorter_busy, // a read-out word or the sorted entries still in flight

  // REPORT PORT
  output logic             rpt_valid,
  input  logic             rpt_ready,
  output logic [31:0]      rpt_data,
  output logic             rpt_first,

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

  // SORTER
  // The sorter is systolic so that every compare is between two registers. A cell
  // enters stage 0 and moves down one stage a cycle. At each stage the higher ranked of
  // the moving cell and the entry stays and the other moves on, and the cell that
  // leaves stage 7 is dropped. Rank compares the metric and then the inverted index,
  // because a displaced entry must also pass an equal metric below it.
  logic [7:0]       move_valid;
  logic [7:0][31:0] move_metric;
  logic [7:0][10:0] move_cell;
  logic [7:0]       move_last;     // the dwell's last cell
  logic [7:0]       entry_valid;
  logic [7:0][31:0] entry_metric;
  logic [7:0][10:0] entry_cell;
  logic [7:0]       take;
  logic [10:0]      cells_seen;
  logic             sorted;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      take[i] = move_valid[i] && (!entry_valid[i] || ({move_metric[i], ~move_cell[i]} > {entry_metric[i], ~entry_cell[i]}));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      move_valid <= 8'd0;
      move_last <= 8'd0;
      entry_valid <= 8'd0;
      cells_seen <= 11'd0;
      sorted <= 1'b0;
    end else begin
      move_valid[0] <= pk_word;
      move_last[0] <= pk_word && (cells_seen == 11'd2047);
      if (pk_word) begin
        cells_seen <= cells_seen + 11'd1;
      end
      for (int i = 1; i < 8; i++) begin
        move_valid[i] <= take[i - 1] ? entry_valid[i - 1] : move_valid[i - 1];
        move_last[i] <= move_last[i - 1];
      end
      entry_valid <= sorted ? 8'd0 : (entry_valid | take);
      sorted <= move_last[7];
    end
  end

  always_ff @(posedge clk) begin
    move_metric[0] <= select_metric;
    move_cell[0] <= {select_part, select_cell};
    for (int i = 1; i < 8; i++) begin
      move_metric[i] <= take[i - 1] ? entry_metric[i - 1] : move_metric[i - 1];
      move_cell[i] <= take[i - 1] ? entry_cell[i - 1] : move_cell[i - 1];
    end
    for (int i = 0; i < 8; i++) begin
      if (take[i]) begin
        entry_metric[i] <= move_metric[i];
        entry_cell[i] <= move_cell[i];
      end
    end
  end

  assign sorter_busy = (in_valid != 4'd0) || (move_valid != 8'd0) || (move_last != 8'd0) || sorted;

  // REPORT BUFFER
  logic             report_full;
  logic [7:0][31:0] report_metric;
  logic [7:0][10:0] report_cell;
  logic [4:0]       word_index;
  logic [2:0]       rank;
  logic             report_sent;
  logic [15:0]      dwells;

  always_ff @(posedge clk) begin
    if (sorted) begin
      report_metric <= entry_metric;
      report_cell <= entry_cell;
    end
  end

  assign rank = word_index[3:1];

  // DWELLS counts one cycle after the last word, which keeps rpt_ready off its carry chain.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      report_full <= 1'b0;
      word_index <= 5'd0;
      report_sent <= 1'b0;
      dwells <= 16'd0;
      rpt_valid <= 1'b0;
      rpt_data <= 32'd0;
      rpt_first <= 1'b0;
    end else begin
      report_sent <= 1'b0;
      if (report_sent) begin
        dwells <= dwells + 16'd1;
      end
      if (sorted) begin
        report_full <= 1'b1;
        word_index <= 5'd0;
        rpt_valid <= 1'b1;
        rpt_data <= {8'hAC, 8'd8, dwells};
        rpt_first <= 1'b1;
      end else if (rpt_valid && rpt_ready) begin
        rpt_first <= 1'b0;
        if (word_index == 5'd16) begin
          report_full <= 1'b0;
          rpt_valid <= 1'b0;
          report_sent <= 1'b1;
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
      assert ($onehot0(in_valid) !== 1'b0) else $error("acq_peak: two partitions read out at once");
      assert ((pk_word && {select_part, select_cell} != cells_seen) !== 1'b1) else $error("acq_peak: read-out cell out of order");
      assert ((sorted && (move_valid != 8'd0 || report_full)) !== 1'b1) else $error("acq_peak: read-out ended while the report buffer was busy");
    end
  end

endmodule
