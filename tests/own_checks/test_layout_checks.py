"""Flat timing, clock skew and scan-shift IR checks run on broken or missing inputs, where they must fail."""

import os
import re
import shlex
import shutil
import subprocess
import unittest

from tests.own_checks.test_own_checks import OUT, ROOT, run, verdict

MODES = ("func", "shift", "capture", "mbist")
CORNERS = ("SS", "FF")
BUILD = os.path.join(ROOT, os.environ.get("BUILD_ROOT", "build"))


def folder(name):
    path = os.path.join(OUT, name)
    shutil.rmtree(path, ignore_errors=True)
    os.makedirs(path)
    return path


def write(path, text):
    with open(path, "w") as out:
        out.write(text)
    return path


def router(script, log, **settings):
    """One session of the router on a script, with the settings as its environment; gives the log."""
    command = os.environ.get("ROUTER_REPORT")
    if not command:
        raise AssertionError("ROUTER_REPORT is not set (run through make)")
    with open(log, "w") as out:
        subprocess.run([*shlex.split(command), script], cwd=ROOT, stdout=out, stderr=subprocess.STDOUT,
                       env={**os.environ, **settings}, timeout=600)
    return log


def flat_log(mode, corner, setup=42.0, hold=3.5, unconstrained=0, result=True, port_hold=2.0, ports=True,
             reference=True):
    lines = [f"flat {mode} {corner}: 4 partition copies"]
    if reference:
        lines.append(f"flat {mode} {corner} reference clk: top mean 572.8 ps at u_key_dispatch.key_q[95]$_DFF_P_/CLK, "
                     f"constraints took 557.7 ps at u_part3/u_state.line_stored[4]$_DFF_P_/CLK, gap 15.1 ps")
    if ports:
        lines.append(f"flat {mode} {corner} ports: setup WNS 300.0 ps, hold WNS {port_hold:.1f} ps")
    if result:
        lines.append(f"flat {mode} {corner}: setup WNS {setup:.1f} ps, TNS {min(setup, 0) * 7:.1f} ps, "
                     f"hold WNS {hold:.1f} ps, unconstrained {unconstrained}")
    return "\n".join(lines) + "\n"


