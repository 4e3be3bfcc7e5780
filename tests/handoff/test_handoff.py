"""The hand-off scripts run on broken or missing inputs, where they must fail."""

import os
import re
import shutil
import subprocess
import sys
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPTS = os.path.join(ROOT, "scripts", "handoff")
OUT = os.path.abspath(os.environ.get("HANDOFF_TEST_OUT", os.path.join(ROOT, "build", "handoff_selftest")))
PARTITION_NETLIST = os.environ.get("HANDOFF_TEST_NETLIST", os.path.join(ROOT, "build", "lse_partition", "final.v"))

sys.path.insert(0, SCRIPTS)
sys.path.insert(0, os.path.join(ROOT, "scripts", "own_checks"))
from mbist_description import instructions  # noqa: E402
from mbist_netlist import MACROS  # noqa: E402
from netlist_sim import judge  # noqa: E402


def run(script, *arguments, environment=None):
    result = subprocess.run([sys.executable, os.path.join(SCRIPTS, script), *arguments], capture_output=True,
                            text=True, cwd=ROOT, env=environment)
    sys.stdout.write(result.stdout)
    return result.returncode, result.stdout


def verdict(output):
    return output.strip().splitlines()[-1] if output.strip() else ""


def write(name, text):
    os.makedirs(OUT, exist_ok=True)
    path = os.path.join(OUT, name)
    with open(path, "w") as out:
        out.write(text)
    return path


class BenchResult(unittest.TestCase):
    def test_pass(self):
        self.assertEqual(judge(0, "SUMMARY [table] cycles 900\nBENCH PASS\n"), (True, "BENCH PASS"))

    def test_pass_line_missing(self):
        passed, line = judge(0, "SUMMARY [table] cycles 900\n")
        self.assertFalse(passed)
        self.assertEqual(line, "no pass line, exit 0")

    def test_bench_failed(self):
        passed, line = judge(1, "BENCH PASS (earlier phase)\nBENCH FAIL: 3 errors\n")
        self.assertFalse(passed)
        self.assertEqual(line, "BENCH FAIL: 3 errors")

    def test_assertion_after_pass_line(self):
        log = "ERROR: rtl/x.sv:7: assertion failed\n       Scope: tb.dut.check\nBENCH PASS\n"
        passed, line = judge(1, log)
        self.assertFalse(passed)
        self.assertEqual(line, "BENCH PASS, but exit 1, 1 errors, the first: ERROR: rtl/x.sv:7: assertion failed "
                               "(Scope: tb.dut.check)")


class NetlistSim(unittest.TestCase):
    def simulate(self, name, *netlists, environment=None, tests=("table",)):
        log = os.path.join(OUT, f"{name}.log")
        code, output = run("netlist_sim.py", *netlists, "--level", "lse_partition", "--out", os.path.join(OUT, name),
                           "--log", log, "--tests", *tests, environment=environment)
        with open(log) as text:
            self.assertEqual(verdict(text.read()), verdict(output))
        return code, output

    def test_missing_netlist(self):
        code, output = self.simulate("netsim_missing", os.path.join(OUT, "no_such_netlist.v"))
        self.assertEqual(code, 1)
        self.assertRegex(verdict(output), r"^FAIL netlist simulation lse_partition: missing netlist \S+no_such_netlist")

    def test_simulator_not_given(self):
        netlist = write("netsim_empty.v", "module lse_partition;\nendmodule\n")
        environment = {key: value for key, value in os.environ.items() if key != "SIMULATE_FOUR_STATE"}
        code, output = self.simulate("netsim_no_simulator", netlist, environment=environment)
        self.assertEqual(code, 1)
        self.assertRegex(output, r"\+test=table +\d+  SIMULATE_FOUR_STATE is not set")
        self.assertEqual(verdict(output), "FAIL netlist simulation lse_partition: 0 of 1 runs pass")

    def test_no_such_test(self):
        netlist = write("netsim_empty.v", "module lse_partition;\nendmodule\n")
        code, output = self.simulate("netsim_no_test", netlist, tests=("nonesuch",))
        self.assertEqual(code, 1)
        self.assertEqual(verdict(output), "FAIL netlist simulation lse_partition: no run selected")

    def test_result_bit_cut(self):
        # The cell driving one result bit of the routed partition is cut from its port.
        self.assertTrue(os.path.isfile(PARTITION_NETLIST), f"no partition netlist at {PARTITION_NETLIST}")
        if "SIMULATE_FOUR_STATE" not in os.environ:
            self.skipTest("SIMULATE_FOUR_STATE is not set (make sets it from tools/tools.mk)")
        with open(PARTITION_NETLIST) as source:
            text, count = re.subn(r"\.(Y|QN?)\(pres_result\[3\]\)", r".\1()", source.read())
        self.assertEqual(count, 1, "pres_result[3] is not driven by exactly one cell pin")
        netlist = write("netsim_result_cut.v", text)
        code, output = self.simulate("netsim_result_cut", netlist)
        self.assertEqual(code, 1)
        self.assertRegex(output, r"\+test=table +\d+  (BENCH FAIL|no pass line|BENCH PASS, but exit)")
        self.assertEqual(verdict(output), "FAIL netlist simulation lse_partition: 0 of 1 runs pass")


