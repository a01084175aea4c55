// Two-entry skid buffer on the sample stream at the west edge.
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

  logic [1:0]  count;
  logic        write_slot;
  logic        read_slot;
  logic [31:0] slot_data [2];
  logic        slot_first [2];

  logic        push;
  logic        pop;
  logic [1:0]  count_next;

  assign push = smp_valid && smp_ready;
  assign pop = out_valid && out_ready;
  assign count_next = count + {1'b0, push} - {1'b0, pop};

  // OUTPUT
  assign out_valid = (count != 2'd0);
  assign out_first = slot_first[read_slot];
  assign out_data = slot_data[read_slot];

  // POINTERS AND READY
  // Ready counts the words already held against the room the buffer will have, so the
  // stream stops exactly when both halves are full and not one word early or late.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= 2'd0;
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      smp_ready <= 1'b0;
    end else begin
      count <= count_next;
      if (push) begin
        write_slot <= !write_slot;
      end
      if (pop) begin
        read_slot <= !read_slot;
      end
      smp_ready <= (count_next < room_next);
    end
  end

  // ENTRIES
  always_ff @(posedge clk) begin
    if (push) begin
      slot_data[write_slot] <= smp_data;
      slot_first[write_slot] <= smp_first;
    end
  end

endmodule
