"""Self-test of scripts/check_floorplan.py on small hand-made layouts."""

import os
import re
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


SPARE_GATES = (("invx2_r", "INVx2", ("A",)), ("bufx2_r", "BUFx2", ("A",)), ("nand2x1_r", "NAND2x1", ("A", "B")),
               ("nor2x1_r", "NOR2x1", ("A", "B")), ("nand3x1_r", "NAND3x1", ("A", "B", "C")),
               ("nor3x1_r", "NOR3x1", ("A", "B", "C")), ("aoi22x1_r", "AOI22x1", ("A1", "A2", "B1", "B2")),
               ("oai22x1_r", "OAI22x1", ("A1", "A2", "B1", "B2")))


def spare_groups(groups, nets, untied=None, without=None):
    """Components of spare groups, each (x, y, flop), where flop is ("scan", clock net) or ("reset", clock net,
    reset net), their connections added to nets (name: pins). untied names a spare pin (NAME/PIN) left open,
    without a gate left out."""
    components = []
    for group, (x, y, flop) in enumerate(groups):
        low = f"spare_{group}_low"
        nets.setdefault(low, [f"( spare_{group}_tie L )"])
        for suffix, kind, inputs in SPARE_GATES:
            name = f"spare_{group}_{suffix}"
            if name == without:
                continue
            components.append(f"- {name} {kind}_ASAP7_75t_R + PLACED ( {x} {y} ) N ;")
            nets[low] += [f"( {name} {pin} )" for pin in inputs if f"{name}/{pin}" != untied]
            nets[f"{name}_y"] = [f"( {name} Y )"]
            x += 648
        if flop[0] == "scan":
            name = f"spare_{group}_sdfhx1_r"
            components.append(f"- {name} SDFHx1_ASAP7_75t_R + PLACED ( {x} {y} ) N ;")
            connections = {"CLK": flop[1], "SE": "scan_en", "SI": f"{name}_si"}
        else:
            name = f"spare_{group}_dffasrhqnx1_r"
            high = f"spare_{group}_high"
            components.append(f"- {name} DFFASRHQNx1_ASAP7_75t_R + PLACED ( {x} {y} ) N ;")
            components.append(f"- spare_{group}_tie_high TIEHIx1_ASAP7_75t_R + PLACED ( {x + 1404} {y} ) N ;")
            nets[high] = [f"( spare_{group}_tie_high H )"]
            connections = {"CLK": flop[1], "RESETN": flop[2], "SETN": high}
        if f"{name}/D" != untied:
            nets[low].append(f"( {name} D )")
        for pin, net in connections.items():
            nets.setdefault(net, []).append(f"( {name} {pin} )")
        nets[f"{name}_qn"] = [f"( {name} QN )"]
        components.append(f"- spare_{group}_tie TIELOx1_ASAP7_75t_R + PLACED ( {x + 1566} {y} ) N ;")
    return components


def partition_def(chain_lengths, orients, unstitched=0, spares=(), untied=None):
    """A partition with a row of 128x64 macros along its north edge, scan chains of the given lengths on clk and
    spare groups at the given x."""
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', "DESIGN lse_partition ;", "UNITS DISTANCE MICRONS 1000 ;",
             "DIEAREA ( 0 0 ) ( 100000 80000 ) ;", "ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1800 BY 1 STEP 54 0 ;"]
    components, nets, pins = [], [], []
    for index, orient in enumerate(orients):
        x = 2000 + 10000 * index + (2000 if index % 2 else 0)
        components.append(f"- u_ram{index} fakeregfile_128x64 + FIRM ( {x} 45400 ) {orient} ;")
    clocked = []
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
            clocked.append(f"( {name} CLK )")
            previous, net, flop = (name, "QN"), f"n{flop}", flop + 1
        nets.append(f"- so{chain} ( {previous[0]} {previous[1]} ) ( PIN scan_out[{chain}] ) ;")
    for _ in range(unstitched):
        components.append(f"- flop{flop} SDFHx1_ASAP7_75t_R + PLACED ( {1080 + 1404 * (flop % 60)} 1080 ) N ;")
        flop += 1
    pins.append("- clk + NET clk + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 60000 0 ) N ;")
    spare_nets = {"clk": ["( PIN clk )"] + clocked}
    components += spare_groups([(x, 1080, ("scan", "clk")) for x in spares], spare_nets, untied=untied)
    nets += [f"- {name} {' '.join(connections)} ;" for name, connections in spare_nets.items()]
    lines.append(f"COMPONENTS {len(components)} ;")
    lines += components + ["END COMPONENTS", f"PINS {len(pins)} ;"] + pins + ["END PINS"]
    lines += [f"NETS {len(nets)} ;"] + nets + ["END NETS", "END DESIGN"]
    return "\n".join(lines) + "\n"


