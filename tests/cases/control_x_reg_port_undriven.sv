// Register port whose cfg_ack is never driven
module lse_reg_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        request,
  output logic        write,
  output logic [11:0] address,
  output logic [31:0] write_data,
  input  logic        done,
  input  logic [31:0] read_data
);

  assign cfg_rdata = '0;
  assign request = 1'b0;
  assign write = 1'b0;
  assign address = '0;
  assign write_data = '0;

endmodule
