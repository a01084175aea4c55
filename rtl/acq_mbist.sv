// March C- test engine for one single-port SRAM.
module acq_mbist #(
  parameter int ADDR_W = 8,
  parameter int DATA_W = 32
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              run,
  input  logic              inject,
  output logic              done,
  output logic              fail,
  output logic              mem_en,
  output logic              mem_read,
  output logic              mem_write,
  output logic [ADDR_W-1:0] mem_addr,
  output logic [DATA_W-1:0] mem_wdata,
  input  logic [DATA_W-1:0] mem_rdata
);

  // March C- elements 0 to 5: up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0)
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic              run_seen;
  logic              started;
  logic              busy;
  logic [2:0]        element;
  logic              second;       // second operation of a two-operation element
  logic [ADDR_W-1:0] addr;
  logic              inject_armed;

  logic              check1;
  logic              expect1;
  logic              check2;
  logic              expect2;
  logic [DATA_W-1:0] captured;

  // ELEMENT DECODE
  logic paired;
  logic descending;
  logic read_value;
  logic write_value;
  logic last_addr;
  logic element_end;
  logic next_descending;

  assign paired = (element != 3'd0) && (element != LAST_ELEMENT);
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign read_value = (element == 3'd2) || (element == 3'd4);
  assign write_value = (element == 3'd1) || (element == 3'd3);
  assign last_addr = descending ? (addr == '0) : (addr == '1);
  assign element_end = last_addr && (second || !paired);
  assign next_descending = (element == 3'd2) || (element == 3'd3);

  // MEMORY PORT
  assign mem_en = busy;
  assign mem_read = busy && (element == LAST_ELEMENT || (paired && !second));
  assign mem_write = busy && (element == 3'd0 || (paired && second));
  assign mem_addr = addr;
  assign mem_wdata = {DATA_W{write_value}};

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_seen <= 1'b0;
      started <= 1'b0;
      busy <= 1'b0;
      element <= 3'd0;
      second <= 1'b0;
      addr <= '0;
      inject_armed <= 1'b0;
    end else begin
      run_seen <= run;
      if (!run) begin
        started <= 1'b0;
        busy <= 1'b0;
        inject_armed <= 1'b0;
      end else if (!run_seen) begin
        started <= 1'b1;
        busy <= 1'b1;
        element <= 3'd0;
        second <= 1'b0;
        addr <= '0;
        inject_armed <= inject;
      end else begin
        if (check1) begin
          inject_armed <= 1'b0;
        end
        if (busy) begin
          if (paired && !second) begin
            second <= 1'b1;
          end else if (element_end) begin
            second <= 1'b0;
            if (element == LAST_ELEMENT) begin
              busy <= 1'b0;
            end else begin
              element <= element + 3'd1;
              addr <= next_descending ? '1 : '0;
            end
          end else begin
            second <= 1'b0;
            addr <= descending ? addr - 1'b1 : addr + 1'b1;
          end
        end
      end
    end
  end

  // READ COMPARE
  // The read data is registered before the compare, so the macro output sees a flop and nothing else.
  always_ff @(posedge clk) begin
    captured <= mem_rdata;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check1 <= 1'b0;
      expect1 <= 1'b0;
      check2 <= 1'b0;
      expect2 <= 1'b0;
      done <= 1'b0;
      fail <= 1'b0;
    end else begin
      check1 <= mem_read && run;
      expect1 <= read_value;
      check2 <= check1 && run;
      expect2 <= expect1 ^ inject_armed;
      if (!run) begin
        done <= 1'b0;
        fail <= 1'b0;
      end else begin
        done <= started && !busy && !check1 && !check2;
        if (check2 && captured != {DATA_W{expect2}}) begin
          fail <= 1'b1;
        end
      end
    end
  end

endmodule
