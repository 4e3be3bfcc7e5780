"""The workload IR check run on missing, thin or broken inputs, where it must fail."""

import json
import os
import unittest

from tests.own_checks.test_layout_checks import folder, router, write
from tests.own_checks.test_own_checks import ROOT, run, top_rtl, verdict

COPIES = [f"u_part{index}" for index in range(4)]
LIMITS = "signoff/chibaite_lse.limits.toml"
BUMPS = "flow/chibaite_lse/bumps.toml"
WINDOW = {"first_cycle": 6000, "last_cycle": 10000, "begin_ps": 6671444, "end_ps": 11119444, "cycles": 4000,
          "reads": 2000, "adds": 686, "toggled_in": 4000, "toggled_out": 4000}

IR_REPORT = """########## IR report #################
Net              : {net}
Corner           : default
Total power      : 1.42e-01 W
Supply voltage   : {supply:.2e} V
Worstcase voltage: {worst:.2e} V
Average voltage  : 6.99e-01 V
Average IR drop  : 8.72e-04 V
Worstcase IR drop: {drop:.2e} V
Percentage drop  : {share:.2f} %
######################################
"""


def partition_log(path, copies=COPIES, annotated=148999):
    lines = []
    for copy in copies:
        lines.append(f"activity of lse_partition:{copy}: {annotated} of 148999 pins annotated from the workload")
        lines.append(f"workload power of {copy}: cells 1.2500e-02 W, macros 1.7500e-02 W (7 register files)")
    return write(os.path.join(path, "lse_partition.log"), "\n".join(lines) + "\n")


def window_file(path, **changes):
    return write(os.path.join(path, "window.json"), json.dumps({**WINDOW, **changes}))


class Verdict(unittest.TestCase):
    def analysis(self, name, drops, annotated=116823, copies=COPIES, **window):
        """Logs of both sessions and the window, with the voltage of three pins on each rail."""
        path = folder(name)
        text = (f"activity of chibaite_lse: {annotated} of 116823 pins annotated from the workload\n"
                "workload power of chibaite_lse cells: 1.2000e-02 W\n"
                "bumps: made for a die of 608.74 x 173.88 um, layout die 608.74 x 173.88 um\n")
        for net, drop in drops.items():
            supply = 0.7 if net == "VDD" else 0.0
            worst = supply - drop if net == "VDD" else drop
            text += IR_REPORT.format(net=net, supply=supply, worst=worst, drop=drop, share=100 * drop / 0.7)
            write(os.path.join(path, f"chibaite_lse_{net}.csv"), "Instance,Terminal,Layer,X location,Y location,Voltage\n"
                  f"_5244_,{net},M1,334.4490,13.2300,{supply}\nFILLER_494_11230,{net},M1,607.5,134.7,{worst}\n"
                  f"output8873,{net},M1,607.3650,134.7300,{worst}\n")
        log = write(os.path.join(path, "chibaite_lse.log"), text)
        return run("ir_func.py", "verdict", log, "--partition-log", partition_log(path, copies),
                   "--window", window_file(path, **window), "--limits", LIMITS)

    def test_within(self):
        code, output = self.analysis("ir_func_within", {"VDD": 0.0064, "VSS": 0.0065})
        self.assertEqual(code, 0)
        self.assertIn("VDD: worst drop 6.40 mV, 0.91% of 0.700 V, worst cell output8873 (607.4, 134.7); "
                      "power 142.0 mW", output)
        self.assertEqual(verdict(output), "PASS workload IR drop chibaite_lse: VDD 0.91%, VSS 0.93%, limit 2%")

    def test_over_limit(self):
        code, output = self.analysis("ir_func_over", {"VDD": 0.126, "VSS": 0.0065})
        self.assertEqual(code, 1)
        self.assertIn("1 cells past 2%, within (607.4, 134.7) to (607.4, 134.7)", output)
        self.assertEqual(verdict(output), "FAIL workload IR drop chibaite_lse: VDD 18.00%, VSS 0.93%, over 2%")

    def test_window_below_rate(self):
        # A window of the start-up or the drain, not of sustained traffic
        code, output = self.analysis("ir_func_slow_window", {"VDD": 0.0064, "VSS": 0.0065}, reads=1200)
        self.assertEqual(code, 1)
        self.assertEqual(verdict(output), "FAIL workload IR drop chibaite_lse: VDD 0.91%, VSS 0.93%; 300 buckets per "
                                          "1,000 cycles in the window, under 95% of the sustained 500")

    def test_pass_through_still(self):
        code, output = self.analysis("ir_func_pass_still", {"VDD": 0.0064, "VSS": 0.0065}, toggled_out=3990)
        self.assertEqual(code, 1)
        self.assertRegex(verdict(output), r"^FAIL workload IR drop chibaite_lse: VDD 0.91%, VSS 0.93%; the pass-through "
                                          r"bus did not toggle every bit in every cycle of the window$")

    def test_window_too_short(self):
        code, output = self.analysis("ir_func_short", {"VDD": 0.0064, "VSS": 0.0065}, cycles=400, reads=200,
                                     toggled_in=400, toggled_out=400)
        self.assertEqual(code, 1)
        self.assertRegex(verdict(output), r"^FAIL workload IR drop chibaite_lse: VDD 0.91%, VSS 0.93%; a window of 400 "
                                          r"cycles, fewer than 1000$")

    def test_few_pins_annotated(self):
        code, output = self.analysis("ir_func_thin", {"VDD": 0.0064, "VSS": 0.0065}, annotated=9000)
        self.assertEqual(code, 1)
        self.assertEqual(verdict(output), "FAIL workload IR drop chibaite_lse: VDD 0.91%, VSS 0.93%; the workload "
                                          "annotates 7.7% of the pins of chibaite_lse, under 95%")

    def test_copy_without_power(self):
        code, output = self.analysis("ir_func_copy_missing", {"VDD": 0.0064, "VSS": 0.0065}, copies=COPIES[:3])
        self.assertEqual(code, 1)
        self.assertEqual(verdict(output), "FAIL workload IR drop chibaite_lse: VDD 0.91%, VSS 0.93%; no activity count "
                                          "of lse_partition u_part3; no workload power of u_part3")

    def test_partition_session_stopped(self):
        path = folder("ir_func_partition_stopped")
        log = write(os.path.join(path, "chibaite_lse.log"), "Error: ir_func.tcl, 104 no power given\n")
        stopped = write(os.path.join(path, "lse_partition.log"), "Error: ir_func.tcl, 20 missing input "
                        "build/lse_partition/final.spef\n")
        code, output = run("ir_func.py", "verdict", log, "--partition-log", stopped, "--window", window_file(path),
                           "--limits", LIMITS)
        self.assertEqual(code, 1)
        self.assertRegex(verdict(output), r"^FAIL workload IR drop chibaite_lse: \S+lse_partition.log: Error: .*missing "
                                          r"input \S+final.spef$")

    def test_rail_missing(self):
        code, output = self.analysis("ir_func_no_vss", {"VDD": 0.0064})
        self.assertEqual(code, 1)
        self.assertRegex(verdict(output), r"^FAIL workload IR drop chibaite_lse: \S+ no IR report of VSS$")


