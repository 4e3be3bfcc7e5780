"""The hand-off read-back run on a small block of three cells, whole and with one view broken, where it must fail."""

import os
import re
import shlex
import shutil
import subprocess
import unittest

import klayout.db as db

from tests.own_checks.test_own_checks import CASES, OUT, ROOT, verdict

LEVEL = "readback_block"
SIGNAL_PINS = ("clk", "data_in", "spare_in", "data_out", "idle_out")
# The read-back's make file with the variables of the flow and the tools that it takes
MAKEFILES = ("tools/tools.mk", "flow/flow.mk", "scripts/handoff/readback.mk")


def handoff(name):
    """A hand-off folder with the block's views, its GDS drawn here with a label on every pin."""
    folder = os.path.join(OUT, "readback", name)
    shutil.rmtree(folder, ignore_errors=True)
    views = os.path.join(folder, LEVEL)
    shutil.copytree(os.path.join(CASES, "readback"), views)
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(LEVEL)
    top.shapes(layout.layer(10, 0)).insert(db.DBox(0, 0, 5.76, 5.76))
    labels = top.shapes(layout.layer(25, 0))
    for number, pin in enumerate(SIGNAL_PINS):
        labels.insert(db.DText(pin, 0.972 + 0.48 * number, 0.042))
    layout.write(os.path.join(views, f"{LEVEL}.gds"))
    return folder


def edit(folder, file, old, new, count=1):
    path = os.path.join(folder, LEVEL, file)
    with open(path) as source:
        text = source.read()
    if old not in text:
        raise AssertionError(f"{old!r} is not in {path}")
    with open(path, "w") as out:
        out.write(text.replace(old, new, count))


def read_back(folder):
    # MAKE from the own checks' runner carries its own -f, so only its program is taken.
    program = shlex.split(os.environ.get("MAKE", "make"))[0]
    command = [program, "--no-print-directory", *[part for name in MAKEFILES for part in ("-f", name)],
               "handoff-readback", f"HANDOFF_DIR={folder}", f"READBACK_LEVELS={LEVEL}", "READBACK_CORNERS=SS",
               "READBACK_MODES=func"]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=300)
    log = os.path.join(folder, "readback", "readback.log")
    lines = ""
    if os.path.isfile(log):
        with open(log) as source:
            lines = source.read()
    print(lines)
    return result.returncode, lines


def line_of(lines, file):
    for line in lines.splitlines():
        if line.startswith(f"{LEVEL} | {file} |"):
            return line
    return ""


class ReadBack(unittest.TestCase):
    def test_whole_block(self):
        code, lines = read_back(handoff("whole"))
        self.assertEqual(code, 0)
        self.assertEqual(verdict(lines), "PASS readback: 7 views of 1 level read back by the tools that use them")
        self.assertRegex(line_of(lines, f"{LEVEL}.lef"), r"router, trial top \| .*5 block pins routed to placed ports, 0 violations \| PASS$")
        self.assertRegex(line_of(lines, f"{LEVEL}_SS.lib"), r"3 of 5 block pins with arcs, 2 without by stated reason")
        self.assertRegex(line_of(lines, f"{LEVEL}.spef"), r"every loaded driver of \d+ nets annotated, 1 unannotated drive nothing \| PASS$")

    def test_pin_removed_from_abstract(self):
        folder = handoff("lef_pin_removed")
        path = os.path.join(folder, LEVEL, f"{LEVEL}.lef")
        with open(path) as source:
            text = source.read()
        with open(path, "w") as out:
            out.write(re.sub(r"  PIN data_in\n.*?  END data_in\n", "", text, flags=re.S))
        code, lines = read_back(folder)
        self.assertNotEqual(code, 0)
        self.assertRegex(line_of(lines, f"{LEVEL}.v"), r"1 pins not in the LEF, such as data_in \| FAIL$")
        self.assertRegex(line_of(lines, f"{LEVEL}.lef"), r"the other views have pins that it lacks, or lack some of its own; no trial top.* \| FAIL$")
        self.assertRegex(verdict(lines), r"^FAIL readback: \d+ of 7 views failed")

    def test_pin_out_of_reach(self):
        # data_out moved under the abstract's obstruction, mid-block
        folder = handoff("lef_pin_buried")
        edit(folder, f"{LEVEL}.lef", "RECT  2.400 0 2.424 0.084 ;", "RECT  2.400 2.800 2.424 2.884 ;")
        code, lines = read_back(folder)
        self.assertNotEqual(code, 0)
        self.assertRegex(line_of(lines, f"{LEVEL}.lef"), r"\| FAIL$")
        self.assertRegex(line_of(lines, f"{LEVEL}.lef"), r"router, trial top \| .*, [1-9]\d* violations left")

    def test_arc_removed_from_timing_view(self):
        folder = handoff("lib_arc_removed")
        path = os.path.join(folder, LEVEL, f"{LEVEL}_SS.lib")
        with open(path) as source:
            text = source.read()
        with open(path, "w") as out:
            out.write(re.sub(r"(pin \(data_in\) \{.*?capacitance : 0.6;).*?(\n    \}\n    pin \(spare_in\))", r"\1\2", text, flags=re.S))
        code, lines = read_back(folder)
        self.assertNotEqual(code, 0)
        self.assertRegex(line_of(lines, f"{LEVEL}_SS.lib"), r"1 block pins without a timing arc, such as data_in.* \| FAIL$")

    def test_parasitics_cut_short(self):
        folder = handoff("spef_cut")
        path = os.path.join(folder, LEVEL, f"{LEVEL}.spef")
        with open(path) as source:
            text = source.read()
        with open(path, "w") as out:
            out.write(text[:text.index("*END") + 5])
        code, lines = read_back(folder)
        self.assertNotEqual(code, 0)
        self.assertRegex(line_of(lines, f"{LEVEL}.spef"), r"[1-9] loaded drivers without parasitics, such as .* \| FAIL$")

    def test_constraint_matching_nothing(self):
        folder = handoff("sdc_unmatched")
        edit(folder, f"{LEVEL}_func.sdc", "[get_ports data_out]", "[get_ports data_outs]")
        code, lines = read_back(folder)
        self.assertNotEqual(code, 0)
        self.assertRegex(line_of(lines, f"{LEVEL}_func.sdc"), r"1 clock, [1-9]\d* messages of unmatched or dropped objects.* \| FAIL$")

    def test_view_missing(self):
        folder = handoff("pg_netlist_missing")
        os.remove(os.path.join(folder, LEVEL, f"{LEVEL}_pg.v"))
        code, lines = read_back(folder)
        self.assertNotEqual(code, 0)
        self.assertRegex(line_of(lines, f"{LEVEL}_pg.v"), r"missing from the hand-off folder.* \| FAIL$")
        self.assertEqual(verdict(lines), f"FAIL readback: 1 of 7 views failed: {LEVEL}/{LEVEL}_pg.v")

    def test_label_missing_from_layout(self):
        folder = handoff("gds_label_missing")
        path = os.path.join(folder, LEVEL, f"{LEVEL}.gds")
        layout = db.Layout()
        layout.read(path)
        labels = layout.top_cell().shapes(layout.layer(25, 0))
        for shape in list(labels.each()):
            if shape.text_string == "idle_out":
                labels.erase(shape)
        layout.write(path)
        code, lines = read_back(folder)
        self.assertNotEqual(code, 0)
        self.assertRegex(line_of(lines, f"{LEVEL}.gds"), r"KLayout \| 1 of 5 pins without a label, such as idle_out \| FAIL$")


if __name__ == "__main__":
    unittest.main()
