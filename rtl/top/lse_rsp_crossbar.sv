// Beats are registered at the port at the east end, then in one of two mid
// registers, one under each pair of partitions, whose outputs are shared by
// the pair and qualified by a per-partition valid from the tag. A response
// credit is granted only while every partition's free buffer slots exceed the
// credits outstanding, and only for beats still owed by reads already sent, so
// that an idle engine leaves no credit with the controller. The MBIST drain
// and the engine clear after it rely on that.
module lse_rsp_crossbar
  import lse_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            test_enable,

  // memory responses
  input  logic                            mrsp_valid,
  input  logic [10:0]                     mrsp_tag,
  input  logic [255:0]                    mrsp_data,
  output logic                            mrsp_credit,

  // reads granted by the request arbiter
  input  logic                            read_sent,

  // partition side
  input  logic [NUM_PARTS-1:0][1:0]       rbuf_release,
  output logic [NUM_PARTS-1:0]            prsp_valid,
  output logic                            west_beat,
  output logic [7:0]                      west_ctx,
  output logic [255:0]                    west_data,
  output logic                            east_beat,
  output logic [7:0]                      east_ctx,
  output logic [255:0]                    east_data,

  // status
  output logic                            idle
);

  localparam int FREE_BITS = $clog2(RBUF_SLOTS + 1);
  localparam int CREDIT_BITS = $clog2(RSP_CREDITS + 1);
  localparam logic [FREE_BITS-1:0] FREE_FULL = FREE_BITS'(RBUF_SLOTS);
  localparam logic [CREDIT_BITS-1:0] CREDIT_LIMIT = CREDIT_BITS'(RSP_CREDITS);

  // at most one read outstanding per context, two beats each
  localparam int OWED_BITS = $clog2(2 * NUM_PARTS * NUM_CONTEXTS + 1);

  logic                                  port_valid;
  logic [10:0]                           port_tag;
  logic [255:0]                          port_data;
  logic                                  west_clk;
  logic                                  east_clk;
  logic [NUM_PARTS-1:0]                  deliver;
  logic [NUM_PARTS-1:0][1:0]             release_q;
  logic [NUM_PARTS-1:0][FREE_BITS-1:0]   free_slots;
  logic [NUM_PARTS-1:0]                  room;
  logic [NUM_PARTS-1:0]                  free_full;
  logic [CREDIT_BITS-1:0]                outstanding;
  logic [OWED_BITS-1:0]                  owed;
  logic                                  grant;
  logic                                  credit_q;

  // port register, which drops beats that arrive in reset
  always_ff @(posedge clk) begin
    if (!rst_n)
      port_valid <= 1'b0;
    else
      port_valid <= mrsp_valid;
  end

  always_ff @(posedge clk) begin
    port_tag <= mrsp_tag;
    port_data <= mrsp_data;
  end

  // mid registers
  lse_clock_gate u_west_gate (
    .clk         (clk),
    .enable      (port_valid && !port_tag[9]),
    .test_enable (test_enable),
    .gated_clk   (west_clk)
  );

  lse_clock_gate u_east_gate (
    .clk         (clk),
    .enable      (port_valid && port_tag[9]),
    .test_enable (test_enable),
    .gated_clk   (east_clk)
  );

  always_ff @(posedge west_clk) begin
    west_beat <= port_tag[10];
    west_ctx <= port_tag[7:0];
    west_data <= port_data;
  end

  always_ff @(posedge east_clk) begin
    east_beat <= port_tag[10];
    east_ctx <= port_tag[7:0];
    east_data <= port_data;
  end

  for (genvar p = 0; p < NUM_PARTS; p++) begin : g_part
    assign deliver[p] = port_valid && port_tag[9:8] == 2'(p);
    assign room[p] = free_slots[p] > FREE_BITS'(outstanding);
    assign free_full[p] = free_slots[p] == FREE_FULL;

    // free buffer slots, taken when the beat reaches the port register
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        prsp_valid[p] <= 1'b0;
        release_q[p] <= '0;
        free_slots[p] <= FREE_FULL;
      end else begin
        prsp_valid[p] <= deliver[p];
        release_q[p] <= rbuf_release[p];
        free_slots[p] <= free_slots[p] + FREE_BITS'(release_q[p]) - FREE_BITS'(deliver[p]);
      end
    end
  end

  // response credits
  assign grant = outstanding != CREDIT_LIMIT && owed != '0 && &room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= 1'b0;
      outstanding <= '0;
      owed <= '0;
    end else begin
      credit_q <= grant;
      outstanding <= outstanding + CREDIT_BITS'(grant) - CREDIT_BITS'(port_valid);
      owed <= owed + (read_sent ? OWED_BITS'(2) : '0) - OWED_BITS'(grant);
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

  // The controller sends a beat only with a response credit.
  beat_with_credit: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(port_valid && outstanding == '0));
`endif

  assign mrsp_credit = credit_q;
  assign idle = outstanding == '0 && owed == '0 && !port_valid && prsp_valid == '0 && &free_full;

endmodule
