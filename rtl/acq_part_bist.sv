// Memory BIST of the partition's five SRAMs.
module acq_part_bist (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             run,
  input  logic             inject,
  output logic             done,
  output logic             fail,

  // COHERENT BANKS, index {set, odd}
  output logic [3:0]       bank_en,
  output logic [3:0]       bank_read,
  output logic [3:0]       bank_write,
  output logic [3:0][7:0]  bank_addr,
  output logic [3:0][31:0] bank_wdata,
  input  logic [3:0][31:0] bank_rdata,

  // DIFFERENTIAL SUMS
  output logic             diff_en,
  output logic             diff_read,
  output logic             diff_write,
  output logic [8:0]       diff_addr,
  output logic [63:0]      diff_wdata,
  input  logic [63:0]      diff_rdata
);

  logic [4:0] engine_done;
  logic [4:0] engine_fail;

  // ENGINES
  for (genvar m = 0; m < 4; m++) begin : bank
    acq_mbist #(
      .ADDR_W(8),
      .DATA_W(32)
    ) u_mbist (
      .clk(clk),
      .rst_n(rst_n),
      .run(run),
      .inject(inject),
      .done(engine_done[m]),
      .fail(engine_fail[m]),
      .mem_en(bank_en[m]),
      .mem_read(bank_read[m]),
      .mem_write(bank_write[m]),
      .mem_addr(bank_addr[m]),
      .mem_wdata(bank_wdata[m]),
      .mem_rdata(bank_rdata[m])
    );
  end

  acq_mbist #(
    .ADDR_W(9),
    .DATA_W(64)
  ) u_mbist_diff (
    .clk(clk),
    .rst_n(rst_n),
    .run(run),
    .inject(inject),
    .done(engine_done[4]),
    .fail(engine_fail[4]),
    .mem_en(diff_en),
    .mem_read(diff_read),
    .mem_write(diff_write),
    .mem_addr(diff_addr),
    .mem_wdata(diff_wdata),
    .mem_rdata(diff_rdata)
  );

  // RESULT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
      fail <= 1'b0;
    end else begin
      done <= &engine_done;
      fail <= |engine_fail;
    end
  end

endmodule