class FlatTiming(unittest.TestCase):
    def sessions(self, name, **broken):
        """Logs of every mode and corner, that of shift at FF as broken says."""
        path = folder(name)
        for mode in MODES:
            for corner in CORNERS:
                figures = broken if (mode, corner) == ("shift", "FF") else {}
                write(os.path.join(path, f"{mode}_{corner}.log"), flat_log(mode, corner, **figures))
        return path

    def verdict_of(self, path):
        return run("flat_timing.py", path, "--modes", *MODES, "--corners", *CORNERS,
                   "--report", os.path.join(path, "report.md"))

    def test_all_met(self):
        code, output = self.verdict_of(self.sessions("flat_met"))
        self.assertEqual(code, 0)
        self.assertEqual(verdict(output), "PASS flat timing: worst setup 42.0 ps (func SS), worst hold 3.5 ps (func SS); "
                                          "ports setup 300.0 ps (func SS), hold 2.0 ps (func SS) in 8 sessions")

    def test_hold_missed(self):
        code, output = self.verdict_of(self.sessions("flat_hold", hold=-4.2))
        self.assertEqual(code, 1)
        self.assertIn("| shift | FF | 42.0 | 0.0 | -4.2 | 0 | 300.0 / 2.0 | clk 15.1 |", output)
        self.assertRegex(verdict(output), r"^FAIL flat timing: shift FF: hold WNS -4.2 ps$")

    def test_port_hold_missed(self):
        code, output = self.verdict_of(self.sessions("flat_port_hold", port_hold=-7.0))
        self.assertEqual(code, 1)
        self.assertIn("| shift | FF | 42.0 | 0.0 | 3.5 | 0 | 300.0 / -7.0 | clk 15.1 |", output)
        self.assertRegex(verdict(output), r"^FAIL flat timing: shift FF: port hold WNS -7.0 ps$")

    def test_port_reference_missing(self):
        code, output = self.verdict_of(self.sessions("flat_no_reference", reference=False))
        self.assertEqual(code, 1)
        self.assertRegex(verdict(output), r"^FAIL flat timing: shift FF: no port reference in \S+shift_FF.log$")

    def test_port_paths_missing(self):
        code, output = self.verdict_of(self.sessions("flat_no_ports", ports=False))
        self.assertEqual(code, 1)
        self.assertRegex(verdict(output), r"^FAIL flat timing: shift FF: no port paths in \S+shift_FF.log$")

    def test_unconstrained(self):
        code, output = self.verdict_of(self.sessions("flat_unconstrained", unconstrained=3))
        self.assertEqual(code, 1)
        self.assertRegex(verdict(output), r"^FAIL flat timing: shift FF: 3 endpoints unconstrained$")

    def test_session_cut_short(self):
        code, output = self.verdict_of(self.sessions("flat_cut", result=False))
        self.assertEqual(code, 1)
        self.assertRegex(verdict(output), r"^FAIL flat timing: shift FF: no result in \S+shift_FF.log$")

    def test_mode_missing(self):
        path = self.sessions("flat_mode_missing")
        os.remove(os.path.join(path, "mbist_SS.log"))
        code, output = self.verdict_of(path)
        self.assertEqual(code, 1)
        self.assertRegex(verdict(output), r"^FAIL flat timing: no log \S+mbist_SS.log$")

    def test_missing_partition_parasitics(self):
        # A real session, which stops before it reads the other inputs
        path = folder("flat_missing_spef")
        settings = {name: write(os.path.join(path, name.lower()), "") for name in ("TOP_NETLIST", "TOP_SPEF", "PARTITION_NETLIST")}
        settings.update(PARTITION_SPEF=os.path.join(path, "no_such_partition.spef"), MODE="func", CORNERS="SS",
                        FLAT_TIMING_OUT=path)
        router("scripts/own_checks/flat_timing.tcl", os.path.join(path, "func_SS.log"), **settings)
        code, output = run("flat_timing.py", path, "--modes", "func", "--corners", "SS")
        self.assertEqual(code, 1)
        self.assertRegex(verdict(output), r"^FAIL flat timing: func SS: Error: .*missing input \S+no_such_partition.spef$")

    def test_partition_parasitics_empty(self):
        # A real session on the routed block, with a partition SPEF cut after its first net
        path = folder("flat_empty_spef")
        handoff = os.path.join(BUILD, "lse_partition", "handoff")
        with open(os.path.join(handoff, "lse_partition.spef")) as spef:
            text = spef.read()
        empty = write(os.path.join(path, "lse_partition.spef"), text[:text.index("*END", text.index("*D_NET")) + 5])
        settings = {"TOP_NETLIST": os.path.join(BUILD, "chibaite_lse", "final.v"),
                    "TOP_SPEF": os.path.join(BUILD, "chibaite_lse", "final.spef"),
                    "PARTITION_NETLIST": os.path.join(handoff, "lse_partition.v"), "PARTITION_SPEF": empty,
                    "MODE": "func", "CORNERS": "FF", "FLAT_TIMING_OUT": path}
        router("scripts/own_checks/flat_timing.tcl", os.path.join(path, "func_FF.log"), **settings)
        code, output = run("flat_timing.py", path, "--modes", "func", "--corners", "FF")
        self.assertEqual(code, 1)
        self.assertRegex(verdict(output), r"^FAIL flat timing: func FF: Error: .* [1-9]\d{4,} loaded drivers without "
                                          r"parasitics, such as u_part\d/")


LATENCY = """Clock {clock}
rise -> rise
    min     max
    0.0     0.0 source latency
  {early:.1f}         network latency u_clk_tree_leaf/CLK
          {late:.1f} network latency u_part3/u_store.key_q[5]/CLK
---------------
  {early:.1f}   {late:.1f} latency
          {spread:.1f} skew

"""

