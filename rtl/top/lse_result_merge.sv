// Each partition writes its results into a queue of PRES_CREDITS entries and
// gets a credit back when one leaves. One head a cycle is picked round-robin
// into the result register, which writes the reorder window. A hit is picked
// only while the counter unit's hit queue has room for its counter index.
module lse_result_merge
  import lse_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   test_enable,

  // partition results
  input  logic [NUM_PARTS-1:0]                   pres_valid,
  input  logic [NUM_PARTS-1:0][SEQ_BITS-1:0]     pres_seq,
  input  logic [NUM_PARTS-1:0][1:0]              pres_outcome,
  input  logic [NUM_PARTS-1:0][RESULT_BITS-1:0]  pres_result,
  input  logic [NUM_PARTS-1:0][CIDX_BITS-1:0]    pres_cidx,
  output logic [NUM_PARTS-1:0]                   pres_credit,

  // reorder window write
  output logic                                   result_valid,
  output logic [SEQ_BITS-1:0]                    result_seq,
  output logic [63:0]                            result_word,

  // counter unit
  input  logic                                   hit_ready,
  output logic                                   hit_valid,
  output logic [CIDX_BITS-1:0]                   hit_cidx,

  // status
  output logic                                   idle
);

  localparam int ENTRY_BITS = SEQ_BITS + 2 + RESULT_BITS + CIDX_BITS;

  logic [NUM_PARTS-1:0]                  head_valid;
  logic [NUM_PARTS-1:0]                  unused_full;
  logic [NUM_PARTS-1:0][ENTRY_BITS-1:0]  head;
  logic [NUM_PARTS-1:0]                  head_hit;
  logic [NUM_PARTS-1:0]                  eligible;
  logic [NUM_PARTS-1:0]                  upper;
  logic [NUM_PARTS-1:0]                  upper_eligible;
  logic [NUM_PARTS-1:0]                  candidates;
  logic [NUM_PARTS-1:0]                  grant;
  logic [NUM_PARTS-1:0]                  upper_next;
  logic                                  any_grant;
  logic [ENTRY_BITS-1:0]                 picked;
  logic [NUM_PARTS-1:0]                  credit_out;
  logic                                  valid_q;
  logic [SEQ_BITS-1:0]                   seq_q;
  logic [63:0]                           word_q;

  // result queues, entry {seq, outcome, result, counter index}
  for (genvar p = 0; p < NUM_PARTS; p++) begin : g_queue
    lse_queue #(
      .WIDTH (ENTRY_BITS),
      .DEPTH (PRES_CREDITS)
    ) u_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .test_enable (test_enable),
      .push      (pres_valid[p]),
      .push_data ({pres_seq[p], pres_outcome[p], pres_result[p], pres_cidx[p]}),
      .pop       (grant[p]),
      .not_empty (head_valid[p]),
      .full      (unused_full[p]),
      .head_data (head[p])
    );

    assign head_hit[p] = head[p][CIDX_BITS + RESULT_BITS +: 2] == OUTCOME_HIT;
    assign eligible[p] = head_valid[p] && (!head_hit[p] || hit_ready);
  end

  // round-robin pick
  assign upper_eligible = eligible & upper;
  assign candidates = upper_eligible != '0 ? upper_eligible : eligible;
  assign grant = candidates & (~candidates + 1'b1);
  assign any_grant = eligible != '0;

  assign upper_next = ~(grant | (grant - 1'b1));

  always_comb begin
    picked = '0;
    for (int p = 0; p < NUM_PARTS; p++) begin
      if (grant[p])
        picked = head[p];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upper <= '0;
      credit_out <= '0;
      valid_q <= 1'b0;
    end else begin
      if (any_grant)
        upper <= upper_next;
      credit_out <= grant;
      valid_q <= any_grant;
    end
  end

  // result register
  always_ff @(posedge clk) begin
    seq_q <= picked[ENTRY_BITS-1 -: SEQ_BITS];
    word_q <= picked[CIDX_BITS +: 64];
  end

  assign pres_credit = credit_out;
  assign result_valid = valid_q;
  assign result_seq = seq_q;
  assign result_word = word_q;
  assign hit_valid = any_grant && (grant & head_hit) != '0;
  assign hit_cidx = picked[CIDX_BITS-1:0];
  assign idle = head_valid == '0 && !valid_q;

endmodule
