// Register ring node that answers frames for this node in place and passes the rest.
module acq_ring_node
  import acq_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,
  output logic        access,        // data word of a frame for this node
  output logic        access_write,
  output logic [7:0]  access_addr,
  output logic [15:0] access_wdata,
  input  logic [15:0] access_rdata
);

  localparam logic [1:0] TYPE_WRITE = 2'b01;
  localparam logic [1:0] TYPE_READ = 2'b10;
  localparam logic [1:0] TYPE_RESPONSE = 2'b11;

  logic        last_valid;
  logic        aligned;
  logic        usable;
  logic        accept;
  logic        data_next;
  logic        header_word;
  logic        data_word;
  logic        addressed;
  logic        frame_ours;
  logic        frame_write;
  logic [7:0]  frame_addr;
  logic [15:0] out_word;

  // WORD ALIGNMENT
  // This flop has no reset because it must follow the input while the node is in reset.
  always_ff @(posedge ring_clk) begin
    last_valid <= ring_in_valid;
  end

  // After a reset a header is taken only after a cycle with valid low, so the tail of a frame cut by the reset is dropped and never read as a header.
  assign usable = aligned | ~last_valid;
  assign accept = ring_in_valid & usable;
  assign header_word = accept & ~data_next;
  assign data_word = accept & data_next;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      aligned <= 1'b0;
      data_next <= 1'b0;
    end else begin
      aligned <= usable | ~ring_in_valid;
      data_next <= header_word;
    end
  end

  // HEADER
  assign addressed = (ring_in_data[13:8] == RING_NODE) & ((ring_in_data[15:14] == TYPE_WRITE) | (ring_in_data[15:14] == TYPE_READ));

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      frame_ours <= 1'b0;
      frame_write <= 1'b0;
      frame_addr <= '0;
    end else if (header_word) begin
      frame_ours <= addressed;
      frame_write <= (ring_in_data[15:14] == TYPE_WRITE);
      frame_addr <= ring_in_data[7:0];
    end
  end

  // REGISTER ACCESS
  assign access = data_word & frame_ours;
  assign access_write = frame_write;
  assign access_addr = frame_addr;
  assign access_wdata = ring_in_data;

  // OUTPUT WORD
  always_comb begin
    if (!accept) begin
      out_word = '0;
    end else if (access) begin
      out_word = access_rdata;
    end else if (header_word && addressed) begin
      out_word = {TYPE_RESPONSE, ring_in_data[13:0]};
    end else begin
      out_word = ring_in_data;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else begin
      ring_out_valid <= accept;
      ring_out_data <= out_word;
    end
  end

endmodule
