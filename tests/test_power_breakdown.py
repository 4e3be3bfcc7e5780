"""Self-test of scripts/power_breakdown.py on the small layout of the cell breakdown's test and a made-up power run."""

import json
import os
import subprocess
import sys
import tempfile
import unittest

from tests.test_cell_breakdown import CTS, FINAL, FINAL_NETS, FLOORPLAN, PLACE, PORTS, lef_text, netlist_text, stage_def

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "power_breakdown.py")

# Watts: internal, switching, leakage
POWER = {
    "u_core.first_q$_DFF_P_": (20e-6, 2e-6, 1e-7),
    "u_core.second_q$_DFF_P_": (20e-6, 3e-6, 1e-7),
    "_101_": (1e-6, 4e-6, 5e-8),
    "u_core.u_macro": (0.0, 1e-6, 0.0),
    "TAP_TAPCELL_ROW_0_1": (0.0, 0.0, 0.0),
    "input1": (2e-6, 5e-6, 2e-8),
    "u_core.u_macro_2": (0.0, 0.0, 1e-8),
    "rebuffer3": (1e-6, 2e-6, 2e-8),
    "clkbuf_0_clk": (10e-6, 15e-6, 3e-8),
    "hold4": (1e-6, 1e-6, 2e-8),
    "hold5": (1e-6, 1e-6, 2e-8),
    "FILLER_0": (0.0, 0.0, 0.0),
}
MACRO_MW = 2.5
GROUP_LINES = ["GROUP sequential u_core.first_q$_DFF_P_", "GROUP sequential u_core.second_q$_DFF_P_",
               "GROUP clock clkbuf_0_clk"]


def instances_text(power, masters):
    lines = ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"]
    for name, parts in power.items():
        lines.append("\t".join([name, masters[name]] + [repr(value) for value in parts] + [repr(sum(parts))]))
    return "\n".join(lines) + "\n"


def figures(power, macros):
    parts = [sum(values[index] for values in power.values()) * 1e3 for index in range(3)]
    total = sum(parts) + MACRO_MW * len(macros)
    groups = {"clock": sum(power["clkbuf_0_clk"]) * 1e3,
              "sequential": sum(sum(power[name]) for name in ("u_core.first_q$_DFF_P_", "u_core.second_q$_DFF_P_")) * 1e3,
              "macro": sum(sum(power[name]) for name in macros) * 1e3 + MACRO_MW * len(macros)}
    groups["combinational"] = total - sum(groups.values())
    result = {"power_mw": total, "internal_power_mw": parts[0], "switching_power_mw": parts[1],
              "leakage_power_mw": parts[2], "pad_power_mw": 0.0}
    result.update({f"{group}_power_mw": value for group, value in groups.items()})
    return result


