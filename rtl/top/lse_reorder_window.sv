// Results are written into four 128x64 macros banked by sequence[1:0] and
// flagged in 512 valid flops. The oldest sequence is read as soon as its flag
// is set, or in the cycle its result is written, and there is room behind it,
// and the word moves into a two-entry output buffer. res_valid and res_data
// are the entry at the read pointer, so res_ready only moves that pointer and
// clears the entry's valid flag.
module lse_reorder_window
  import lse_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_enable,

  // result writes
  input  logic                      result_valid,
  input  logic [SEQ_BITS-1:0]       result_seq,
  input  logic [63:0]               result_word,

  // result port
  output logic                      res_valid,
  input  logic                      res_ready,
  output logic [63:0]               res_data,

  // slot return and release events
  output logic                      slot_release,
  output logic                      released,
  output logic [1:0]                released_outcome,

  // memory test
  input  logic                      mbist_mode,
  input  logic                      bist_ren,
  input  logic [6:0]                bist_raddr,
  input  logic                      bist_wen,
  input  logic [6:0]                bist_waddr,
  input  logic [63:0]               bist_wdata,
  output logic [3:0][63:0]          bank_rdata,

  // status
  output logic                      empty
);

  logic [REORDER_SLOTS-1:0]          filled;
  logic [SEQ_BITS-1:0]               head_seq;
  logic [REORDER_SLOTS-1:0]          filled_after;
  logic                              head_now;
  logic                              head_next;
  logic                              head_now_q;
  logic                              head_next_q;
  logic                              head_written;
  logic                              head_filled;
  logic                              bypass;
  logic                              bypass_held;
  logic [63:0]                       bypass_word;
  logic                              room;
  logic                              issue;
  logic                              read_pending;
  logic                              read_held;
  logic [SEQ_BITS-1:0]               read_seq;
  logic [63:0]                       read_word;
  logic [1:0]                        out_valid;
  logic [1:0][63:0]                  out_word;
  logic                              out_write_ptr;
  logic                              out_read_ptr;
  logic                              move;
  logic                              pop;
  logic                              released_q;
  logic [1:0]                        released_outcome_q;

  // banks
  for (genvar b = 0; b < 4; b++) begin : g_bank
    lse_ram_128x64 u_ram (
      .clk        (clk),
      .test_enable (test_enable),
      .mbist_mode (mbist_mode),
      .ren        (issue && head_seq[1:0] == 2'(b)),
      .raddr      (head_seq[SEQ_BITS-1:2]),
      .rdata      (bank_rdata[b]),
      .wen        (result_valid && result_seq[1:0] == 2'(b)),
      .waddr      (result_seq[SEQ_BITS-1:2]),
      .wdata      (result_word),
      .bist_ren   (bist_ren),
      .bist_raddr (bist_raddr),
      .bist_wen   (bist_wen),
      .bist_waddr (bist_waddr),
      .bist_wdata (bist_wdata)
    );
  end

  // in-order release
  // A word read from a bank stays on the bank's read data, which holds while
  // the bank is not read, until an output entry is free, so the two entries
  // and that word make three places. We read only when one of them will be
  // free without counting a transfer at the port in this cycle. A slot's flag
  // is cleared a cycle after its read to keep the clear off the lookup path.
  // By then the head has moved on, and the slot cannot be written again before
  // dispatch has seen it released.
  //
  // The flags of the head and of the slot after it are looked up a cycle
  // ahead, with the write of this cycle, so the release decision starts from
  // registers. A result written to the head slot is released in the same
  // cycle, and its word is taken from the write, since the bank still returns
  // the old word then.
  assign filled_after = {filled[0], filled[REORDER_SLOTS-1:1]};
  assign head_now = filled[head_seq];
  assign head_next = filled_after[head_seq];

  assign head_written = result_valid && result_seq == head_seq;
  assign bypass = head_written && room;
  assign head_filled = (read_pending ? head_next_q : head_now_q) || head_written;
  assign room = !(read_held && out_valid == 2'b11);
  assign issue = head_filled && room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled <= '0;
      head_seq <= '0;
      read_pending <= 1'b0;
    end else begin
      for (int s = 0; s < REORDER_SLOTS; s++) begin
        if (result_valid && result_seq == SEQ_BITS'(s))
          filled[s] <= 1'b1;
        else if (read_pending && read_seq == SEQ_BITS'(s))
          filled[s] <= 1'b0;
      end
      if (issue)
        head_seq <= head_seq + 1'b1;
      read_pending <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_now_q <= 1'b0;
      head_next_q <= 1'b0;
    end else begin
      head_now_q <= head_now || head_written;
      head_next_q <= head_next || (result_valid && result_seq == head_seq + 1'b1);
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

  // Each slot gets one result per key.
  single_result: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(result_valid && filled[result_seq]));
`endif

  always_ff @(posedge clk) begin
    if (issue) begin
      read_seq <= head_seq;
      bypass_held <= bypass;
    end
    if (bypass)
      bypass_word <= result_word;
  end

  assign read_word = bypass_held ? bypass_word : bank_rdata[read_seq[1:0]];

  // output buffer, filled from registered state only
  assign move = read_held && !out_valid[out_write_ptr];
  assign pop = out_valid[out_read_ptr] && res_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_held <= 1'b0;
      out_write_ptr <= 1'b0;
      out_read_ptr <= 1'b0;
      out_valid <= '0;
    end else begin
      read_held <= issue || (read_held && !move);
      if (move)
        out_write_ptr <= !out_write_ptr;
      if (pop)
        out_read_ptr <= !out_read_ptr;
      for (int i = 0; i < 2; i++) begin
        if (move && out_write_ptr == 1'(i))
          out_valid[i] <= 1'b1;
        else if (pop && out_read_ptr == 1'(i))
          out_valid[i] <= 1'b0;
      end
    end
  end

  for (genvar i = 0; i < 2; i++) begin : g_out
    always_ff @(posedge clk) begin
      if (!rst_n)
        out_word[i] <= '0;
      else if (move && out_write_ptr == 1'(i))
        out_word[i] <= read_word;
    end
  end

  // release events for the status counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      released_q <= 1'b0;
      released_outcome_q <= '0;
    end else begin
      released_q <= pop;
      released_outcome_q <= res_data[63:62];
    end
  end

  assign res_valid = out_valid[out_read_ptr];
  assign res_data = out_word[out_read_ptr];
  assign slot_release = issue;
  assign released = released_q;
  assign released_outcome = released_outcome_q;
  assign empty = out_valid == 2'b00 && !read_held;

endmodule
