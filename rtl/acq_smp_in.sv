// Input stage of the sample stream at the west edge, with a registered ready.
module acq_smp_in (
  input  logic        clk,
  input  logic        rst_n,

  // STREAM PORT
  input  logic        smp_valid,
  output logic        smp_ready,
  input  logic        smp_first,
  input  logic [31:0] smp_data,

  // TO THE SAMPLE BUFFER
  output logic        out_valid,
  input  logic        out_ready,
  output logic        out_first,
  output logic [31:0] out_data,
  input  logic [1:0]  room_next     // words the buffer can take next cycle, saturated at 2
);

  logic push;
  logic pop;
  logic held_next;

  assign push = smp_valid && smp_ready;
  assign pop = out_valid && out_ready;
  assign held_next = push || (out_valid && !pop);

  // READY
  // Ready counts the held word against the room that the buffer will have, so the
  // stream stops exactly when both halves are full. The buffer takes the held word
  // whenever it has room, so one register is enough to keep ready on a flop.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      smp_ready <= 1'b0;
    end else begin
      out_valid <= held_next;
      smp_ready <= ({1'b0, held_next} < room_next);
    end
  end

  // WORD
  always_ff @(posedge clk) begin
    if (push) begin
      out_first <= smp_first;
      out_data <= smp_data;
    end
  end

  // CHECKS
  // The checks hold from the first reset on, since from a random start the
  // registers hold arbitrary values until reset has acted.
  logic checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_on) begin
      assert ((push && out_valid && !pop) !== 1'b1) else $error("acq_smp_in: word taken while the held word stays");
    end
  end

endmodule
