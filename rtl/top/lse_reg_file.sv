// The register file sits in clk and also runs the table update sequence and
// the status counters. An access from the register port is done once its
// synchronized request level is seen, and its acknowledgement stays up until
// the request drops. While the engine is in reset or being cleared the access
// waits. A write to TABLE_BASE, TABLE_SIZE or BANK, and every reset, holds
// dispatch until every partition's address pipeline is empty, loads the table
// into all partitions and lets dispatch resume once each partition has its
// reciprocal.
module lse_reg_file
  import lse_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          engine_rst_n,
  input  logic                          test_enable,

  // from the cfg_clk side
  input  logic                          request,
  input  logic                          write,
  input  logic [11:2]                   address,
  input  logic [31:0]                   write_data,
  output logic                          done,
  output logic [31:0]                   read_data,

  // configuration
  output logic                          enable,
  output logic                          flush,
  output logic [LINE_BITS-1:0]          table_base,
  output logic [31:0]                   table_size,
  output logic [4:0]                    bank_shift,
  output logic [BANK_BITS-1:0]          bank_mask,
  output logic [HOP_BITS-1:0]           hop_limit,
  output logic [LINE_BITS-1:0]          counter_base,
  output logic [7:0]                    counter_age,

  // table update
  output logic                          table_busy,
  output logic                          table_load,
  input  logic [NUM_PARTS-1:0]          addr_idle,
  input  logic [NUM_PARTS-1:0]          tbl_ready,

  // status
  input  logic                          idle,
  input  logic                          mbist_active,
  input  logic                          flush_busy,
  input  logic                          key_taken,
  input  logic                          released,
  input  logic [1:0]                    released_outcome,
  input  logic [NUM_PARTS-1:0]          restart_pulse
);

  typedef enum logic [1:0] {
    TABLE_IDLE,
    TABLE_SETTLE,
    TABLE_LOAD,
    TABLE_WAIT
  } table_state_t;

  logic                   request_sync;
  logic                   access;
  logic                   write_access;
  logic                   done_q;
  logic [31:0]            read_q;
  logic [31:0]            read_next;
  logic                   table_write;
  logic [31:0]            size_q;
  logic                   base_clk;
  logic                   size_clk;
  logic                   counter_base_clk;

  table_state_t           table_state;
  logic [3:0]             settle;
  logic                   table_dirty;
  logic                   load_q;
  logic [NUM_PARTS-1:0]   addr_idle_q;
  logic [NUM_PARTS-1:0]   tbl_ready_q;

  logic [NUM_PARTS-1:0]   restart_q;
  logic [2:0]             restart_count;
  logic [4:0]             count_step;
  logic [4:0][31:0]       count_add;
  logic [4:0][31:0]       status_count;
  logic [31:0]            keys;
  logic [31:0]            hits;
  logic [31:0]            misses;
  logic [31:0]            hop_errors;
  logic [31:0]            restarts;

  // handshake
  lse_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  assign access = request_sync && !done_q && engine_rst_n;
  assign write_access = access && write;

  // The reset keeps an acknowledge that is already up until the request falls,
  // so that the cfg_clk half never sees a pulse and read_q is not loaded again
  // for an access it may be taking.
  always_ff @(posedge clk) begin
    if (!rst_n)
      done_q <= done_q && request_sync;
    else if (access)
      done_q <= 1'b1;
    else if (!request_sync)
      done_q <= 1'b0;
  end

  // configuration
  always_ff @(posedge clk) begin
    if (!engine_rst_n) begin
      enable <= 1'b0;
      flush <= 1'b0;
      bank_shift <= '0;
      bank_mask <= '0;
      hop_limit <= 4'd4;
      counter_age <= 8'd4;
    end else begin
      flush <= write_access && address == REG_CTRL[11:2] && write_data[1];
      if (write_access) begin
        case (address)
          REG_CTRL[11:2]:
            enable <= write_data[0];
          REG_BANK[11:2]: begin
            bank_shift <= write_data[4:0];
            bank_mask <= write_data[11:8];
          end
          REG_HOP_LIMIT[11:2]:
            hop_limit <= write_data[3:0];
          REG_COUNTER_AGE[11:2]:
            counter_age <= write_data[7:0];
          default: begin
          end
        endcase
      end
    end
  end

  // wide registers, clocked only when written or reset
  lse_clock_gate u_base_gate (
    .clk         (clk),
    .enable      (!engine_rst_n || (write_access && address == REG_TABLE_BASE[11:2])),
    .test_enable (test_enable),
    .gated_clk   (base_clk)
  );

  lse_clock_gate u_size_gate (
    .clk         (clk),
    .enable      (!engine_rst_n || (write_access && address == REG_TABLE_SIZE[11:2])),
    .test_enable (test_enable),
    .gated_clk   (size_clk)
  );

  lse_clock_gate u_counter_base_gate (
    .clk         (clk),
    .enable      (!engine_rst_n || (write_access && address == REG_COUNTER_BASE[11:2])),
    .test_enable (test_enable),
    .gated_clk   (counter_base_clk)
  );

  always_ff @(posedge base_clk) begin
    table_base <= engine_rst_n ? write_data : '0;
  end

  always_ff @(posedge size_clk) begin
    size_q <= engine_rst_n ? write_data : 32'd1;
  end

  always_ff @(posedge counter_base_clk) begin
    counter_base <= engine_rst_n ? write_data : '0;
  end

  // a size of 0 behaves as 1
  assign table_size = {size_q[31:1], size_q[0] || size_q[31:1] == '0};

  // read data
  always_comb begin
    case (address)
      REG_ID[11:2]:
        read_next = ID_VALUE;
      REG_CTRL[11:2]:
        read_next = {31'b0, enable};
      // Revision 1.1: idle also waits out a table load and a flush
      REG_STATUS[11:2]:
        read_next = {27'b0, flush_busy, mbist_active, idle && !table_busy && !flush_busy, table_busy, enable};
      REG_TABLE_BASE[11:2]:
        read_next = table_base;
      REG_TABLE_SIZE[11:2]:
        read_next = size_q;
      REG_BANK[11:2]:
        read_next = {20'b0, bank_mask, 3'b0, bank_shift};
      REG_HOP_LIMIT[11:2]:
        read_next = {28'b0, hop_limit};
      REG_COUNTER_BASE[11:2]:
        read_next = counter_base;
      REG_COUNTER_AGE[11:2]:
        read_next = {24'b0, counter_age};
      REG_KEYS[11:2]:
        read_next = keys;
      REG_HITS[11:2]:
        read_next = hits;
      REG_MISSES[11:2]:
        read_next = misses;
      REG_HOP_ERRORS[11:2]:
        read_next = hop_errors;
      REG_RESTARTS[11:2]:
        read_next = restarts;
      default:
        read_next = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (access)
      read_q <= read_next;
  end

  assign done = done_q;
  assign read_data = read_q;

  // table update, also run after every reset and engine clear
  assign table_write = write_access && (address == REG_TABLE_BASE[11:2] || address == REG_TABLE_SIZE[11:2] || address == REG_BANK[11:2]);

  always_ff @(posedge clk) begin
    if (!engine_rst_n) begin
      table_state <= TABLE_SETTLE;
      settle <= '0;
      table_dirty <= 1'b0;
      load_q <= 1'b0;
      addr_idle_q <= '0;
      tbl_ready_q <= '0;
    end else begin
      addr_idle_q <= addr_idle;
      tbl_ready_q <= tbl_ready;
      load_q <= 1'b0;
      case (table_state)
        TABLE_IDLE: begin
          if (table_write) begin
            table_state <= TABLE_SETTLE;
            settle <= '0;
          end
        end
        TABLE_SETTLE: begin
          if (settle != '1)
            settle <= settle + 1'b1;
          else if (&addr_idle_q) begin
            table_state <= TABLE_LOAD;
            load_q <= 1'b1;
          end
        end
        TABLE_LOAD: begin
          table_state <= TABLE_WAIT;
          settle <= '0;
          table_dirty <= table_write;
        end
        default: begin
          if (settle != '1) begin
            settle <= settle + 1'b1;
            table_dirty <= table_dirty || table_write;
          end else if (&tbl_ready_q) begin
            table_state <= table_dirty || table_write ? TABLE_SETTLE : TABLE_IDLE;
            settle <= '0;
            table_dirty <= 1'b0;
          end else begin
            table_dirty <= table_dirty || table_write;
          end
        end
      endcase
    end
  end

  assign table_busy = table_state != TABLE_IDLE;
  assign table_load = load_q;

  // status counters
  always_comb begin
    restart_count = '0;
    for (int p = 0; p < NUM_PARTS; p++)
      restart_count = restart_count + 3'(restart_q[p]);
  end

  always_ff @(posedge clk) begin
    if (!engine_rst_n)
      restart_q <= '0;
    else
      restart_q <= restart_pulse;
  end

  assign count_step[0] = key_taken;
  assign count_step[1] = released && released_outcome == OUTCOME_HIT;
  assign count_step[2] = released && released_outcome == OUTCOME_MISS;
  assign count_step[3] = released && released_outcome == OUTCOME_HOP_ERROR;
  assign count_step[4] = restart_count != '0;
  assign count_add[0] = 32'd1;
  assign count_add[1] = 32'd1;
  assign count_add[2] = 32'd1;
  assign count_add[3] = 32'd1;
  assign count_add[4] = 32'(restart_count);

  for (genvar c = 0; c < 5; c++) begin : g_count
    logic count_clk;

    lse_clock_gate u_gate (
      .clk         (clk),
      .enable      (!engine_rst_n || count_step[c]),
      .test_enable (test_enable),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk) begin
      status_count[c] <= engine_rst_n ? status_count[c] + count_add[c] : '0;
    end
  end

  assign keys = status_count[0];
  assign hits = status_count[1];
  assign misses = status_count[2];
  assign hop_errors = status_count[3];
  assign restarts = status_count[4];

endmodule
