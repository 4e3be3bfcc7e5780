// Ports of a small level for the workload dump's self-test
module workload_ports (
  input  logic       clk,
  input  logic [3:0] data,

  // flow control
  output logic       ready
);
endmodule
