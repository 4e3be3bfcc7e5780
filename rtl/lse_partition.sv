// Lookup partition: key intake, address engine, context state, access engine,
// response buffer, compare engine, result sender, pass-through stage and MBIST.
module lse_partition
  import lse_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   eng_clear,
  input  logic                   test_mode,
  input  logic                   scan_en,
  input  logic [11:0]            scan_in,
  output logic [11:0]            scan_out,
  input  logic [1:0]             part_id,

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
  input  logic [7:0]             prsp_ctx,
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

endmodule
