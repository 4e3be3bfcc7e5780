"""The partition-unchanged check passes on equal views and fails on a changed view, a missing one and a changed shape."""

import os
import shutil
import subprocess
import sys
import tempfile
import unittest

import klayout.db as db

SCRIPT = os.path.join(os.path.dirname(__file__), "..", "..", "scripts", "own_checks", "partition_unchanged.py")
sys.path.insert(0, os.path.dirname(SCRIPT))
from partition_unchanged import VIEWS  # noqa: E402


def write_gds(path, boxes, top=None):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("lse_partition")
    for layer, box in boxes:
        cell.shapes(layout.layer(layer, 0)).insert(db.Box(*box))
    if top:
        parent = layout.create_cell(top)
        parent.insert(db.CellInstArray(cell.cell_index(), db.Trans(db.Point(1000, 2000))))
    layout.write(path)


class PartitionUnchanged(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.mkdtemp()
        self.base = os.path.join(self.folder, "base")
        self.used = os.path.join(self.folder, "used")
        for root in (self.base, self.used):
            os.makedirs(os.path.join(root, "handoff"))
            for view in VIEWS:
                with open(os.path.join(root, view), "w") as file:
                    file.write(f"view {view}\n")
        self.boxes = [(20, (0, 0, 100, 50)), (21, (10, 10, 40, 30))]
        write_gds(os.path.join(self.base, "final.gds"), self.boxes)
        self.top = os.path.join(self.folder, "top.gds")
        write_gds(self.top, self.boxes, top="chibaite_lse")

    def tearDown(self):
        shutil.rmtree(self.folder)

    def run_check(self):
        return subprocess.run([sys.executable, SCRIPT, "--base", self.base, "--used", self.used, "--top-gds", self.top,
                               "--out", os.path.join(self.folder, "out")], capture_output=True, text=True)

    def test_equal_passes(self):
        result = self.run_check()
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("PASS partition unchanged", result.stdout)

    def test_changed_view_fails(self):
        with open(os.path.join(self.used, "handoff", "lse_partition_FF.lib"), "a") as file:
            file.write("changed\n")
        result = self.run_check()
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("handoff/lse_partition_FF.lib differs", result.stdout)

    def test_missing_view_fails(self):
        os.remove(os.path.join(self.used, "final.spef"))
        result = self.run_check()
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("missing", result.stdout)

    def test_changed_shape_fails(self):
        write_gds(self.top, [self.boxes[0], (21, (10, 10, 42, 30))], top="chibaite_lse")
        result = self.run_check()
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("GDS layer 21/0", result.stdout)


if __name__ == "__main__":
    unittest.main()
