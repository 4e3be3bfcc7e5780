"""Self-test of scripts/cell_breakdown.py on a small hand-made layout."""

import json
import os
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "cell_breakdown.py")

PINS = {
    "BUFx2_ASAP7_75t_R": (("A", "INPUT"), ("Y", "OUTPUT")),
    "NAND2x1_ASAP7_75t_R": (("A", "INPUT"), ("B", "INPUT"), ("Y", "OUTPUT")),
    "SDFHx1_ASAP7_75t_R": (("CLK", "INPUT"), ("D", "INPUT"), ("SE", "INPUT"), ("SI", "INPUT"), ("QN", "OUTPUT")),
    "DFFHQNx1_ASAP7_75t_R": (("CLK", "INPUT"), ("D", "INPUT"), ("QN", "OUTPUT")),
    "TIEHIx1_ASAP7_75t_R": (("H", "OUTPUT"),),
    "TAPCELL_ASAP7_75t_R": (),
    "FILLER_ASAP7_75t_R": (),
}
MEMORY_PINS = (("clk", "INPUT"), ("wdata_in[0]", "INPUT"), ("rdata_out[0]", "OUTPUT"))


def lef_text():
    lines = []
    for master, pins in PINS.items():
        lines += [f"MACRO {master}", "  CLASS CORE ;"]
        for pin, direction in pins:
            lines += [f"  PIN {pin}", f"    DIRECTION {direction} ;", f"  END {pin}"]
        lines.append(f"END {master}")
    lines += ["MACRO fakeregfile_64x64", "  CLASS BLOCK ;"]
    for pin, direction in MEMORY_PINS:
        lines += [f"  PIN {pin}", f"    DIRECTION {direction} ;", f"  END {pin}"]
    lines += ["END fakeregfile_64x64", "END LIBRARY"]
    return "\n".join(lines) + "\n"


# The function: in_data through two flops of u_core to the memory, a NAND of
# u_core, and the tie of the memory's write data. Layout adds a port buffer,
# two hold buffers before the first flop, a clock buffer, a repair buffer
# and the tie's fan-out copy.
SYNTH_CELLS = (
    ("DFFHQNx1_ASAP7_75t_R", "u_core.first_q$_DFF_P_", {"CLK": "clk", "D": "in_data", "QN": "first"}),
    ("DFFHQNx1_ASAP7_75t_R", "u_core.second_q$_DFF_P_", {"CLK": "clk", "D": "first", "QN": "second"}),
    ("NAND2x1_ASAP7_75t_R", "_101_", {"A": "second", "B": "second", "Y": "out_data"}),
    ("fakeregfile_64x64", "u_core.u_macro", {"clk": "clk", "wdata_in[0]": "second", "rdata_out[0]": "read"}),
)


def component(name, master):
    return f"- {name.replace('[', chr(92) + '[').replace(']', chr(92) + ']')} {master} + PLACED ( 0 0 ) N ;"


def stage_def(components, nets=(), pins=()):
    lines = ["VERSION 5.8 ;", "DESIGN small ;", "UNITS DISTANCE MICRONS 1000 ;", f"COMPONENTS {len(components)} ;"]
    lines += [component(name, master) for name, master in components]
    lines += ["END COMPONENTS", f"PINS {len(pins)} ;"]
    lines += pins
    lines += ["END PINS", f"NETS {len(nets)} ;"]
    for name, connections, routed in nets:
        lines.append(f"- {name} " + " ".join(f"( {inst} {pin} )" for inst, pin in connections) + " + USE SIGNAL")
        lines.append("  + ROUTED M2 ( 100 200 ) ( 300 * ) ;" if routed else "  ;")
    lines.append("END NETS")
    lines.append("END DESIGN")
    return "\n".join(lines) + "\n"


PORTS = ("- in_data + NET in_data + DIRECTION INPUT + USE SIGNAL ;",
         "- clk + NET clk + DIRECTION INPUT + USE SIGNAL ;",
         "- out_data + NET out_data + DIRECTION OUTPUT + USE SIGNAL ;")

