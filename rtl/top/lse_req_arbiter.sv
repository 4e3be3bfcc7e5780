// Each partition writes its read requests into a queue of PREQ_CREDITS
// entries and gets a credit back when one leaves. The queue heads and the
// counter unit's ADD are granted round-robin while memory request credits
// last, straight into the port register, which sits with the arbiter at the
// east end.
module lse_req_arbiter
  import lse_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 test_enable,

  // partition reads
  input  logic [NUM_PARTS-1:0]                 preq_valid,
  input  logic [NUM_PARTS-1:0][7:0]            preq_ctx,
  input  logic [NUM_PARTS-1:0][LINE_BITS-1:0]  preq_line,
  input  logic [NUM_PARTS-1:0][BANK_BITS-1:0]  preq_bank,
  output logic [NUM_PARTS-1:0]                 preq_credit,

  // counter adds
  input  logic                                 add_valid,
  input  logic [LINE_BITS-1:0]                 add_line,
  input  logic [BANK_BITS-1:0]                 add_bank,
  input  logic [2:0]                           add_word,
  input  logic [15:0]                          add_operand,
  output logic                                 add_grant,

  // memory requests
  output logic                                 mreq_valid,
  output logic [127:0]                         mreq_data,
  input  logic                                 mreq_credit,

  // status
  output logic                                 read_sent,
  output logic                                 idle
);

  localparam int SOURCES = NUM_PARTS + 1;
  localparam int ENTRY_BITS = BANK_BITS + LINE_BITS + CTX_BITS;
  localparam int CREDIT_BITS = $clog2(REQ_CREDITS + 1);
  localparam logic [CREDIT_BITS-1:0] CREDIT_FULL = CREDIT_BITS'(REQ_CREDITS);

  logic [NUM_PARTS-1:0]                  head_valid;
  logic [NUM_PARTS-1:0]                  unused_full;
  logic [NUM_PARTS-1:0][ENTRY_BITS-1:0]  head;
  logic [SOURCES-1:0]                    request;
  logic [SOURCES-1:0]                    upper;
  logic [SOURCES-1:0]                    upper_request;
  logic [SOURCES-1:0]                    candidates;
  logic [SOURCES-1:0]                    grant;
  logic [SOURCES-1:0]                    upper_next;
  logic [CREDIT_BITS-1:0]                credit;
  logic                                  credit_in;
  logic                                  any_grant;

  // granted request, combined from the one-hot grant
  logic [9:0]                            pick_tag;
  logic [BANK_BITS-1:0]                  pick_bank;
  logic [LINE_BITS-1:0]                  pick_line;

  // port register
  logic                                  port_valid;
  logic [1:0]                            port_opcode;
  logic [9:0]                            port_tag;
  logic [BANK_BITS-1:0]                  port_bank;
  logic [LINE_BITS-1:0]                  port_line;
  logic [2:0]                            port_word;
  logic [15:0]                           port_operand;
  logic [NUM_PARTS-1:0]                  credit_out;

  // request queues
  for (genvar p = 0; p < NUM_PARTS; p++) begin : g_queue
    lse_queue #(
      .WIDTH (ENTRY_BITS),
      .DEPTH (PREQ_CREDITS)
    ) u_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .test_enable (test_enable),
      .push      (preq_valid[p]),
      .push_data ({preq_bank[p], preq_line[p], preq_ctx[p][CTX_BITS-1:0]}),
      .pop       (grant[p]),
      .not_empty (head_valid[p]),
      .full      (unused_full[p]),
      .head_data (head[p])
    );
  end

  // round-robin: sources above the last grant first, then from the bottom
  assign request = {add_valid, head_valid} & {SOURCES{credit != '0}};
  assign upper_request = request & upper;
  assign candidates = upper_request != '0 ? upper_request : request;
  assign grant = candidates & (~candidates + 1'b1);
  assign any_grant = request != '0;

  assign upper_next = ~(grant | (grant - 1'b1));

  always_comb begin
    pick_tag = '0;
    pick_bank = grant[NUM_PARTS] ? add_bank : '0;
    pick_line = grant[NUM_PARTS] ? add_line : '0;
    for (int p = 0; p < NUM_PARTS; p++) begin
      if (grant[p]) begin
        pick_tag = {2'(p), 8'(head[p][CTX_BITS-1:0])};
        pick_bank = head[p][ENTRY_BITS-1 -: BANK_BITS];
        pick_line = head[p][CTX_BITS +: LINE_BITS];
      end
    end
  end

  // credits and port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upper <= '0;
      credit <= CREDIT_FULL;
      credit_in <= 1'b0;
      port_valid <= 1'b0;
    end else begin
      if (any_grant)
        upper <= upper_next;
      credit_in <= mreq_credit;
      if (any_grant && !credit_in)
        credit <= credit - 1'b1;
      else if (credit_in && !any_grant)
        credit <= credit + 1'b1;
      port_valid <= any_grant;
    end
  end

  // The fields are zero while no request is sent, because the granted source
  // selects them.
  always_ff @(posedge clk) begin
    port_opcode <= any_grant ? (grant[NUM_PARTS] ? OP_ADD : OP_READ) : 2'b00;
    port_tag <= pick_tag;
    port_bank <= pick_bank;
    port_line <= pick_line;
    port_word <= grant[NUM_PARTS] ? add_word : '0;
    port_operand <= grant[NUM_PARTS] ? add_operand : '0;
  end

  // queue credits back to the partitions
  always_ff @(posedge clk) begin
    if (!rst_n)
      credit_out <= '0;
    else
      credit_out <= grant[NUM_PARTS-1:0];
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

  // The controller returns no more request credits than it was given.
  credits_returned: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen) !(credit_in && credit == CREDIT_FULL));
`endif

  assign preq_credit = credit_out;
  assign add_grant = grant[NUM_PARTS];
  assign read_sent = any_grant && !grant[NUM_PARTS];
  assign mreq_valid = port_valid;
  assign mreq_data = {port_opcode, port_tag, port_bank, port_line, 13'b0, port_word, 48'b0, port_operand};
  assign idle = head_valid == '0 && !port_valid && credit == CREDIT_FULL;

endmodule
