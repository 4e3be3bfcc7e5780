// Behavioural model of the 128x64 1R1W register-file macro, kit pin names
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [128];

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

  // Coupling fault, only in runs with +macro_coupling
  // A write that takes row 127 from all ones to all zeros inverts row 5. Of
  // March C-, only a descending element reads row 5 between that write and
  // the next one that inverts it back, so a sequencer that skips rows there
  // passes this macro.
  bit coupling;
  logic [63:0] written;

  initial coupling = $test$plusargs("macro_coupling");

  assign written = (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= written;
      if (coupling && waddr_in == 7'd127 && memory[127] == '1 && written == '0) begin
        memory[5] <= ~memory[5];
      end
    end
  end

endmodule
