"""Self-test of scripts/check_floorplan.py on small hand-made layouts."""

import os
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
KIT_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
LEFS = [os.path.join(KIT_LEF, "asap7_tech_1x_201209.lef"),
        os.path.join(KIT_LEF, "asap7sc7p5t_28_R_1x_220121a.lef"),
        os.path.join(KIT_LEF, "fakeregfile_128x64.lef"),
        os.path.join(KIT_LEF, "fakeregfile_64x64.lef")]


def run_check(def_file, settings="flow/chibaite_lse", stage=None, lefs=None):
    command = [sys.executable, os.path.join(ROOT, "scripts", "check_floorplan.py"), def_file,
               "--settings", os.path.join(ROOT, settings)]
    for lef in (lefs if lefs is not None else LEFS + [os.path.join(CASES, "floorplan_partition.lef")]):
        command += ["--lef", lef]
    if stage:
        command += ["--stage", stage]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout


def line_of(output, check):
    return next((line for line in output.splitlines() if f" {check}:" in line), "")


SPARE_GROUP = (("invx2_r", "INVx2", ("A",), "Y"), ("bufx2_r", "BUFx2", ("A",), "Y"),
               ("nand2x1_r", "NAND2x1", ("A", "B"), "Y"), ("nor2x1_r", "NOR2x1", ("A", "B"), "Y"))


def spare_groups(xs, y=1080, untied=None):
    """Components and nets of spare groups at these x (nm); untied names a spare whose input A floats."""
    components, nets = [], []
    for group, x in enumerate(xs):
        tie = f"spare_{group}_tie"
        loads = []
        for suffix, kind, inputs, output in SPARE_GROUP:
            name = f"spare_{group}_{suffix}"
            components.append(f"- {name} {kind}_ASAP7_75t_R + PLACED ( {x} {y} ) N ;")
            loads += [f"( {name} {pin} )" for pin in inputs if not (name == untied and pin == "A")]
            nets.append(f"- {name}_y ( {name} {output} ) ;")
            x += 432
        components.append(f"- {tie} TIELOx1_ASAP7_75t_R + PLACED ( {x} {y} ) N ;")
        nets.append(f"- spare_{group}_low ( {tie} L ) {' '.join(loads)} ;")
    return components, nets


def partition_def(chain_lengths, orients, unstitched=0, spares=(), untied=None):
    """A partition with a row of 128x64 macros along its north edge, scan chains of the given lengths and
    spare groups at the given x."""
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', "DESIGN lse_partition ;", "UNITS DISTANCE MICRONS 1000 ;",
             "DIEAREA ( 0 0 ) ( 100000 80000 ) ;", "ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1800 BY 1 STEP 54 0 ;"]
    components, nets, pins = [], [], []
    for index, orient in enumerate(orients):
        x = 2000 + 10000 * index + (2000 if index % 2 else 0)
        components.append(f"- u_ram{index} fakeregfile_128x64 + FIRM ( {x} 45400 ) {orient} ;")
    flop = 0
    for chain, length in enumerate(chain_lengths):
        previous = ("PIN", f"scan_in[{chain}]")
        pins.append(f"- scan_in[{chain}] + NET si{chain} + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 84 ) "
                    f"+ PLACED ( {1000 + 500 * chain} 0 ) N ;")
        pins.append(f"- scan_out[{chain}] + NET so{chain} + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 84 ) "
                    f"+ PLACED ( {20000 + 500 * chain} 0 ) N ;")
        net = f"si{chain}"
        for _ in range(length):
            name = f"flop{flop}"
            components.append(f"- {name} SDFHx1_ASAP7_75t_R + PLACED ( {1080 + 1404 * (flop % 60)} 1080 ) N ;")
            nets.append(f"- {net} ( {previous[0]} {previous[1]} ) ( {name} SI ) ;")
            previous, net, flop = (name, "QN"), f"n{flop}", flop + 1
        nets.append(f"- so{chain} ( {previous[0]} {previous[1]} ) ( PIN scan_out[{chain}] ) ;")
    for _ in range(unstitched):
        components.append(f"- flop{flop} SDFHx1_ASAP7_75t_R + PLACED ( {1080 + 1404 * (flop % 60)} 1080 ) N ;")
        flop += 1
    spare_components, spare_nets = spare_groups(spares, untied=untied)
    components += spare_components
    nets += spare_nets
    lines.append(f"COMPONENTS {len(components)} ;")
    lines += components + ["END COMPONENTS", f"PINS {len(pins)} ;"] + pins + ["END PINS"]
    lines += [f"NETS {len(nets)} ;"] + nets + ["END NETS", "END DESIGN"]
    return "\n".join(lines) + "\n"


