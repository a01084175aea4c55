// Ring-side register file of the acquisition engine.
module acq_regfile
  import acq_pkg::*;
(
  input  logic          ring_clk,
  input  logic          ring_rst_n,
  input  logic          access,
  input  logic          access_write,
  input  logic [7:0]    access_addr,
  input  logic [15:0]   access_wdata,
  output logic [15:0]   access_rdata,
  input  logic [15:0]   status_word,
  input  logic [15:0]   dwells_word,
  input  logic          commit_pending,
  output logic          run_written,
  output logic          commit,
  output logic          run,
  output logic [10:0]   dwell,
  output logic [5:0]    prn,
  output logic [10:0]   phase,
  output logic [127:0]  freq,
  output logic [3:0]    sets           // commit writes since ring_rst_n
);

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_DWELL = 8'h02;
  localparam logic [7:0] ADDR_PRN = 8'h03;
  localparam logic [7:0] ADDR_CODE_PHASE = 8'h04;
  localparam logic [7:0] ADDR_COMMIT = 8'h05;
  localparam logic [7:0] ADDR_FREQ = 8'h08;      // eight words, 0x08 to 0x0F
  localparam logic [7:0] ADDR_STATUS = 8'h10;
  localparam logic [7:0] ADDR_DWELLS = 8'h11;

  logic             freq_select;
  logic             setting_select;
  logic             writable;
  logic [15:0]      stored_word;   // write data as the addressed register keeps it
  logic [15:0]      current_word;
  logic             write_enable;
  logic [7:0][15:0] freq_words;

  // ADDRESS DECODE
  assign freq_select = (access_addr[7:3] == ADDR_FREQ[7:3]);
  assign setting_select = freq_select || access_addr == ADDR_DWELL || access_addr == ADDR_PRN || access_addr == ADDR_CODE_PHASE;

  always_comb begin
    writable = freq_select;
    stored_word = access_wdata;
    case (access_addr)
      ADDR_CTRL: begin
        writable = 1'b1;
        stored_word = {15'd0, access_wdata[0]};
      end
      ADDR_DWELL: begin
        writable = 1'b1;
        stored_word = {5'd0, access_wdata[10:0]};
      end
      ADDR_PRN: begin
        writable = 1'b1;
        stored_word = {10'd0, access_wdata[5:0]};
      end
      ADDR_CODE_PHASE: begin
        writable = 1'b1;
        stored_word = {5'd0, access_wdata[10:0]};
      end
      ADDR_COMMIT: begin
        writable = 1'b1;
        stored_word = {12'd0, sets + 4'd1};
      end
      default: begin
      end
    endcase
  end

  // READ MULTIPLEXER
  always_comb begin
    current_word = '0;
    if (freq_select) begin
      current_word = freq_words[access_addr[2:0]];
    end
    case (access_addr)
      ADDR_ID: current_word = RING_ID;
      ADDR_CTRL: current_word = {15'd0, run};
      ADDR_DWELL: current_word = {5'd0, dwell};
      ADDR_PRN: current_word = {10'd0, prn};
      ADDR_CODE_PHASE: current_word = {5'd0, phase};
      ADDR_COMMIT: current_word = {12'd0, sets};
      ADDR_STATUS: current_word = status_word;
      ADDR_DWELLS: current_word = dwells_word;
      default: begin
      end
    endcase
  end

  // A write answers with the value as stored, and a dropped write with the value the register keeps.
  // Setting writes are dropped while a commit waits, so the committed group stays whole.
  assign write_enable = access & access_write & writable & ~(commit_pending & setting_select);
  assign access_rdata = write_enable ? stored_word : current_word;
  assign run_written = write_enable && access_addr == ADDR_CTRL;
  assign commit = write_enable && access_addr == ADDR_COMMIT;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      sets <= '0;
    end else if (commit) begin
      sets <= sets + 4'd1;
    end
  end

  // REGISTERS
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      run <= 1'b0;
      dwell <= 11'd2;
      prn <= 6'd1;
      phase <= '0;
    end else if (write_enable) begin
      case (access_addr)
        ADDR_CTRL: run <= stored_word[0];
        ADDR_DWELL: dwell <= stored_word[10:0];
        ADDR_PRN: prn <= stored_word[5:0];
        ADDR_CODE_PHASE: phase <= stored_word[10:0];
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      freq_words <= '0;
    end else if (write_enable && freq_select) begin
      freq_words[access_addr[2:0]] <= access_wdata;
    end
  end

  assign freq = freq_words;

endmodule