SKEW = """Clock {clock}
   {late:.1f} source latency u_part3/u_store.key_q[5]/CLK ^
  -{early:.1f} target latency u_clk_tree_leaf/CLK ^
   -4.0 CRPR
--------------
   {setup:.1f} setup skew

Clock {clock}
   {early:.1f} source latency u_clk_tree_leaf/CLK ^
  -{late:.1f} target latency u_part3/u_store.key_q[5]/CLK ^
    4.0 CRPR
--------------
  {hold:.1f} hold skew

"""


class ClockSkew(unittest.TestCase):
    def reports(self, name, clocks, skew_cut=False):
        path = folder(name)
        for mode, names in (("func", clocks), ("shift", ["tck"])):
            for corner in CORNERS:
                latency = skew = ""
                for clock in names:
                    early = 250.0
                    late = 330.0 if clock == "tck" else 310.0
                    figures = dict(clock=clock, early=early, late=late, spread=late - early)
                    latency += LATENCY.format(**figures)
                    skew += SKEW.format(setup=late - early - 4, hold=early - late + 4, **figures)
                if skew_cut:
                    skew = skew.replace(" setup skew", " setup sk")
                write(os.path.join(path, f"{mode}_{corner}_latency.rpt"), latency)
                write(os.path.join(path, f"{mode}_{corner}_skew.rpt"), skew)
        return path

    def verdict_of(self, path, *limits):
        return run("clock_skew.py", path, "--clock", "clk=func", "cfg_clk=func", "tck=shift", "--corners", *CORNERS,
                   *limits)

    def test_report_without_limit(self):
        code, output = self.verdict_of(self.reports("skew_report", ["clk", "cfg_clk"]))
        self.assertEqual(code, 0)
        self.assertIn("| tck | shift | FF | 250.0 | 330.0 | 80.0 | 76.0 | -76.0 | u_clk_tree_leaf/CLK "
                      "| u_part3/u_store.key_q[5]/CLK |", output)
        self.assertRegex(verdict(output), r"^REPORT clock skew over both levels: .*tck FF spread 80.0 ps \(no limit given\)$")

    def test_within_limits(self):
        code, output = self.verdict_of(self.reports("skew_within", ["clk", "cfg_clk"]),
                                       "--spread-limit", "clk=60", "cfg_clk=60", "tck=80",
                                       "--insertion-limit", "clk=310", "cfg_clk=310", "tck=330")
        self.assertEqual(code, 0)
        self.assertRegex(verdict(output), r"^PASS clock skew over both levels: clk SS spread 60.0 ps, .*tck FF spread 80.0 ps$")

    def test_spread_over_limit(self):
        code, output = self.verdict_of(self.reports("skew_wide", ["clk", "cfg_clk"]),
                                       "--spread-limit", "clk=100", "cfg_clk=100", "tck=70")
        self.assertEqual(code, 1)
        self.assertRegex(verdict(output), r"^FAIL clock skew over both levels: tck SS spread 80.0 ps over 70; "
                                          r"tck FF spread 80.0 ps over 70$")

    def test_insertion_over_limit(self):
        code, output = self.verdict_of(self.reports("skew_late", ["clk", "cfg_clk"]),
                                       "--insertion-limit", "clk=300", "cfg_clk=400", "tck=400")
        self.assertEqual(code, 1)
        self.assertRegex(verdict(output), r"^FAIL clock skew over both levels: clk SS insertion delay 310.0 ps over 300; "
                                          r"clk FF insertion delay 310.0 ps over 300$")

    def test_limit_missing_for_a_clock(self):
        code, output = self.verdict_of(self.reports("skew_no_tck_limit", ["clk", "cfg_clk"]),
                                       "--spread-limit", "clk=100", "cfg_clk=100")
        self.assertEqual(code, 1)
        self.assertEqual(verdict(output), "FAIL clock skew over both levels: no spread limit for tck")

    def test_clock_missing(self):
        code, output = self.verdict_of(self.reports("skew_no_cfg_clk", ["clk"]))
        self.assertEqual(code, 1)
        self.assertRegex(verdict(output), r"^FAIL clock skew over both levels: cfg_clk SS: \S+func_SS_latency.rpt "
                                          r"has no latency of cfg_clk")

    def test_skew_report_cut(self):
        code, output = self.verdict_of(self.reports("skew_cut", ["clk", "cfg_clk"], skew_cut=True))
        self.assertEqual(code, 1)
        self.assertRegex(verdict(output), r"^FAIL clock skew over both levels: clk SS: \S+func_SS_skew.rpt "
                                          r"has no setup and hold skew of clk")


