// A lookup partition walks the chains of the keys dispatched to it, one context
// per key. Key intake and the address engine turn a key into its first-bucket
// line, the access engine issues the reads of ready contexts round-robin, and
// the compare engine checks the returned beats and picks the next read or the
// result. The partition also holds one stage of the pass-through bus and the
// memory test of its seven macros.
module lse_partition
  import lse_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   eng_clear,
  input  logic                   test_mode,
  input  logic                   scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]            scan_in,
  output logic [11:0]            scan_out,
  input  logic [1:0]             part_id,
  /* verilator lint_on UNUSEDSIGNAL */

  // dispatch
  input  logic                   disp_valid,
  input  logic [SEQ_BITS-1:0]    disp_seq,
  input  logic [KEY_BITS-1:0]    disp_key,
  output logic                   ctx_free,

  // table configuration
  input  logic                   tbl_load,
  input  logic [LINE_BITS-1:0]   tbl_base,
  input  logic [31:0]            tbl_size,
  input  logic [4:0]             bank_shift,
  input  logic [BANK_BITS-1:0]   bank_mask,
  input  logic [HOP_BITS-1:0]    hop_limit,
  output logic                   addr_idle,
  output logic                   tbl_ready,

  // read requests
  output logic                   preq_valid,
  output logic [7:0]             preq_ctx,
  output logic [LINE_BITS-1:0]   preq_line,
  output logic [BANK_BITS-1:0]   preq_bank,
  input  logic                   preq_credit,

  // response beats
  input  logic                   prsp_valid,
  input  logic                   prsp_beat,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]             prsp_ctx,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [255:0]           prsp_data,
  output logic [1:0]             rbuf_release,

  // results
  output logic                   pres_valid,
  output logic [SEQ_BITS-1:0]    pres_seq,
  output logic [1:0]             pres_outcome,
  output logic [RESULT_BITS-1:0] pres_result,
  output logic [CIDX_BITS-1:0]   pres_cidx,
  input  logic                   pres_credit,
  output logic                   restart_pulse,

  // memory test
  input  logic                   mbist_mode,
  input  logic                   mbist_start,
  output logic                   mbist_done,
  output logic [6:0]             mbist_fail,

  // pass-through bus
  input  logic [255:0]           tm_in_data,
  input  logic [15:0]            tm_in_ctrl,
  output logic [255:0]           tm_out_data,
  output logic [15:0]            tm_out_ctrl
);

  // engine reset: rst_n, or the clear after a memory test
  logic clear_q;
  logic engine_rst_n;
  logic mbist_mode_q;
  logic test_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_q <= 1'b0;
      mbist_mode_q <= 1'b0;
    end else begin
      clear_q <= eng_clear;
      mbist_mode_q <= mbist_mode;
    end
  end

  assign engine_rst_n = rst_n & ~clear_q;
  assign test_enable = test_mode & scan_en;

  // scan chains are stitched by the flow
  assign scan_out = '0;

  // key intake
  logic                    alloc_valid;
  logic [NUM_CONTEXTS-1:0] alloc_onehot;
  logic [SEQ_BITS-1:0]     alloc_seq;
  logic                    key_wen;
  logic [CTX_BITS-1:0]     key_waddr;
  logic [127:0]            key_wdata;
  logic                    key_pending;
  logic                    hash_valid;
  logic [CTX_BITS-1:0]     hash_ctx;
  logic [31:0]             hash_low;
  logic [31:0]             hash_key_high;
  logic                    intake_busy;
  logic [NUM_CONTEXTS-1:0] busy;

  lse_key_intake u_intake (
    .clk           (clk),
    .rst_n         (engine_rst_n),
    .disp_valid    (disp_valid),
    .disp_seq      (disp_seq),
    .disp_key      (disp_key),
    .busy          (busy),
    .alloc_valid   (alloc_valid),
    .alloc_onehot  (alloc_onehot),
    .alloc_seq     (alloc_seq),
    .store_wen     (key_wen),
    .store_waddr   (key_waddr),
    .store_wdata   (key_wdata),
    .key_pending   (key_pending),
    .hash_valid    (hash_valid),
    .hash_ctx      (hash_ctx),
    .hash_low      (hash_low),
    .hash_key_high (hash_key_high),
    .intake_busy   (intake_busy)
  );

  // address engine
  logic                   line_valid;
  logic [CTX_BITS-1:0]    line_ctx;
  logic [LINE_BITS-1:0]   line_address;
  logic [31:0]            line_key_high;
  logic                   write_in_four;
  logic [4:0]             config_bank_shift;
  logic [BANK_BITS-1:0]   config_bank_mask;

  lse_address_engine u_address (
    .clk               (clk),
    .rst_n             (engine_rst_n),
    .tbl_load          (tbl_load),
    .tbl_base          (tbl_base),
    .tbl_size          (tbl_size),
    .bank_shift        (bank_shift),
    .bank_mask         (bank_mask),
    .tbl_ready         (tbl_ready),
    .config_bank_shift (config_bank_shift),
    .config_bank_mask  (config_bank_mask),
    .hash_valid        (hash_valid),
    .hash_ctx          (hash_ctx),
    .hash_low          (hash_low),
    .hash_key_high     (hash_key_high),
    .intake_busy       (intake_busy),
    .line_valid        (line_valid),
    .line_ctx          (line_ctx),
    .line_address      (line_address),
    .line_key_high     (line_key_high),
    .write_in_four     (write_in_four),
    .addr_idle         (addr_idle)
  );

  // context store
  logic                  store_ren;
  logic [CTX_BITS-1:0]   store_raddr;
  logic [KEY_BITS-1:0]   store_key;
  logic [LINE_BITS-1:0]  store_first_line;
  logic                  word_wen;
  logic [CTX_BITS-1:0]   word_waddr;
  logic [95:0]           word_wdata;
  logic                  word_ren;
  logic [CTX_BITS-1:0]   word_raddr;
  logic [95:0]           store_word;
  logic [191:0]          store_rdata;
  logic                  bist_store_ren;
  logic                  bist_store_wen;
  logic                  bist_buffer_ren;
  logic                  bist_buffer_wen;
  logic [6:0]            bist_address;
  logic [63:0]           bist_wdata;

  lse_context_store u_store (
    .clk           (clk),
    .test_enable   (test_enable),
    .mbist_mode    (mbist_mode_q),
    .key_wen       (key_wen),
    .key_waddr     (key_waddr),
    .key_wdata     (key_wdata),
    .word_wen      (word_wen),
    .word_waddr    (word_waddr),
    .word_wdata    (word_wdata),
    .line_wen      (line_valid),
    .line_waddr    (line_ctx),
    .line_key_high (line_key_high),
    .line_first    (line_address),
    .ren           (store_ren),
    .raddr         (store_raddr),
    .key           (store_key),
    .first_line    (store_first_line),
    .word_ren      (word_ren),
    .word_raddr    (word_raddr),
    .word          (store_word),
    .bist_ren      (bist_store_ren),
    .bist_raddr    (bist_address),
    .bist_wen      (bist_store_wen),
    .bist_waddr    (bist_address),
    .bist_wdata    (bist_wdata),
    .rdata         (store_rdata)
  );

