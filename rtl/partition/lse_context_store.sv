// The context store keeps {key, first-bucket line} per context in three 128x64
// macros. Key intake writes key bits 127:0 into macros 0 and 1, and the address
// engine later writes key bits 159:128 with the first-bucket line into macro 2.
// On a hit the compare engine writes the result word {outcome, result, counter
// index} over key bits 95:0 (bits 127:96 cleared), where the result sender
// reads it back. The compare engine comes first on the read port, key intake
// on the write port of macros 0 and 1.
module lse_context_store
  import lse_pkg::*;
(
  input  logic                  clk,
  input  logic                  test_enable,
  input  logic                  mbist_mode,

  // key intake
  input  logic                  key_wen,
  input  logic [CTX_BITS-1:0]   key_waddr,
  input  logic [127:0]          key_wdata,

  // result word from the compare engine
  input  logic                  word_wen,
  input  logic [CTX_BITS-1:0]   word_waddr,
  input  logic [95:0]           word_wdata,

  // address engine
  input  logic                  line_wen,
  input  logic [CTX_BITS-1:0]   line_waddr,
  input  logic [31:0]           line_key_high,
  input  logic [LINE_BITS-1:0]  line_first,

  // compare engine read
  input  logic                  ren,
  input  logic [CTX_BITS-1:0]   raddr,
  output logic [KEY_BITS-1:0]   key,
  output logic [LINE_BITS-1:0]  first_line,

  // result sender read
  input  logic                  word_ren,
  input  logic [CTX_BITS-1:0]   word_raddr,
  output logic [95:0]           word,

  // memory test
  input  logic                  bist_ren,
  input  logic [6:0]            bist_raddr,
  input  logic                  bist_wen,
  input  logic [6:0]            bist_waddr,
  input  logic [63:0]           bist_wdata,
  output logic [191:0]          rdata
);

  logic         read_enable;
  logic [6:0]   read_address;
  logic         write_enable;
  logic [6:0]   write_address;
  logic [127:0] write_data;
  logic [6:0]   line_address;

  // read port, compare engine first
  assign read_enable = ren | word_ren;
  assign read_address = ren ? 7'(raddr) : 7'(word_raddr);

  // write port of macros 0 and 1, key intake first
  assign write_enable = key_wen | word_wen;
  assign write_address = key_wen ? 7'(key_waddr) : 7'(word_waddr);
  assign write_data = key_wen ? key_wdata : {32'b0, word_wdata};
  assign line_address = 7'(line_waddr);

  for (genvar m = 0; m < 2; m++) begin : g_key
    lse_ram_128x64 u_ram (
      .clk        (clk),
      .test_enable (test_enable),
      .mbist_mode (mbist_mode),
      .ren        (read_enable),
      .raddr      (read_address),
      .rdata      (rdata[64*m +: 64]),
      .wen        (write_enable),
      .waddr      (write_address),
      .wdata      (write_data[64*m +: 64]),
      .bist_ren   (bist_ren),
      .bist_raddr (bist_raddr),
      .bist_wen   (bist_wen),
      .bist_waddr (bist_waddr),
      .bist_wdata (bist_wdata)
    );
  end

  // The result sender needs nothing from macro 2, so only the compare engine
  // reads it, and its data stays with the last job.
  lse_ram_128x64 u_line_ram (
    .clk        (clk),
    .test_enable (test_enable),
    .mbist_mode (mbist_mode),
    .ren        (ren),
    .raddr      (read_address),
    .rdata      (rdata[191:128]),
    .wen        (line_wen),
    .waddr      (line_address),
    .wdata      ({line_key_high, line_first}),
    .bist_ren   (bist_ren),
    .bist_raddr (bist_raddr),
    .bist_wen   (bist_wen),
    .bist_waddr (bist_waddr),
    .bist_wdata (bist_wdata)
  );

  assign key = {rdata[191:160], rdata[127:0]};
  assign first_line = rdata[159:128];
  assign word = rdata[95:0];

endmodule
