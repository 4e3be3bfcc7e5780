// The IEEE 1149.1 TAP has the instructions BYPASS, IDCODE, MBIST_CTRL and
// MBIST_STATUS. Every flop of the controller, the instruction register and the
// data registers is cleared asynchronously by trst_n, so the TAP is in
// Test-Logic-Reset with IDCODE selected even while tck is stopped. The data
// registers share one 36-bit shift register, entered at the selected length.
// The instruction and the MBIST start level change on the falling edge of tck
// in Update-IR and Update-DR, as IEEE 1149.1 has it.
module lse_tap
  import lse_pkg::*;
(
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  // MBIST control and status
  output logic        mbist_start,
  input  logic        status_done,
  input  logic        status_fail,
  input  logic        status_active,
  input  logic [31:0] status_fail_map
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_t;

  tap_state_t  state;
  tap_state_t  state_next;
  logic [3:0]  ir_shift;
  logic [3:0]  ir;
  logic [35:0] dr;
  logic        start_q;
  logic        tdo_q;
  logic        select_idcode;
  logic        select_ctrl;
  logic        select_status;
  logic        select_one_bit;
  logic [2:0]  status_sync;
  logic [35:0] status_word;

  // controller
  always_comb begin
    case (state)
      TEST_LOGIC_RESET:
        state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:
        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:
        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:
        state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:
        state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:
        state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:
        state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:
        state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:
        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:
        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:
        state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:
        state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:
        state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:
        state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:
        state_next = tms ? UPDATE_IR : SHIFT_IR;
      default:
        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n)
      state <= TEST_LOGIC_RESET;
    else
      state <= state_next;
  end

  // instruction register
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= '0;
    end else begin
      case (state)
        CAPTURE_IR:
          ir_shift <= 4'b0101;
        SHIFT_IR:
          ir_shift <= {tdi, ir_shift[3:1]};
        default: begin
        end
      endcase
    end
  end

  assign select_idcode = ir == IR_IDCODE;
  assign select_ctrl = ir == IR_MBIST_CTRL;
  assign select_status = ir == IR_MBIST_STATUS;
  assign select_one_bit = !select_idcode && !select_status;

  // status from clk, with the fail map held while done is up
  lse_sync #(
    .WIDTH (3)
  ) u_status_sync (
    .clk (tck),
    .d   ({status_active, status_fail, status_done}),
    .q   (status_sync)
  );

  assign status_word = {status_fail_map & {32{status_sync[0]}}, 1'b0, status_sync};

  // data registers
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr <= '0;
    end else begin
      case (state)
        CAPTURE_DR: begin
          if (select_idcode)
            dr <= {4'b0, IDCODE_VALUE};
          else if (select_status)
            dr <= status_word;
          else
            dr <= {35'b0, select_ctrl && start_q};
        end
        SHIFT_DR: begin
          dr[35] <= tdi;
          dr[34:32] <= dr[35:33];
          dr[31] <= select_idcode ? tdi : dr[32];
          dr[30:1] <= dr[31:2];
          dr[0] <= select_one_bit ? tdi : dr[1];
        end
        default: begin
        end
      endcase
    end
  end

  // latched instruction and start level, on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir <= IR_IDCODE;
      start_q <= 1'b0;
    end else begin
      case (state)
        TEST_LOGIC_RESET: begin
          ir <= IR_IDCODE;
          start_q <= 1'b0;
        end
        UPDATE_IR:
          ir <= ir_shift;
        UPDATE_DR: begin
          if (select_ctrl)
            start_q <= dr[0];
        end
        default: begin
        end
      endcase
    end
  end

  // test data out on the falling edge
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n)
      tdo_q <= 1'b0;
    else if (state == SHIFT_IR)
      tdo_q <= ir_shift[0];
    else if (state == SHIFT_DR)
      tdo_q <= dr[0];
    else
      tdo_q <= 1'b0;
  end

  assign tdo = tdo_q;
  assign mbist_start = start_q;

endmodule
