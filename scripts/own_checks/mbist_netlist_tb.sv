// MBIST through the TAP on the top's pins, for the routed netlist
`timescale 1ns/1ps
module mbist_netlist_tb;

  // instruction codes and IDCODE from the RTL package, which the run compiles ahead of this file
  import lse_pkg::IR_IDCODE;
  import lse_pkg::IR_MBIST_CTRL;
  import lse_pkg::IR_MBIST_STATUS;
  import lse_pkg::IDCODE_VALUE;

  localparam int          RESET_CYCLES = 40;
  localparam int          STATUS_SCANS = 40;

  // A run with a fault injected defines the fail map it must give.
`ifdef MBIST_EXPECT_FAIL_MAP
  localparam logic [31:0] EXPECTED_MAP = `MBIST_EXPECT_FAIL_MAP;
`else
  localparam logic [31:0] EXPECTED_MAP = '0;
`endif

  logic         clk;
  logic         rst_n;
  logic         cfg_clk;
  logic         cfg_rst_n;
  logic         key_valid;
  logic         key_ready;
  logic [159:0] key_data;
  logic         res_valid;
  logic         res_ready;
  logic [63:0]  res_data;
  logic         mreq_valid;
  logic [127:0] mreq_data;
  logic         mreq_credit;
  logic         mrsp_valid;
  logic [10:0]  mrsp_tag;
  logic [255:0] mrsp_data;
  logic         mrsp_credit;
  logic [255:0] tm_in_data;
  logic [15:0]  tm_in_ctrl;
  logic [255:0] tm_out_data;
  logic [15:0]  tm_out_ctrl;
  logic         cfg_req;
  logic         cfg_we;
  logic [11:0]  cfg_addr;
  logic [31:0]  cfg_wdata;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic         tck;
  logic         tms;
  logic         tdi;
  logic         trst_n;
  logic         tdo;
  logic         test_mode;
  logic         scan_en;
  logic [63:0]  scan_in;
  logic [63:0]  scan_out;

  int           errors;

  chibaite_lse dut (.*);

  // clocks at their own rates
  initial begin
    clk = 1'b0;
    forever #0.5555 clk = !clk;
  end

  initial begin
    cfg_clk = 1'b0;
    forever #2.0 cfg_clk = !cfg_clk;
  end

  initial begin
    tck = 1'b0;
    forever #10.0 tck = !tck;
  end

  // TAP steps: tms and tdi change at the falling edge, tdo is taken at the rising edge
  task automatic tap_step(input bit tms_value, input bit tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic ir_scan(input logic [3:0] instruction);
    logic       out;
    logic [3:0] captured;
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, instruction[i], out);
      captured[i] = out;
    end
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    if (captured !== 4'b0101) begin
      $error("Capture-IR gave %b, expected 0101", captured);
      errors++;
    end
  endtask

  task automatic dr_scan(input int length, input logic [35:0] data_in, output logic [35:0] data_out);
    logic out;
    data_out = '0;
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], out);
      data_out[i] = out;
    end
    tap_step(1'b1, 1'b0, out);
    tap_step(1'b0, 1'b0, out);
  endtask

  // macro names by fail map bit
  function automatic string macro_name(input int index);
    string names [7] = '{"store key 0", "store key 1", "store line", "buffer 0", "buffer 1", "buffer 2", "buffer 3"};
    if (index >= 28)
      return $sformatf("top reorder bank %0d", index - 28);
    return $sformatf("u_part%0d %s", index / 7, names[index % 7]);
  endfunction

  logic [35:0] status;
  bit          seen_active;
  int          scans;
  realtime     started;

  // Run length at partition 0's pins, which the netlist keeps: clk cycles
  // with mbist_mode high, and from mbist_start to mbist_done.
  int          clk_cycle;
  int          mode_cycles;
  int          start_cycle;
  int          done_cycle;

  always @(posedge clk) begin
    clk_cycle++;
    if (dut.u_part0.mbist_mode === 1'b1)
      mode_cycles++;
    if (dut.u_part0.mbist_start === 1'b1)
      start_cycle = clk_cycle;
    if (dut.u_part0.mbist_done === 1'b1 && start_cycle > 0 && done_cycle <= start_cycle)
      done_cycle = clk_cycle;
  end

  initial begin
    logic [35:0] out;

    // quiet functional inputs, test mode low
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    trst_n = 1'b0;
    key_valid = 1'b0;
    key_data = '0;
    res_ready = 1'b1;
    mreq_credit = 1'b0;
    mrsp_valid = 1'b0;
    mrsp_tag = '0;
    mrsp_data = '0;
    tm_in_data = '0;
    tm_in_ctrl = '0;
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    tms = 1'b1;
    tdi = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    // all three resets
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge tck) trst_n = 1'b1;
    @(negedge cfg_clk) cfg_rst_n = 1'b1;
    @(negedge clk) rst_n = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);

    // Run-Test/Idle, IDCODE and the idle status
    tap_step(1'b0, 1'b0, out[0]);
    ir_scan(IR_IDCODE);
    dr_scan(32, '0, out);
    $display("IDCODE %h", out[31:0]);
    if (out[31:0] !== IDCODE_VALUE) begin
      $error("IDCODE reads %h, expected %h", out[31:0], IDCODE_VALUE);
      errors++;
    end
    ir_scan(IR_MBIST_STATUS);
    dr_scan(36, '0, status);
    if (status !== 36'h0) begin
      $error("MBIST_STATUS %h before the start, expected 0", status);
      errors++;
    end

    // start level up
    ir_scan(IR_MBIST_CTRL);
    dr_scan(1, 36'h1, out);
    started = $realtime;
    $display("%0.1f ns: MBIST start level raised through MBIST_CTRL", started);

    // status until done
    ir_scan(IR_MBIST_STATUS);
    seen_active = 1'b0;
    scans = 0;
    do begin
      dr_scan(36, '0, status);
      scans++;
      seen_active |= status[2] === 1'b1;
      $display("%0.1f ns: status scan %0d: done %b, fail %b, active %b", $realtime, scans, status[0], status[1],
               status[2]);
    end while (status[0] !== 1'b1 && scans < STATUS_SCANS);
    $display("%0.1f ns: MBIST_STATUS %h after %0d scans (%0.0f clk cycles from the start)", $realtime, status, scans,
             ($realtime - started) / 1.111);
    $display("MBIST mode for %0d clk cycles, partition 0 sequencer done %0d clk cycles after its start", mode_cycles,
             done_cycle - start_cycle);

    // result, macro by macro
    if ($isunknown(status)) begin
      $error("MBIST_STATUS has unknown bits: %b", status);
      errors++;
    end
    if (status[0] !== 1'b1) begin
      $error("MBIST did not finish within %0d status scans", STATUS_SCANS);
      errors++;
    end
    if (!seen_active) begin
      $error("MBIST_STATUS never showed active");
      errors++;
    end
    for (int index = 0; index < 32; index++)
      $display("macro %2d %s: %s%s", index, macro_name(index), status[4 + index] ? "FAIL" : "pass",
               EXPECTED_MAP[index] ? " (fault injected)" : "");
    if (status[1] !== (EXPECTED_MAP != 0) || status[3] !== 1'b0 || status[35:4] !== EXPECTED_MAP) begin
      $error("fail %b, fail map %h, expected fail %b and map %h", status[1], status[35:4], EXPECTED_MAP != 0,
             EXPECTED_MAP);
      errors++;
    end

    // start level down: done, fail and the map clear
    ir_scan(IR_MBIST_CTRL);
    dr_scan(1, 36'h0, out);
    ir_scan(IR_MBIST_STATUS);
    dr_scan(36, '0, status);
    if (status !== 36'h0) begin
      $error("MBIST_STATUS %h after the start level fell, expected 0", status);
      errors++;
    end

    if (errors == 0)
      $display("MBIST NETLIST RESULT fail_map=%h as expected", EXPECTED_MAP);
    else
      $error("MBIST NETLIST RESULT: %0d errors", errors);
    $finish;
  end

  // watchdog
  initial begin
    #200us;
    $error("watchdog: the run did not end");
    $finish;
  end

endmodule