TRACED = """# lse_partition scan chains

chain 0: scan_in[0] to scan_out[0], 2 flops, 0 lockup latches, 2 elements
  flop  a_reg  clknet_1
  flop  b_reg  clknet_1  inverters 1

chain 1: scan_in[1] to scan_out[1], 3 flops, 1 lockup latches, 4 elements
  flop  c_reg  clknet_1
  flop  d_reg  clknet_1
  latch  scan_lockup_1_0  clknet_1
  flop  e_reg  clknet_2
"""

TOP = """# chibaite_lse scan chains

chain 0: scan_in[0] to scan_out[0], 0 flops, 0 lockup latches, 1 elements
  partition  u_part0 chain 0

chain 1: scan_in[1] to scan_out[1], 1 flops, 0 lockup latches, 2 elements
  partition  u_part0 chain 1
  flop  f_reg  clknet_3
"""


class ScanDescription(unittest.TestCase):
    def describe(self, name, traced, *options):
        return run("scan_description.py", write(f"{name}.txt", traced), "--out", os.path.join(OUT, f"{name}_out.txt"),
                   *options)

    def test_good(self):
        partition = write("scan_partition.txt", TRACED)
        shifted = write("scan_shifted.log", "  chain 0: 2 flops traced, 2 shifted, inverted, 0 bits wrong\n"
                                            "  chain 1: 5 flops traced, 4 shifted, direct, 0 bits wrong\n")
        code, output = self.describe("scan_top", TOP, "--level", "chibaite_lse", "--partition", partition,
                                     "--shifted", shifted)
        self.assertEqual(code, 0)
        self.assertEqual(verdict(output), "PASS scan description chibaite_lse: 2 chains of 2 to 4 flops, 6 scan flops, "
                                          "1 lockup latches, lengths and polarity as the scan shift check found")

    def test_length_disagrees(self):
        partition = write("scan_partition.txt", TRACED)
        shifted = write("scan_short.log", "scan chain 0: 2 flops, inverted, 0 of 9 bits wrong\n"
                                          "scan chain 1: 3 flops, direct, 0 of 9 bits wrong\n")
        code, output = self.describe("scan_top_short", TOP, "--level", "chibaite_lse", "--partition", partition,
                                     "--shifted", shifted)
        self.assertEqual(code, 1)
        self.assertEqual(verdict(output), "FAIL scan description chibaite_lse: chains 1 disagree with the scan shift "
                                          "check")

    def test_partition_chain_missing(self):
        partition = write("scan_partition_cut.txt", TRACED.split("\nchain 1")[0])
        code, output = self.describe("scan_top_cut", TOP, "--level", "chibaite_lse", "--partition", partition)
        self.assertEqual(code, 1)
        self.assertRegex(verdict(output), r"runs through u_part0 chain 1, which the partition's description does not")

    def test_count_disagrees(self):
        code, output = self.describe("scan_miscounted", TRACED.replace("2 flops, 0 lockup", "3 flops, 0 lockup"),
                                     "--level", "lse_partition")
        self.assertEqual(code, 1)
        self.assertRegex(verdict(output), r"chain 0 lists 2 flops, 0 latches and 2 elements, its header 3, 0 and 2$")

    def test_unparsed_line(self):
        code, output = self.describe("scan_unparsed", TRACED + "  buffer  x  y\n", "--level", "lse_partition")
        self.assertEqual(code, 1)
        self.assertRegex(verdict(output), r"unparsed line: buffer  x  y$")