def two_tree_def(lockup_latch, last_flop="u_tail.held"):
    """A partition whose chain 0 passes from the tree of clk_a to that of clk_b halfway along."""
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', "DESIGN lse_partition ;", "UNITS DISTANCE MICRONS 1000 ;",
             "DIEAREA ( 0 0 ) ( 100000 80000 ) ;", "ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1800 BY 1 STEP 54 0 ;"]
    components, nets, pins = [], [], []
    clocks = {"clk_a": [], "clk_b": []}
    for clock in clocks:
        pins.append(f"- {clock} + NET {clock} + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 84 ) "
                    f"+ PLACED ( {60000 + 1000 * len(pins)} 0 ) N ;")
    flop = 0
    for chain in range(12):
        previous = ("PIN", f"scan_in[{chain}]")
        pins.append(f"- scan_in[{chain}] + NET si{chain} + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 84 ) "
                    f"+ PLACED ( {1000 + 500 * chain} 0 ) N ;")
        pins.append(f"- scan_out[{chain}] + NET so{chain} + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) "
                    f"( 12 84 ) + PLACED ( {20000 + 500 * chain} 0 ) N ;")
        net = f"si{chain}"
        for position in range(10):
            name = last_flop if chain == 0 and position == 9 else f"flop{flop}"
            clock = "clk_b" if chain == 0 and position >= 5 else "clk_a"
            if chain == 0 and position == 5 and lockup_latch:
                components.append("- lockup DLLx1_ASAP7_75t_R + PLACED ( 1080 2160 ) N ;")
                nets.append(f"- {net} ( {previous[0]} {previous[1]} ) ( lockup D ) ;")
                clocks["clk_a"].append("( lockup CLK )")
                previous, net = ("lockup", "Q"), "held"
            components.append(f"- {name} SDFHx1_ASAP7_75t_R + PLACED ( {1080 + 1404 * (flop % 60)} 1080 ) N ;")
            nets.append(f"- {net} ( {previous[0]} {previous[1]} ) ( {name} SI ) ;")
            clocks[clock].append(f"( {name} CLK )")
            previous, net, flop = (name, "QN"), f"n{flop}", flop + 1
        nets.append(f"- so{chain} ( {previous[0]} {previous[1]} ) ( PIN scan_out[{chain}] ) ;")
    for clock, loads in clocks.items():
        nets.append(f"- {clock} ( PIN {clock} ) {' '.join(loads)} ;")
    lines.append(f"COMPONENTS {len(components)} ;")
    lines += components + ["END COMPONENTS", f"PINS {len(pins)} ;"] + pins + ["END PINS"]
    lines += [f"NETS {len(nets)} ;"] + nets + ["END NETS", "END DESIGN"]
    return "\n".join(lines) + "\n"