FLOORPLAN = [("u_core.first_q$_DFF_P_", "SDFHx1_ASAP7_75t_R"), ("u_core.second_q$_DFF_P_", "SDFHx1_ASAP7_75t_R"),
             ("_101_", "NAND2x1_ASAP7_75t_R"), ("u_core.u_macro", "fakeregfile_64x64"),
             ("TAP_TAPCELL_ROW_0_1", "TAPCELL_ASAP7_75t_R")]
PLACE = FLOORPLAN + [("input1", "BUFx2_ASAP7_75t_R"), ("u_core.u_macro_2", "TIEHIx1_ASAP7_75t_R"),
                     ("rebuffer3", "BUFx2_ASAP7_75t_R")]
CTS = PLACE + [("clkbuf_0_clk", "BUFx2_ASAP7_75t_R"), ("hold4", "BUFx2_ASAP7_75t_R"), ("hold5", "BUFx2_ASAP7_75t_R")]
FINAL = CTS + [("FILLER_0", "FILLER_ASAP7_75t_R")]
FINAL_NETS = (
    ("in_data", (("PIN", "in_data"), ("input1", "A")), True),
    ("net1", (("input1", "Y"), ("hold4", "A")), True),
    ("net4", (("hold4", "Y"), ("hold5", "A")), True),
    ("net5", (("hold5", "Y"), ("u_core.first_q$_DFF_P_", "D")), True),
    ("clk", (("PIN", "clk"), ("clkbuf_0_clk", "A")), True),
    ("clknet", (("clkbuf_0_clk", "Y"), ("u_core.first_q$_DFF_P_", "CLK"), ("u_core.second_q$_DFF_P_", "CLK"),
                ("u_core.u_macro", "clk")), True),
    ("first", (("u_core.first_q$_DFF_P_", "QN"), ("rebuffer3", "A")), True),
    ("net3", (("rebuffer3", "Y"), ("u_core.second_q$_DFF_P_", "D"), ("u_core.second_q$_DFF_P_", "SI")), True),
    ("second", (("u_core.second_q$_DFF_P_", "QN"), ("_101_", "A"), ("_101_", "B")), True),
    ("tie", (("u_core.u_macro_2", "H"), ("u_core.u_macro", "wdata_in[0]")), False),
    ("out_data", (("_101_", "Y"), ("PIN", "out_data")), True),
)


def netlist_text():
    lines = ["module small (clk, in_data, out_data);"]
    for master, name, pins in SYNTH_CELLS:
        escaped = f"\\{name} " if any(c in name for c in ".$[") else name
        lines.append(f"  {master} {escaped}(" + ", ".join(f".{pin}({net})" for pin, net in pins.items()) + ");")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