# the MBIST check prints the IDCODE that it read, which is the RTL package's
GOOD_RUN = f"IDCODE {instructions()[1].lower()}\n" + """2410.0 ns: MBIST start level raised through MBIST_CTRL
3430.0 ns: status scan 1: done 0, fail 0, active 1
5070.0 ns: status scan 2: done 1, fail 0, active 0
5070.0 ns: MBIST_STATUS 000000001 after 2 scans (2394 clk cycles from the start)
MBIST mode for 1542 clk cycles, partition 0 sequencer done 1538 clk cycles after its start
"""

STUCK_RUN = """fault: mbist_netlist_tb.dut.u_part2.u_store.u_line_ram.u_macro row 100 bit 37 stuck at 1
5070.0 ns: MBIST_STATUS 000100003 after 3 scans (2394 clk cycles from the start)
"""


class MbistDescription(unittest.TestCase):
    def describe(self, name, good, stuck, summary="PASS MBIST through the TAP\n"):
        folder = os.path.join(OUT, name)
        shutil.rmtree(folder, ignore_errors=True)
        for case, text in (("good", good), ("stuck", stuck)):
            os.makedirs(os.path.join(folder, case))
            with open(os.path.join(folder, case, "mbist.log"), "w") as out:
                out.write(text)
        with open(os.path.join(folder, "summary.log"), "w") as out:
            out.write(summary)

        # netlists that hold the macros alone
        partition = "".join(f" fakeregfile_128x64 \\{path.split('.', 1)[1]}  (.rclk(clk));\n"
                            for path in MACROS if path.startswith("u_part0."))
        top = "".join(f" fakeregfile_128x64 \\{path}  (.rclk(clk));\n" for path in MACROS if "u_part" not in path)
        return run("mbist_description.py", "--partition-netlist", write(f"{name}_partition.v", partition),
                   "--top-netlist", write(f"{name}_top.v", top), "--runs", folder,
                   "--out", os.path.join(folder, "mbist.txt"))

    def test_good(self):
        code, output = self.describe("mbist_good", GOOD_RUN, STUCK_RUN)
        self.assertEqual(code, 0)
        self.assertRegex(verdict(output), r"^PASS MBIST description: 32 macros, 6 elements, 1542 clk cycles")

    def test_run_length_missing(self):
        code, output = self.describe("mbist_no_length", GOOD_RUN.replace("MBIST mode for", "mode for"), STUCK_RUN)
        self.assertEqual(code, 1)
        self.assertRegex(verdict(output), r"^FAIL MBIST description: the MBIST check's logs in \S+ lack the run length")

    def test_check_failed(self):
        code, output = self.describe("mbist_check_failed", GOOD_RUN, STUCK_RUN, "FAIL MBIST through the TAP\n")
        self.assertEqual(code, 1)
        self.assertRegex(verdict(output), r"^FAIL MBIST description: the MBIST check did not pass")

    def test_wrong_fail_map(self):
        code, output = self.describe("mbist_wrong_map", GOOD_RUN, STUCK_RUN.replace("000100003", "000200003"))
        self.assertEqual(code, 1)
        self.assertRegex(verdict(output), r"measured status 000000001 and 000200003 differ from the layout")

    def test_macro_missing(self):
        code, output = run("mbist_description.py", "--partition-netlist", write("mbist_empty.v", ""),
                           "--top-netlist", write("mbist_empty.v", ""), "--runs", OUT,
                           "--out", os.path.join(OUT, "mbist_empty.txt"))
        self.assertEqual(code, 1)
        self.assertRegex(verdict(output), r"^FAIL MBIST description: u_part0\.u_store\.g_key\[0\]\S+ is not in the "
                                          r"routed netlists")


if __name__ == "__main__":
    unittest.main()
