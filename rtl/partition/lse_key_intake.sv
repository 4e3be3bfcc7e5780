// Key intake registers a dispatched key, gives it the lowest free context,
// writes key bits 127:0 to the context store and hashes the key for the
// address engine. The top holds a credit per context, so a free context always
// exists when a key arrives.
module lse_key_intake
  import lse_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // dispatch port
  input  logic                    disp_valid,
  input  logic [SEQ_BITS-1:0]     disp_seq,
  input  logic [KEY_BITS-1:0]     disp_key,

  // context allocation
  input  logic [NUM_CONTEXTS-1:0] busy,
  output logic                    alloc_valid,
  output logic [NUM_CONTEXTS-1:0] alloc_onehot,
  output logic [SEQ_BITS-1:0]     alloc_seq,

  // context store, key bits 127:0
  output logic                    store_wen,
  output logic [CTX_BITS-1:0]     store_waddr,
  output logic [127:0]            store_wdata,
  output logic                    key_pending,

  // to the address engine
  output logic                    hash_valid,
  output logic [CTX_BITS-1:0]     hash_ctx,
  output logic [31:0]             hash_low,
  output logic [31:0]             hash_key_high,
  output logic                    intake_busy
);

  logic                  key_valid_q;
  logic [SEQ_BITS-1:0]   key_seq_q;
  logic [KEY_BITS-1:0]   key_q;
  logic                  free_any;
  logic [CTX_BITS-1:0]   free_index;
  logic [NUM_CONTEXTS-1:0] free_onehot;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]           key_hash_value;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                  unused_tag;

  // input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_valid_q <= 1'b0;
    end else begin
      key_valid_q <= disp_valid;
    end
  end

  always_ff @(posedge clk) begin
    key_seq_q <= disp_seq;
    key_q <= disp_key;
  end

  // lowest free context
  lse_rr_picker #(
    .WIDTH (NUM_CONTEXTS)
  ) u_free_pick (
    .request    (~busy),
    .tag        ('0),
    .last       ({CTX_BITS{1'b1}}),
    .valid      (free_any),
    .index      (free_index),
    .onehot     (free_onehot),
    .picked_tag (unused_tag)
  );

  assign alloc_valid = key_valid_q & free_any;
  assign alloc_onehot = free_onehot;
  assign alloc_seq = key_seq_q;

  // key bits 127:0 into the store
  assign store_wen = alloc_valid;
  assign store_waddr = free_index;
  assign store_wdata = key_q[127:0];

  // The store's write port is ours whenever a key sits in the input register.
  assign key_pending = key_valid_q;

  // bucket hash, the signature is recomputed later from the store
  assign key_hash_value = key_hash(key_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hash_valid <= 1'b0;
    end else begin
      hash_valid <= alloc_valid;
    end
  end

  always_ff @(posedge clk) begin
    hash_ctx <= free_index;
    hash_low <= key_hash_value[31:0];
    hash_key_high <= key_q[159:128];
  end

  // The dispatch pin is counted too, so the top sees a key the cycle after it sends one
  assign intake_busy = disp_valid | key_valid_q;

endmodule