class PowerBreakdownTest(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.addCleanup(self.folder.cleanup)
        self.lef = self.write("cells.lef", lef_text())
        self.synth = self.write("small.v", netlist_text())
        self.stages = [("floorplan", self.write("floorplan.def", stage_def(FLOORPLAN))),
                       ("place", self.write("place.def", stage_def(PLACE))),
                       ("cts", self.write("cts.def", stage_def(CTS)))]
        self.final = self.write("final.def", stage_def(FINAL, FINAL_NETS, PORTS))
        self.masters = dict(FINAL)
        self.run_folder = self.make_run("run", POWER)

    def write(self, name, text):
        path = os.path.join(self.folder.name, name)
        os.makedirs(os.path.dirname(path), exist_ok=True)
        with open(path, "w") as handle:
            handle.write(text)
        return path

    def make_run(self, name, power, report=None, groups=None, tsv=None):
        self.write(f"{name}/power/instances.tsv", tsv if tsv is not None else instances_text(power, self.masters))
        self.write(f"{name}/power/clocks.log", "\n".join(GROUP_LINES if groups is None else groups) + "\n")
        self.write(f"{name}/report.json", json.dumps({"figures": report or figures(power, ["u_core.u_macro"])}))
        return os.path.join(self.folder.name, name)

    def run_level(self, run=None, final=None, extra=(), macro=True):
        summary = os.path.join(self.folder.name, "summary.json")
        command = [sys.executable, SCRIPT, "level", run or self.run_folder, "--def", final or self.final,
                   "--synth", self.synth, "--lef", self.lef, "--json", summary]
        for stage, path in self.stages:
            command += ["--stage", f"{stage}={path}"]
        command += ["--stage", f"final={final or self.final}"]
        if macro:
            command += ["--macro-mw", f"fakeregfile_64x64={MACRO_MW}"]
        command += list(extra)
        result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
        data = None
        if os.path.isfile(summary):
            with open(summary) as handle:
                data = json.load(handle)
            os.remove(summary)
        return result, data

    def test_rows_and_sums(self):
        result, data = self.run_level()
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertEqual(data["failed"], [])
        rows = data["rows"]
        self.assertAlmostEqual(rows["registers of u_core"]["total"], 0.0452, places=6)
        self.assertAlmostEqual(rows["hold buffers"]["total"], 2 * 0.00202, places=6)
        self.assertAlmostEqual(rows["memories (fakeregfile_64x64)"]["total"], 2.501, places=6)
        self.assertEqual(rows["clock tree buffers"]["cells"], 1)
        self.assertAlmostEqual(data["by_unit"]["(ports)"]["hold repair"], 2 * 0.00202, places=6)
        self.assertIn("registers of u_core", result.stdout)

    def test_slow_corner_leakage(self):
        slow = {name: (a, b, 10 * c) for name, (a, b, c) in POWER.items()}
        slow_run = self.make_run("slow", slow)
        result, data = self.run_level(extra=["--slow", slow_run])
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertAlmostEqual(data["rows"]["registers of u_core"]["slow leakage"], 0.002, places=6)

    def test_figure_that_the_sums_miss_fails(self):
        report = figures(POWER, ["u_core.u_macro"])
        report["sequential_power_mw"] += 1.0
        result, data = self.run_level(run=self.make_run("off", POWER, report=report))
        self.assertEqual(result.returncode, 1)
        self.assertEqual(data["failed"], ["sequential group"])

    def test_missing_column_fails(self):
        text = instances_text(POWER, self.masters)
        lines = text.splitlines()
        lines[3] = "\t".join(lines[3].split("\t")[:5])
        result, _ = self.run_level(run=self.make_run("short", POWER, tsv="\n".join(lines) + "\n"))
        self.assertEqual(result.returncode, 1)
        self.assertIn("instances.tsv:4: 5 columns, not 6", result.stderr)

    def test_unparsable_power_fails(self):
        text = instances_text(POWER, self.masters).replace("\t2e-06\t5e-06", "\tmuch\t5e-06")
        result, _ = self.run_level(run=self.make_run("text", POWER, tsv=text))
        self.assertEqual(result.returncode, 1)
        self.assertIn("unparsable power", result.stderr)

    def test_instance_of_no_cell_fails(self):
        power = dict(POWER, ghost=(1e-6, 1e-6, 1e-8))
        self.masters["ghost"] = "BUFx2_ASAP7_75t_R"
        result, _ = self.run_level(run=self.make_run("ghost", power))
        self.assertEqual(result.returncode, 1)
        self.assertIn("1 rows of no cell (ghost)", result.stderr)

    def test_unclassified_cell_is_shown(self):
        final = self.write("odd.def", stage_def(FINAL + [("mystery7", "BUFx2_ASAP7_75t_R")], FINAL_NETS, PORTS))
        power = dict(POWER, mystery7=(1e-6, 1e-6, 1e-8))
        self.masters["mystery7"] = "BUFx2_ASAP7_75t_R"
        result, data = self.run_level(run=self.make_run("odd", power), final=final)
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertEqual(data["unclassified"], ["mystery7"])
        self.assertAlmostEqual(data["rows"]["unclassified"]["total"], 0.00201, places=6)
        self.assertIn("Unclassified cells: 1\n  mystery7", result.stdout)

    def test_missing_file_fails(self):
        os.remove(os.path.join(self.run_folder, "power", "instances.tsv"))
        result, _ = self.run_level()
        self.assertEqual(result.returncode, 1)
        self.assertIn("missing power table", result.stderr)

    def test_macro_without_stated_power_fails(self):
        result, _ = self.run_level(macro=False)
        self.assertEqual(result.returncode, 1)
        self.assertIn("has no power stated", result.stderr)


def level_summary(design, power, rows, stated=None, copies=0):
    return {"design": design, "figures": {"power_mw": power}, "slow run": None, "stated": stated or {},
            "block_copies": copies, "blocks": sorted(stated or {}),
            "rows": {name: {"cells": 1, "internal": value, "total": value} for name, value in rows.items()}}


class WholeBlockTest(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.addCleanup(self.folder.cleanup)

    def run_whole(self, partition, top):
        paths = []
        for name, summary in (("partition.json", partition), ("top.json", top)):
            paths.append(os.path.join(self.folder.name, name))
            with open(paths[-1], "w") as handle:
                json.dump(summary, handle)
        return subprocess.run([sys.executable, SCRIPT, "whole"] + paths, capture_output=True, text=True)

    def test_copies_add_up(self):
        partition = level_summary("block", 3.0, {"clock tree buffers": 1.0, "other logic": 2.0})
        top = level_summary("chip", 7.0, {"clock tree buffers": 0.5, "other logic": 0.5,
                                          "blocks (block): their own runs": 6.0}, {"block": 3.0}, 2)
        result = self.run_whole(partition, top)
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertIn("Whole block: 7.000 mW against the top run's 7.000 mW", result.stdout)
        self.assertRegex(result.stdout, r"clock tree buffers\s+3\s+1\.000\s+0\.500\s+2\.500\s+35\.7%")

    def test_other_partition_power_fails(self):
        partition = level_summary("block", 3.5, {"other logic": 3.5})
        top = level_summary("chip", 7.0, {"other logic": 1.0, "blocks (block): their own runs": 6.0},
                            {"block": 3.0}, 2)
        result = self.run_whole(partition, top)
        self.assertEqual(result.returncode, 1)
        self.assertIn("counts each block at 3.0 mW", result.stderr)

    def test_row_that_no_kind_takes_fails(self):
        partition = level_summary("block", 3.0, {"other logic": 2.0, "mystery": 1.0})
        top = level_summary("chip", 7.0, {"other logic": 1.0, "blocks (block): their own runs": 6.0},
                            {"block": 3.0}, 2)
        result = self.run_whole(partition, top)
        self.assertEqual(result.returncode, 1)
        self.assertIn("rows that the condensed table misses: mystery", result.stderr)


if __name__ == "__main__":
    unittest.main()
