// When the start level from the TAP rises we first drain the engine, holding
// dispatch and flushing the merge table until every context, slot and credit
// is back. Only then do the macro muxes switch and the sequencers of the
// partitions and of the reorder window start. At the end, or when start falls
// during the test, the engine is cleared as by rst_n before the macros return
// to it, while a start that falls during the drain lets traffic resume as it was.
module lse_mbist_ctrl
  import lse_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // start level from the TAP
  input  logic                        start_level,

  // engine
  input  logic                        drained,
  output logic                        hold,
  output logic                        drain_flush,
  output logic                        clear,

  // sequencers
  output logic                        mbist_mode,
  output logic                        bist_start,
  input  logic [NUM_PARTS-1:0]        part_done,
  input  logic [NUM_PARTS-1:0][6:0]   part_fail,
  input  logic                        top_done,
  input  logic [3:0]                  top_fail,

  // status
  output logic                        status_done,
  output logic                        status_fail,
  output logic                        status_active,
  output logic [31:0]                 status_fail_map
);

  typedef enum logic [2:0] {
    MBIST_IDLE,
    MBIST_DRAIN,
    MBIST_TEST,
    MBIST_CLEAR,
    MBIST_DONE
  } mbist_state_t;

  mbist_state_t                 state;
  logic                         start_sync;
  logic                         start_prev;
  logic [3:0]                   timer;
  logic                         aborted;
  logic                         mode_q;
  logic                         start_q;
  logic                         clear_q;
  logic [NUM_PARTS-1:0]         part_done_q;
  logic [NUM_PARTS-1:0][6:0]    part_fail_q;
  logic [31:0]                  fail_map;
  logic                         all_done;

  lse_sync u_start_sync (
    .clk (clk),
    .d   (start_level),
    .q   (start_sync)
  );

  assign all_done = &part_done_q && top_done;

  // A start level still high when rst_n ends is not taken as a new start,
  // because rst_n has just aborted the run it belonged to.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= MBIST_IDLE;
      start_prev <= 1'b1;
      timer <= '0;
      aborted <= 1'b0;
      mode_q <= 1'b0;
      start_q <= 1'b0;
      clear_q <= 1'b0;
      part_done_q <= '0;
      part_fail_q <= '0;
      fail_map <= '0;
    end else begin
      start_prev <= start_sync;
      part_done_q <= part_done;
      part_fail_q <= part_fail;
      start_q <= 1'b0;
      case (state)
        MBIST_IDLE: begin
          if (start_sync && !start_prev)
            state <= MBIST_DRAIN;
        end
        MBIST_DRAIN: begin
          if (!start_sync) begin
            state <= MBIST_IDLE;
          end else if (drained) begin
            state <= MBIST_TEST;
            mode_q <= 1'b1;
            timer <= '0;
          end
        end
        MBIST_TEST: begin
          if (timer != '1)
            timer <= timer + 1'b1;
          start_q <= timer == 4'd1;
          if (!start_sync || (timer == '1 && all_done)) begin
            state <= MBIST_CLEAR;
            mode_q <= 1'b0;
            clear_q <= 1'b1;
            timer <= '0;
            aborted <= !start_sync;
            if (start_sync)
              fail_map <= {top_fail, part_fail_q[3], part_fail_q[2], part_fail_q[1], part_fail_q[0]};
          end
        end
        MBIST_CLEAR: begin
          timer <= timer + 1'b1;
          if (timer == 4'd3) begin
            state <= aborted ? MBIST_IDLE : MBIST_DONE;
            clear_q <= 1'b0;
          end
        end
        default: begin
          if (!start_sync) begin
            state <= MBIST_IDLE;
            fail_map <= '0;
          end
        end
      endcase
    end
  end

  assign hold = state != MBIST_IDLE;
  assign drain_flush = state == MBIST_DRAIN;
  assign clear = clear_q;
  assign mbist_mode = mode_q;
  assign bist_start = start_q;
  assign status_fail_map = fail_map;

  // status flags leave from registers, since the TAP synchronizes them into tck
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_done <= 1'b0;
      status_fail <= 1'b0;
      status_active <= 1'b0;
    end else begin
      status_done <= state == MBIST_DONE;
      status_fail <= fail_map != '0;
      status_active <= state == MBIST_DRAIN || state == MBIST_TEST || state == MBIST_CLEAR;
    end
  end

endmodule
