// The result sender takes one finished context from the access engine and
// registers its result at the port. A hit's result word waits in the context
// store, and we read it in a cycle that the compare engine leaves free, once
// the compare engine holds no result word still to be written. A result
// credit is taken when the context is picked. A hit that the compare engine
// decides while we hold nothing comes straight from it instead, and in that
// cycle the access engine picks no result.
module lse_result_sender
  import lse_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // from the access engine
  input  logic                   pick_result,
  input  logic                   handoff_valid,
  input  logic [CTX_BITS-1:0]    handoff_ctx,
  input  logic [SEQ_BITS-1:0]    handoff_seq,
  input  logic [1:0]             handoff_outcome,
  output logic                   result_room,

  // hit from the compare engine
  input  logic                   hit_deciding,
  input  logic                   direct_valid,
  input  logic [CTX_BITS-1:0]    direct_ctx,
  input  logic [SEQ_BITS-1:0]    direct_seq,
  input  logic [RESULT_BITS-1:0] direct_result,
  input  logic [CIDX_BITS-1:0]   direct_cidx,
  output logic                   direct_room,

  // context store
  input  logic                   store_claim,
  input  logic                   word_held,
  output logic                   store_ren,
  output logic [CTX_BITS-1:0]    store_raddr,
  input  logic [95:0]            store_word,

  // context release
  output logic                   free_valid,
  output logic [CTX_BITS-1:0]    free_ctx,
  output logic                   ctx_free,

  // result port
  output logic                   pres_valid,
  output logic [SEQ_BITS-1:0]    pres_seq,
  output logic [1:0]             pres_outcome,
  output logic [RESULT_BITS-1:0] pres_result,
  output logic [CIDX_BITS-1:0]   pres_cidx,
  input  logic                   pres_credit
);

  logic                credit_return;
  logic [2:0]          credits;
  logic                held_valid;
  logic [CTX_BITS-1:0] held_ctx;
  logic [SEQ_BITS-1:0] held_seq;
  logic [1:0]          held_outcome;
  logic                held_read;
  logic                held_hit;
  logic                read_wanted;
  logic                complete;

  // result credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
      credits <= 3'(PRES_CREDITS);
    end else begin
      credit_return <= pres_credit;
      credits <= credits + {2'b0, credit_return} - {2'b0, pick_result} - {2'b0, direct_valid};
    end
  end

  assign direct_room = (credits != 3'd0) & ~held_valid;
  assign result_room = direct_room & ~hit_deciding;

  // A word still in the compare engine's hold may be ours, so we wait for the
  // hold to empty before reading. The row is read already in the hand-off
  // cycle, before the outcome is known, and a miss or hop-limit error then
  // ignores it. A hit that could not read there reads while held.
  assign held_hit = (held_outcome == OUTCOME_HIT);
  assign read_wanted = handoff_valid | (held_valid & held_hit & ~held_read);
  assign store_ren = read_wanted & ~store_claim & ~word_held;
  assign store_raddr = handoff_valid ? handoff_ctx : held_ctx;
  assign complete = held_valid & (~held_hit | held_read);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_read <= 1'b0;
      held_outcome <= OUTCOME_MISS;
      held_seq <= '0;
    end else begin
      if (handoff_valid) begin
        held_valid <= 1'b1;
        held_read <= store_ren;
        held_outcome <= handoff_outcome;
        held_seq <= handoff_seq;
      end else if (complete) begin
        held_valid <= 1'b0;
        held_read <= 1'b0;
      end else if (store_ren) begin
        held_read <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (handoff_valid) begin
      held_ctx <= handoff_ctx;
    end
  end

  // release
  assign free_valid = complete | direct_valid;
  assign free_ctx = complete ? held_ctx : direct_ctx;

  // The result fields load only with a result, since the store's read data
  // changes with every compare job.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pres_valid <= 1'b0;
      pres_seq <= '0;
      pres_outcome <= OUTCOME_MISS;
    end else begin
      pres_valid <= complete | direct_valid;
      if (complete) begin
        pres_seq <= held_seq;
        pres_outcome <= held_hit ? store_word[95:94] : held_outcome;
      end else if (direct_valid) begin
        pres_seq <= direct_seq;
        pres_outcome <= OUTCOME_HIT;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (complete) begin
      pres_result <= held_hit ? store_word[CIDX_BITS +: RESULT_BITS] : '0;
      pres_cidx <= held_hit ? store_word[CIDX_BITS-1:0] : '0;
    end else if (direct_valid) begin
      pres_result <= direct_result;
      pres_cidx <= direct_cidx;
    end
  end

  // every result frees its context
  assign ctx_free = pres_valid;

endmodule
