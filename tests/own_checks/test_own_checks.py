"""Each own check run on a broken or missing input, where it must fail."""

import os
import re
import subprocess
import sys
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CHECKS = os.path.join(ROOT, "scripts", "own_checks")
CASES = os.path.join(ROOT, "tests", "cases")
OUT = os.path.abspath(os.environ.get("OWN_CHECKS_OUT", os.path.join(ROOT, "build", "own_checks", "selftest")))
NETLIST = os.environ.get("SCAN_TEST_NETLIST", os.path.join(ROOT, "build", "lse_partition", "place.v"))


def run(script, *arguments, environment=None):
    result = subprocess.run([sys.executable, os.path.join(CHECKS, script), *arguments], capture_output=True,
                            text=True, cwd=ROOT, env=environment)
    sys.stdout.write(result.stdout)
    return result.returncode, result.stdout


def verdict(output):
    return output.strip().splitlines()[-1] if output.strip() else ""


def top_rtl():
    files = ["rtl/lse_pkg.sv"]
    for folder in ("rtl/common", "rtl/partition"):
        files += sorted(os.path.join(folder, name) for name in os.listdir(os.path.join(ROOT, folder)))
    files.append("rtl/lse_partition.sv")
    files += sorted(os.path.join("rtl/top", name) for name in os.listdir(os.path.join(ROOT, "rtl/top")))
    files.append("rtl/chibaite_lse.sv")
    return files


