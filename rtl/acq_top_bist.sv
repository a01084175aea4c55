// Memory BIST of the sample buffer SRAMs and the collection of the partitions' results.
module acq_top_bist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bist_run,
  input  logic         bist_inject,
  output logic         sram_en,
  output logic [3:0]   sram_read,
  output logic [3:0]   sram_write,
  output logic [31:0]  sram_addr,
  output logic [127:0] sram_wdata,
  input  logic [127:0] sram_rdata,
  output logic         part_run,
  output logic         part_inject,
  input  logic [3:0]   part_done,
  input  logic [3:0]   part_fail,
  output logic         bist_done,
  output logic         bist_fail
);

  logic       run;
  logic       inject;
  logic [3:0] engine_en;
  logic [3:0] engine_done;
  logic [3:0] engine_fail;

  // CONTROL FROM THE TEST ACCESS PORT
  acq_sync #(
    .WIDTH(2)
  ) u_control_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d({bist_inject, bist_run}),
    .q({inject, run})
  );

  assign part_run = run;
  assign part_inject = inject;

  // ENGINES
  for (genvar m = 0; m < 4; m++) begin : sram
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
      .mem_en(engine_en[m]),
      .mem_read(sram_read[m]),
      .mem_write(sram_write[m]),
      .mem_addr(sram_addr[8*m +: 8]),
      .mem_wdata(sram_wdata[32*m +: 32]),
      .mem_rdata(sram_rdata[32*m +: 32])
    );
  end

  assign sram_en = |engine_en;

  // RESULT
  // Registered, so that the synchronizer in the test access port samples one flop each.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      bist_done <= (&engine_done) & (&part_done);
      bist_fail <= (|engine_fail) | (|part_fail);
    end
  end

endmodule
