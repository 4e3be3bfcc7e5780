// The compare engine takes one job, both beats of a read, every two cycles. A
// job reads its context store row in its first cycle, which may be the one in
// which beat 0 is still in the buffer's input register, and the beats in the
// next two. For a bucket we recompute the signature from the key and pick the
// next read (the untried candidate's record, the first link, or a final miss
// or hop-limit error), and for a record we compare the full key. A hit goes
// straight to the result sender when it is free and otherwise parks its result
// word in the context store, a mismatch restarts the walk from the first
// bucket, and every job frees its buffer pair.
module lse_compare_engine
  import lse_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  mbist_mode,
  input  logic [HOP_BITS-1:0]   hop_limit,

  // job sources
  input  logic                  arrival_valid,
  input  logic                  arrival_second,
  input  logic [4:0]            arrival_pair,
  input  logic [CTX_BITS-1:0]   arrival_ctx,
  input  logic                  head_valid,
  input  logic [4:0]            head_pair,
  input  logic [CTX_BITS-1:0]   head_ctx,
  output logic                  start_arrival,
  output logic                  early_job,
  output logic                  start_head,

  // start hold-off
  input  logic                  write_in_four,

  // context store
  output logic                  store_ren,
  output logic [CTX_BITS-1:0]   store_raddr,
  output logic                  store_claim,
  input  logic [KEY_BITS-1:0]   store_key,
  input  logic [LINE_BITS-1:0]  store_first_line,

  // result word write, behind key intake
  input  logic                  key_pending,
  output logic                  word_wen,
  output logic [CTX_BITS-1:0]   word_waddr,
  output logic [95:0]           word_wdata,
  output logic                  word_held,

  // response buffer
  output logic                  buffer_ren,
  output logic [5:0]            buffer_raddr,
  input  logic [255:0]          buffer_rdata,
  output logic                  buffer_release,
  output logic [4:0]            buffer_release_pair,

  // context state read
  output logic [CTX_BITS-1:0]   walk_ctx,
  input  logic [HOP_BITS-1:0]   walk_hop,
  input  logic [6:0]            walk_tried,
  input  logic [6:0]            walk_skip,
  input  logic                  walk_record,
  input  logic [SEQ_BITS-1:0]   walk_seq,

  // context state update
  output logic                  update_valid,
  output logic [CTX_BITS-1:0]   update_ctx,
  output logic                  update_request,
  output logic [LINE_BITS-1:0]  update_line,
  output logic [HOP_BITS-1:0]   update_hop,
  output logic [6:0]            update_tried,
  output logic [6:0]            update_skip,
  output logic                  update_record,

  output logic                  restart_pulse,

  // hit sent without parking
  input  logic                  direct_room,
  output logic                  hit_deciding,
  output logic                  direct_valid,
  output logic [CTX_BITS-1:0]   direct_ctx,
  output logic [SEQ_BITS-1:0]   direct_seq,
  output logic [RESULT_BITS-1:0] direct_result,
  output logic [CIDX_BITS-1:0]  direct_cidx
);

  logic [HOP_BITS-1:0] hop_limit_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hop_limit_q <= '0;
    end else begin
      hop_limit_q <= hop_limit;
    end
  end

  // job start
  logic                can_start;
  logic [4:0]          start_pair;
  logic                job_valid;
  logic                job_early;
  logic                job_live;
  logic [CTX_BITS-1:0] job_ctx;
  logic [4:0]          job_pair;
  logic [4:0]          job_pair_read;
  logic                hold_room;

  assign can_start = ~job_valid & ~write_in_four & hold_room & ~mbist_mode;
  assign start_head = can_start & head_valid;
  assign start_arrival = can_start & ~head_valid & arrival_valid;
  assign start_pair = start_head ? head_pair : arrival_pair;
  assign store_ren = start_head | start_arrival;
  assign store_raddr = start_head ? head_ctx : arrival_ctx;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_valid <= 1'b0;
    end else begin
      job_valid <= store_ren;
    end
  end

  always_ff @(posedge clk) begin
    job_ctx <= store_raddr;
    job_pair <= start_pair;
    job_early <= ~start_head & ~arrival_second;
  end

  // A job started on beat 0 goes on only if beat 1 follows at once, which is
  // then its own (the controller sends nothing between the two). Otherwise it
  // is dropped here, and the pair waits for its beat 1 like any other.
  assign job_live = job_valid & (~job_early | (arrival_valid & arrival_second));
  assign job_pair_read = job_early ? arrival_pair : job_pair;
  assign early_job = job_valid & job_early;

  // A record job needs the store's read data for two cycles, up to its key
  // compare, but a bucket job only for its hash, which frees a read cycle.
  assign store_claim = store_ren | (job_valid & walk_record);

  // cycle 1, store data and walk state
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]         store_hash;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                scan_valid;
  logic [CTX_BITS-1:0] scan_ctx;
  logic [4:0]          scan_pair;
  logic [SIG_BITS-1:0] scan_signature;
  logic [HOP_BITS-1:0] scan_hop;
  logic [6:0]          scan_tried;
  logic [6:0]          scan_skip;
  logic                scan_record;
  logic [SEQ_BITS-1:0] scan_seq;

  assign store_hash = key_hash(store_key);
  assign walk_ctx = job_ctx;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_valid <= 1'b0;
    end else begin
      scan_valid <= job_live;
    end
  end

  always_ff @(posedge clk) begin
    scan_ctx <= job_ctx;
    scan_pair <= job_pair_read;
    scan_signature <= store_hash[63:34];
    scan_hop <= walk_hop;
    scan_tried <= walk_tried;
    scan_skip <= walk_skip;
    scan_record <= walk_record;
    scan_seq <= walk_seq;
  end

  // beat 0 in cycle 1, beat 1 in cycle 2
  assign buffer_ren = job_valid | (scan_valid & ~scan_record);
  assign buffer_raddr = job_valid ? {job_pair_read, 1'b0} : {scan_pair, 1'b1};

  // cycle 2, beat 0 or record key
  logic [2:0]           first_count;
  logic                 first_found;
  logic [LINE_BITS-1:0] first_pointer;
  logic                 first_link_found;
  logic [LINE_BITS-1:0] first_link_pointer;
  logic                 key_match;

  lse_bucket_scan u_first_scan (
    .beat            (buffer_rdata),
    .signature       (scan_signature),
    .skip            (scan_skip),
    .candidate_count (first_count),
    .found           (first_found),
    .found_pointer   (first_pointer),
    .link_found      (first_link_found),
    .link_pointer    (first_link_pointer)
  );

  assign key_match = (buffer_rdata[KEY_BITS-1:0] == store_key);

  logic                 decide_valid;
  logic [CTX_BITS-1:0]  decide_ctx;
  logic [4:0]           decide_pair;
  logic                 decide_record;
  logic                 decide_match;
  logic [SIG_BITS-1:0]  decide_signature;
  logic [HOP_BITS-1:0]  decide_hop;
  logic [6:0]           decide_tried;
  logic [6:0]           decide_skip;
  logic                 decide_found;
  logic [LINE_BITS-1:0] decide_pointer;
  logic                 decide_link_found;
  logic [LINE_BITS-1:0] decide_link_pointer;
  logic [SEQ_BITS-1:0]  decide_seq;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decide_valid <= 1'b0;
    end else begin
      decide_valid <= scan_valid;
    end
  end

  // a record job carries the first-bucket line in the pointer register
  always_ff @(posedge clk) begin
    decide_ctx <= scan_ctx;
    decide_pair <= scan_pair;
    decide_record <= scan_record;
    decide_match <= key_match;
    decide_signature <= scan_signature;
    decide_hop <= scan_hop;
    decide_tried <= scan_tried;
    decide_skip <= scan_skip - 7'(first_count);
    decide_found <= first_found;
    decide_pointer <= scan_record ? store_first_line : first_pointer;
    decide_link_found <= first_link_found;
    decide_link_pointer <= first_link_pointer;
    decide_seq <= scan_seq;
  end

  // cycle 3, beat 1 and decision
  logic [2:0]           second_count;
  logic                 second_found;
  logic [LINE_BITS-1:0] second_pointer;
  logic                 second_link_found;
  logic [LINE_BITS-1:0] second_link_pointer;
  logic                 link_any;
  logic [LINE_BITS-1:0] link_pointer;
  logic                 hop_exhausted;
  logic                 hit;
  logic                 restart;

  lse_bucket_scan u_second_scan (
    .beat            (buffer_rdata),
    .signature       (decide_signature),
    .skip            (decide_skip),
    .candidate_count (second_count),
    .found           (second_found),
    .found_pointer   (second_pointer),
    .link_found      (second_link_found),
    .link_pointer    (second_link_pointer)
  );

  assign link_any = decide_link_found | second_link_found;
  assign link_pointer = decide_link_found ? decide_link_pointer : second_link_pointer;
  assign hop_exhausted = (decide_hop >= hop_limit_q);
  assign hit = decide_record & decide_match;
  assign restart = decide_record & ~decide_match;

  // A hit that the result sender can take now leaves the context free, with
  // no update, and the result comes from the record beat still on the buffer's
  // read data.
  assign hit_deciding = decide_valid & hit;
  assign direct_valid = hit_deciding & direct_room;
  assign direct_ctx = decide_ctx;
  assign direct_seq = decide_seq;
  assign direct_result = buffer_rdata[160 +: RESULT_BITS];
  assign direct_cidx = buffer_rdata[222 +: CIDX_BITS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
      restart_pulse <= 1'b0;
    end else begin
      update_valid <= decide_valid & ~direct_valid;
      restart_pulse <= decide_valid & restart;
    end
  end

  // Results keep their outcome in line bits 31:30, where the result sender
  // finds it.
  always_ff @(posedge clk) begin
    update_ctx <= decide_ctx;
    update_tried <= decide_tried;
    update_hop <= decide_hop;
    update_skip <= decide_skip - 7'(second_count);
    if (decide_record) begin
      update_request <= restart;
      update_record <= 1'b0;
      if (restart) begin
        update_line <= decide_pointer;
        update_hop <= '0;
        update_tried <= decide_tried + 7'd1;
        update_skip <= decide_tried + 7'd1;
      end else begin
        update_line <= {OUTCOME_HIT, 30'b0};
      end
    end else if (decide_found) begin
      update_request <= 1'b1;
      update_record <= 1'b1;
      update_line <= decide_pointer;
    end else if (second_found) begin
      update_request <= 1'b1;
      update_record <= 1'b1;
      update_line <= second_pointer;
    end else if (!link_any) begin
      update_request <= 1'b0;
      update_record <= 1'b0;
      update_line <= {OUTCOME_MISS, 30'b0};
    end else if (hop_exhausted) begin
      update_request <= 1'b0;
      update_record <= 1'b0;
      update_line <= {OUTCOME_HOP_ERROR, 30'b0};
    end else begin
      update_request <= 1'b1;
      update_record <= 1'b0;
      update_line <= link_pointer;
      update_hop <= decide_hop + 4'd1;
    end
  end

  // Every job frees its pair here. A record job reads no second beat, so the
  // record's first beat is still on the buffer's read data and a hit takes its
  // result from there.
  assign buffer_release = decide_valid;
  assign buffer_release_pair = decide_pair;

  // result word hold
  // Key intake cannot be stalled (dispatch runs on credits, without a ready),
  // so it always wins the store's write port and a hit's word waits here for
  // a cycle with no key in the intake register. A job starts only if every hit
  // still to come fits, and one job is always past its start when the next
  // starts, so two entries keep the full rate. Refused jobs wait in the buffer
  // until dispatch pauses, which never waits on the memory, request, result or
  // counter channels, so neither does a buffer slot.
  localparam int ENTRY_BITS = CTX_BITS + RESULT_BITS + CIDX_BITS;

  logic                  hit_enter;
  logic [ENTRY_BITS-1:0] hit_entry;
  logic                  hit_coming;
  logic                  hold_drain;
  logic [1:0]            hold_valid;
  logic [1:0]            hold_shifted;
  logic [1:0]            hold_next;
  logic                  load_first;
  logic                  load_second;
  logic [ENTRY_BITS-1:0] hold_first;
  logic [ENTRY_BITS-1:0] hold_second;

  assign hit_enter = decide_valid & hit & ~direct_valid;
  assign hit_entry = {decide_ctx, buffer_rdata[160 +: RESULT_BITS], buffer_rdata[222 +: CIDX_BITS]};
  assign hit_coming = (scan_valid & scan_record) | hit_enter;
  assign hold_drain = hold_valid[0] & ~key_pending & ~mbist_mode;

  // room for the hits to come, with or without a drain this cycle
  assign hold_room = ~hold_valid[0]
                   | (~hold_valid[1] & ~(hit_coming & key_pending))
                   | (~hit_coming & ~key_pending);

  always_comb begin
    hold_shifted = hold_drain ? {1'b0, hold_valid[1]} : hold_valid;
    hold_next = hold_shifted;
    load_first = 1'b0;
    load_second = 1'b0;
    if (hit_enter) begin
      if (!hold_shifted[0]) begin
        hold_next[0] = 1'b1;
        load_first = 1'b1;
      end else begin
        hold_next[1] = 1'b1;
        load_second = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= '0;
    end else begin
      hold_valid <= hold_next;
    end
  end

  always_ff @(posedge clk) begin
    if (hold_drain & hold_valid[1]) begin
      hold_first <= hold_second;
    end else if (load_first) begin
      hold_first <= hit_entry;
    end
    if (load_second) begin
      hold_second <= hit_entry;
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

  hold_no_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(hit_enter && hold_shifted[1]));
`endif

  assign word_wen = hold_drain;
  assign word_waddr = hold_first[ENTRY_BITS-1 -: CTX_BITS];
  assign word_wdata = {OUTCOME_HIT, hold_first[RESULT_BITS + CIDX_BITS - 1:0]};
  assign word_held = hold_valid[0];

endmodule
