// Chibaite-LSE top level: four lookup partitions, request arbiter, response
// crossbar, reorder window, counter unit, register port, TAP and MBIST controller.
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

endmodule
