"""The shift mode's hold exceptions: the top's clock mux assertions and the netlist check, on good and broken inputs."""

import json
import os
import re
import sys
import unittest

from tests.own_checks.test_own_checks import CHECKS, OUT, ROOT, run, verdict

sys.path.insert(0, CHECKS)
from simulation import MACRO_MODELS, kit_models, simulate  # noqa: E402

TOP_NETLIST = os.environ.get("SHIFT_TEST_NETLIST", os.path.join(ROOT, "build", "chibaite_lse", "final.v"))
CONSTRAINTS = os.path.join(ROOT, "constraints", "chibaite_lse", "shift.sdc")
SELECT = "assign scan_shift = test_mode && scan_en;"


def bench_run(name, plusargs, replace=None):
    """The testbench's scan run in the simulator, with the top's RTL as given or one file replaced."""
    with open(os.path.join(ROOT, "design.json")) as text:
        design = json.load(text)
    files = [os.path.join(ROOT, path) for path in design["bench"]["files"] + design["files"]]
    if replace:
        files = [replace.get(os.path.relpath(path, ROOT), path) for path in files]
    files += [os.path.join(ROOT, path) for path in MACRO_MODELS] + kit_models()
    template = os.environ.get("SIMULATE_FOUR_STATE", "")
    environment = {"SIMULATE_FOUR_STATE": f"{template} {plusargs}" if template else ""}
    saved = os.environ.get("SIMULATE_FOUR_STATE")
    os.environ.update(environment)
    try:
        return simulate(files, design["bench"]["top"], os.path.join(OUT, "shift_assertions"), name, 600)
    finally:
        if saved is None:
            del os.environ["SIMULATE_FOUR_STATE"]
        else:
            os.environ["SIMULATE_FOUR_STATE"] = saved


class ShiftAssertions(unittest.TestCase):
    def test_tester_order(self):
        code, log = bench_run("scan", "+test=scan")
        self.assertEqual(code, 0, "the scan run failed")
        self.assertIn("BENCH PASS", log)
        self.assertNotRegex(log, r"select_with_tck_low|tck_edge_in_shift")

    def test_scan_en_with_tck_high(self):
        code, log = bench_run("scan_tck_high", "+test=scan +scan_en_with_tck_high")
        self.assertNotEqual(code, 0)
        self.assertIn("scan_en rises while tck is high", log)
        self.assertRegex(log, r"select_with_tck_low")
        self.assertIn("clock mux select changed to 1 while tck was high", log)

    def test_select_without_scan_en(self):
        with open(os.path.join(ROOT, "rtl", "chibaite_lse.sv")) as source:
            text = source.read()
        self.assertIn(SELECT, text)
        os.makedirs(OUT, exist_ok=True)
        broken = os.path.join(OUT, "chibaite_lse_select_test_mode.sv")
        with open(broken, "w") as out:
            out.write(text.replace(SELECT, "assign scan_shift = test_mode;"))
        code, log = bench_run("scan_select_test_mode", "+test=scan", {"rtl/chibaite_lse.sv": broken})
        self.assertNotEqual(code, 0)
        self.assertRegex(log, r"tck_edge_in_shift")
        self.assertIn("tck edge through a clock mux with scan_en 0", log)


def netlist_copy(name, change):
    """A copy of the top netlist with one instance's connections changed."""
    with open(TOP_NETLIST) as source:
        text = source.read()
    text = change(text)
    os.makedirs(OUT, exist_ok=True)
    path = os.path.join(OUT, name)
    with open(path, "w") as out:
        out.write(text)
    return path


def instance(text, pattern):
    match = re.search(rf"^\s*(\w+)\s+\\?({pattern})\s+\((.*?)\);", text, re.S | re.M)
    if match is None:
        raise AssertionError(f"no instance {pattern} in the netlist")
    return match


def tie_scan_enable(text):
    """SE of a register file flop in the middle of the netlist, tied low."""
    flops = [match for match in re.finditer(r"^\s*SDFH\w+\s+\\(u_reg_file\.\S+)\s+\((.*?)\);", text, re.S | re.M)]
    flop = flops[len(flops) // 2]
    pins = re.sub(r"\.SE\([^()]*\)", ".SE(1'b0)", flop.group(2), count=1)
    return text[:flop.start(2)] + pins + text[flop.end(2):]


def select_from_flop(text):
    """The clk mux's select taken from the output of the first scan flop."""
    flop = re.search(r"^\s*SDFH\w+\s+\\?\S+\s+\((.*?)\);", text, re.S | re.M)
    output = re.search(r"\.QN\(([^()]*)\)", flop.group(1)).group(1)
    mux = instance(text, r"u_clk_mux\.u_mux")
    pins = re.sub(r"\.B2\([^()]*\)", f".B2({output})", mux.group(3), count=1)
    return text[:mux.start(3)] + pins + text[mux.end(3):]


def select_from_test_mode(text):
    """The cfg_clk mux's inverter fed by test_mode's port buffer alone."""
    net = re.search(r"\(\.A\(test_mode\),\s*\.Y\(([^()]*)\)\)", text).group(1)
    inverter = instance(text, r"u_cfg_clk_mux\.u_select_inv")
    pins = re.sub(r"\.A\([^()]*\)", f".A({net})", inverter.group(3), count=1)
    return text[:inverter.start(3)] + pins + text[inverter.end(3):]


class ShiftNetlist(unittest.TestCase):
    def check(self, netlist, constraints=CONSTRAINTS):
        return run("shift_exceptions.py", netlist, "--constraints", constraints)

    def setUp(self):
        self.assertTrue(os.path.isfile(TOP_NETLIST), f"no top netlist at {TOP_NETLIST}")

    def test_routed_top(self):
        code, output = self.check(TOP_NETLIST)
        self.assertEqual(code, 0)
        self.assertRegex(verdict(output), r"^PASS shift hold exceptions")

    def test_scan_enable_tied(self):
        code, output = self.check(netlist_copy("shift_se_tied.v", tie_scan_enable))
        self.assertEqual(code, 1)
        self.assertRegex(output, r"problem: u_reg_file\.\S+/SE comes from 0, not the scan_en port")
        self.assertRegex(verdict(output), r"^FAIL shift hold exceptions: 1 problem, first")

    def test_select_from_flop(self):
        code, output = self.check(netlist_copy("shift_select_flop.v", select_from_flop))
        self.assertEqual(code, 1)
        self.assertRegex(output, r"u_clk_mux\.u_mux/B2: \S+ \(SDFH\w+\) in the cone is a register")
        self.assertRegex(verdict(output), r"^FAIL shift hold exceptions")

    def test_select_test_mode_alone(self):
        code, output = self.check(netlist_copy("shift_select_test_mode.v", select_from_test_mode))
        self.assertEqual(code, 1)
        self.assertIn("problem: u_cfg_clk_mux.u_select_inv/A is test_mode, not test_mode AND scan_en", output)

    def test_constraints_unread(self):
        os.makedirs(OUT, exist_ok=True)
        path = os.path.join(OUT, "shift_changed.sdc")
        with open(CONSTRAINTS) as source:
            text = source.read()
        with open(path, "w") as out:
            out.write(text + "set_false_path -hold -through [get_pins u_tap.*/D]\n")
        code, output = self.check(TOP_NETLIST, path)
        self.assertEqual(code, 1)
        self.assertRegex(verdict(output), r"^FAIL shift hold exceptions: .*exception not read")


if __name__ == "__main__":
    unittest.main()
