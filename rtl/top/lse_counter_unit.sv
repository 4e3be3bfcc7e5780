// The counter unit merges hits into ADD requests in a 16-entry table of flops.
// A hit's counter index waits in a two-entry queue, is looked up in one cycle
// and added in the next. The lookup sees the table as the add in progress will
// leave it, so back-to-back hits on one index both count. Entries that saturate,
// age out or are flushed leave as evictions of their own through the add stage,
// and a new index that finds the table full replaces the oldest entry.
module lse_counter_unit
  import lse_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,

  // hits
  input  logic                  hit_valid,
  input  logic [CIDX_BITS-1:0]  hit_cidx,
  output logic                  hit_ready,

  // configuration
  input  logic [LINE_BITS-1:0]  counter_base,
  input  logic [7:0]            counter_age,
  input  logic [4:0]            bank_shift,
  input  logic [BANK_BITS-1:0]  bank_mask,
  input  logic                  flush,
  input  logic                  drain_flush,

  // counter adds
  output logic                  add_valid,
  output logic [LINE_BITS-1:0]  add_line,
  output logic [BANK_BITS-1:0]  add_bank,
  output logic [2:0]            add_word,
  output logic [15:0]           add_operand,
  input  logic                  add_grant,

  // status
  output logic                  flush_busy,
  output logic                  empty
);

  localparam int ENTRIES = 16;
  localparam logic [1:0] OP_INC = 2'd0;
  localparam logic [1:0] OP_ALLOC = 2'd1;
  localparam logic [1:0] OP_EVICT = 2'd2;

  // table
  logic [ENTRIES-1:0]                  valid;
  logic [ENTRIES-1:0]                  flushing;
  logic [ENTRIES-1:0][CIDX_BITS-1:0]   index;
  logic [ENTRIES-1:0][15:0]            count;
  logic [ENTRIES-1:0][7:0]             age;
  logic [15:0]                         count_next;
  logic [7:0]                          prescale;
  logic                                tick;
  logic [ENTRIES-1:0]                  saturated;
  logic [ENTRIES-1:0]                  almost_saturated;
  logic [ENTRIES-1:0]                  aged;
  logic [ENTRIES-1:0]                  evict_wanted;

  // hit queue and lookup stage
  logic                                queue_valid;
  logic                                queue_full;
  logic [CIDX_BITS-1:0]                queue_cidx;
  logic                                look_valid;
  logic                                look_load;
  logic                                look_clk;
  logic [CIDX_BITS-1:0]                look_cidx;
  logic                                same_as_pending;
  logic [ENTRIES-1:0]                  pending_alloc;
  logic [ENTRIES-1:0]                  pending_inc;
  logic [ENTRIES-1:0]                  pending_evict;
  logic [ENTRIES-1:0]                  valid_after;
  logic [ENTRIES-1:0]                  saturated_after;
  logic [ENTRIES-1:0]                  match;
  logic [ENTRIES-1:0]                  vacant;
  logic [ENTRIES-1:0]                  first_vacant;
  logic [3:0]                          match_slot;
  logic [3:0]                          vacant_slot;
  logic                                any_match;
  logic                                any_vacant;
  logic                                evict_in_stage;
  logic                                look_ok;
  logic                                look_turn;
  logic                                evict_ready;

  // victim order
  logic [ENTRIES-1:0][ENTRIES-1:0]     ahead;
  logic [ENTRIES-1:0][ENTRIES-1:0]     ahead_after;
  logic [ENTRIES-1:0]                  zero_age;
  logic [ENTRIES-1:0]                  high_age;
  logic [ENTRIES-1:0]                  alloc_in_stage;
  logic [ENTRIES-1:0]                  victim;
  logic [3:0]                          victim_slot;

  // add stage
  logic                                op_valid;
  logic [1:0]                          op_kind;
  logic [3:0]                          op_slot;
  logic                                op_clk;
  logic [CIDX_BITS-1:0]                op_cidx;
  logic                                op_victim;
  logic                                op_needs_add;
  logic                                op_exec;
  logic                                stage_free;
  logic                                take_look;
  logic                                take_evict;
  logic [15:0]                         op_count;
  logic [CIDX_BITS-1:0]                op_index;
  logic                                alloc_exec;
  logic                                inc_exec;
  logic                                evict_exec;
  logic                                add_load;

  // eviction pick
  logic                                pick_valid;
  logic [3:0]                          pick_slot;
  logic [ENTRIES-1:0]                  pick_mask;
  logic [ENTRIES-1:0]                  pick_candidates;
  logic [ENTRIES-1:0]                  pick_first;

  // add queue
  logic                                stage1_valid;
  logic                                stage1_clk;
  logic [CIDX_BITS-1:0]                stage1_index;
  logic [15:0]                         stage1_count;
  logic                                stage2_load;
  logic                                stage2_clk;
  logic                                stage2_valid;
  logic [LINE_BITS-1:0]                stage2_line_next;

  // lowest set bit as a slot number
  function automatic logic [3:0] encode(input logic [ENTRIES-1:0] onehot);
    encode = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (onehot[i])
        encode = encode | 4'(i);
    end
  endfunction

  // entry conditions
  assign tick = &prescale;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_cond
    assign saturated[i] = &count[i];
    assign almost_saturated[i] = count[i] == 16'hFFFE;
    assign aged[i] = counter_age != '0 && age[i] >= counter_age;
    assign evict_wanted[i] = valid[i] && (saturated[i] || aged[i] || flushing[i] || drain_flush);
  end

  // hit queue
  lse_queue #(
    .WIDTH (CIDX_BITS),
    .DEPTH (2)
  ) u_hit_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .push        (hit_valid),
    .push_data   (hit_cidx),
    .pop         (look_load),
    .not_empty   (queue_valid),
    .full        (queue_full),
    .head_data   (queue_cidx)
  );

  assign hit_ready = !queue_full;

  // add stage
  assign op_needs_add = op_kind == OP_EVICT || (op_kind == OP_ALLOC && op_victim);
  assign op_exec = op_valid && !(op_needs_add && stage1_valid);
  assign op_count = count[op_slot];
  assign op_index = index[op_slot];
  assign alloc_exec = op_exec && op_kind == OP_ALLOC;
  assign inc_exec = op_exec && op_kind == OP_INC;
  assign evict_exec = op_exec && op_kind == OP_EVICT;
  assign add_load = evict_exec || (alloc_exec && op_victim);
  assign stage_free = !op_valid || op_exec;

  // lookup against the table as the add in progress leaves it
  assign same_as_pending = op_cidx == look_cidx;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_look
    assign pending_alloc[i] = alloc_exec && op_slot == 4'(i);
    assign pending_inc[i] = inc_exec && op_slot == 4'(i);
    assign pending_evict[i] = evict_exec && op_slot == 4'(i);
    assign valid_after[i] = pending_alloc[i] || (valid[i] && !pending_evict[i]);
    assign saturated_after[i] = pending_inc[i] ? almost_saturated[i] : saturated[i] && !pending_alloc[i];
    assign match[i] = valid_after[i] && !saturated_after[i] && (pending_alloc[i] ? same_as_pending : index[i] == look_cidx);
    assign vacant[i] = !valid_after[i];
  end

  assign first_vacant = vacant & (~vacant + 1'b1);
  assign match_slot = encode(match);
  assign vacant_slot = encode(first_vacant);
  assign any_match = match != '0;
  assign any_vacant = vacant != '0;

  // A lookup waits in a tick cycle, whose age steps can change the victim
  // order under it.
  assign evict_in_stage = op_valid && op_kind == OP_EVICT;
  assign look_ok = !tick;

  // While both wait, lookups and evictions take the add stage in turn, so
  // neither a burst of evictions nor a stream of hits holds the other back.
  // op_kind keeps the last use of the stage.
  // A pick whose entry the add stage reallocates is dropped, so an eviction
  // in the add stage always removes the entry it was picked for.
  assign evict_ready = pick_valid && !(alloc_exec && op_slot == pick_slot);
  assign look_turn = op_kind == OP_EVICT;
  assign take_look = look_valid && look_ok && stage_free && (look_turn || !evict_ready);
  assign take_evict = evict_ready && stage_free && !(look_valid && look_turn);
  assign look_load = queue_valid && (!look_valid || take_look);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      look_valid <= 1'b0;
      op_valid <= 1'b0;
      op_kind <= OP_INC;
      op_slot <= '0;
      op_victim <= 1'b0;
    end else begin
      if (!look_valid || take_look)
        look_valid <= queue_valid;
      if (take_look) begin
        op_valid <= 1'b1;
        op_kind <= any_match ? OP_INC : OP_ALLOC;
        op_slot <= any_match ? match_slot : (any_vacant ? vacant_slot : victim_slot);
        op_victim <= !any_match && !any_vacant;
      end else if (take_evict) begin
        op_valid <= 1'b1;
        op_kind <= OP_EVICT;
        op_slot <= pick_slot;
        op_victim <= 1'b0;
      end else if (op_exec) begin
        op_valid <= 1'b0;
      end
    end
  end

  lse_clock_gate u_look_gate (
    .clk         (clk),
    .enable      (look_load),
    .test_enable (test_enable),
    .gated_clk   (look_clk)
  );

  lse_clock_gate u_op_gate (
    .clk         (clk),
    .enable      (take_look),
    .test_enable (test_enable),
    .gated_clk   (op_clk)
  );

  always_ff @(posedge look_clk) begin
    look_cidx <= queue_cidx;
  end

  always_ff @(posedge op_clk) begin
    op_cidx <= look_cidx;
  end

  // valid and flush flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      flushing <= '0;
      prescale <= '0;
    end else begin
      prescale <= prescale + 1'b1;
      for (int i = 0; i < ENTRIES; i++) begin
        if (pending_alloc[i]) begin
          valid[i] <= 1'b1;
          flushing[i] <= 1'b0;
        end else if (pending_evict[i]) begin
          valid[i] <= 1'b0;
          flushing[i] <= 1'b0;
        end else if (flush) begin
          flushing[i] <= valid[i];
        end
      end
    end
  end

  // entry fields, each clocked only when it changes
  assign count_next = alloc_exec ? 16'd1 : op_count + 1'b1;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic index_clk;
    logic count_clk;
    logic age_clk;
    logic age_step;
    logic [CIDX_BITS-1:0] index_value;
    logic [15:0] count_value;
    logic [7:0] age_value;

    assign age_step = tick && age_value != 8'hFF;

    lse_clock_gate u_index_gate (
      .clk         (clk),
      .enable      (pending_alloc[i]),
      .test_enable (test_enable),
      .gated_clk   (index_clk)
    );

    lse_clock_gate u_count_gate (
      .clk         (clk),
      .enable      (pending_alloc[i] || pending_inc[i]),
      .test_enable (test_enable),
      .gated_clk   (count_clk)
    );

    lse_clock_gate u_age_gate (
      .clk         (clk),
      .enable      (pending_alloc[i] || age_step),
      .test_enable (test_enable),
      .gated_clk   (age_clk)
    );

    always_ff @(posedge index_clk) begin
      index_value <= op_cidx;
    end

    always_ff @(posedge count_clk) begin
      count_value <= count_next;
    end

    always_ff @(posedge age_clk) begin
      age_value <= pending_alloc[i] ? '0 : age_value + 1'b1;
    end

    assign index[i] = index_value;
    assign count[i] = count_value;
    assign age[i] = age_value;
  end

  // victim order
  // ahead[i][j] is set while entry i goes before entry j, that is while its
  // age is greater, or equal with the lower slot, and one flop per pair holds
  // it. An allocation zeroes one age and a tick raises all the others, which
  // keeps their order unless two of them reach 255 and tie. A miss therefore
  // needs no age comparison and can follow another miss directly.
  for (genvar i = 0; i < ENTRIES; i++) begin : g_order
    assign zero_age[i] = age[i] == '0;
    assign high_age[i] = &age[i][7:1];
    assign alloc_in_stage[i] = op_valid && op_kind == OP_ALLOC && op_slot == 4'(i);
    assign ahead[i][i] = 1'b0;

    for (genvar j = i + 1; j < ENTRIES; j++) begin : g_pair
      logic first;

      always_ff @(posedge clk) begin
        if (!rst_n)
          first <= 1'b1;
        else if (pending_alloc[i])
          first <= !tick && zero_age[j];
        else if (pending_alloc[j] || (tick && high_age[i] && high_age[j]))
          first <= 1'b1;
      end

      assign ahead[i][j] = first;
      assign ahead[j][i] = !first;
    end
  end

  // The victim is taken from the order as the allocation in the add stage
  // leaves it, with that entry's age at zero.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      for (int j = 0; j < ENTRIES; j++) begin
        if (alloc_in_stage[j])
          ahead_after[i][j] = !(zero_age[i] && j < i);
        else if (alloc_in_stage[i])
          ahead_after[i][j] = zero_age[j] && i < j;
        else
          ahead_after[i][j] = ahead[i][j];
      end
    end
    for (int i = 0; i < ENTRIES; i++) begin
      victim[i] = 1'b1;
      for (int j = 0; j < ENTRIES; j++) begin
        if (j != i)
          victim[i] = victim[i] && ahead_after[i][j];
      end
    end
  end

  assign victim_slot = encode(victim);

  // eviction pick, one a cycle
  assign pick_mask = (evict_in_stage ? ENTRIES'(1) << op_slot : '0) | (take_evict ? ENTRIES'(1) << pick_slot : '0);
  assign pick_candidates = evict_wanted & ~pick_mask & ~pending_alloc;
  assign pick_first = pick_candidates & (~pick_candidates + 1'b1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      pick_slot <= '0;
    end else begin
      pick_valid <= pick_candidates != '0;
      pick_slot <= encode(pick_first);
    end
  end

  // add queue
  assign stage2_load = stage1_valid && (!stage2_valid || add_grant);
  assign stage2_line_next = counter_base + LINE_BITS'(stage1_index[CIDX_BITS-1:3]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      if (add_load)
        stage1_valid <= 1'b1;
      else if (stage2_load)
        stage1_valid <= 1'b0;
      if (stage2_load)
        stage2_valid <= 1'b1;
      else if (add_grant)
        stage2_valid <= 1'b0;
    end
  end

  lse_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (add_load),
    .test_enable (test_enable),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_index <= op_index;
    stage1_count <= op_count;
  end

  lse_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage2_load),
    .test_enable (test_enable),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    add_line <= stage2_line_next;
    add_word <= stage1_index[2:0];
    add_operand <= stage1_count;
  end

  // bank of the counter line, formed on the way to the arbiter
  assign add_bank = BANK_BITS'(add_line >> bank_shift) & bank_mask;
  assign add_valid = stage2_valid;
  assign flush_busy = flushing != '0 || stage1_valid || stage2_valid;
  assign empty = !queue_valid && !look_valid && !op_valid && !stage1_valid && !stage2_valid && valid == '0;

endmodule