IR_REPORT = """########## IR report #################
Net              : {net}
Corner           : default
Total power      : 2.26e-02 W
Supply voltage   : {supply:.2e} V
Worstcase voltage: 6.95e-01 V
Average voltage  : 7.00e-01 V
Average IR drop  : 1.06e-04 V
Worstcase IR drop: {drop:.2e} V
Percentage drop  : {share:.2f} %
######################################
"""


class ScanIr(unittest.TestCase):
    def analysis(self, name, drops, error="", level="lse_partition", before=""):
        """A log with an IR report for each rail in drops, and the voltage of two pins on each."""
        path = folder(name)
        text = before
        for net, drop in drops.items():
            supply = 0.7 if net == "VDD" else 0.0
            text += IR_REPORT.format(net=net, supply=supply, drop=drop, share=100 * drop / 0.7)
            worst = 0.7 - drop if net == "VDD" else drop
            write(os.path.join(path, f"{level}_{net}.csv"), "Instance,Terminal,Layer,X location,Y location,Voltage\n"
                  f"_1203_,{net},M1,53.7570,2.4300,{supply}\nu_buffer.g_macro\\[2\\].u_ram.u_macro,{net},M4,94.4,86.9,{worst}\n")
        return write(os.path.join(path, f"{level}.log"), text + error)

    def verdict_of(self, log, level="lse_partition"):
        return run("scan_ir.py", log, "--level", level, "--limits", f"signoff/{level}.limits.toml")

    def test_within(self):
        code, output = self.verdict_of(self.analysis("ir_within", {"VDD": 0.0021, "VSS": 0.0020}))
        self.assertEqual(code, 0)
        self.assertIn("VDD: worst drop 2.10 mV, 0.30% of 0.700 V, at u_buffer.g_macro[2].u_ram.u_macro (94.4, 86.9)", output)
        self.assertEqual(verdict(output), "PASS scan-shift IR drop lse_partition: VDD 0.30%, VSS 0.29%, limit 0.4%")

    def test_over_limit(self):
        code, output = self.verdict_of(self.analysis("ir_over", {"VDD": 0.0021, "VSS": 0.0051}))
        self.assertEqual(code, 1)
        self.assertEqual(verdict(output), "FAIL scan-shift IR drop lse_partition: VDD 0.30%, VSS 0.73%, over 0.4%")

    def test_rail_missing(self):
        code, output = self.verdict_of(self.analysis("ir_no_vss", {"VDD": 0.0021}))
        self.assertEqual(code, 1)
        self.assertRegex(verdict(output), r"^FAIL scan-shift IR drop lse_partition: \S+ no IR report of VSS$")

    def test_analysis_stopped(self):
        log = self.analysis("ir_stopped", {"VDD": 0.0021, "VSS": 0.0020},
                            error="[ERROR PSM-0021] Layer M9 has no resistance.\nError: scan_ir.tcl, 118 PSM-0021\n")
        code, output = self.verdict_of(log)
        self.assertEqual(code, 1)
        self.assertRegex(verdict(output), r"^FAIL scan-shift IR drop lse_partition: \S+ \[ERROR PSM-0021\]")

    def test_bumps_of_another_die(self):
        log = self.analysis("ir_bumps_stale", {"VDD": 0.0080, "VSS": 0.0033}, level="chibaite_lse",
                            before="bumps: made for a die of 594.65 x 169.83 um, layout die 608.74 x 173.88 um\n")
        code, output = self.verdict_of(log, "chibaite_lse")
        self.assertEqual(code, 1)
        self.assertEqual(verdict(output), "FAIL scan-shift IR drop chibaite_lse: VDD 1.14%, VSS 0.47%, bumps made for "
                                          "a die of 594.65 x 169.83 um, the layout's is 608.74 x 173.88 um")

    def session(self, name, design, **settings):
        """A real session of the IR script, and the verdict on its log."""
        path = folder(name)
        environment = {"DESIGN": design, "CORNERS": "TT", "SCAN_IR_OUT": path,
                       "IR_LIMITS": f"signoff/{design}.limits.toml", "BUMPS": "flow/chibaite_lse/bumps.toml",
                       "PARTITION_IR_LOG": os.path.join(path, "no_such_partition.log"), **settings}
        log = router("scripts/own_checks/scan_ir.tcl", os.path.join(path, f"{design}.log"), **environment)
        return run("scan_ir.py", log, "--level", design, "--limits", environment["IR_LIMITS"])

    def test_missing_database(self):
        code, output = self.session("ir_no_database", "lse_partition", BUILD_ROOT=folder("ir_empty_build"))
        self.assertEqual(code, 1)
        self.assertRegex(verdict(output), r"^FAIL scan-shift IR drop lse_partition: .*missing input \S+final\.odb")

    def test_macro_without_power(self):
        # The limits lose their macro powers, so a register file would draw nothing.
        path = folder("ir_limits_without_power")
        with open(os.path.join(ROOT, "signoff", "lse_partition.limits.toml")) as limits:
            text = "".join(line for line in limits if not line.startswith("macro_mw."))
        limits = write(os.path.join(path, "lse_partition.limits.toml"), text)
        code, output = self.session("ir_macro_without_power", "lse_partition", IR_LIMITS=limits)
        self.assertEqual(code, 1)
        self.assertRegex(verdict(output), r"^FAIL scan-shift IR drop lse_partition: .*no power given for \S+ "
                                          r"\(fakeregfile_\w+\)")

    def test_top_without_partition_power(self):
        # The partition's run stopped, so its copies at the top would draw nothing.
        # Empty stand-ins for the top's layout, which is never read
        path = folder("ir_partition_stopped")
        log = write(os.path.join(path, "lse_partition.log"), "Error: scan_ir.tcl, 20 missing input\n")
        os.makedirs(os.path.join(path, "chibaite_lse"))
        for name in ("final.odb", "final.spef"):
            write(os.path.join(path, "chibaite_lse", name), "")
        code, output = self.session("ir_no_partition_power", "chibaite_lse", PARTITION_IR_LOG=log, BUILD_ROOT=path)
        self.assertEqual(code, 1)
        self.assertRegex(verdict(output), r"^FAIL scan-shift IR drop chibaite_lse: .*\S+lse_partition.log gives no "
                                          r"scan-shift power of lse_partition")


    def test_bump_off_the_straps(self):
        # One VDD point moved half a strap pitch, onto a VSS strap, on the top's own layout
        path = folder("ir_bump_moved")
        with open(os.path.join(ROOT, "flow", "chibaite_lse", "bumps.toml")) as bumps:
            text = bumps.read()
        start = text.index("VDD = [")
        point = re.search(r'\["M9", ([\d.]+), ([\d.]+)\]', text[start:])
        moved = f'["M9", {float(point.group(1)) + 2.7:.3f}, {point.group(2)}]'
        bumps = write(os.path.join(path, "bumps.toml"), text[:start + point.start()] + moved + text[start + point.end():])
        partition = write(os.path.join(path, "lse_partition.log"), "scan-shift power of lse_partition: 2.26e-02 W\n")
        code, output = self.session("ir_bump_moved_run", "chibaite_lse", BUMPS=bumps, PARTITION_IR_LOG=partition)
        self.assertEqual(code, 1)
        self.assertRegex(verdict(output), r"^FAIL scan-shift IR drop chibaite_lse: .*the VDD point \([\d.]+, [\d.]+\) on "
                                          r"M9 is on none of the net's M9 straps")


if __name__ == "__main__":
    unittest.main()
