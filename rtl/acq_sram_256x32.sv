// Single-port 256x32 SRAM with BIST access and scan bypass.
module acq_sram_256x32 (
  input  logic        clk,
  input  logic        rst_n,       // read by the checks alone
  input  logic        read,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,
  input  logic        bist_en,
  input  logic        bist_read,
  input  logic        bist_write,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_wdata,
  input  logic        test_mode
);

  logic        mem_read;
  logic        mem_write;
  logic [7:0]  mem_addr;
  logic [31:0] mem_wdata;
  logic [31:0] mem_rdata;

  // BIST MUX
  assign mem_read = test_mode ? 1'b0 : (bist_en ? bist_read : read);
  assign mem_write = test_mode ? 1'b0 : (bist_en ? bist_write : write);
  assign mem_addr = bist_en ? bist_addr : addr;
  assign mem_wdata = bist_en ? bist_wdata : wdata;

  // MACRO
  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(mem_read | mem_write),
    .A_WEN(mem_write),
    .A_REN(mem_read),
    .A_ADDR(mem_addr),
    .A_DIN(mem_wdata),
    .A_DLY(1'b1),
    .A_DOUT(mem_rdata),
    .A_BM({32{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(8'd0),
    .A_BIST_DIN(32'd0),
    .A_BIST_BM(32'd0)
  );

  // SCAN BYPASS
  assign rdata = test_mode ? wdata : mem_rdata;

  // CHECKS
  // The port is single ported, so a read and a write in one cycle is a
  // sequencing fault. The check holds from the first reset on, since from a
  // random start the requests are arbitrary until reset has acted. In test
  // mode the requests follow the scan chains and the macro is off, so the
  // check stays off from then until the next reset outside test mode.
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
      assert (!(read === 1'b1 && write === 1'b1)) else $error("acq_sram_256x32: read and write in one cycle");
    end
  end

endmodule
