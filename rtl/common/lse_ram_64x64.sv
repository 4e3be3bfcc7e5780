// 64x64 register-file wrapper with the MBIST port mux
module lse_ram_64x64 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        mbist_mode,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        bist_ren,
  input  logic [5:0]  bist_raddr,
  input  logic        bist_wen,
  input  logic [5:0]  bist_waddr,
  input  logic [63:0] bist_wdata
);

  logic        macro_ren;
  logic [5:0]  macro_raddr;
  logic        macro_wen;
  logic [5:0]  macro_waddr;
  logic [63:0] macro_wdata;

  // test port select
  assign macro_ren = mbist_mode ? bist_ren : ren;
  assign macro_raddr = mbist_mode ? bist_raddr : raddr;
  assign macro_wen = mbist_mode ? bist_wen : wen;
  assign macro_waddr = mbist_mode ? bist_waddr : waddr;
  assign macro_wdata = mbist_mode ? bist_wdata : wdata;

  // port clocks
  // The macro draws its clock power on every edge of each port's clock,
  // whether or not that port is used, so each clock runs only in the cycles
  // that read or write. Both stay open in scan shift.
  logic rclk;
  logic wclk;

  lse_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (macro_ren),
    .test_enable (test_enable),
    .gated_clk   (rclk)
  );

  lse_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (macro_wen),
    .test_enable (test_enable),
    .gated_clk   (wclk)
  );

  fakeregfile_64x64 u_macro (
    .rclk      (rclk),
    .ren_in    (macro_ren),
    .raddr_in  (macro_raddr),
    .rdata_out (rdata),
    .wclk      (wclk),
    .wen_in    (macro_wen),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata),
    .wmask_in  ({64{1'b1}})
  );

endmodule
