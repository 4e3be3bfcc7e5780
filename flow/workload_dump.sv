// Port dump of one level over the workload's sustained window
`timescale 1ns/1ps

module workload_dump;
  string level;
  string file;

  // The bench holds count_reads high over exactly the window that it
  // measures, from the step in which it prints sustained_from_ns to the one
  // in which it prints sustained_to_ns.
  initial begin
    if (!$value$plusargs("dump_level=%s", level) || !$value$plusargs("dump_file=%s", file)) begin
      $fatal(1, "workload dump: +dump_level=LEVEL and +dump_file=FILE are needed");
    end
    wait (chibaite_lse_tb.bench != null);
    wait (chibaite_lse_tb.bench.count_reads);
    $dumpfile(file);

    case (level)
      "chibaite_lse": begin
        $dumpvars(0,
          chibaite_lse_tb.dut.clk, chibaite_lse_tb.dut.rst_n, chibaite_lse_tb.dut.cfg_clk,
          chibaite_lse_tb.dut.cfg_rst_n,
          chibaite_lse_tb.dut.key_valid, chibaite_lse_tb.dut.key_ready, chibaite_lse_tb.dut.key_data,
          chibaite_lse_tb.dut.res_valid, chibaite_lse_tb.dut.res_ready, chibaite_lse_tb.dut.res_data,
          chibaite_lse_tb.dut.mreq_valid, chibaite_lse_tb.dut.mreq_data, chibaite_lse_tb.dut.mreq_credit,
          chibaite_lse_tb.dut.mrsp_valid, chibaite_lse_tb.dut.mrsp_tag, chibaite_lse_tb.dut.mrsp_data,
          chibaite_lse_tb.dut.mrsp_credit,
          chibaite_lse_tb.dut.tm_in_data, chibaite_lse_tb.dut.tm_in_ctrl, chibaite_lse_tb.dut.tm_out_data,
          chibaite_lse_tb.dut.tm_out_ctrl,
          chibaite_lse_tb.dut.cfg_req, chibaite_lse_tb.dut.cfg_we, chibaite_lse_tb.dut.cfg_addr,
          chibaite_lse_tb.dut.cfg_wdata, chibaite_lse_tb.dut.cfg_ack, chibaite_lse_tb.dut.cfg_rdata,
          chibaite_lse_tb.dut.tck, chibaite_lse_tb.dut.tms, chibaite_lse_tb.dut.tdi,
          chibaite_lse_tb.dut.trst_n, chibaite_lse_tb.dut.tdo,
          chibaite_lse_tb.dut.test_mode, chibaite_lse_tb.dut.scan_en, chibaite_lse_tb.dut.scan_in,
          chibaite_lse_tb.dut.scan_out);
      end
      "lse_partition": begin
        $dumpvars(0,
          chibaite_lse_tb.dut.u_part0.clk, chibaite_lse_tb.dut.u_part0.rst_n,
          chibaite_lse_tb.dut.u_part0.eng_clear, chibaite_lse_tb.dut.u_part0.test_mode,
          chibaite_lse_tb.dut.u_part0.scan_en, chibaite_lse_tb.dut.u_part0.scan_in,
          chibaite_lse_tb.dut.u_part0.scan_out, chibaite_lse_tb.dut.u_part0.part_id,
          chibaite_lse_tb.dut.u_part0.disp_valid, chibaite_lse_tb.dut.u_part0.disp_seq,
          chibaite_lse_tb.dut.u_part0.disp_key, chibaite_lse_tb.dut.u_part0.ctx_free,
          chibaite_lse_tb.dut.u_part0.tbl_load, chibaite_lse_tb.dut.u_part0.tbl_base,
          chibaite_lse_tb.dut.u_part0.tbl_size, chibaite_lse_tb.dut.u_part0.bank_shift,
          chibaite_lse_tb.dut.u_part0.bank_mask, chibaite_lse_tb.dut.u_part0.hop_limit,
          chibaite_lse_tb.dut.u_part0.addr_idle, chibaite_lse_tb.dut.u_part0.tbl_ready,
          chibaite_lse_tb.dut.u_part0.preq_valid, chibaite_lse_tb.dut.u_part0.preq_ctx,
          chibaite_lse_tb.dut.u_part0.preq_line, chibaite_lse_tb.dut.u_part0.preq_bank,
          chibaite_lse_tb.dut.u_part0.preq_credit,
          chibaite_lse_tb.dut.u_part0.prsp_valid, chibaite_lse_tb.dut.u_part0.prsp_beat,
          chibaite_lse_tb.dut.u_part0.prsp_ctx, chibaite_lse_tb.dut.u_part0.prsp_data,
          chibaite_lse_tb.dut.u_part0.rbuf_release,
          chibaite_lse_tb.dut.u_part0.pres_valid, chibaite_lse_tb.dut.u_part0.pres_seq,
          chibaite_lse_tb.dut.u_part0.pres_outcome, chibaite_lse_tb.dut.u_part0.pres_result,
          chibaite_lse_tb.dut.u_part0.pres_cidx, chibaite_lse_tb.dut.u_part0.pres_credit,
          chibaite_lse_tb.dut.u_part0.restart_pulse,
          chibaite_lse_tb.dut.u_part0.mbist_mode, chibaite_lse_tb.dut.u_part0.mbist_start,
          chibaite_lse_tb.dut.u_part0.mbist_done, chibaite_lse_tb.dut.u_part0.mbist_fail,
          chibaite_lse_tb.dut.u_part0.tm_in_data, chibaite_lse_tb.dut.u_part0.tm_in_ctrl,
          chibaite_lse_tb.dut.u_part0.tm_out_data, chibaite_lse_tb.dut.u_part0.tm_out_ctrl);
      end
      default: begin
        $fatal(1, "workload dump: no port list for level %s", level);
      end
    endcase

    wait (!chibaite_lse_tb.bench.count_reads);
    $dumpoff;
  end
endmodule
