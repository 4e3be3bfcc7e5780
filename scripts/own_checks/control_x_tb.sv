// Idle and reset run from an unknown start
`timescale 1ns/1ps
module control_x_tb;

  // The specification checks clk reset values from the sixth edge after the
  // first edge that samples rst_n low. The cfg_clk half of the register port
  // has the same synchronizer. The TAP resets asynchronously, so tdo is
  // checked from the first clk edge with trst_n low.
  localparam int RESET_ACTS = 6;
  localparam int IDLE_CYCLES = 300;
  localparam int RESET_CYCLES = 40;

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

  // reset has acted, per domain
  int  clk_edges_in_reset;
  int  cfg_edges_in_reset;
  bit  clk_armed;
  bit  cfg_armed;
  bit  tck_armed;

  always @(posedge clk) begin
    clk_edges_in_reset = rst_n === 1'b0 ? clk_edges_in_reset + 1 : 0;
    if (clk_edges_in_reset >= RESET_ACTS)
      clk_armed = 1'b1;
    if (trst_n === 1'b0)
      tck_armed = 1'b1;
  end

  always @(posedge cfg_clk) begin
    cfg_edges_in_reset = cfg_rst_n === 1'b0 ? cfg_edges_in_reset + 1 : 0;
    if (cfg_edges_in_reset >= RESET_ACTS)
      cfg_armed = 1'b1;
  end

  // control outputs, at the ports and at the partitions' outputs
  int checked_cycles;
  int unknown;
  int unknown_at_start;

  task automatic watch(input string name, input logic [15:0] value, input bit armed);
    if (!armed) begin
      unknown_at_start += $isunknown(value);
      return;
    end
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= 20)
        $error("%0.3f ns: %s is %0b after reset has acted", $realtime, name, value);
    end
  endtask

  always @(negedge clk) begin
    if (clk_armed)
      checked_cycles++;
    watch("key_ready", key_ready, clk_armed);
    watch("res_valid", res_valid, clk_armed);
    watch("mreq_valid", mreq_valid, clk_armed);
    watch("mrsp_credit", mrsp_credit, clk_armed);
    watch("tm_out_ctrl", tm_out_ctrl, clk_armed);
    watch("cfg_ack", cfg_ack, cfg_armed);
    watch("tdo", tdo, tck_armed);
    watch("partition ctx_free", dut.ctx_free, clk_armed);
    watch("partition addr_idle", dut.addr_idle, clk_armed);
    watch("partition tbl_ready", dut.tbl_ready, clk_armed);
    watch("partition preq_valid", dut.preq_valid, clk_armed);
    watch("partition rbuf_release", dut.rbuf_release, clk_armed);
    watch("partition pres_valid", dut.pres_valid, clk_armed);
    watch("partition restart_pulse", dut.restart_pulse, clk_armed);
    watch("partition mbist_done", dut.part_mbist_done, clk_armed);
    for (int part = 0; part < 4; part++)
      watch($sformatf("u_part%0d mbist_fail", part), dut.part_mbist_fail[part], clk_armed);
    for (int link = 0; link < 3; link++)
      watch($sformatf("u_part%0d tm_out_ctrl", link), dut.tm_link_ctrl[link], clk_armed);
  end

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // idle inputs
  initial begin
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

    // all three resets, then idle
    cycles(RESET_CYCLES);
    @(negedge tck) trst_n = 1'b1;
    @(negedge cfg_clk) cfg_rst_n = 1'b1;
    @(negedge clk) rst_n = 1'b1;
    cycles(IDLE_CYCLES);

    // each reset alone
    @(negedge clk) rst_n = 1'b0;
    cycles(RESET_CYCLES);
    @(negedge clk) rst_n = 1'b1;
    cycles(IDLE_CYCLES);
    @(negedge cfg_clk) cfg_rst_n = 1'b0;
    cycles(RESET_CYCLES);
    @(negedge cfg_clk) cfg_rst_n = 1'b1;
    cycles(IDLE_CYCLES);
    @(negedge tck) trst_n = 1'b0;
    cycles(RESET_CYCLES);
    @(negedge tck) trst_n = 1'b1;
    cycles(IDLE_CYCLES);

    // An unknown start is what the run tests, so a start without one proves nothing.
    if (!(clk_armed && cfg_armed && tck_armed))
      $error("a reset never acted: clk %0d, cfg_clk %0d, tck %0d", clk_armed, cfg_armed, tck_armed);
    if (unknown_at_start == 0)
      $error("no control output was unknown before reset, so the start was not unknown");
    $display("control outputs: %0d cycles checked, %0d unknown values, %0d before reset acted",
             checked_cycles, unknown, unknown_at_start);
    if (unknown == 0 && unknown_at_start > 0 && clk_armed && cfg_armed && tck_armed)
      $display("CONTROL OUTPUTS KNOWN");
    else
      $error("CONTROL OUTPUTS UNKNOWN");
    $finish;
  end

  // watchdog
  initial begin
    #100us;
    $error("watchdog: the run did not end");
    $finish;
  end

endmodule
