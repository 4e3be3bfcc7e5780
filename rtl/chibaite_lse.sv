// Chibaite-LSE takes keys from the packet pipeline, spreads their traversals
// over four lookup partitions and returns the results in key order. The top
// arbitrates the partitions' memory requests, delivers response beats by tag,
// merges hit counts into ADD requests and releases results through the reorder
// window. Software reaches the registers from cfg_clk, and the TAP starts the
// memory test.
module chibaite_lse
  import lse_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,

  // keys
  input  logic         key_valid,
  output logic         key_ready,
  input  logic [159:0] key_data,

  // results
  output logic         res_valid,
  input  logic         res_ready,
  output logic [63:0]  res_data,

  // memory requests
  output logic         mreq_valid,
  output logic [127:0] mreq_data,
  input  logic         mreq_credit,

  // memory responses
  input  logic         mrsp_valid,
  input  logic [10:0]  mrsp_tag,
  input  logic [255:0] mrsp_data,
  output logic         mrsp_credit,

  // pass-through bus
  input  logic [255:0] tm_in_data,
  input  logic [15:0]  tm_in_ctrl,
  output logic [255:0] tm_out_data,
  output logic [15:0]  tm_out_ctrl,

  // register port
  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [11:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  // TAP
  input  logic         tck,
  input  logic         tms,
  input  logic         tdi,
  input  logic         trst_n,
  output logic         tdo,

  // test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [63:0]  scan_in,
  output logic [63:0]  scan_out
);

  // clocks, resets and engine clear
  logic                                   scan_shift;
  logic                                   clk_core;
  logic                                   cfg_clk_core;
  logic                                   rst_n_sync;
  logic                                   cfg_rst_n_sync;
  logic [NUM_PARTS-1:0]                   part_rst_n;
  logic [NUM_PARTS-1:0]                   part_clear;
  logic                                   top_rst_n;
  logic                                   engine_rst_n;

  // configuration and status
  logic                                   enable;
  logic                                   flush;
  logic [LINE_BITS-1:0]                   table_base;
  logic [31:0]                            table_size;
  logic [4:0]                             bank_shift;
  logic [BANK_BITS-1:0]                   bank_mask;
  logic [HOP_BITS-1:0]                    hop_limit;
  logic [LINE_BITS-1:0]                   counter_base;
  logic [7:0]                             counter_age;
  logic                                   table_busy;
  logic                                   table_load;
  logic                                   engine_idle;
  logic                                   flush_busy;
  logic                                   key_taken;
  logic                                   released;
  logic [1:0]                             released_outcome;

  // register port crossing
  logic                                   cfg_request;
  logic                                   cfg_write;
  logic [11:2]                            cfg_address;
  logic [31:0]                            cfg_write_data;
  logic                                   cfg_done;
  logic [31:0]                            cfg_read_data;

  // dispatch
  logic                                   key_accepting;
  logic                                   dispatch_allow;
  logic                                   dispatch_empty;
  logic                                   slot_release;
  logic [NUM_PARTS-1:0]                   disp_valid;
  logic [SEQ_BITS-1:0]                    disp_seq;
  logic [KEY_BITS-1:0]                    disp_key;

  // partition outputs
  logic [NUM_PARTS-1:0]                   ctx_free;
  logic [NUM_PARTS-1:0]                   addr_idle;
  logic [NUM_PARTS-1:0]                   tbl_ready;
  logic [NUM_PARTS-1:0]                   preq_valid;
  logic [NUM_PARTS-1:0][7:0]              preq_ctx;
  logic [NUM_PARTS-1:0][LINE_BITS-1:0]    preq_line;
  logic [NUM_PARTS-1:0][BANK_BITS-1:0]    preq_bank;
  logic [NUM_PARTS-1:0][1:0]              rbuf_release;
  logic [NUM_PARTS-1:0]                   pres_valid;
  logic [NUM_PARTS-1:0][SEQ_BITS-1:0]     pres_seq;
  logic [NUM_PARTS-1:0][1:0]              pres_outcome;
  logic [NUM_PARTS-1:0][RESULT_BITS-1:0]  pres_result;
  logic [NUM_PARTS-1:0][CIDX_BITS-1:0]    pres_cidx;
  logic [NUM_PARTS-1:0]                   restart_pulse;
  logic [NUM_PARTS-1:0]                   part_mbist_done;
  logic [NUM_PARTS-1:0][6:0]              part_mbist_fail;

  // partition inputs
  logic [NUM_PARTS-1:0]                   preq_credit;
  logic [NUM_PARTS-1:0]                   prsp_valid;
  logic                                   west_beat;
  logic [7:0]                             west_ctx;
  logic [255:0]                           west_data;
  logic                                   east_beat;
  logic [7:0]                             east_ctx;
  logic [255:0]                           east_data;
  logic [NUM_PARTS-1:0]                   pres_credit;

  // requests, responses and results
  logic                                   read_sent;
  logic                                   arbiter_idle;
  logic                                   crossbar_idle;
  logic                                   result_valid;
  logic [SEQ_BITS-1:0]                    result_seq;
  logic [63:0]                            result_word;
  logic                                   merge_idle;
  logic                                   reorder_empty;
  logic                                   hit_valid;
  logic [CIDX_BITS-1:0]                   hit_cidx;
  logic                                   hit_ready;
  logic                                   add_valid;
  logic [LINE_BITS-1:0]                   add_line;
  logic [BANK_BITS-1:0]                   add_bank;
  logic [2:0]                             add_word;
  logic [15:0]                            add_operand;
  logic                                   add_grant;
  logic                                   counter_empty;

  // memory test
  logic                                   tap_start;
  logic                                   mbist_hold;
  logic                                   mbist_drain;
  logic                                   mbist_clear;
  logic                                   mbist_mode;
  logic                                   bist_start;
  logic                                   drained;
  logic                                   bist_ren;
  logic [6:0]                             bist_raddr;
  logic                                   bist_wen;
  logic [6:0]                             bist_waddr;
  logic [63:0]                            bist_wdata;
  logic [3:0][63:0]                       bank_rdata;
  logic                                   reorder_bist_done;
  logic [3:0]                             reorder_bist_fail;
  logic                                   mbist_done;
  logic                                   mbist_fail;
  logic                                   mbist_active;
  logic [31:0]                            mbist_fail_map;

  // pass-through links between partitions
  logic [2:0][255:0]                      tm_link_data;
  logic [2:0][15:0]                       tm_link_ctrl;

  // the top's own chains are stitched by the flow
  logic [15:0]                            unused_scan_in;

  // test clock for scan shift
  assign scan_shift = test_mode && scan_en;

  lse_clock_mux u_clk_mux (
    .clk_func    (clk),
    .clk_test    (tck),
    .select_test (scan_shift),
    .clk_out     (clk_core)
  );

  lse_clock_mux u_cfg_clk_mux (
    .clk_func    (cfg_clk),
    .clk_test    (tck),
    .select_test (scan_shift),
    .clk_out     (cfg_clk_core)
  );

  lse_reset_sync u_rst_sync (
    .clk        (clk_core),
    .rst_n_raw  (rst_n),
    .rst_n_sync (rst_n_sync)
  );

  lse_reset_sync u_cfg_rst_sync (
    .clk        (cfg_clk_core),
    .rst_n_raw  (cfg_rst_n),
    .rst_n_sync (cfg_rst_n_sync)
  );

  // One register stage from the synchronizer to every partition and to the
  // top's own logic, so that all of clk leaves reset in the same cycle. The
  // engine clear takes the same stage.
  always_ff @(posedge clk_core) begin
    part_rst_n <= {NUM_PARTS{rst_n_sync}};
    part_clear <= {NUM_PARTS{mbist_clear}};
    top_rst_n <= rst_n_sync;
    engine_rst_n <= rst_n_sync && !mbist_clear;
  end

  // register port
  lse_reg_port u_reg_port (
    .clk        (cfg_clk_core),
    .rst_n      (cfg_rst_n_sync),
    .cfg_req    (cfg_req),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .request    (cfg_request),
    .write      (cfg_write),
    .address    (cfg_address),
    .write_data (cfg_write_data),
    .done       (cfg_done),
    .read_data  (cfg_read_data)
  );

  assign engine_idle = dispatch_empty && reorder_empty;

  lse_reg_file u_reg_file (
    .clk              (clk_core),
    .rst_n            (top_rst_n),
    .engine_rst_n     (engine_rst_n),
    .test_enable      (scan_shift),
    .request          (cfg_request),
    .write            (cfg_write),
    .address          (cfg_address),
    .write_data       (cfg_write_data),
    .done             (cfg_done),
    .read_data        (cfg_read_data),
    .enable           (enable),
    .flush            (flush),
    .table_base       (table_base),
    .table_size       (table_size),
    .bank_shift       (bank_shift),
    .bank_mask        (bank_mask),
    .hop_limit        (hop_limit),
    .counter_base     (counter_base),
    .counter_age      (counter_age),
    .table_busy       (table_busy),
    .table_load       (table_load),
    .addr_idle        (addr_idle),
    .tbl_ready        (tbl_ready),
    .idle             (engine_idle),
    .mbist_active     (mbist_active),
    .flush_busy       (flush_busy),
    .key_taken        (key_taken),
    .released         (released),
    .released_outcome (released_outcome),
    .restart_pulse    (restart_pulse)
  );

  // key ingress and dispatch
  // Keys already in the port buffer are still dispatched once enable falls or
  // the MBIST drain starts, so that they finish like every accepted key.
  assign key_accepting = enable && !table_busy && !mbist_hold;
  assign dispatch_allow = !table_busy && !mbist_mode;

  lse_key_dispatch u_key_dispatch (
    .clk          (clk_core),
    .rst_n        (engine_rst_n),
    .test_enable  (scan_shift),
    .accepting    (key_accepting),
    .allow        (dispatch_allow),
    .key_valid    (key_valid),
    .key_ready    (key_ready),
    .key_data     (key_data),
    .slot_release (slot_release),
    .ctx_free     (ctx_free),
    .disp_valid   (disp_valid),
    .disp_seq     (disp_seq),
    .disp_key     (disp_key),
    .key_taken    (key_taken),
    .empty        (dispatch_empty)
  );

  // request arbiter
  lse_req_arbiter u_req_arbiter (
    .clk         (clk_core),
    .rst_n       (engine_rst_n),
    .test_enable (scan_shift),
    .preq_valid  (preq_valid),
    .preq_ctx    (preq_ctx),
    .preq_line   (preq_line),
    .preq_bank   (preq_bank),
    .preq_credit (preq_credit),
    .add_valid   (add_valid),
    .add_line    (add_line),
    .add_bank    (add_bank),
    .add_word    (add_word),
    .add_operand (add_operand),
    .add_grant   (add_grant),
    .mreq_valid  (mreq_valid),
    .mreq_data   (mreq_data),
    .mreq_credit (mreq_credit),
    .read_sent   (read_sent),
    .idle        (arbiter_idle)
  );

  // response ingress and crossbar
  lse_rsp_crossbar u_rsp_crossbar (
    .clk          (clk_core),
    .rst_n        (engine_rst_n),
    .test_enable  (scan_shift),
    .mrsp_valid   (mrsp_valid),
    .mrsp_tag     (mrsp_tag),
    .mrsp_data    (mrsp_data),
    .mrsp_credit  (mrsp_credit),
    .read_sent    (read_sent),
    .rbuf_release (rbuf_release),
    .prsp_valid   (prsp_valid),
    .west_beat    (west_beat),
    .west_ctx     (west_ctx),
    .west_data    (west_data),
    .east_beat    (east_beat),
    .east_ctx     (east_ctx),
    .east_data    (east_data),
    .idle         (crossbar_idle)
  );

  // results into the reorder window and the counter unit
  lse_result_merge u_result_merge (
    .clk          (clk_core),
    .rst_n        (engine_rst_n),
    .test_enable  (scan_shift),
    .pres_valid   (pres_valid),
    .pres_seq     (pres_seq),
    .pres_outcome (pres_outcome),
    .pres_result  (pres_result),
    .pres_cidx    (pres_cidx),
    .pres_credit  (pres_credit),
    .result_valid (result_valid),
    .result_seq   (result_seq),
    .result_word  (result_word),
    .hit_ready    (hit_ready),
    .hit_valid    (hit_valid),
    .hit_cidx     (hit_cidx),
    .idle         (merge_idle)
  );

  lse_reorder_window u_reorder_window (
    .clk              (clk_core),
    .rst_n            (engine_rst_n),
    .test_enable      (scan_shift),
    .result_valid     (result_valid),
    .result_seq       (result_seq),
    .result_word      (result_word),
    .res_valid        (res_valid),
    .res_ready        (res_ready),
    .res_data         (res_data),
    .slot_release     (slot_release),
    .released         (released),
    .released_outcome (released_outcome),
    .mbist_mode       (mbist_mode),
    .bist_ren         (bist_ren),
    .bist_raddr       (bist_raddr),
    .bist_wen         (bist_wen),
    .bist_waddr       (bist_waddr),
    .bist_wdata       (bist_wdata),
    .bank_rdata       (bank_rdata),
    .empty            (reorder_empty)
  );

  lse_counter_unit u_counter_unit (
    .clk          (clk_core),
    .rst_n        (engine_rst_n),
    .test_enable  (scan_shift),
    .hit_valid    (hit_valid),
    .hit_cidx     (hit_cidx),
    .hit_ready    (hit_ready),
    .counter_base (counter_base),
    .counter_age  (counter_age),
    .bank_shift   (bank_shift),
    .bank_mask    (bank_mask),
    .flush        (flush),
    .drain_flush  (mbist_drain),
    .add_valid    (add_valid),
    .add_line     (add_line),
    .add_bank     (add_bank),
    .add_word     (add_word),
    .add_operand  (add_operand),
    .add_grant    (add_grant),
    .flush_busy   (flush_busy),
    .empty        (counter_empty)
  );

  // TAP and MBIST
  lse_tap u_tap (
    .tck             (tck),
    .trst_n          (trst_n),
    .tms             (tms),
    .tdi             (tdi),
    .tdo             (tdo),
    .mbist_start     (tap_start),
    .status_done     (mbist_done),
    .status_fail     (mbist_fail),
    .status_active   (mbist_active),
    .status_fail_map (mbist_fail_map)
  );

  assign drained = dispatch_empty && reorder_empty && merge_idle && counter_empty && arbiter_idle && crossbar_idle && !table_busy;

  lse_mbist_ctrl u_mbist_ctrl (
    .clk             (clk_core),
    .rst_n           (top_rst_n),
    .start_level     (tap_start),
    .drained         (drained),
    .hold            (mbist_hold),
    .drain_flush     (mbist_drain),
    .clear           (mbist_clear),
    .mbist_mode      (mbist_mode),
    .bist_start      (bist_start),
    .part_done       (part_mbist_done),
    .part_fail       (part_mbist_fail),
    .top_done        (reorder_bist_done),
    .top_fail        (reorder_bist_fail),
    .status_done     (mbist_done),
    .status_fail     (mbist_fail),
    .status_active   (mbist_active),
    .status_fail_map (mbist_fail_map)
  );

  lse_reorder_bist u_reorder_bist (
    .clk        (clk_core),
    .rst_n      (engine_rst_n),
    .start      (bist_start),
    .bist_ren   (bist_ren),
    .bist_raddr (bist_raddr),
    .bist_wen   (bist_wen),
    .bist_waddr (bist_waddr),
    .bist_wdata (bist_wdata),
    .bank_rdata (bank_rdata),
    .done       (reorder_bist_done),
    .fail       (reorder_bist_fail)
  );

  // partitions, west to east
  lse_partition u_part0 (
    .clk           (clk_core),
    .rst_n         (part_rst_n[0]),
    .eng_clear     (part_clear[0]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:0]),
    .scan_out      (scan_out[11:0]),
    .part_id       (2'd0),
    .disp_valid    (disp_valid[0]),
    .disp_seq      (disp_seq),
    .disp_key      (disp_key),
    .ctx_free      (ctx_free[0]),
    .tbl_load      (table_load),
    .tbl_base      (table_base),
    .tbl_size      (table_size),
    .bank_shift    (bank_shift),
    .bank_mask     (bank_mask),
    .hop_limit     (hop_limit),
    .addr_idle     (addr_idle[0]),
    .tbl_ready     (tbl_ready[0]),
    .preq_valid    (preq_valid[0]),
    .preq_ctx      (preq_ctx[0]),
    .preq_line     (preq_line[0]),
    .preq_bank     (preq_bank[0]),
    .preq_credit   (preq_credit[0]),
    .prsp_valid    (prsp_valid[0]),
    .prsp_beat     (west_beat),
    .prsp_ctx      (west_ctx),
    .prsp_data     (west_data),
    .rbuf_release  (rbuf_release[0]),
    .pres_valid    (pres_valid[0]),
    .pres_seq      (pres_seq[0]),
    .pres_outcome  (pres_outcome[0]),
    .pres_result   (pres_result[0]),
    .pres_cidx     (pres_cidx[0]),
    .pres_credit   (pres_credit[0]),
    .restart_pulse (restart_pulse[0]),
    .mbist_mode    (mbist_mode),
    .mbist_start   (bist_start),
    .mbist_done    (part_mbist_done[0]),
    .mbist_fail    (part_mbist_fail[0]),
    .tm_in_data    (tm_in_data),
    .tm_in_ctrl    (tm_in_ctrl),
    .tm_out_data   (tm_link_data[0]),
    .tm_out_ctrl   (tm_link_ctrl[0])
  );

  lse_partition u_part1 (
    .clk           (clk_core),
    .rst_n         (part_rst_n[1]),
    .eng_clear     (part_clear[1]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[23:12]),
    .scan_out      (scan_out[23:12]),
    .part_id       (2'd1),
    .disp_valid    (disp_valid[1]),
    .disp_seq      (disp_seq),
    .disp_key      (disp_key),
    .ctx_free      (ctx_free[1]),
    .tbl_load      (table_load),
    .tbl_base      (table_base),
    .tbl_size      (table_size),
    .bank_shift    (bank_shift),
    .bank_mask     (bank_mask),
    .hop_limit     (hop_limit),
    .addr_idle     (addr_idle[1]),
    .tbl_ready     (tbl_ready[1]),
    .preq_valid    (preq_valid[1]),
    .preq_ctx      (preq_ctx[1]),
    .preq_line     (preq_line[1]),
    .preq_bank     (preq_bank[1]),
    .preq_credit   (preq_credit[1]),
    .prsp_valid    (prsp_valid[1]),
    .prsp_beat     (west_beat),
    .prsp_ctx      (west_ctx),
    .prsp_data     (west_data),
    .rbuf_release  (rbuf_release[1]),
    .pres_valid    (pres_valid[1]),
    .pres_seq      (pres_seq[1]),
    .pres_outcome  (pres_outcome[1]),
    .pres_result   (pres_result[1]),
    .pres_cidx     (pres_cidx[1]),
    .pres_credit   (pres_credit[1]),
    .restart_pulse (restart_pulse[1]),
    .mbist_mode    (mbist_mode),
    .mbist_start   (bist_start),
    .mbist_done    (part_mbist_done[1]),
    .mbist_fail    (part_mbist_fail[1]),
    .tm_in_data    (tm_link_data[0]),
    .tm_in_ctrl    (tm_link_ctrl[0]),
    .tm_out_data   (tm_link_data[1]),
    .tm_out_ctrl   (tm_link_ctrl[1])
  );

  lse_partition u_part2 (
    .clk           (clk_core),
    .rst_n         (part_rst_n[2]),
    .eng_clear     (part_clear[2]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[35:24]),
    .scan_out      (scan_out[35:24]),
    .part_id       (2'd2),
    .disp_valid    (disp_valid[2]),
    .disp_seq      (disp_seq),
    .disp_key      (disp_key),
    .ctx_free      (ctx_free[2]),
    .tbl_load      (table_load),
    .tbl_base      (table_base),
    .tbl_size      (table_size),
    .bank_shift    (bank_shift),
    .bank_mask     (bank_mask),
    .hop_limit     (hop_limit),
    .addr_idle     (addr_idle[2]),
    .tbl_ready     (tbl_ready[2]),
    .preq_valid    (preq_valid[2]),
    .preq_ctx      (preq_ctx[2]),
    .preq_line     (preq_line[2]),
    .preq_bank     (preq_bank[2]),
    .preq_credit   (preq_credit[2]),
    .prsp_valid    (prsp_valid[2]),
    .prsp_beat     (east_beat),
    .prsp_ctx      (east_ctx),
    .prsp_data     (east_data),
    .rbuf_release  (rbuf_release[2]),
    .pres_valid    (pres_valid[2]),
    .pres_seq      (pres_seq[2]),
    .pres_outcome  (pres_outcome[2]),
    .pres_result   (pres_result[2]),
    .pres_cidx     (pres_cidx[2]),
    .pres_credit   (pres_credit[2]),
    .restart_pulse (restart_pulse[2]),
    .mbist_mode    (mbist_mode),
    .mbist_start   (bist_start),
    .mbist_done    (part_mbist_done[2]),
    .mbist_fail    (part_mbist_fail[2]),
    .tm_in_data    (tm_link_data[1]),
    .tm_in_ctrl    (tm_link_ctrl[1]),
    .tm_out_data   (tm_link_data[2]),
    .tm_out_ctrl   (tm_link_ctrl[2])
  );

  lse_partition u_part3 (
    .clk           (clk_core),
    .rst_n         (part_rst_n[3]),
    .eng_clear     (part_clear[3]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in[47:36]),
    .scan_out      (scan_out[47:36]),
    .part_id       (2'd3),
    .disp_valid    (disp_valid[3]),
    .disp_seq      (disp_seq),
    .disp_key      (disp_key),
    .ctx_free      (ctx_free[3]),
    .tbl_load      (table_load),
    .tbl_base      (table_base),
    .tbl_size      (table_size),
    .bank_shift    (bank_shift),
    .bank_mask     (bank_mask),
    .hop_limit     (hop_limit),
    .addr_idle     (addr_idle[3]),
    .tbl_ready     (tbl_ready[3]),
    .preq_valid    (preq_valid[3]),
    .preq_ctx      (preq_ctx[3]),
    .preq_line     (preq_line[3]),
    .preq_bank     (preq_bank[3]),
    .preq_credit   (preq_credit[3]),
    .prsp_valid    (prsp_valid[3]),
    .prsp_beat     (east_beat),
    .prsp_ctx      (east_ctx),
    .prsp_data     (east_data),
    .rbuf_release  (rbuf_release[3]),
    .pres_valid    (pres_valid[3]),
    .pres_seq      (pres_seq[3]),
    .pres_outcome  (pres_outcome[3]),
    .pres_result   (pres_result[3]),
    .pres_cidx     (pres_cidx[3]),
    .pres_credit   (pres_credit[3]),
    .restart_pulse (restart_pulse[3]),
    .mbist_mode    (mbist_mode),
    .mbist_start   (bist_start),
    .mbist_done    (part_mbist_done[3]),
    .mbist_fail    (part_mbist_fail[3]),
    .tm_in_data    (tm_link_data[2]),
    .tm_in_ctrl    (tm_link_ctrl[2]),
    .tm_out_data   (tm_out_data),
    .tm_out_ctrl   (tm_out_ctrl)
  );

`ifndef SYNTHESIS
  // tck through the clock muxes
  // The hold exceptions of shift hold only if every edge that tck puts on
  // clk_core or cfg_clk_core comes while scan_en is high. A mux passes tck
  // edges while its select is high, and a select change while tck is high is
  // an edge of its own, so the select may change only while tck is low.
  always @(posedge tck or negedge tck) begin
    tck_edge_in_shift: assert (!(u_clk_mux.select_test === 1'b1 || u_cfg_clk_mux.select_test === 1'b1)
                               || scan_en === 1'b1)
      else $error("tck edge through a clock mux with scan_en %b", scan_en);
  end

  always @(posedge u_clk_mux.select_test or negedge u_clk_mux.select_test or posedge u_cfg_clk_mux.select_test
           or negedge u_cfg_clk_mux.select_test) begin
    select_with_tck_low: assert (tck !== 1'b1)
      else $error("clock mux select changed to %b while tck was high, scan_en %b", scan_shift, scan_en);
  end

  // partition port rules
  logic [NUM_PARTS:0][255:0] chain_data;
  logic [NUM_PARTS:0][15:0]  chain_ctrl;

  assign chain_data = {tm_out_data, tm_link_data, tm_in_data};
  assign chain_ctrl = {tm_out_ctrl, tm_link_ctrl, tm_in_ctrl};

  for (genvar p = 0; p < NUM_PARTS; p++) begin : g_port_rules
    // Registers power up random, so the checks wait until a reset has been seen.
    /* verilator lint_off PROCASSINIT */
    logic                      reset_seen = 1'b0;
    /* verilator lint_on PROCASSINIT */
    logic                      clear_q;
    logic                      quiet;
    logic                      quiet_q;
    logic                      beat;
    logic [7:0]                beat_ctx;
    logic [CTX_BITS:0]         ctx_credits;
    logic [2:0]                request_credits;
    logic [2:0]                result_credits;
    logic [6:0]                free_slots;
    logic                      second_owed;
    logic [7:0]                second_ctx;
    logic                      loaded;
    logic [5:0]                load_age;
    logic                      start_q;
    logic                      bist_running;
    logic                      done_q;
    logic                      shift_q;
    logic                      shift_qq;
    logic                      off;

    assign beat = p < 2 ? west_beat : east_beat;
    assign beat_ctx = p < 2 ? west_ctx : east_ctx;

    // The partition registers eng_clear first, so its engine clears a cycle
    // after the pin. Nothing is judged from the pin until that clear ends.
    assign quiet = !part_rst_n[p] || part_clear[p] || clear_q;

    // In scan shift a netlist's registers take chain data, so nothing is
    // judged then or in the two cycles after it. One delayed copy is not
    // enough, because disable iff reads the guard after the edge has updated it.
    assign off = reset_seen !== 1'b1 || scan_shift !== 1'b0 || shift_q !== 1'b0 || shift_qq !== 1'b0;

    always_ff @(posedge clk_core) begin
      if (!part_rst_n[p])
        reset_seen <= 1'b1;
      clear_q <= part_rst_n[p] && part_clear[p];
      quiet_q <= quiet;
      done_q <= part_mbist_done[p];
      shift_q <= scan_shift;
      shift_qq <= shift_q;
    end

    // credit and slot counts at the pins
    always_ff @(posedge clk_core) begin
      if (quiet) begin
        ctx_credits <= (CTX_BITS + 1)'(NUM_CONTEXTS);
        request_credits <= 3'(PREQ_CREDITS);
        result_credits <= 3'(PRES_CREDITS);
        free_slots <= 7'(RBUF_SLOTS);
        second_owed <= 1'b0;
      end else begin
        ctx_credits <= ctx_credits - (CTX_BITS + 1)'(disp_valid[p]) + (CTX_BITS + 1)'(ctx_free[p]);
        request_credits <= request_credits - 3'(preq_valid[p]) + 3'(preq_credit[p]);
        result_credits <= result_credits - 3'(pres_valid[p]) + 3'(pres_credit[p]);
        free_slots <= free_slots - 7'(prsp_valid[p]) + 7'(rbuf_release[p]);
        if (prsp_valid[p])
          second_owed <= !beat;
      end
      if (prsp_valid[p])
        second_ctx <= beat_ctx;
    end

    // table load and memory test
    always_ff @(posedge clk_core) begin
      if (quiet) begin
        loaded <= 1'b0;
        load_age <= '0;
        start_q <= 1'b0;
        bist_running <= 1'b0;
      end else begin
        if (table_load) begin
          loaded <= 1'b1;
          load_age <= 6'd1;
        end else if (load_age < 6'd35) begin
          load_age <= load_age + 6'd1;
        end
        start_q <= bist_start;
        if (bist_start)
          bist_running <= 1'b1;
        else if (part_mbist_done[p])
          bist_running <= 1'b0;
      end
    end

    // dispatch
    dispatch_credit: assert property (@(posedge clk_core) disable iff (off || quiet !== 1'b0) disp_valid[p] |-> ctx_credits != '0);
    free_returned: assert property (@(posedge clk_core) disable iff (off || quiet !== 1'b0) ctx_free[p] |-> ctx_credits != (CTX_BITS + 1)'(NUM_CONTEXTS));

    // table
    load_when_idle: assert property (@(posedge clk_core) disable iff (off || quiet !== 1'b0) table_load |-> addr_idle[p] && !disp_valid[p]);
    ready_after_reset: assert property (@(posedge clk_core) disable iff (off || quiet !== 1'b0) quiet_q |-> !tbl_ready[p]);
    ready_low_in_load: assert property (@(posedge clk_core) disable iff (off || quiet !== 1'b0) loaded && load_age < 6'd34 |-> !tbl_ready[p]);
    ready_after_load: assert property (@(posedge clk_core) disable iff (off || quiet !== 1'b0) loaded && load_age >= 6'd34 |-> tbl_ready[p]);

    // requests
    request_credit: assert property (@(posedge clk_core) disable iff (off || quiet !== 1'b0) preq_valid[p] |-> request_credits != '0);
    request_returned: assert property (@(posedge clk_core) disable iff (off || quiet !== 1'b0) preq_credit[p] |-> request_credits != 3'(PREQ_CREDITS));

    // responses
    beat_room: assert property (@(posedge clk_core) disable iff (off || quiet !== 1'b0) prsp_valid[p] |-> free_slots != '0);
    release_pair: assert property (@(posedge clk_core) disable iff (off || quiet !== 1'b0) rbuf_release[p] == 2'd0 || rbuf_release[p] == 2'd2);
    release_held: assert property (@(posedge clk_core) disable iff (off || quiet !== 1'b0) rbuf_release[p] != 2'd0 |-> free_slots <= 7'(RBUF_SLOTS - 2));
    beat_order: assert property (@(posedge clk_core) disable iff (off || quiet !== 1'b0) prsp_valid[p] |-> beat == second_owed && (!second_owed || beat_ctx == second_ctx));

    // results
    result_credit: assert property (@(posedge clk_core) disable iff (off || quiet !== 1'b0) pres_valid[p] |-> result_credits != '0);
    result_returned: assert property (@(posedge clk_core) disable iff (off || quiet !== 1'b0) pres_credit[p] |-> result_credits != 3'(PRES_CREDITS));

    // memory test
    start_in_mode: assert property (@(posedge clk_core) disable iff (off || quiet !== 1'b0) bist_start |-> mbist_mode);
    done_after_reset: assert property (@(posedge clk_core) disable iff (off || quiet !== 1'b0) quiet_q |-> !part_mbist_done[p]);
    done_after_start: assert property (@(posedge clk_core) disable iff (off || quiet !== 1'b0) start_q |-> !part_mbist_done[p]);
    done_held: assert property (@(posedge clk_core) disable iff (off || quiet !== 1'b0) done_q && !quiet_q && !start_q |-> part_mbist_done[p]);
    done_from_run: assert property (@(posedge clk_core) disable iff (off || quiet !== 1'b0) part_mbist_done[p] && !done_q |-> bist_running);

    // pass-through, reset by rst_n alone
    // The data registers have no reset and may hold unknowns, which they pass on.
    pass_data: assert property (@(posedge clk_core) disable iff (off) chain_data[p + 1] === $past(chain_data[p]));
    pass_ctrl: assert property (@(posedge clk_core) disable iff (off) chain_ctrl[p + 1] === ($past(part_rst_n[p]) ? $past(chain_ctrl[p]) : 16'd0));
  end

  // register crossing
  // The acknowledge level holds until the request level falls. The read
  // data holds from the rise of the acknowledge level until the request has
  // been seen low at two clk edges, because cfg_clk may load cfg_rdata at
  // any of its edges up to the fall of the request. A netlist powers up and
  // leaves scan shift with random handshake registers, so the checks start
  // only once both levels have been seen low together.
  logic        cfg_checked = 1'b0;
  logic        cfg_request_before;
  logic        cfg_done_before;
  logic        cfg_read_armed;
  logic [31:0] cfg_read_before;

  always @(posedge clk_core) begin
    if (cfg_checked && scan_shift === 1'b0) begin
      ack_held: assert (!(cfg_done_before === 1'b1 && cfg_done === 1'b0 && cfg_request_before === 1'b1))
        else $error("register acknowledge level fell while the request level was high");
      read_held: assert (!(cfg_read_armed === 1'b1 && cfg_read_data !== cfg_read_before))
        else $error("register read data changed from %h to %h between the rise of the acknowledge level and the fall of the request level",
                    cfg_read_before, cfg_read_data);
    end
    cfg_read_armed = (cfg_done === 1'b1 && cfg_request === 1'b1) ||
                     (cfg_read_armed === 1'b1 && (cfg_request === 1'b1 || cfg_request_before === 1'b1));
    cfg_read_before = cfg_read_data;
    cfg_request_before = cfg_request;
    cfg_done_before = cfg_done;
    if (scan_shift !== 1'b0) begin
      cfg_checked = 1'b0;
    end else if (!cfg_checked && cfg_request === 1'b0 && cfg_done === 1'b0) begin
      cfg_checked = 1'b1;
      cfg_read_armed = 1'b0;
    end
  end

  // TAP latched outputs
  // IEEE 1149.1 changes the instruction and the start level on the falling
  // edge of tck in Update-IR and Update-DR, so a rising edge may change them
  // only from Test-Logic-Reset.
  logic       tap_checked = 1'b0;
  logic       tap_from_reset;
  logic [3:0] tap_ir_before;
  logic       tap_start_before;

  always @(posedge tck) begin
    tap_ir_before = u_tap.ir;
    tap_start_before = tap_start;
    tap_from_reset = u_tap.state == 4'd0 || trst_n !== 1'b1;
    tap_checked = 1'b1;
  end

  always @(negedge trst_n) begin
    tap_from_reset = 1'b1;
  end

  always @(negedge tck) begin
    if (tap_checked && !tap_from_reset) begin
      tap_update_on_fall: assert (u_tap.ir === tap_ir_before && tap_start === tap_start_before)
        else $error("TAP instruction %b to %b, start level %b to %b, on a rising edge of tck", tap_ir_before, u_tap.ir,
                    tap_start_before, tap_start);
    end
  end
`endif

  assign scan_out[63:48] = '0;
  assign unused_scan_in = scan_in[63:48];

endmodule
