// Serial restoring divider for the Barrett constant floor((2^32 - 1) / divisor).
// It makes one quotient bit per cycle, so a new table size takes 32 cycles, and
// after reset it runs once for the reset divisor.
module lse_reciprocal (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        invalidate,
  input  logic        start,
  input  logic [31:0] divisor,
  output logic [31:0] quotient,
  output logic        ready
);

  logic [5:0]  remaining;
  logic [31:0] remainder;
  logic [32:0] shifted;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [33:0] difference;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        fits;

  // The dividend is all ones, so every step shifts in a one. The remainder
  // stays below the divisor, so 32 bits hold it. The first step starts from
  // zero instead of the register, so only the step count needs a reset.
  assign shifted = {(remaining == 6'd32) ? 32'd0 : remainder, 1'b1};
  assign difference = {1'b0, shifted} - {2'b0, divisor};
  assign fits = ~difference[33];

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      remaining <= 6'd32;
    end else if (remaining != 6'd0) begin
      remaining <= remaining - 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (remaining != 6'd0) begin
      remainder <= fits ? difference[31:0] : shifted[31:0];
    end
  end

  // Invalidate comes straight from the load pin, a cycle ahead of start. It
  // only clears ready, so the pin meets a single gate here.
  always_ff @(posedge clk) begin
    if (!rst_n || invalidate || start) begin
      ready <= 1'b0;
    end else if (remaining != 6'd0) begin
      ready <= (remaining == 6'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (remaining != 6'd0) begin
      quotient <= {quotient[30:0], fits};
    end
  end

endmodule