def broken_netlist(pin, name):
    """A copy of the partition's netlist with one scan flop's pin tied low, mid-way through the file."""
    with open(NETLIST) as source:
        text = source.read()
    flops = list(re.finditer(r"\bSDFHx\d_ASAP7_75t_\w+\s+\S+\s+\((.*?)\);", text, re.S))
    flop = flops[len(flops) // 2]
    pins = re.sub(rf"\.{pin}\([^()]*\)", f".{pin}(1'b0)", flop.group(1), count=1)
    os.makedirs(OUT, exist_ok=True)
    path = os.path.join(OUT, name)
    with open(path, "w") as out:
        out.write(text[:flop.start(1)] + pins + text[flop.end(1):])
    return path


class ScanShift(unittest.TestCase):
    def shift(self, netlist, name):
        return run("scan_shift.py", netlist, "--top", "lse_partition", "--clock", "clk", "--set", "test_mode=1",
                   "--set", "scan_en=1", "--out", os.path.join(OUT, name))

    def test_scan_in_retied(self):
        self.assertTrue(os.path.isfile(NETLIST), f"no partition netlist at {NETLIST}")
        code, output = self.shift(broken_netlist("SI", "scan_in_retied.v"), "scan_in_retied")
        self.assertEqual(code, 1)
        self.assertRegex(verdict(output), r"^FAIL scan shift lse_partition: chain \d+: SI of \S+ is tied to 0")

    def test_scan_enable_retied(self):
        self.assertTrue(os.path.isfile(NETLIST), f"no partition netlist at {NETLIST}")
        code, output = self.shift(broken_netlist("SE", "scan_enable_retied.v"), "scan_enable_retied")
        self.assertEqual(code, 1)
        self.assertRegex(output, r"chain \d+: \d+ flops traced, (\d+|no) shifted, \w+, ([1-9]\d*|all) bits wrong")
        self.assertRegex(verdict(output), r"^FAIL scan shift lse_partition: shift run failed")

    def test_missing_netlist(self):
        code, output = self.shift(os.path.join(CASES, "no_such_netlist.v"), "missing")
        self.assertEqual(code, 1)
        self.assertRegex(verdict(output), r"^FAIL scan shift lse_partition: missing netlist")


class ControlOutputs(unittest.TestCase):
    def test_undriven_acknowledge(self):
        files = [os.path.join(CASES, "control_x_reg_port_undriven.sv") if name == "rtl/top/lse_reg_port.sv"
                 else name for name in top_rtl()]
        code, output = run("control_x.py", *files, "--out", os.path.join(OUT, "control_x_undriven"))
        self.assertEqual(code, 1)
        self.assertIn("cfg_ack is x after reset has acted", output)
        self.assertRegex(verdict(output), r"^FAIL control outputs known after reset: [1-9]\d* unknown values")

    def test_no_simulator(self):
        environment = {name: value for name, value in os.environ.items() if name != "SIMULATE_FOUR_STATE"}
        code, output = run("control_x.py", *top_rtl(), "--out", os.path.join(OUT, "control_x_no_simulator"),
                           environment=environment)
        self.assertEqual(code, 1)
        self.assertRegex(verdict(output), r"^FAIL .*SIMULATE_FOUR_STATE is not set")


class SlvtShare(unittest.TestCase):
    def share(self, *names):
        return run("slvt_share.py", *(os.path.join(CASES, name) for name in names), "--limit", "25")

    def test_over_limit(self):
        code, output = self.share("slvt_share_over.def")
        self.assertEqual(code, 1)
        self.assertIn("slvt_over: 2 of 5 cells are SLVT, 40.0%", output)
        self.assertRegex(verdict(output), r"^FAIL SLVT share")

    def test_at_limit(self):
        code, output = self.share("slvt_share_at_limit.def")
        self.assertEqual(code, 0)
        self.assertIn("slvt_at_limit: 1 of 4 cells are SLVT, 25.0%", output)

    def test_miscounted(self):
        code, output = self.share("slvt_share_miscounted.def")
        self.assertEqual(code, 1)
        self.assertRegex(verdict(output), r"^FAIL SLVT share: .*3 components read, 4 declared")

    def test_missing(self):
        code, output = self.share("slvt_share_at_limit.def", "no_such_layout.def")
        self.assertEqual(code, 1)
        self.assertRegex(verdict(output), r"^FAIL SLVT share: .*no_such_layout.def")


class Turnaround(unittest.TestCase):
    def latency(self, *names):
        return run("turnaround.py", *(os.path.join(CASES, name) for name in names), "--limit", "14")

    def test_over_limit(self):
        code, output = self.latency("turnaround_over.log")
        self.assertEqual(code, 1)
        self.assertRegex(verdict(output), r"^FAIL .*rsp_to_req_cycles 15 over 14")

    def test_figure_missing(self):
        code, output = self.latency("turnaround_restart_missing.log")
        self.assertEqual(code, 1)
        self.assertRegex(verdict(output), r"^FAIL .*restart_to_req_cycles missing")

    def test_unreadable(self):
        code, output = self.latency("turnaround_unreadable.log")
        self.assertEqual(code, 1)
        self.assertRegex(verdict(output), r"^FAIL .*unreadable line")

    def test_no_logs(self):
        code, output = self.latency()
        self.assertEqual(code, 1)
        self.assertRegex(verdict(output), r"^FAIL .*no run log given")

    def test_at_limit(self):
        code, output = self.latency("turnaround_at_limit.log")
        self.assertEqual(code, 0)
        self.assertRegex(verdict(output), r"^PASS .*worst 14 cycles")


class ClockArrival(unittest.TestCase):
    def test_spread_over_limit(self):
        code, output = run("clock_arrival.py", os.path.join(CASES, "clock_arrival_wide.rpt"), "--spread-limit", "100")
        self.assertEqual(code, 1)
        self.assertIn("clk: insertion delay 240.4 to 498.3 ps, spread 247.5 ps", output)
        self.assertRegex(verdict(output), r"^FAIL clock arrival: clk spread 247.5 ps over 100")

    def test_cut_report(self):
        code, output = run("clock_arrival.py", os.path.join(CASES, "clock_arrival_cut.rpt"))
        self.assertEqual(code, 1)
        self.assertRegex(verdict(output), r"^FAIL clock arrival: .*unreadable line")


if __name__ == "__main__":
    unittest.main()
