// Reset synchronizer, two clock edges on assertion and on release
module lse_reset_sync (
  input  logic clk,
  input  logic rst_n_raw,
  output logic rst_n_sync
);

  logic first_stage;
  logic second_stage;

  // No ASAP7 scan flop has an asynchronous reset, so the raw reset is sampled
  // like any other asynchronous input and the clock must run during reset.
  always_ff @(posedge clk) begin
    first_stage <= rst_n_raw;
    second_stage <= first_stage;
  end

  assign rst_n_sync = second_stage;

endmodule