# Rows of 145.8 x 50.0 um from (1.08, 1.08) make three coarse tiles of
# 48.6 um, and the fine grid over the second and third four columns of
# 24.3 um and two rows of 25.0 um. The TAP's registers stand about x = 95 um,
# so the groups of the fine columns from 74.0 to 122.6 um are its own, and
# the port's registers about x = 20 um, by the coarse group of the first tile.
FINE_TILES = [(52000 + 24300 * column, 1080 + 25000 * row) for column in range(4) for row in range(2)]


def spare_layout(reset_columns=(1, 2), clock_group=0, moves=None, untied=None, without=None):
    """A partition with the fine spare grid, the TAP's registers on tck and trst_n, the port's on cfg_clk and
    a core register on clk. reset_columns are the fine columns whose groups hold reset flops, clock_group the
    group whose scan flop is on cfg_clk; moves shift groups (index: (dx, dy) nm)."""
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', "DESIGN lse_partition ;", "UNITS DISTANCE MICRONS 1000 ;",
             "DIEAREA ( 0 0 ) ( 148000 60000 ) ;", "ROW ROW_0 asap7sc7p5t 1080 1080 N DO 2700 BY 185 STEP 54 270 ;"]
    pins = [f"- {name} + NET {name} + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 84 ) "
            f"+ PLACED ( {60000 + 1000 * index} 0 ) N ;"
            for index, name in enumerate(("clk", "cfg_clk", "tck", "trst_n", "scan_en"))]
    nets = {name: [f"( PIN {name} )"] for name in ("clk", "cfg_clk", "tck", "trst_n", "scan_en")}
    components = []
    for index, (kind, prefix, x, clock) in enumerate((("DFFASRHQNx1", "u_tap", 94000, "tck"),
                                                       ("DFFASRHQNx1", "u_tap", 96000, "tck"),
                                                       ("SDFHx1", "u_port", 19000, "cfg_clk"),
                                                       ("SDFHx1", "u_core", 130000, "clk"),
                                                       ("SDFHx1", "u_core", 132000, "clk"))):
        name = f"{prefix}.state{index}"
        components.append(f"- {name} {kind}_ASAP7_75t_R + PLACED ( {x} 20000 ) N ;")
        nets[clock].append(f"( {name} CLK )")
        if prefix == "u_tap":
            nets["trst_n"].append(f"( {name} RESETN )")
    groups = [(21000, 26080, None)]
    for column, (x, y) in enumerate(FINE_TILES):
        groups.append((x, y + 10000, None))
    moves = moves or {}
    placed = []
    for index, (x, y, _) in enumerate(groups):
        column = (index - 1) // 2
        if index and column in reset_columns:
            flop = ("reset", "tck", "trst_n")
        else:
            flop = ("scan", "cfg_clk" if index == clock_group else "clk")
        dx, dy = moves.get(index, (0, 0))
        placed.append((x + dx, y + dy, flop))
    components += spare_groups(placed, nets, untied=untied, without=without)
    lines.append(f"COMPONENTS {len(components)} ;")
    lines += components + ["END COMPONENTS", f"PINS {len(pins)} ;"] + pins + ["END PINS"]
    lines += [f"NETS {len(nets)} ;"] + [f"- {name} {' '.join(pins)} ;" for name, pins in nets.items()]
    lines += ["END NETS", "END DESIGN"]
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
        self.assertIn("20 spares in 2 groups of 8 gates, a flop and ties", line_of(output, "spare cells"))

    def test_missing_spare_group_fails(self):
        layout = self.write(partition_def([20] * 12, ["FN", "N"], spares=(24000,)))
        code, output = run_check(layout, settings="tests/cases/floorplan_partition_settings")
        self.assertEqual(code, 1)
        self.assertIn("1 groups for 2 tiles", line_of(output, "spare cells"))
        self.assertIn("0 groups on the coarse tile at (49.7, 1.1) um", line_of(output, "spare cells"))

    def test_untied_spare_fails(self):
        layout = self.write(partition_def([20] * 12, ["FN", "N"], spares=(24000, 73000), untied="spare_1_nand2x1_r/A"))
        code, output = run_check(layout, settings="tests/cases/floorplan_partition_settings")
        self.assertEqual(code, 1)
        self.assertIn("spare_1_nand2x1_r/A is not tied", line_of(output, "spare cells"))

    def test_spare_flop_with_open_data_fails(self):
        layout = self.write(partition_def([20] * 12, ["FN", "N"], spares=(24000, 73000), untied="spare_0_sdfhx1_r/D"))
        code, output = run_check(layout, settings="tests/cases/floorplan_partition_settings")
        self.assertEqual(code, 1)
        self.assertIn("spare_0_sdfhx1_r/D is not tied low", line_of(output, "spare cells"))

    def test_fine_grid_with_reset_and_clock_groups_passes(self):
        code, output = run_check(self.write(spare_layout()), settings="tests/cases/floorplan_spare_settings")
        self.assertTrue(line_of(output, "spare cells").startswith("PASS"), output)
        self.assertIn("one on each of 9 tiles", line_of(output, "spare cells"))
        self.assertIn("9 flops, 4 with a reset, group 0 on the tree of cfg_clk", line_of(output, "spare cells"))

    # The tree builder's inverters stand between the port and the spare flops
    def test_flops_behind_clock_inverters_pass(self):
        text = spare_layout()
        clk = next(line for line in text.splitlines() if line.startswith("- clk ( PIN clk )"))
        pins = re.findall(r"\( (\S+ \S+) \)", clk)
        spares = [pin for pin in pins if pin.startswith("spare_")]
        tree = ["- clk " + " ".join(f"( {pin} )" for pin in pins if pin not in spares) + " ( tree_0 A ) ;",
                "- tree_0_y ( tree_0 Y ) ( tree_1 A ) ;",
                "- tree_1_y ( tree_1 Y ) " + " ".join(f"( {pin} )" for pin in spares) + " ;"]
        text = text.replace(clk, "\n".join(tree)).replace(
            "END COMPONENTS", "- tree_0 CKINVDCx9p33_ASAP7_75t_R + PLACED ( 60000 30000 ) N ;\n"
            "- tree_1 CKINVDCx9p33_ASAP7_75t_R + PLACED ( 70000 30000 ) N ;\nEND COMPONENTS")
        code, output = run_check(self.write(text), settings="tests/cases/floorplan_spare_settings")
        self.assertTrue(line_of(output, "spare cells").startswith("PASS"), output)

    def test_reset_flops_away_from_tap_fail(self):
        code, output = run_check(self.write(spare_layout(reset_columns=(2, 3))),
                                 settings="tests/cases/floorplan_spare_settings")
        self.assertEqual(code, 1)
        self.assertIn("group 3 over u_tap.* has no reset flop", line_of(output, "spare cells"))
        self.assertIn("spare_7_dffasrhqnx1_r is a reset flop away from the groups over the reset registers",
                      line_of(output, "spare cells"))

    def test_reset_flop_on_other_clock_fails(self):
        text = spare_layout().replace("( spare_3_dffasrhqnx1_r CLK )", "").replace(
            "- clk ( PIN clk )", "- clk ( PIN clk ) ( spare_3_dffasrhqnx1_r CLK )")
        code, output = run_check(self.write(text), settings="tests/cases/floorplan_spare_settings")
        self.assertEqual(code, 1)
        self.assertIn("spare_3_dffasrhqnx1_r is not on the clock (tck) and reset (trst_n) of u_tap.*",
                      line_of(output, "spare cells"))

    def test_reset_flop_tied_off_fails(self):
        text = spare_layout().replace(" ( spare_3_dffasrhqnx1_r RESETN )", "").replace(
            "- spare_3_high ( spare_3_tie_high H )", "- spare_3_high ( spare_3_tie_high H ) ( spare_3_dffasrhqnx1_r RESETN )")
        self.assertIn("- spare_3_high ( spare_3_tie_high H ) ( spare_3_dffasrhqnx1_r RESETN )", text)
        code, output = run_check(self.write(text), settings="tests/cases/floorplan_spare_settings")
        self.assertEqual(code, 1)
        self.assertIn("spare_3_dffasrhqnx1_r is not on the clock (tck) and reset (trst_n) of u_tap.*",
                      line_of(output, "spare cells"))

    def test_cfg_clk_flop_in_far_group_fails(self):
        code, output = run_check(self.write(spare_layout(clock_group=7)), settings="tests/cases/floorplan_spare_settings")
        self.assertEqual(code, 1)
        self.assertIn("group 0, nearest u_port.*, has no flop on the tree of cfg_clk", line_of(output, "spare cells"))
        self.assertIn("spare_7_sdfhx1_r is on the tree of cfg_clk, not of clk", line_of(output, "spare cells"))

    def test_two_groups_on_one_fine_tile_fail(self):
        code, output = run_check(self.write(spare_layout(moves={6: (0, -25000)})),
                                 settings="tests/cases/floorplan_spare_settings")
        self.assertEqual(code, 1)
        self.assertIn("2 groups on the fine tile at (98.3, 1.1) um", line_of(output, "spare cells"))
        self.assertIn("0 groups on the fine tile at (98.3, 26.1) um", line_of(output, "spare cells"))

    def test_group_without_a_kind_fails(self):
        code, output = run_check(self.write(spare_layout(without="spare_4_aoi22x1_r")),
                                 settings="tests/cases/floorplan_spare_settings")
        self.assertEqual(code, 1)
        self.assertIn("group 4 holds", line_of(output, "spare cells"))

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
