// Pass-through stage of the traffic manager bus, one register
module lse_passthrough (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [255:0] in_data,
  input  logic [15:0]  in_ctrl,
  output logic [255:0] out_data,
  output logic [15:0]  out_ctrl
);

  // Data has no reset. Control is cleared while rst_n is low, so no transfer
  // passes during reset, and the engine clear does not touch this stage.
  always_ff @(posedge clk) begin
    out_data <= in_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_ctrl <= '0;
    end else begin
      out_ctrl <= in_ctrl;
    end
  end

endmodule
