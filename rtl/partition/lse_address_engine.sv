// The address engine reduces the 32-bit bucket hash modulo the table size by
// Barrett's method and adds the table base, one key per cycle. With the
// reciprocal m = floor((2^32 - 1) / n), the estimate q = floor(h * m / 2^32) is
// the true quotient or one less, so r = h - q * n is below 2n and one
// conditional subtraction of n finishes it. We build h * m and q * n from
// 16x16 products so that every stage holds one product and its adder.
module lse_address_engine
  import lse_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // table configuration
  input  logic                  tbl_load,
  input  logic [LINE_BITS-1:0]  tbl_base,
  input  logic [31:0]           tbl_size,
  input  logic [4:0]            bank_shift,
  input  logic [BANK_BITS-1:0]  bank_mask,
  output logic                  tbl_ready,
  output logic [4:0]            config_bank_shift,
  output logic [BANK_BITS-1:0]  config_bank_mask,

  // from key intake
  input  logic                  hash_valid,
  input  logic [CTX_BITS-1:0]   hash_ctx,
  input  logic [31:0]           hash_low,
  input  logic [31:0]           hash_key_high,
  input  logic                  intake_busy,

  // first-bucket line out
  output logic                  line_valid,
  output logic [CTX_BITS-1:0]   line_ctx,
  output logic [LINE_BITS-1:0]  line_address,
  output logic [31:0]           line_key_high,

  // occupancy
  output logic                  write_in_four,
  output logic                  addr_idle
);

  // Three-input carry-save step. The callers' sums stay below 2^48, so the
  // top carry is always zero.
  function automatic logic [95:0] carry_save(input logic [47:0] a, input logic [47:0] b, input logic [47:0] c);
    logic [47:0] sum;
    logic [46:0] carry;
    sum = a ^ b ^ c;
    carry = (a[46:0] & b[46:0]) | (a[46:0] & c[46:0]) | (b[46:0] & c[46:0]);
    carry_save = {carry, 1'b0, sum};
  endfunction

  logic                 load_q;
  logic [LINE_BITS-1:0] load_base;
  logic [31:0]          load_size;
  logic [4:0]           load_shift;
  logic [BANK_BITS-1:0] load_mask;
  logic [LINE_BITS-1:0] table_base;
  logic [31:0]          table_size;
  logic [31:0]          reciprocal;

  // table input register
  // The pulse and the values are registered before use, because the top
  // drives them from across the strip and the load enable fans out to every
  // configuration register. The table therefore loads a cycle after the pin.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_q <= 1'b0;
    end else begin
      load_q <= tbl_load;
    end
  end

  always_ff @(posedge clk) begin
    load_base <= tbl_base;
    load_size <= tbl_size;
    load_shift <= bank_shift;
    load_mask <= bank_mask;
  end

  // configuration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_base <= '0;
      table_size <= 32'd1;
      config_bank_shift <= '0;
      config_bank_mask <= '0;
    end else if (load_q) begin
      table_base <= load_base;
      table_size <= (load_size == 32'd0) ? 32'd1 : load_size;
      config_bank_shift <= load_shift;
      config_bank_mask <= load_mask;
    end
  end

  // The pin itself drops tbl_ready in the cycle after tbl_load, and the
  // division restarts from the registered pulse.
  lse_reciprocal u_reciprocal (
    .clk        (clk),
    .rst_n      (rst_n),
    .invalidate (tbl_load),
    .start      (load_q),
    .divisor    (table_size),
    .quotient   (reciprocal),
    .ready      (tbl_ready)
  );

  // stage 2, products of h * m
  logic                 product_valid;
  logic [CTX_BITS-1:0]  product_ctx;
  logic [31:0]          product_key_high;
  logic [31:0]          product_hash;
  logic [31:0]          product_high_high;
  logic [31:0]          product_high_low;
  logic [31:0]          product_low_high;
  logic [15:0]          product_low_low;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]          low_low_full;
  /* verilator lint_on UNUSEDSIGNAL */

  assign low_low_full = hash_low[15:0] * reciprocal[15:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= hash_valid;
    end
  end

  always_ff @(posedge clk) begin
    product_ctx <= hash_ctx;
    product_key_high <= hash_key_high;
    product_hash <= hash_low;
    product_high_high <= hash_low[31:16] * reciprocal[31:16];
    product_high_low <= hash_low[31:16] * reciprocal[15:0];
    product_low_high <= hash_low[15:0] * reciprocal[31:16];
    product_low_low <= low_low_full[31:16];
  end

  // stage 3, quotient estimate
  // Counted in units of 2^16, h * m = high_high * 2^16 + high_low + low_high +
  // low_low[31:16] plus bits that never carry, and q is bits 47:16 of that sum.
  logic [95:0]          first_save;
  logic [95:0]          second_save;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [47:0]          quotient_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                 quotient_valid;
  logic [CTX_BITS-1:0]  quotient_ctx;
  logic [31:0]          quotient_key_high;
  logic [31:0]          quotient_hash;
  logic [31:0]          quotient;

  assign first_save = carry_save({16'b0, product_high_low}, {16'b0, product_low_high}, {32'b0, product_low_low});
  assign second_save = carry_save({product_high_high, 16'b0}, first_save[47:0], first_save[95:48]);
  assign quotient_sum = second_save[47:0] + second_save[95:48];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quotient_valid <= 1'b0;
    end else begin
      quotient_valid <= product_valid;
    end
  end

  always_ff @(posedge clk) begin
    quotient_ctx <= product_ctx;
    quotient_key_high <= product_key_high;
    quotient_hash <= product_hash;
    quotient <= quotient_sum[47:16];
  end

  // stage 4, low 32 bits of q * n as a low product and a middle term
  logic                 multiple_valid;
  logic [CTX_BITS-1:0]  multiple_ctx;
  logic [31:0]          multiple_key_high;
  logic [31:0]          multiple_hash;
  logic [31:0]          multiple_low;
  logic [15:0]          multiple_middle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      multiple_valid <= 1'b0;
    end else begin
      multiple_valid <= quotient_valid;
    end
  end

  always_ff @(posedge clk) begin
    multiple_ctx <= quotient_ctx;
    multiple_key_high <= quotient_key_high;
    multiple_hash <= quotient_hash;
    multiple_low <= quotient[15:0] * table_size[15:0];
    multiple_middle <= 16'(quotient[31:16] * table_size[15:0] + quotient[15:0] * table_size[31:16]);
  end

  // stage 5, first remainder, below 2n
  logic                 remainder_valid;
  logic [CTX_BITS-1:0]  remainder_ctx;
  logic [31:0]          remainder_key_high;
  logic [31:0]          remainder;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remainder_valid <= 1'b0;
    end else begin
      remainder_valid <= multiple_valid;
    end
  end

  always_ff @(posedge clk) begin
    remainder_ctx <= multiple_ctx;
    remainder_key_high <= multiple_key_high;
    remainder <= multiple_hash - multiple_low - {multiple_middle, 16'b0};
  end

  // stage 6, correction and table base
  logic                 remainder_large;
  logic [LINE_BITS-1:0] line_plain;
  logic [LINE_BITS-1:0] line_reduced;

  assign remainder_large = (remainder >= table_size);
  assign line_plain = table_base + remainder;
  assign line_reduced = table_base + remainder - table_size;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= 1'b0;
    end else begin
      line_valid <= remainder_valid;
    end
  end

  always_ff @(posedge clk) begin
    line_ctx <= remainder_ctx;
    line_key_high <= remainder_key_high;
    line_address <= remainder_large ? line_reduced : line_plain;
  end

  // The compare engine writes context state four cycles after it starts a
  // job, and must not meet the first-bucket write, which comes four cycles
  // after a key is in stage 2.
  assign write_in_four = product_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      addr_idle <= 1'b0;
    end else begin
      addr_idle <= ~(intake_busy | hash_valid | product_valid | quotient_valid | multiple_valid | remainder_valid | line_valid);
    end
  end

endmodule
