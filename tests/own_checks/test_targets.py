"""The target report of revision 1.2 on small reports and DEFs made here."""

import hashlib
import json
import os
import shutil
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SCRIPT = os.path.join(ROOT, "scripts", "own_checks", "targets.py")
LIMITS = ["--power-limit-mw", "272", "--partition-power-limit-mw", "58.5", "--cells-limit", "150000",
          "--setup-margin-ps", "15", "--hold-margin-ps", "5"]
GOOD = {
    "lse_partition": {"power_mw": 58.4, "setup_slack_ns": 0.0203, "hold_slack_ns": 0.0061},
    "chibaite_lse": {"power_mw": 271.9, "setup_slack_ns": 0.015, "hold_slack_ns": 0.0085},
}


def layout(design, components):
    """A DEF with the given (master, count) components."""
    lines = [f"VERSION 5.8 ;\nDESIGN {design} ;\nCOMPONENTS {sum(number for _, number in components)} ;"]
    for master, number in components:
        for index in range(number):
            lines.append(f"- {master.split('_')[0].lower()}_{index} {master} + PLACED ( {index * 270} 0 ) N ;")
    lines.append("END COMPONENTS\nEND DESIGN")
    return "\n".join(lines) + "\n"


class Targets(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.mkdtemp(prefix="targets_")

        # 30,000 cells a partition and 29,000 at the top: 149,000 with four partitions
        self.defs = {
            "lse_partition": self.write("lse_partition.def", layout("lse_partition", [
                ("NAND2x1_ASAP7_75t_R", 20000), ("DFFHQNx1_ASAP7_75t_L", 10000), ("TAPCELL_ASAP7_75t_R", 900),
                ("FILLERxp5_ASAP7_75t_R", 700), ("fakeregfile_128x64", 3)])),
            "chibaite_lse": self.write("chibaite_lse.def", layout("chibaite_lse", [
                ("BUFx2_ASAP7_75t_R", 29000), ("TAPCELL_ASAP7_75t_R", 500), ("FILLER_ASAP7_75t_L", 400),
                ("lse_partition", 4), ("fakeregfile_128x64", 4)])),
        }
        self.reports = {level: self.write_report(level, figures) for level, figures in GOOD.items()}

    def tearDown(self):
        shutil.rmtree(self.folder)

    def write(self, name, text):
        path = os.path.join(self.folder, name)
        os.makedirs(os.path.dirname(path), exist_ok=True)
        with open(path, "w") as out:
            out.write(text)
        return path

    def write_report(self, level, figures, name=None):
        """A whole run's report on the level's DEF as it stands."""
        with open(self.defs[level], "rb") as layout_file:
            digest = hashlib.sha256(layout_file.read()).hexdigest()
        report = {"name": name or level, "verdict": "PASS", "figures": figures, "checks": {},
                  "inputs": {self.defs[level]: digest}}
        return self.write(f"{level}.full/report.json", json.dumps(report))

    def run_targets(self):
        command = [sys.executable, SCRIPT]
        for level in ("lse_partition", "chibaite_lse"):
            command += ["--report", level, self.reports[level], "--def", level, self.defs[level]]
        result = subprocess.run(command + LIMITS, capture_output=True, text=True, cwd=ROOT)
        sys.stdout.write(result.stdout + result.stderr)
        return result.returncode, result.stdout

    def row(self, output, target):
        rows = [line for line in output.splitlines() if line.startswith(target + "  ")]
        self.assertEqual(len(rows), 1, output)
        return rows[0]

    def test_good(self):
        code, output = self.run_targets()
        self.assertEqual(code, 0)
        self.assertRegex(self.row(output, "placed cells, whole block"),
                         r"at most 150,000 +149,000 \(4 x 30,000 \+ 29,000\) .* met$")
        self.assertRegex(self.row(output, "whole-block power"), r"at most 272 mW +271.90 mW .*\(PASS\) +met$")
        self.assertRegex(self.row(output, "setup slack, chibaite_lse"), r"at least \+15 ps +\+15.0 ps .* met$")
        self.assertEqual(output.strip().splitlines()[-1], "PASS revision 1.2 targets: all 7 met")

    def test_power_over(self):
        self.reports["lse_partition"] = self.write_report("lse_partition", dict(GOOD["lse_partition"], power_mw=58.6))
        code, output = self.run_targets()
        self.assertEqual(code, 1)
        self.assertRegex(self.row(output, "partition power"), r"58.60 mW .* MISSED$")
        self.assertEqual(output.strip().splitlines()[-1],
                         "FAIL revision 1.2 targets: 1 of 7 missed or unread: partition power")

    def test_hold_short(self):
        self.reports["chibaite_lse"] = self.write_report("chibaite_lse", dict(GOOD["chibaite_lse"], hold_slack_ns=0.0049))
        code, output = self.run_targets()
        self.assertEqual(code, 1)
        self.assertRegex(self.row(output, "hold slack, chibaite_lse"), r"\+4.9 ps .* MISSED$")

    def test_cells_over(self):
        self.defs["lse_partition"] = self.write("over/lse_partition.def", layout("lse_partition", [
            ("NAND2x1_ASAP7_75t_R", 30251), ("fakeregfile_64x64", 4)]))
        self.reports["lse_partition"] = self.write_report("lse_partition", GOOD["lse_partition"])
        code, output = self.run_targets()
        self.assertEqual(code, 1)
        self.assertRegex(self.row(output, "placed cells, whole block"), r"150,004 \(4 x 30,251 \+ 29,000\) .* MISSED$")
        self.assertEqual(output.strip().splitlines()[-1],
                         "FAIL revision 1.2 targets: 1 of 7 missed or unread: placed cells, whole block")

    def test_figure_missing(self):
        figures = dict(GOOD["chibaite_lse"])
        del figures["setup_slack_ns"]
        self.reports["chibaite_lse"] = self.write_report("chibaite_lse", figures)
        code, output = self.run_targets()
        self.assertEqual(code, 1)
        self.assertRegex(self.row(output, "setup slack, chibaite_lse"), r"has no figure setup_slack_ns .* UNREAD$")
        self.assertRegex(output.strip().splitlines()[-1], r"^FAIL .*: 1 of 7 missed or unread: setup slack, chibaite_lse$")

    def test_report_missing(self):
        self.reports["lse_partition"] = os.path.join(self.folder, "no_such_run", "report.json")
        code, output = self.run_targets()
        self.assertEqual(code, 1)
        self.assertIn("no readable report", self.row(output, "partition power"))
        self.assertRegex(output.strip().splitlines()[-1], r"^FAIL .*: 3 of 7 missed or unread: partition power; "
                                                          r"setup slack, lse_partition; hold slack, lse_partition$")

    def test_report_of_other_level(self):
        self.reports["chibaite_lse"] = self.write_report("chibaite_lse", GOOD["lse_partition"], name="lse_partition")
        code, output = self.run_targets()
        self.assertEqual(code, 1)
        self.assertIn("is the report of lse_partition, not of chibaite_lse", self.row(output, "whole-block power"))

    def test_report_of_other_layout(self):
        # the DEF was rewritten after the run, whose figures are then of another layout
        with open(self.defs["chibaite_lse"], "a") as layout_file:
            layout_file.write("# rewritten\n")
        code, output = self.run_targets()
        self.assertEqual(code, 1)
        self.assertRegex(self.row(output, "whole-block power"), r"is of another .*chibaite_lse.def than the one in the build")
        self.assertRegex(output.strip().splitlines()[-1], r"^FAIL .*: 3 of 7 missed or unread: whole-block power; ")

    def test_def_unreadable(self):
        cut = layout("lse_partition", [("NAND2x1_ASAP7_75t_R", 30000)]).replace("COMPONENTS 30000 ;", "COMPONENTS 30001 ;")
        self.defs["lse_partition"] = self.write("cut/lse_partition.def", cut)
        code, output = self.run_targets()
        self.assertEqual(code, 1)
        self.assertRegex(self.row(output, "placed cells, whole block"), r"30000 components read, 30001 declared .* UNREAD$")

    def test_def_missing(self):
        self.defs["lse_partition"] = os.path.join(self.folder, "no_such_layout.def")
        code, output = self.run_targets()
        self.assertEqual(code, 1)
        self.assertRegex(self.row(output, "placed cells, whole block"), r"no_such_layout.def .* UNREAD$")
        self.assertRegex(self.row(output, "partition power"), r"no_such_layout.def .* UNREAD$")

    def test_top_without_partition(self):
        self.defs["chibaite_lse"] = self.write("alone/chibaite_lse.def", layout("chibaite_lse", [
            ("BUFx2_ASAP7_75t_R", 29000)]))
        self.reports["chibaite_lse"] = self.write_report("chibaite_lse", GOOD["chibaite_lse"])
        code, output = self.run_targets()
        self.assertEqual(code, 1)
        self.assertRegex(self.row(output, "placed cells, whole block"), r"holds no instance of lse_partition .* UNREAD$")

if __name__ == "__main__":
    unittest.main()
