module acq_report_monitor (
  input logic        clk,
  input logic        rpt_valid,
  input logic        rpt_ready,
  input logic        rpt_first,
  input logic [31:0] rpt_data
);

  localparam int REPORT_WORDS = 17;

  // The cycle count follows the bench's own, so that both name a report's
  // first cycle with the same number.
  longint      cycle = 0;
  int          words = 0;
  logic [15:0] dwell = '0;
  longint      first_cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rpt_valid === 1'b1 && rpt_ready === 1'b1) begin
      if (rpt_first === 1'b1) begin
        words = 0;
        dwell = rpt_data[15:0];
        first_cycle = cycle;
      end
      if (rpt_first === 1'b1 || words != 0)
        words++;
      if (words == REPORT_WORDS) begin
        $display("power: report of dwell %0d from cycle %0d to cycle %0d, last word at %0d ns",
                 dwell, first_cycle, cycle, longint'($realtime / 1ns));
        words = 0;
      end
    end
  end

endmodule