class CellBreakdownTest(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.addCleanup(self.folder.cleanup)
        self.lef = self.write("cells.lef", lef_text())
        self.synth = self.write("small.v", netlist_text())
        self.stages = {"floorplan": self.write("floorplan.def", stage_def(FLOORPLAN)),
                       "place": self.write("place.def", stage_def(PLACE)),
                       "cts": self.write("cts.def", stage_def(CTS))}
        self.final = self.write("final.def", stage_def(FINAL, FINAL_NETS, PORTS))

    def write(self, name, text):
        path = os.path.join(self.folder.name, name)
        with open(path, "w") as handle:
            handle.write(text)
        return path

    def run_level(self, final=None, lef=None, synth=None, extra=()):
        summary = os.path.join(self.folder.name, "summary.json")
        command = [sys.executable, SCRIPT, "level", final or self.final, "--synth", synth or self.synth,
                   "--lef", lef or self.lef, "--json", summary]
        for stage in ("floorplan", "place", "cts"):
            command += ["--stage", f"{stage}={self.stages[stage]}"]
        command += ["--stage", f"final={final or self.final}"] + list(extra)
        result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
        data = None
        if result.returncode == 0:
            with open(summary) as handle:
                data = json.load(handle)
        return result, data

    def test_counts_kinds_and_steps(self):
        result, data = self.run_level()
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertEqual(data["placed"], 9)
        self.assertEqual(data["excluded"], {"macro": 1, "tap": 1, "filler": 1})
        self.assertEqual(data["kinds"], {"register": 2, "logic": 1, "port buffer": 1, "tie": 1, "repair buffer": 1,
                                         "clock tree": 1, "hold buffer": 2})
        self.assertEqual(data["by_step"]["synthesis"], {"register": 2, "logic": 1})
        self.assertEqual(data["by_step"]["place: port buffers"], {"port buffer": 1})
        self.assertEqual(data["by_step"]["place: tie fan-out"], {"tie": 1})
        self.assertEqual(data["by_step"]["place: setup repair"], {"repair buffer": 1})
        self.assertEqual(data["by_step"]["cts: hold repair"], {"hold buffer": 2})
        self.assertEqual(data["scan_swapped"], 2)
        self.assertEqual(data["unclassified"], [])

    def test_units_and_hold_paths(self):
        result, data = self.run_level()
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertEqual(data["by_unit"]["u_core"], {"register": 2, "tie": 1, "setup repair": 1, "logic": 1})
        self.assertEqual(data["by_unit"]["(ports)"], {"port buffer": 1, "hold repair": 2})
        path = data["hold_paths"][0]
        self.assertEqual((path["end"], path["start"], path["hold buffers"], path["other buffers"]),
                         ("u_core.first_q$_DFF_P_/D", "in_data", 2, 1))
        self.assertEqual((path["mode"], path["launch"], path["capture"]), ("func, capture, mbist", "port (in_data)", "clk"))

    def test_unclassified_cell_is_reported(self):
        final = self.write("odd.def", stage_def(FINAL + [("mystery7", "BUFx2_ASAP7_75t_R")], FINAL_NETS, PORTS))
        result, data = self.run_level(final=final)
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertEqual(data["unclassified"], ["mystery7"])
        self.assertEqual(data["placed"], 10)
        self.assertIn("Unclassified cells: 1\n  mystery7", result.stdout)

    def test_missing_file_fails(self):
        result, _ = self.run_level(synth=os.path.join(self.folder.name, "absent.v"))
        self.assertEqual(result.returncode, 1)
        self.assertIn("missing netlist", result.stderr)
        result, _ = self.run_level(extra=["--stage", "eco=" + os.path.join(self.folder.name, "absent.def")])
        self.assertEqual(result.returncode, 1)
        self.assertIn("missing DEF", result.stderr)

    def test_unparsable_line_fails(self):
        text = stage_def(FINAL, FINAL_NETS, PORTS).replace("- in_data ( PIN in_data )", "in_data ( PIN in_data )")
        result, _ = self.run_level(final=self.write("broken.def", text))
        self.assertEqual(result.returncode, 1)
        self.assertIn("unparsable net line", result.stderr)

    def test_master_without_view_fails(self):
        final = self.write("unknown.def", stage_def(FINAL + [("hold9", "BUFx16_ASAP7_75t_R")], FINAL_NETS, PORTS))
        result, _ = self.run_level(final=final)
        self.assertEqual(result.returncode, 1)
        self.assertIn("BUFx16_ASAP7_75t_R is in no LEF", result.stderr)

    def test_whole_block_needs_a_block(self):
        result, _ = self.run_level()
        self.assertEqual(result.returncode, 0, result.stderr)
        summary = os.path.join(self.folder.name, "summary.json")
        whole = subprocess.run([sys.executable, SCRIPT, "whole", summary, summary], capture_output=True, text=True)
        self.assertEqual(whole.returncode, 1)
        self.assertIn("holds no copy of a block", whole.stderr)


if __name__ == "__main__":
    unittest.main()
