// Keys are taken into a two-entry buffer at the port, so key_valid only enables
// the load of one entry and a few flops of buffer state, and key_ready comes
// straight from a register. key_ready also reserves a reorder slot and a
// context for each key it lets in, so a buffered key never waits for a later
// key or for a result to leave. The buffer's head goes out to every partition
// while a slot and a context in the already chosen partition are free, with
// the sequence number, and each partition registers it at its pins. The next
// partition is picked round-robin one cycle ahead among those with credit.
module lse_key_dispatch
  import lse_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_enable,
  input  logic                          accepting,
  input  logic                          allow,

  // key port
  input  logic                          key_valid,
  output logic                          key_ready,
  input  logic [KEY_BITS-1:0]           key_data,

  // slot and context returns
  input  logic                          slot_release,
  input  logic [NUM_PARTS-1:0]          ctx_free,

  // dispatch register
  output logic [NUM_PARTS-1:0]          disp_valid,
  output logic [SEQ_BITS-1:0]           disp_seq,
  output logic [KEY_BITS-1:0]           disp_key,

  // status
  output logic                          key_taken,
  output logic                          empty
);

  localparam int CONTEXT_TOTAL = NUM_PARTS * NUM_CONTEXTS;
  localparam int CREDIT_BITS = $clog2(NUM_CONTEXTS + 1);
  localparam int SLOT_BITS = $clog2(REORDER_SLOTS + 1);
  localparam int CONTEXT_COUNT_BITS = $clog2(CONTEXT_TOTAL + 1);
  localparam logic [CREDIT_BITS-1:0] CREDIT_FULL = CREDIT_BITS'(NUM_CONTEXTS);
  localparam logic [SLOT_BITS-1:0] SLOTS_BUT_ONE = SLOT_BITS'(REORDER_SLOTS - 1);
  localparam logic [SLOT_BITS-1:0] SLOTS_BUT_TWO = SLOT_BITS'(REORDER_SLOTS - 2);
  localparam logic [CONTEXT_COUNT_BITS-1:0] CONTEXTS_BUT_ONE = CONTEXT_COUNT_BITS'(CONTEXT_TOTAL - 1);
  localparam logic [CONTEXT_COUNT_BITS-1:0] CONTEXTS_BUT_TWO = CONTEXT_COUNT_BITS'(CONTEXT_TOTAL - 2);

  // port buffer
  logic                                  port_ready;
  logic                                  push;
  logic                                  push_q;
  logic [1:0]                            buffered;
  logic                                  write_ptr;
  logic                                  read_ptr;
  logic [1:0][KEY_BITS-1:0]              entry;
  logic                                  head_valid;
  logic [KEY_BITS-1:0]                   head_key;
  logic                                  room_after_push;
  logic                                  room_after_idle;
  logic                                  port_ready_after_push;
  logic                                  port_ready_after_idle;

  // reservations made at the port
  logic [2:0]                            freed;
  logic [SLOT_BITS-1:0]                  slots_held;
  logic [SLOT_BITS-1:0]                  slots_kept;
  logic                                  slots_for_two;
  logic                                  slots_for_one;
  logic [CONTEXT_COUNT_BITS-1:0]         contexts_held;
  logic [CONTEXT_COUNT_BITS-1:0]         contexts_next;

  // dispatch
  logic                                  ready_q;
  logic [1:0]                            chosen;
  logic [NUM_PARTS-1:0][CREDIT_BITS-1:0] credit;
  logic [NUM_PARTS-1:0]                  ctx_free_q;
  logic [SLOT_BITS-1:0]                  slots_used;
  logic                                  slot_release_q;
  logic [SEQ_BITS-1:0]                   next_seq;
  logic                                  accept;
  logic [NUM_PARTS-1:0]                  take;
  logic [NUM_PARTS-1:0]                  has_one;
  logic [NUM_PARTS-1:0]                  has_two;
  logic [NUM_PARTS-1:0]                  avail_after_take;
  logic [NUM_PARTS-1:0]                  avail_after_idle;
  logic [1:0]                            pick_after_take;
  logic [1:0]                            pick_after_idle;
  logic                                  ready_after_take;
  logic                                  ready_after_idle;
  logic [NUM_PARTS-1:0]                  credit_full;

  // first partition with credit at or after start
  function automatic logic [1:0] pick_from(input logic [NUM_PARTS-1:0] avail, input logic [1:0] start);
    logic [1:0] candidate;
    pick_from = start;
    for (int step = NUM_PARTS - 1; step >= 0; step--) begin
      candidate = start + 2'(step);
      if (avail[candidate])
        pick_from = candidate;
    end
  endfunction

  assign push = key_valid && port_ready;

  // A reservation is counted from the cycle after its key was taken, so the
  // ready decision adds the key taken in this cycle.
  always_comb begin
    freed = '0;
    for (int p = 0; p < NUM_PARTS; p++)
      freed = freed + 3'(ctx_free_q[p]);
  end

  // The reorder window releases a slot late in the cycle, so the slot count is
  // compared before the release, which then only selects.
  assign slots_kept = slots_held + SLOT_BITS'(push_q);
  assign slots_for_two = slot_release ? slots_kept <= SLOTS_BUT_ONE : slots_kept <= SLOTS_BUT_TWO;
  assign slots_for_one = slot_release || slots_kept <= SLOTS_BUT_ONE;
  assign contexts_next = contexts_held + CONTEXT_COUNT_BITS'(push_q) - CONTEXT_COUNT_BITS'(freed);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slots_held <= '0;
      contexts_held <= '0;
    end else begin
      slots_held <= slot_release ? slots_kept - 1'b1 : slots_kept;
      contexts_held <= contexts_next;
    end
  end

  // port ready for the next cycle, with and without a key taken in this one
  assign room_after_push = buffered == 2'b00 || (buffered != 2'b11 && accept);
  assign room_after_idle = buffered != 2'b11 || accept;
  assign port_ready_after_push = accepting && room_after_push && slots_for_two && contexts_next <= CONTEXTS_BUT_TWO;
  assign port_ready_after_idle = accepting && room_after_idle && slots_for_one && contexts_next <= CONTEXTS_BUT_ONE;

  // buffer state, which key_valid reaches besides the entry gates
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_ready <= 1'b0;
      push_q <= 1'b0;
      buffered <= '0;
      write_ptr <= 1'b0;
      read_ptr <= 1'b0;
    end else begin
      port_ready <= push ? port_ready_after_push : port_ready_after_idle;
      push_q <= push;
      for (int i = 0; i < 2; i++) begin
        if (push && write_ptr == 1'(i))
          buffered[i] <= 1'b1;
        else if (accept && read_ptr == 1'(i))
          buffered[i] <= 1'b0;
      end
      if (push)
        write_ptr <= !write_ptr;
      if (accept)
        read_ptr <= !read_ptr;
    end
  end

  // entries, each clocked only when a key is written into it
  for (genvar i = 0; i < 2; i++) begin : g_entry
    logic                entry_clk;
    logic [KEY_BITS-1:0] entry_key;

    lse_clock_gate u_gate (
      .clk         (clk),
      .enable      (key_valid && port_ready && write_ptr == 1'(i)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_key <= key_data;
    end

    assign entry[i] = entry_key;
  end

  assign head_valid = buffered[read_ptr];
  assign head_key = entry[read_ptr];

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

  // A key is written only into a free entry.
  no_overwrite: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(push && buffered[write_ptr]));
`endif

  // dispatch credit state one cycle ahead
  assign accept = head_valid && ready_q;

  for (genvar p = 0; p < NUM_PARTS; p++) begin : g_part
    assign take[p] = accept && chosen == 2'(p);
    assign has_one[p] = credit[p] != '0;
    assign has_two[p] = |credit[p][CREDIT_BITS-1:1];
    assign avail_after_take[p] = (chosen == 2'(p) ? has_two[p] : has_one[p]) || ctx_free_q[p];
    assign avail_after_idle[p] = has_one[p] || ctx_free_q[p];
    assign credit_full[p] = credit[p] == CREDIT_FULL;

    always_ff @(posedge clk) begin
      if (!rst_n)
        credit[p] <= CREDIT_FULL;
      else if (take[p] && !ctx_free_q[p])
        credit[p] <= credit[p] - 1'b1;
      else if (ctx_free_q[p] && !take[p])
        credit[p] <= credit[p] + 1'b1;
    end
  end

  assign pick_after_take = pick_from(avail_after_take, chosen + 2'd1);
  assign pick_after_idle = pick_from(avail_after_idle, chosen);

  // a slot released in the cycle before counts as free already
  assign ready_after_take = allow && |avail_after_take && (slots_used <= SLOTS_BUT_TWO || (slot_release_q && slots_used <= SLOTS_BUT_ONE));
  assign ready_after_idle = allow && |avail_after_idle && (slots_used <= SLOTS_BUT_ONE || slot_release_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      chosen <= '0;
      ctx_free_q <= '0;
      slot_release_q <= 1'b0;
      slots_used <= '0;
      next_seq <= '0;
    end else begin
      ready_q <= accept ? ready_after_take : ready_after_idle;
      chosen <= accept ? pick_after_take : pick_after_idle;
      ctx_free_q <= ctx_free;
      slot_release_q <= slot_release;
      if (accept && !slot_release_q)
        slots_used <= slots_used + 1'b1;
      else if (slot_release_q && !accept)
        slots_used <= slots_used - 1'b1;
      if (accept)
        next_seq <= next_seq + 1'b1;
    end
  end

  // The head leaves from the buffer's registers through the head select, and
  // each partition registers it at its pins, so no register of ours lies
  // between the port buffer and the partitions.
  assign disp_valid = take;
  assign disp_key = head_key;
  assign disp_seq = next_seq;

  assign key_ready = port_ready;
  assign key_taken = push_q;
  assign empty = buffered == 2'b00 && slots_used == '0 && &credit_full;

endmodule