class Session(unittest.TestCase):
    def session(self, name, vcd=None, bumps=BUMPS, window=None):
        """A real session of the top, after a partition log with every copy, and the verdict on its log."""
        path = folder(name)
        settings = {"DESIGN": "chibaite_lse", "CORNERS": "TT", "IR_FUNC_OUT": path, "IR_LIMITS": LIMITS,
                    "IR_FUNC_VCD": vcd or os.path.join(path, "no_such_workload.vcd"),
                    "IR_FUNC_WINDOW": window or window_file(path), "BUMPS": bumps,
                    "PARTITION_POWER_LOG": partition_log(path)}
        log = router("scripts/own_checks/ir_func.tcl", os.path.join(path, "chibaite_lse.log"), **settings)
        return run("ir_func.py", "verdict", log, "--partition-log", settings["PARTITION_POWER_LOG"],
                   "--window", settings["IR_FUNC_WINDOW"], "--limits", LIMITS)

    def test_missing_activity(self):
        code, output = self.session("ir_func_no_vcd")
        self.assertEqual(code, 1)
        self.assertRegex(verdict(output), r"^FAIL workload IR drop chibaite_lse: .*missing input \S+no_such_workload.vcd")

    def test_missing_bump_map(self):
        path = folder("ir_func_vcd_present")
        code, output = self.session("ir_func_no_bumps", vcd=write(os.path.join(path, "workload.vcd"), ""),
                                    bumps=os.path.join(path, "no_such_bumps.toml"))
        self.assertEqual(code, 1)
        self.assertRegex(verdict(output), r"^FAIL workload IR drop chibaite_lse: .*missing input \S+no_such_bumps.toml")

    def test_dump_of_three_nets(self):
        # A dump that names three ports of the top, on the routed layout
        path = folder("ir_func_three_nets")
        changes = "".join(f"#{1000 + 556 * step}\n{step % 2}!\n" for step in range(1, 200))
        vcd = write(os.path.join(path, "workload.vcd"), "$timescale 1 ps $end\n$scope module ir_func_tb $end\n"
                    "$scope module bench $end\n$scope module dut $end\n$var wire 1 ! clk $end\n"
                    "$var wire 1 \" rst_n $end\n$var wire 1 # key_valid $end\n$upscope $end\n$upscope $end\n"
                    "$upscope $end\n$enddefinitions $end\n#1000\n$dumpvars\n0!\n1\"\n0#\n$end\n" + changes)
        window = window_file(path, begin_ps=1000, end_ps=1000 + 556 * 199)
        code, output = self.session("ir_func_three_nets_run", vcd=vcd, window=window)
        self.assertEqual(code, 1)
        self.assertRegex(output, r"activity of chibaite_lse: \d{1,2} of \d{5,} pins, 0.0%")
        self.assertRegex(verdict(output), r"^FAIL workload IR drop chibaite_lse: .*; the workload annotates 0.0% of "
                                          r"the pins of chibaite_lse, under 95%")


class Activity(unittest.TestCase):
    def test_missing_netlist(self):
        code, output = run("ir_func.py", "activity", os.path.join(ROOT, "build", "no_such_level", "final.v"),
                           "--out", folder("ir_func_no_netlist"), "--first-cycle", "6000", "--cycles", "4000")
        self.assertEqual(code, 1)
        self.assertRegex(verdict(output), r"^FAIL workload activity of chibaite_lse: missing input \S+final\.v$")

    def test_window_after_the_workload(self):
        # On the RTL, whose run ends at about cycle 18,000, before the window opens
        path = folder("ir_func_late_window")
        code, output = run("ir_func.py", "activity", *top_rtl(), "--out", path, "--first-cycle", "30000",
                           "--cycles", "1000")
        self.assertEqual(code, 1)
        self.assertFalse(os.path.exists(os.path.join(path, "window.json")))
        self.assertRegex(verdict(output), r"^FAIL workload activity of chibaite_lse: the run gave no whole window "
                                          r"\(exit 0, log ")


if __name__ == "__main__":
    unittest.main()