class CheckFloorplanTest(unittest.TestCase):
    def write(self, text):
        handle = tempfile.NamedTemporaryFile("w", suffix=".def", delete=False)
        handle.write(text)
        handle.close()
        self.addCleanup(os.remove, handle.name)
        return handle.name

    def test_missing_def_fails(self):
        code, output = run_check(os.path.join(CASES, "no_such_layout.def"), stage="place")
        self.assertEqual(code, 2)
        self.assertIn("missing DEF", output)

    def test_missing_lef_fails(self):
        code, output = run_check(os.path.join(CASES, "floorplan_top_good.def"), stage="place", lefs=LEFS)
        self.assertEqual(code, 2)
        self.assertIn("no LEF for ['lse_partition']", output)

    def test_good_top_passes_before_scan(self):
        code, output = run_check(os.path.join(CASES, "floorplan_top_good.def"), stage="place")
        self.assertEqual(code, 0, output)
        self.assertTrue(line_of(output, "pin sides").startswith("PASS"), output)
        self.assertTrue(line_of(output, "scan chains").startswith("NOT DUE"), output)

    def test_unstitched_chains_fail_without_stage(self):
        code, output = run_check(os.path.join(CASES, "floorplan_top_good.def"))
        self.assertEqual(code, 1)
        self.assertTrue(line_of(output, "scan chains").startswith("NOT RUN"), output)

    def test_pin_on_wrong_edge_fails(self):
        code, output = run_check(os.path.join(CASES, "floorplan_top_wrong_edge.def"), stage="place")
        self.assertEqual(code, 1)
        self.assertIn("res_valid on east, not south", line_of(output, "pin sides"))

    def top_with_cell_at(self, x, y):
        with open(os.path.join(CASES, "floorplan_top_good.def")) as good:
            text = good.read()
        text = text.replace("COMPONENTS 11 ;", "COMPONENTS 12 ;")
        text = text.replace("END COMPONENTS",
                            f"    - extra BUFx2_ASAP7_75t_R + PLACED ( {x} {y} ) N ;\nEND COMPONENTS")
        handle, path = tempfile.mkstemp(suffix=".def")
        with os.fdopen(handle, "w") as copy:
            copy.write(text)
        self.addCleanup(os.remove, path)
        return path

    def test_turned_reorder_macros_fail(self):
        with open(os.path.join(CASES, "floorplan_top_good.def")) as good:
            text = good.read().replace("( 77760 3072 ) FN ;", "( 77760 3072 ) E ;")
        code, output = run_check(self.write(text), stage="place")
        self.assertEqual(code, 1)
        self.assertIn("turned (E)", line_of(output, "reorder macros"))

    def test_cell_in_channel_between_partitions_fails(self):
        code, output = run_check(self.top_with_cell_at(141000, 100008), stage="place")
        self.assertEqual(code, 1)
        self.assertTrue(line_of(output, "keep-outs").startswith("FAIL"), output)

    def test_cell_in_west_edge_gap_passes(self):
        code, output = run_check(self.top_with_cell_at(1080, 100008), stage="place")
        self.assertTrue(line_of(output, "keep-outs").startswith("PASS"), output)

    def test_balanced_chains_and_paired_macros_pass(self):
        layout = self.write(partition_def([20] * 12, ["FN", "N", "FN", "N", "FN", "N", "N"]))
        code, output = run_check(layout, settings="tests/cases/floorplan_partition_settings")
        self.assertTrue(line_of(output, "scan chains").startswith("PASS"), output)
        self.assertTrue(line_of(output, "macro orientation").startswith("PASS"), output)

    def test_unbalanced_chain_fails(self):
        layout = self.write(partition_def([20] * 11 + [18], ["FN", "N"]))
        code, output = run_check(layout, settings="tests/cases/floorplan_partition_settings")
        self.assertEqual(code, 1)
        self.assertIn("lengths 18 to 20", line_of(output, "scan chains"))

    def test_missing_chain_and_stray_flop_fail(self):
        layout = self.write(partition_def([20] * 11, ["FN", "N"], unstitched=1))
        code, output = run_check(layout, settings="tests/cases/floorplan_partition_settings")
        self.assertEqual(code, 1)
        self.assertIn("chain 11 does not reach a scan output", line_of(output, "scan chains"))
        self.assertIn("1 scan flops on no chain", line_of(output, "scan chains"))

    def test_unmirrored_macros_fail(self):
        layout = self.write(partition_def([20] * 12, ["N", "N", "N", "N"]))
        code, output = run_check(layout, settings="tests/cases/floorplan_partition_settings")
        self.assertEqual(code, 1)
        self.assertTrue(line_of(output, "macro orientation").startswith("FAIL"), output)

    # the test partition's one row makes two tiles, centred near x = 25 and 74 um
    def test_spare_group_on_each_tile_passes(self):
        layout = self.write(partition_def([20] * 12, ["FN", "N"], spares=(24000, 73000)))
        code, output = run_check(layout, settings="tests/cases/floorplan_partition_settings")
        self.assertTrue(line_of(output, "spare cells").startswith("PASS"), output)
        self.assertIn("10 spares in 2 groups of 5", line_of(output, "spare cells"))

    def test_missing_spare_group_fails(self):
        layout = self.write(partition_def([20] * 12, ["FN", "N"], spares=(24000,)))
        code, output = run_check(layout, settings="tests/cases/floorplan_partition_settings")
        self.assertEqual(code, 1)
        self.assertIn("1 groups for 2 tiles", line_of(output, "spare cells"))
        self.assertIn("no group on the tile at (49.7, 1.1) um", line_of(output, "spare cells"))

    def test_untied_spare_fails(self):
        layout = self.write(partition_def([20] * 12, ["FN", "N"], spares=(24000, 73000), untied="spare_1_nand2x1_r"))
        code, output = run_check(layout, settings="tests/cases/floorplan_partition_settings")
        self.assertEqual(code, 1)
        self.assertIn("spare_1_nand2x1_r/A is not tied", line_of(output, "spare cells"))

    def test_crossing_with_lockup_latch_passes(self):
        layout = self.write(two_tree_def(lockup_latch=True))
        code, output = run_check(layout, settings="tests/cases/floorplan_partition_settings")
        self.assertTrue(line_of(output, "scan chains").startswith("PASS"), output)
        self.assertIn("on 2 clock trees, 1 lockup latches", line_of(output, "scan chains"))

    def test_crossing_without_lockup_latch_fails(self):
        layout = self.write(two_tree_def(lockup_latch=False))
        code, output = run_check(layout, settings="tests/cases/floorplan_partition_settings")
        self.assertEqual(code, 1)
        self.assertIn("chain 0 passes from the tree of clk_a to that of clk_b at flop5 without a lockup latch",
                      line_of(output, "scan chains"))

    def test_chain_ending_on_synchronizer_stage_fails(self):
        layout = self.write(two_tree_def(lockup_latch=True, last_flop="u_sync.first_stage"))
        code, output = run_check(layout, settings="tests/cases/floorplan_partition_settings")
        self.assertEqual(code, 1)
        self.assertIn("chain 0 ends on the synchronizer stage u_sync.first_stage", line_of(output, "scan chains"))


if __name__ == "__main__":
    unittest.main()
