// The access engine picks, round-robin, one context per cycle that has a read
// ready and a request credit, or a result pending and room in the result
// sender. A context that a walk update makes ready, or finishes, in this cycle
// already takes part, which saves a cycle on the dependent request and on the
// result. The next cycle reads the context's line and registers the request,
// or hands the result on.
module lse_access_engine
  import lse_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // context flags
  input  logic [NUM_CONTEXTS-1:0] ready,
  input  logic [NUM_CONTEXTS-1:0] set_ready,
  input  logic [NUM_CONTEXTS-1:0] result,
  input  logic [NUM_CONTEXTS-1:0] set_result,
  input  logic                    result_room,

  // pick to context state
  output logic                    pick_valid,
  output logic [NUM_CONTEXTS-1:0] pick_onehot,
  output logic                    pick_result,

  // context read
  output logic [CTX_BITS-1:0]     form_ctx,
  input  logic [LINE_BITS-1:0]    form_line,
  input  logic [SEQ_BITS-1:0]     form_seq,

  // bank selection
  input  logic [4:0]              bank_shift,
  input  logic [BANK_BITS-1:0]    bank_mask,

  // request port
  output logic                    preq_valid,
  output logic [7:0]              preq_ctx,
  output logic [LINE_BITS-1:0]    preq_line,
  output logic [BANK_BITS-1:0]    preq_bank,
  input  logic                    preq_credit,

  // result hand-off
  output logic                    handoff_valid,
  output logic [CTX_BITS-1:0]     handoff_ctx,
  output logic [SEQ_BITS-1:0]     handoff_seq,
  output logic [1:0]              handoff_outcome
);

  logic                    credit_return;
  logic [2:0]              credits;
  logic                    request_ok;
  logic                    result_ok;
  logic [NUM_CONTEXTS-1:0] candidates;
  logic [NUM_CONTEXTS-1:0] result_candidates;
  logic [CTX_BITS-1:0]     pick_index;
  logic                    form_valid;
  logic                    form_result;
  logic [BANK_BITS-1:0]    bank_selected;
  logic [CTX_BITS-1:0]     request_ctx;

  // request credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
      credits <= 3'(PREQ_CREDITS);
    end else begin
      credit_return <= preq_credit;
      credits <= credits + {2'b0, credit_return} - {2'b0, pick_valid & ~pick_result};
    end
  end

  // pick
  assign request_ok = (credits != 3'd0);
  assign result_ok = result_room & ~(form_valid & form_result);
  assign result_candidates = result_ok ? (result | set_result) : '0;
  assign candidates = (request_ok ? (ready | set_ready) : '0) | result_candidates;

  lse_rr_picker #(
    .WIDTH (NUM_CONTEXTS)
  ) u_pick (
    .request    (candidates),
    .tag        (result_candidates),
    .last       (form_ctx),
    .valid      (pick_valid),
    .index      (pick_index),
    .onehot     (pick_onehot),
    .picked_tag (pick_result)
  );

  // The form stage's context is also the round-robin pointer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      form_valid <= 1'b0;
      form_result <= 1'b0;
      form_ctx <= {CTX_BITS{1'b1}};
    end else begin
      form_valid <= pick_valid;
      form_result <= pick_result;
      if (pick_valid) begin
        form_ctx <= pick_index;
      end
    end
  end

  // request form
  assign bank_selected = BANK_BITS'(form_line >> bank_shift) & bank_mask;

  // The request fields load only with a request, so the port stays quiet
  // between requests and never shows the line of an unused context.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      preq_valid <= 1'b0;
      request_ctx <= '0;
      preq_bank <= '0;
    end else begin
      preq_valid <= form_valid & ~form_result;
      if (form_valid & ~form_result) begin
        request_ctx <= form_ctx;
        preq_bank <= bank_selected;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (form_valid & ~form_result) begin
      preq_line <= form_line;
    end
  end

  assign preq_ctx = 8'(request_ctx);

  // result hand-off, with the outcome kept in the line field
  assign handoff_valid = form_valid & form_result;
  assign handoff_ctx = form_ctx;
  assign handoff_seq = form_seq;
  assign handoff_outcome = form_line[LINE_BITS-1 -: 2];

endmodule