`ifndef SYNTHESIS
  // Registers power up random, and so does the reset stage ahead of this
  // block, so the checks wait until a reset has been seen.
  /* verilator lint_off PROCASSINIT */
  logic reset_seen = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (!engine_rst_n)
      reset_seen <= 1'b1;
  end

  // The compare engine writes a result word only in a cycle with no key in the
  // intake register, and the result sender reads only when no job needs the port.
  store_write_single: assert property (@(posedge clk) disable iff (engine_rst_n !== 1'b1 || !reset_seen) !(key_wen && word_wen));
  store_read_single: assert property (@(posedge clk) disable iff (engine_rst_n !== 1'b1 || !reset_seen) !(store_ren && word_ren));
`endif

  // context state
  logic                    update_valid;
  logic [CTX_BITS-1:0]     update_ctx;
  logic                    update_request;
  logic [LINE_BITS-1:0]    update_line;
  logic [HOP_BITS-1:0]     update_hop;
  logic [6:0]              update_tried;
  logic [6:0]              update_skip;
  logic                    update_record;
  logic                    pick_valid;
  logic [NUM_CONTEXTS-1:0] pick_onehot;
  logic                    pick_result;
  logic                    free_valid;
  logic [CTX_BITS-1:0]     free_ctx;
  logic [NUM_CONTEXTS-1:0] ready;
  logic [NUM_CONTEXTS-1:0] result;
  logic [NUM_CONTEXTS-1:0] set_ready;
  logic [NUM_CONTEXTS-1:0] set_result;
  logic [CTX_BITS-1:0]     walk_ctx;
  logic [HOP_BITS-1:0]     walk_hop;
  logic [6:0]              walk_tried;
  logic [6:0]              walk_skip;
  logic                    walk_record;
  logic [SEQ_BITS-1:0]     walk_seq;
  logic [CTX_BITS-1:0]     form_ctx;
  logic [LINE_BITS-1:0]    form_line;
  logic [SEQ_BITS-1:0]     form_seq;

  lse_context_state u_state (
    .clk            (clk),
    .rst_n          (engine_rst_n),
    .test_enable    (test_enable),
    .alloc_valid    (alloc_valid),
    .alloc_onehot   (alloc_onehot),
    .alloc_seq      (alloc_seq),
    .first_valid    (line_valid),
    .first_ctx      (line_ctx),
    .first_line     (line_address),
    .update_valid   (update_valid),
    .update_ctx     (update_ctx),
    .update_request (update_request),
    .update_line    (update_line),
    .update_hop     (update_hop),
    .update_tried   (update_tried),
    .update_skip    (update_skip),
    .update_record  (update_record),
    .pick_valid     (pick_valid),
    .pick_onehot    (pick_onehot),
    .pick_result    (pick_result),
    .free_valid     (free_valid),
    .free_ctx       (free_ctx),
    .busy           (busy),
    .ready          (ready),
    .result         (result),
    .set_ready      (set_ready),
    .set_result     (set_result),
    .walk_ctx       (walk_ctx),
    .walk_hop       (walk_hop),
    .walk_tried     (walk_tried),
    .walk_skip      (walk_skip),
    .walk_record    (walk_record),
    .walk_seq       (walk_seq),
    .form_ctx       (form_ctx),
    .form_line      (form_line),
    .form_seq       (form_seq)
  );

  // access engine
  logic                 result_room;
  logic                 handoff_valid;
  logic [CTX_BITS-1:0]  handoff_ctx;
  logic [SEQ_BITS-1:0]  handoff_seq;
  logic [1:0]           handoff_outcome;

  lse_access_engine u_access (
    .clk             (clk),
    .rst_n           (engine_rst_n),
    .ready           (ready),
    .set_ready       (set_ready),
    .set_result      (set_result),
    .result          (result),
    .result_room     (result_room),
    .pick_valid      (pick_valid),
    .pick_onehot     (pick_onehot),
    .pick_result     (pick_result),
    .form_ctx        (form_ctx),
    .form_line       (form_line),
    .form_seq        (form_seq),
    .bank_shift      (config_bank_shift),
    .bank_mask       (config_bank_mask),
    .preq_valid      (preq_valid),
    .preq_ctx        (preq_ctx),
    .preq_line       (preq_line),
    .preq_bank       (preq_bank),
    .preq_credit     (preq_credit),
    .handoff_valid   (handoff_valid),
    .handoff_ctx     (handoff_ctx),
    .handoff_seq     (handoff_seq),
    .handoff_outcome (handoff_outcome)
  );

  // response buffer
  logic                 arrival_valid;
  logic                 arrival_second;
  logic                 early_job;
  logic [4:0]           arrival_pair;
  logic [CTX_BITS-1:0]  arrival_ctx;
  logic                 head_valid;
  logic [4:0]           head_pair;
  logic [CTX_BITS-1:0]  head_ctx;
  logic                 start_arrival;
  logic                 start_head;
  logic                 compare_ren;
  logic [5:0]           compare_raddr;
  logic [255:0]         buffer_rdata;
  logic                 compare_release;
  logic [4:0]           compare_release_pair;

  lse_response_buffer u_buffer (
    .clk                  (clk),
    .rst_n                (engine_rst_n),
    .test_enable          (test_enable),
    .mbist_mode           (mbist_mode_q),
    .prsp_valid           (prsp_valid),
    .prsp_beat            (prsp_beat),
    .prsp_ctx             (prsp_ctx[CTX_BITS-1:0]),
    .prsp_data            (prsp_data),
    .rbuf_release         (rbuf_release),
    .arrival_valid        (arrival_valid),
    .arrival_second       (arrival_second),
    .arrival_pair         (arrival_pair),
    .arrival_ctx          (arrival_ctx),
    .head_valid           (head_valid),
    .head_pair            (head_pair),
    .head_ctx             (head_ctx),
    .start_arrival        (start_arrival),
    .early_job            (early_job),
    .start_head           (start_head),
    .compare_ren          (compare_ren),
    .compare_raddr        (compare_raddr),
    .rdata                (buffer_rdata),
    .compare_release      (compare_release),
    .compare_release_pair (compare_release_pair),
    .bist_ren             (bist_buffer_ren),
    .bist_raddr           (bist_address[5:0]),
    .bist_wen             (bist_buffer_wen),
    .bist_waddr           (bist_address[5:0]),
    .bist_wdata           (bist_wdata)
  );

  // compare engine
  logic                   store_claim;
  logic                   word_held;
  logic                   direct_room;
  logic                   hit_deciding;
  logic                   direct_valid;
  logic [CTX_BITS-1:0]    direct_ctx;
  logic [SEQ_BITS-1:0]    direct_seq;
  logic [RESULT_BITS-1:0] direct_result;
  logic [CIDX_BITS-1:0]   direct_cidx;

  lse_compare_engine u_compare (
    .clk                 (clk),
    .rst_n               (engine_rst_n),
    .mbist_mode          (mbist_mode_q),
    .hop_limit           (hop_limit),
    .arrival_valid       (arrival_valid),
    .arrival_second      (arrival_second),
    .arrival_pair        (arrival_pair),
    .arrival_ctx         (arrival_ctx),
    .head_valid          (head_valid),
    .head_pair           (head_pair),
    .head_ctx            (head_ctx),
    .start_arrival       (start_arrival),
    .early_job           (early_job),
    .start_head          (start_head),
    .write_in_four       (write_in_four),
    .store_ren           (store_ren),
    .store_raddr         (store_raddr),
    .store_claim         (store_claim),
    .store_key           (store_key),
    .store_first_line    (store_first_line),
    .key_pending         (key_pending),
    .word_wen            (word_wen),
    .word_waddr          (word_waddr),
    .word_wdata          (word_wdata),
    .word_held           (word_held),
    .buffer_ren          (compare_ren),
    .buffer_raddr        (compare_raddr),
    .buffer_rdata        (buffer_rdata),
    .buffer_release      (compare_release),
    .buffer_release_pair (compare_release_pair),
    .walk_ctx            (walk_ctx),
    .walk_hop            (walk_hop),
    .walk_tried          (walk_tried),
    .walk_skip           (walk_skip),
    .walk_record         (walk_record),
    .walk_seq            (walk_seq),
    .update_valid        (update_valid),
    .update_ctx          (update_ctx),
    .update_request      (update_request),
    .update_line         (update_line),
    .update_hop          (update_hop),
    .update_tried        (update_tried),
    .update_skip         (update_skip),
    .update_record       (update_record),
    .restart_pulse       (restart_pulse),
    .direct_room         (direct_room),
    .hit_deciding        (hit_deciding),
    .direct_valid        (direct_valid),
    .direct_ctx          (direct_ctx),
    .direct_seq          (direct_seq),
    .direct_result       (direct_result),
    .direct_cidx         (direct_cidx)
  );

  // result sender
  lse_result_sender u_result (
    .clk                 (clk),
    .rst_n               (engine_rst_n),
    .pick_result         (pick_valid & pick_result),
    .handoff_valid       (handoff_valid),
    .handoff_ctx         (handoff_ctx),
    .handoff_seq         (handoff_seq),
    .handoff_outcome     (handoff_outcome),
    .result_room         (result_room),
    .hit_deciding        (hit_deciding),
    .direct_valid        (direct_valid),
    .direct_ctx          (direct_ctx),
    .direct_seq          (direct_seq),
    .direct_result       (direct_result),
    .direct_cidx         (direct_cidx),
    .direct_room         (direct_room),
    .store_claim         (store_claim),
    .word_held           (word_held),
    .store_ren           (word_ren),
    .store_raddr         (word_raddr),
    .store_word          (store_word),
    .free_valid          (free_valid),
    .free_ctx            (free_ctx),
    .ctx_free            (ctx_free),
    .pres_valid          (pres_valid),
    .pres_seq            (pres_seq),
    .pres_outcome        (pres_outcome),
    .pres_result         (pres_result),
    .pres_cidx           (pres_cidx),
    .pres_credit         (pres_credit)
  );

  // memory test
  lse_mbist_sequencer u_mbist (
    .clk          (clk),
    .rst_n        (engine_rst_n),
    .start        (mbist_start),
    .store_ren    (bist_store_ren),
    .store_wen    (bist_store_wen),
    .buffer_ren   (bist_buffer_ren),
    .buffer_wen   (bist_buffer_wen),
    .address      (bist_address),
    .wdata        (bist_wdata),
    .store_rdata  (store_rdata),
    .buffer_rdata (buffer_rdata),
    .done         (mbist_done),
    .fail         (mbist_fail)
  );

  // pass-through stage
  lse_passthrough u_passthrough (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_data  (tm_in_data),
    .in_ctrl  (tm_in_ctrl),
    .out_data (tm_out_data),
    .out_ctrl (tm_out_ctrl)
  );

endmodule
