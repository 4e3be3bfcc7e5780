"""The spare flop check on a small top netlist, as built and with a flop on the wrong clock, reset or chain."""

import os
import unittest

from tests.own_checks.test_own_checks import OUT, run, verdict

# One clk spare and one cfg_clk spare on chain 48 through a lockup latch, and
# a TAP spare on tck (through two inverters) and trst_n
GOOD = r"""module chibaite_lse (clk, cfg_clk, tck, trst_n, scan_en, test_mode, scan_in, scan_out);
  input clk;
  input cfg_clk;
  input tck;
  input trst_n;
  input scan_en;
  input test_mode;
  input [48:48] scan_in;
  output [48:48] scan_out;
  wire shift, func, clk_core, clk_leaf, cfg_clk_core, tck_port, tck_n, tck_leaf, trst_port;
  wire spare_0_low, spare_1_low, spare_1_high, spare_2_low;
  wire spare_0_sdfhx1_r_qn, spare_1_dffasrhqnx1_r_qn, spare_2_sdfhx1_r_qn, scan_lockup_48_0_q;
  AND2x2_ASAP7_75t_R \u_shift  (.A(test_mode), .B(scan_en), .Y(shift));
  INVx1_ASAP7_75t_R \u_clk_mux.u_select_inv  (.A(shift), .Y(func));
  AO22x1_ASAP7_75t_R \u_clk_mux.u_mux  (.A1(clk), .A2(func), .B1(tck_port), .B2(shift), .Y(clk_core));
  AO22x1_ASAP7_75t_R \u_cfg_clk_mux.u_mux  (.A1(cfg_clk), .A2(func), .B1(tck_port), .B2(shift), .Y(cfg_clk_core));
  BUFx4_ASAP7_75t_R clkbuf_0 (.A(clk_core), .Y(clk_leaf));
  BUFx4_ASAP7_75t_R tck_port_buffer (.A(tck), .Y(tck_port));
  INVx2_ASAP7_75t_R tck_inverter_0 (.A(tck_port), .Y(tck_n));
  INVx2_ASAP7_75t_R tck_inverter_1 (.A(tck_n), .Y(tck_leaf));
  BUFx4_ASAP7_75t_R trst_port_buffer (.A(trst_n), .Y(trst_port));
  TIELOx1_ASAP7_75t_R spare_0_tie (.L(spare_0_low));
  TIELOx1_ASAP7_75t_R spare_1_tie (.L(spare_1_low));
  TIEHIx1_ASAP7_75t_R spare_1_tie_high (.H(spare_1_high));
  TIELOx1_ASAP7_75t_R spare_2_tie (.L(spare_2_low));
  SDFHx1_ASAP7_75t_R spare_0_sdfhx1_r (.CLK(clk_leaf), .D(spare_0_low), .SE(scan_en), .SI(scan_in[48]), .QN(spare_0_sdfhx1_r_qn));
  DLLx1_ASAP7_75t_R scan_lockup_48_0 (.CLK(clk_leaf), .D(spare_0_sdfhx1_r_qn), .Q(scan_lockup_48_0_q));
  SDFHx1_ASAP7_75t_R spare_2_sdfhx1_r (.CLK(cfg_clk_core), .D(spare_2_low), .SE(scan_en), .SI(scan_lockup_48_0_q), .QN(spare_2_sdfhx1_r_qn));
  BUFx2_ASAP7_75t_R scan_out_buffer (.A(spare_2_sdfhx1_r_qn), .Y(scan_out[48]));
  DFFASRHQNx1_ASAP7_75t_R spare_1_dffasrhqnx1_r (.CLK(tck_leaf), .D(spare_1_low), .RESETN(trst_port), .SETN(spare_1_high), .QN(spare_1_dffasrhqnx1_r_qn));
endmodule
"""

TAP_FLOP = "DFFASRHQNx1_ASAP7_75t_R spare_1_dffasrhqnx1_r (.CLK(tck_leaf), .D(spare_1_low), .RESETN(trst_port)"


class SpareFlops(unittest.TestCase):
    def check(self, name, text, reset_flops=1):
        os.makedirs(OUT, exist_ok=True)
        path = os.path.join(OUT, name)
        with open(path, "w") as out:
            out.write(text)
        return run("spare_flops.py", path, "--reset-flops", str(reset_flops), "--cfg-clk-flops", "1")

    def broken(self, name, old, new):
        self.assertIn(old, GOOD)
        return self.check(name, GOOD.replace(old, new))

    def test_good_netlist_passes(self):
        code, output = self.check("spare_flops_good.v", GOOD)
        self.assertEqual(code, 0, output)
        self.assertEqual(verdict(output), "PASS spare flops: 1 on tck and trst_n off the chains, 1 on clk and "
                                          "1 on cfg_clk in scan chains, every D tied low")
        self.assertIn("spare_0_sdfhx1_r: clk with 0 inversions, SE from port scan_en, chain to scan_out[48]", output)
        self.assertIn("spare_1_dffasrhqnx1_r: tck with 2 inversions, reset port trst_n", output)

    def test_tap_flop_on_clk_fails(self):
        code, output = self.broken("spare_flops_tap_on_clk.v", TAP_FLOP, TAP_FLOP.replace("tck_leaf", "clk_leaf"))
        self.assertEqual(code, 1)
        self.assertRegex(verdict(output), r"^FAIL spare flops: ")
        self.assertIn("spare_1_dffasrhqnx1_r/CLK is on clk with 0 inversions, not on the rising tck", output)

    def test_tap_flop_on_falling_tck_fails(self):
        code, output = self.broken("spare_flops_tap_falling.v", TAP_FLOP, TAP_FLOP.replace("tck_leaf", "tck_n"))
        self.assertEqual(code, 1)
        self.assertIn("spare_1_dffasrhqnx1_r/CLK is on tck with 1 inversions, not on the rising tck", output)

    def test_reset_tied_off_fails(self):
        code, output = self.broken("spare_flops_reset_tied.v", ".RESETN(trst_port)", ".RESETN(spare_1_high)")
        self.assertEqual(code, 1)
        self.assertIn("spare_1_dffasrhqnx1_r/RESETN comes from TIEHI with 0 inversions, not from trst_n", output)

    def test_reset_on_constant_fails(self):
        code, output = self.broken("spare_flops_reset_constant.v", ".RESETN(trst_port)", ".RESETN(1'b1)")
        self.assertEqual(code, 1)
        self.assertIn("spare_1_dffasrhqnx1_r/RESETN comes from constant 1", output)

    def test_flop_off_chain_fails(self):
        code, output = self.broken("spare_flops_off_chain.v", ".D(spare_0_sdfhx1_r_qn), .Q(scan_lockup_48_0_q)",
                                   ".D(scan_in[48]), .Q(scan_lockup_48_0_q)")
        self.assertEqual(code, 1)
        self.assertIn("spare_0_sdfhx1_r is on no scan chain", output)

    def test_wrong_count_fails(self):
        code, output = self.check("spare_flops_count.v", GOOD, reset_flops=6)
        self.assertEqual(code, 1)
        self.assertIn("1 spare flops on tck and trst_n, 6 expected", output)

    def test_missing_netlist_fails(self):
        code, output = run("spare_flops.py", os.path.join(OUT, "no_such_netlist.v"), "--reset-flops", "6",
                           "--cfg-clk-flops", "1")
        self.assertEqual(code, 1)
        self.assertIn("FAIL spare flops: missing netlist", verdict(output))


if __name__ == "__main__":
    unittest.main()
