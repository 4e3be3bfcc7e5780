// The response buffer keeps its 64 beat slots in four 64x64 macros as 32 pairs.
// The two beats of a read arrive back to back, so beat 0 takes the lowest free
// pair and beat 1 follows it into the same pair. A pair is a compare job, which
// the compare engine takes straight from the input register when it can, with
// beat 0 or beat 1 there, and otherwise from a registered round-robin head over
// the full pairs that wait.
module lse_response_buffer
  import lse_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_enable,
  input  logic                  mbist_mode,

  // response port
  input  logic                  prsp_valid,
  input  logic                  prsp_beat,
  input  logic [CTX_BITS-1:0]   prsp_ctx,
  input  logic [255:0]          prsp_data,
  output logic [1:0]            rbuf_release,

  // jobs
  output logic                  arrival_valid,
  output logic                  arrival_second,
  output logic [4:0]            arrival_pair,
  output logic [CTX_BITS-1:0]   arrival_ctx,
  output logic                  head_valid,
  output logic [4:0]            head_pair,
  output logic [CTX_BITS-1:0]   head_ctx,
  input  logic                  start_arrival,
  input  logic                  early_job,
  input  logic                  start_head,

  // read port
  input  logic                  compare_ren,
  input  logic [5:0]            compare_raddr,
  output logic [255:0]          rdata,

  // pair release
  input  logic                  compare_release,
  input  logic [4:0]            compare_release_pair,

  // memory test
  input  logic                  bist_ren,
  input  logic [5:0]            bist_raddr,
  input  logic                  bist_wen,
  input  logic [5:0]            bist_waddr,
  input  logic [63:0]           bist_wdata
);

  localparam int PAIRS = RBUF_SLOTS / 2;

  logic                  in_valid;
  logic                  in_beat;
  logic [CTX_BITS-1:0]   in_ctx;
  logic [255:0]          in_data;
  logic [PAIRS-1:0]      pair_busy;
  logic [PAIRS-1:0]      pair_pending;
  logic [CTX_BITS-1:0]   pair_ctx [PAIRS];
  logic                  free_any;
  logic [4:0]            free_pair;
  logic [PAIRS-1:0]      free_onehot;
  logic                  unused_free_tag;
  logic [4:0]            last_pair;
  logic                  first_beat;
  logic                  second_beat;
  logic                  write_enable;
  logic [5:0]            write_address;
  logic [PAIRS-1:0]      release_rows;
  logic [PAIRS-1:0]      pending_set;
  logic [PAIRS-1:0]      pending_clear;
  logic [4:0]            head_last;
  logic                  waiting_any;
  logic [4:0]            waiting_pair;
  logic [PAIRS-1:0]      unused_waiting_onehot;
  logic                  unused_waiting_tag;
  logic                  release_pair;

  // input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= prsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_beat <= prsp_beat;
    in_ctx <= prsp_ctx;
    in_data <= prsp_data;
  end

  // pair allocation on beat 0
  lse_rr_picker #(
    .WIDTH (PAIRS)
  ) u_free_pick (
    .request    (~pair_busy),
    .tag        ('0),
    .last       (5'd31),
    .valid      (free_any),
    .index      (free_pair),
    .onehot     (free_onehot),
    .picked_tag (unused_free_tag)
  );

  assign first_beat = in_valid & ~in_beat & free_any;
  assign second_beat = in_valid & in_beat;
  assign write_enable = first_beat | second_beat;
  assign write_address = second_beat ? {last_pair, 1'b1} : {free_pair, 1'b0};

  always_ff @(posedge clk) begin
    if (first_beat) begin
      last_pair <= free_pair;
    end
  end

  // context of each pair, gated per pair
  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    logic                pair_clk;
    logic [CTX_BITS-1:0] ctx_stored;

    lse_clock_gate u_gate (
      .clk         (clk),
      .enable      (first_beat & free_onehot[p]),
      .test_enable (test_enable),
      .gated_clk   (pair_clk)
    );

    always_ff @(posedge pair_clk) begin
      ctx_stored <= in_ctx;
    end

    assign pair_ctx[p] = ctx_stored;
  end

  // pair flags
  always_comb begin
    for (int p = 0; p < PAIRS; p++) begin
      release_rows[p] = compare_release & (compare_release_pair == 5'(p));
      pending_set[p] = second_beat & ~start_arrival & ~early_job & (last_pair == 5'(p));
      pending_clear[p] = start_head & (head_pair == 5'(p));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_busy <= '0;
      pair_pending <= '0;
    end else begin
      pair_busy <= (pair_busy | (first_beat ? free_onehot : '0)) & ~release_rows;
      pair_pending <= (pair_pending | pending_set) & ~pending_clear;
    end
  end

  // head of the waiting jobs
  lse_rr_picker #(
    .WIDTH (PAIRS)
  ) u_head_pick (
    .request    (pair_pending),
    .tag        ('0),
    .last       (head_last),
    .valid      (waiting_any),
    .index      (waiting_pair),
    .onehot     (unused_waiting_onehot),
    .picked_tag (unused_waiting_tag)
  );

  // A started head stays in the register one more cycle, so it is marked
  // invalid there to keep it from starting twice.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_last <= 5'd31;
    end else begin
      head_valid <= waiting_any & ~start_head;
      if (start_head) begin
        head_last <= head_pair;
      end
    end
  end

  always_ff @(posedge clk) begin
    head_pair <= waiting_pair;
    head_ctx <= pair_ctx[waiting_pair];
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

  // The top's response credits leave a free pair for every beat 0.
  pair_available: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(in_valid && !in_beat && !free_any));
`endif

  // A job started on beat 0 goes on in the next cycle only if beat 1 is there
  // then, and finds its pair as the last one taken. A pair whose beat 1 comes
  // later waits for it.
  assign arrival_valid = write_enable;
  assign arrival_second = in_beat;
  assign arrival_pair = last_pair;
  assign arrival_ctx = in_ctx;

  // slots are freed in pairs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_pair <= 1'b0;
    end else begin
      release_pair <= compare_release;
    end
  end

  assign rbuf_release = {release_pair, 1'b0};

  // macros
  for (genvar m = 0; m < 4; m++) begin : g_macro
    lse_ram_64x64 u_ram (
      .clk        (clk),
      .test_enable (test_enable),
      .mbist_mode (mbist_mode),
      .ren        (compare_ren),
      .raddr      (compare_raddr),
      .rdata      (rdata[64*m +: 64]),
      .wen        (write_enable),
      .waddr      (write_address),
      .wdata      (in_data[64*m +: 64]),
      .bist_ren   (bist_ren),
      .bist_raddr (bist_raddr),
      .bist_wen   (bist_wen),
      .bist_waddr (bist_waddr),
      .bist_wdata (bist_wdata)
    );
  end

endmodule
