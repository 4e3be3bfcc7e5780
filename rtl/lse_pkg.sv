// Shared sizes, field layouts and codes
package lse_pkg;

  // sizing
  localparam int NUM_CONTEXTS = 128;
  localparam int CTX_BITS = $clog2(NUM_CONTEXTS);
  localparam int NUM_PARTS = 4;
  localparam int SEQ_BITS = 9;
  localparam int REORDER_SLOTS = 512;
  localparam int RBUF_SLOTS = 64;

  // credits after reset
  localparam int REQ_CREDITS = 32;
  localparam int RSP_CREDITS = 32;
  localparam int PREQ_CREDITS = 4;
  localparam int PRES_CREDITS = 4;

  // key, hash and table
  localparam int KEY_BITS = 160;
  localparam int SIG_BITS = 30;
  localparam int LINE_BITS = 32;
  localparam int BANK_BITS = 4;
  localparam int RESULT_BITS = 62;
  localparam int CIDX_BITS = 32;
  localparam int HOP_BITS = 4;

  // result outcome codes
  localparam logic [1:0] OUTCOME_MISS = 2'b00;
  localparam logic [1:0] OUTCOME_HIT = 2'b01;
  localparam logic [1:0] OUTCOME_HOP_ERROR = 2'b10;

  // memory request opcodes
  localparam logic [1:0] OP_READ = 2'b01;
  localparam logic [1:0] OP_ADD = 2'b10;

  // register addresses
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_TABLE_BASE = 12'h010;
  localparam logic [11:0] REG_TABLE_SIZE = 12'h014;
  localparam logic [11:0] REG_BANK = 12'h018;
  localparam logic [11:0] REG_HOP_LIMIT = 12'h01C;
  localparam logic [11:0] REG_COUNTER_BASE = 12'h020;
  localparam logic [11:0] REG_COUNTER_AGE = 12'h024;
  localparam logic [11:0] REG_KEYS = 12'h030;
  localparam logic [11:0] REG_HITS = 12'h034;
  localparam logic [11:0] REG_MISSES = 12'h038;
  localparam logic [11:0] REG_HOP_ERRORS = 12'h03C;
  localparam logic [11:0] REG_RESTARTS = 12'h040;
  localparam logic [31:0] ID_VALUE = 32'h4C53_4503;

  // TAP
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE_VALUE = 32'h30C5_E001;

  function automatic logic [63:0] rotl64(input logic [63:0] value, input int amount);
    rotl64 = (value << amount) | (value >> (64 - amount));
  endfunction

  // key hash: XOR fold, then three shift-XOR mixing steps
  function automatic logic [63:0] key_hash(input logic [KEY_BITS-1:0] key);
    logic [63:0] folded;
    folded = key[63:0] ^ rotl64(key[127:64], 23) ^ rotl64({32'b0, key[159:128]}, 41);
    folded = folded ^ (folded >> 31);
    folded = folded ^ (folded << 19);
    folded = folded ^ (folded >> 27);
    key_hash = folded;
  endfunction

endpackage
