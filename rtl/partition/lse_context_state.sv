// Per-context flops hold the sequence number, the walk state (line, hop,
// tried, skip, record) and the busy, ready and result flags. The sequence
// number and the walk state are clock-gated per context, so their flops load a
// shared write bus without an enable mux. The address engine and the compare
// engine share the walk state's one write port and never use it together.
module lse_context_state
  import lse_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_enable,

  // allocation by key intake
  input  logic                    alloc_valid,
  input  logic [NUM_CONTEXTS-1:0] alloc_onehot,
  input  logic [SEQ_BITS-1:0]     alloc_seq,

  // first-bucket line from the address engine
  input  logic                    first_valid,
  input  logic [CTX_BITS-1:0]     first_ctx,
  input  logic [LINE_BITS-1:0]    first_line,

  // walk update from the compare engine
  input  logic                    update_valid,
  input  logic [CTX_BITS-1:0]     update_ctx,
  input  logic                    update_request,
  input  logic [LINE_BITS-1:0]    update_line,
  input  logic [HOP_BITS-1:0]     update_hop,
  input  logic [6:0]              update_tried,
  input  logic [6:0]              update_skip,
  input  logic                    update_record,

  // access engine pick
  input  logic                    pick_valid,
  input  logic [NUM_CONTEXTS-1:0] pick_onehot,
  input  logic                    pick_result,

  // context freed by the result sender
  input  logic                    free_valid,
  input  logic [CTX_BITS-1:0]     free_ctx,

  // flags
  output logic [NUM_CONTEXTS-1:0] busy,
  output logic [NUM_CONTEXTS-1:0] ready,
  output logic [NUM_CONTEXTS-1:0] result,
  output logic [NUM_CONTEXTS-1:0] set_ready,
  output logic [NUM_CONTEXTS-1:0] set_result,

  // compare engine read
  input  logic [CTX_BITS-1:0]     walk_ctx,
  output logic [HOP_BITS-1:0]     walk_hop,
  output logic [6:0]              walk_tried,
  output logic [6:0]              walk_skip,
  output logic                    walk_record,
  output logic [SEQ_BITS-1:0]     walk_seq,

  // access engine read
  input  logic [CTX_BITS-1:0]     form_ctx,
  output logic [LINE_BITS-1:0]    form_line,
  output logic [SEQ_BITS-1:0]     form_seq
);

  localparam int STATE_BITS = HOP_BITS + 7 + 7 + 1;

  logic                       write_valid;
  logic [CTX_BITS-1:0]        write_ctx;
  logic                       write_request;
  logic [LINE_BITS-1:0]       write_line;
  logic [STATE_BITS-1:0]      write_state;
  logic [NUM_CONTEXTS-1:0]    write_row;
  logic [NUM_CONTEXTS-1:0]    free_row;
  logic [LINE_BITS-1:0]       line_q [NUM_CONTEXTS];
  logic [STATE_BITS-1:0]      state_q [NUM_CONTEXTS];
  logic [SEQ_BITS-1:0]        seq_q [NUM_CONTEXTS];
  logic [STATE_BITS-1:0]      walk_read;
  logic [NUM_CONTEXTS-1:0]    walk_select;
  logic [NUM_CONTEXTS-1:0]    form_select;

  // walk write port
  assign write_valid = first_valid | update_valid;
  assign write_ctx = first_valid ? first_ctx : update_ctx;
  assign write_request = first_valid | update_request;
  assign write_line = first_valid ? first_line : update_line;
  assign write_state = first_valid ? '0 : {update_record, update_skip, update_tried, update_hop};

  always_comb begin
    for (int i = 0; i < NUM_CONTEXTS; i++) begin
      write_row[i] = write_valid & (write_ctx == CTX_BITS'(i));
      free_row[i] = free_valid & (free_ctx == CTX_BITS'(i));
    end
  end

  assign set_ready = write_request ? write_row : '0;
  assign set_result = write_request ? '0 : write_row;

  // gated rows
  for (genvar i = 0; i < NUM_CONTEXTS; i++) begin : g_row
    logic                  walk_clk;
    logic                  seq_clk;
    logic [LINE_BITS-1:0]  line_stored;
    logic [STATE_BITS-1:0] state_stored;
    logic [SEQ_BITS-1:0]   seq_stored;

    lse_clock_gate u_walk_gate (
      .clk         (clk),
      .enable      (write_row[i]),
      .test_enable (test_enable),
      .gated_clk   (walk_clk)
    );

    lse_clock_gate u_seq_gate (
      .clk         (clk),
      .enable      (alloc_valid & alloc_onehot[i]),
      .test_enable (test_enable),
      .gated_clk   (seq_clk)
    );

    always_ff @(posedge walk_clk) begin
      line_stored <= write_line;
      state_stored <= write_state;
    end

    always_ff @(posedge seq_clk) begin
      seq_stored <= alloc_seq;
    end

    assign line_q[i] = line_stored;
    assign state_q[i] = state_stored;
    assign seq_q[i] = seq_stored;
  end

  // flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= '0;
      ready <= '0;
      result <= '0;
    end else begin
      busy <= (busy | (alloc_valid ? alloc_onehot : '0)) & ~free_row;
      ready <= (ready | set_ready) & ~((pick_valid & ~pick_result) ? pick_onehot : '0);
      result <= (result | set_result) & ~((pick_valid & pick_result) ? pick_onehot : '0);
    end
  end

  // Read ports: a decoded select and an AND-OR tree per bit, which is
  // shallower and smaller than a tree of two-input muxes.
  always_comb begin
    walk_read = '0;
    walk_seq = '0;
    form_line = '0;
    form_seq = '0;
    for (int i = 0; i < NUM_CONTEXTS; i++) begin
      walk_select[i] = (walk_ctx == CTX_BITS'(i));
      form_select[i] = (form_ctx == CTX_BITS'(i));
      walk_read = walk_read | (walk_select[i] ? state_q[i] : '0);
      walk_seq = walk_seq | (walk_select[i] ? seq_q[i] : '0);
      form_line = form_line | (form_select[i] ? line_q[i] : '0);
      form_seq = form_seq | (form_select[i] ? seq_q[i] : '0);
    end
  end

`ifndef SYNTHESIS
  // Registers power up random, and so does the reset stage ahead of this
  // block, so the checks wait until a reset has been seen.
  /* verilator lint_off PROCASSINIT */
  logic reset_seen = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
  end

  // The compare engine holds off a job whose update would meet a first-bucket write.
  write_port_single: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(first_valid && update_valid));
`endif

  assign walk_hop = walk_read[HOP_BITS-1:0];
  assign walk_tried = walk_read[HOP_BITS +: 7];
  assign walk_skip = walk_read[HOP_BITS + 7 +: 7];
  assign walk_record = walk_read[STATE_BITS-1];

endmodule
