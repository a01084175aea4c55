// IEEE 1149.1 test access port with IDCODE, bypass, scan mode and memory BIST registers.
module acq_tap
  import acq_pkg::*;
(
  input  logic tck,
  input  logic trst_n,
  input  logic tms,
  input  logic tdi,
  output logic tdo,
  output logic scan_mode,
  output logic bist_run,
  output logic bist_inject,
  input  logic bist_done,
  input  logic bist_fail
);

  // CONTROLLER STATES (encoding of the standard's example)
  typedef enum logic [3:0] {
    EXIT2_DR = 4'h0,
    EXIT1_DR = 4'h1,
    SHIFT_DR = 4'h2,
    PAUSE_DR = 4'h3,
    SELECT_IR = 4'h4,
    UPDATE_DR = 4'h5,
    CAPTURE_DR = 4'h6,
    SELECT_DR = 4'h7,
    EXIT2_IR = 4'h8,
    EXIT1_IR = 4'h9,
    SHIFT_IR = 4'hA,
    PAUSE_IR = 4'hB,
    RUN_TEST_IDLE = 4'hC,
    UPDATE_IR = 4'hD,
    CAPTURE_IR = 4'hE,
    TEST_LOGIC_RESET = 4'hF
  } tap_state_t;

  // INSTRUCTIONS
  localparam logic [3:0] INSTR_IDCODE = 4'b0001;
  localparam logic [3:0] INSTR_SCAN_MODE = 4'b0010;
  localparam logic [3:0] INSTR_MBIST = 4'b0011;
  localparam logic [3:0] IR_CAPTURE = 4'b0101;

  logic        tap_rst_n;
  tap_state_t  state;
  tap_state_t  state_next;
  logic [3:0]  ir_shift;
  logic [3:0]  ir;
  logic [31:0] dr_shift;
  logic [31:0] dr_capture;
  logic [31:0] dr_shifted;
  logic        select_idcode;
  logic        select_scan_mode;
  logic        select_mbist;
  logic        done_tck;
  logic        fail_tck;
  logic        shift_out;
  logic        run_update;     // run loads one cycle after an MBIST Update-DR

  // RESET
  // The controller is never part of a scan chain, so its reset synchronizer is not bypassed.
  acq_reset_sync u_reset_sync (
    .clk(tck),
    .rst_n_in(trst_n),
    .test_mode(1'b0),
    .rst_n_out(tap_rst_n)
  );

  // BIST RESULT
  acq_sync #(
    .WIDTH(2)
  ) u_result_sync (
    .clk(tck),
    .rst_n(tap_rst_n),
    .d({bist_fail, bist_done}),
    .q({fail_tck, done_tck})
  );

  // CONTROLLER
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: state_next = tms ? UPDATE_IR : SHIFT_IR;
      default: state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // INSTRUCTION REGISTER
  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      ir_shift <= IR_CAPTURE;
    end else begin
      case (state)
        CAPTURE_IR: ir_shift <= IR_CAPTURE;
        SHIFT_IR: ir_shift <= {tdi, ir_shift[3:1]};
        default: begin
        end
      endcase
    end
  end

  // Every instruction other than these three selects the bypass register.
  assign select_idcode = (ir == INSTR_IDCODE);
  assign select_scan_mode = (ir == INSTR_SCAN_MODE);
  assign select_mbist = (ir == INSTR_MBIST);

  // DATA REGISTERS
  // One shift register serves every data register, and TDI enters at the selected register's length.
  always_comb begin
    dr_capture = '0;
    if (select_idcode) begin
      dr_capture = IDCODE;
    end else if (select_scan_mode) begin
      dr_capture[0] = scan_mode;
    end else if (select_mbist) begin
      dr_capture[3:0] = {fail_tck, done_tck, bist_inject, bist_run};
    end
  end

  always_comb begin
    dr_shifted = {tdi, dr_shift[31:1]};
    if (select_mbist) begin
      dr_shifted[3] = tdi;
    end
    if (!select_idcode && !select_mbist) begin
      dr_shifted[0] = tdi;
    end
  end

  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      dr_shift <= '0;
    end else begin
      case (state)
        CAPTURE_DR: dr_shift <= dr_capture;
        SHIFT_DR: dr_shift <= dr_shifted;
        default: begin
        end
      endcase
    end
  end

  // UPDATE REGISTERS
  // The instruction, TEST_CTRL and the MBIST bits load on the falling edge of tck, as the standard asks.
  // Run loads one tck cycle after inject, so that inject has settled in the clk domain
  // before the engines see run and take inject. The shift register still holds the
  // written value then, because Update-DR is followed by Select-DR-Scan or Run-Test/Idle.
  always_ff @(negedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      ir <= INSTR_IDCODE;
      scan_mode <= 1'b0;
      bist_run <= 1'b0;
      bist_inject <= 1'b0;
      run_update <= 1'b0;
    end else begin
      run_update <= 1'b0;
      if (run_update) begin
        bist_run <= dr_shift[0];
      end
      case (state)
        TEST_LOGIC_RESET: begin
          ir <= INSTR_IDCODE;
          scan_mode <= 1'b0;
          bist_run <= 1'b0;
          bist_inject <= 1'b0;
        end
        UPDATE_IR: ir <= ir_shift;
        UPDATE_DR: begin
          if (select_scan_mode) begin
            scan_mode <= dr_shift[0];
          end
          if (select_mbist) begin
            bist_inject <= dr_shift[1];
            run_update <= 1'b1;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // TEST DATA OUTPUT
  always_comb begin
    case (state)
      SHIFT_IR: shift_out = ir_shift[0];
      SHIFT_DR: shift_out = dr_shift[0];
      default: shift_out = 1'b0;
    endcase
  end

  always_ff @(negedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      tdo <= 1'b0;
    end else begin
      tdo <= shift_out;
    end
  end

endmodule
