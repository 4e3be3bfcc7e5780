"""The revision proof on trees that differ, which it must refuse (make test-equiv-revision)."""

import json
import os
import re
import shutil
import subprocess
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CODE = re.compile(r"localparam logic \[31:0\] (ID_VALUE|IDCODE_VALUE) = (32'h[0-9A-F_]+);")
OUTCOME = "localparam logic [1:0] OUTCOME_HOP_ERROR = 2'b10;"
READ_GATE = ".enable      (macro_ren),"
READ_DATA = re.compile(r"^u_store\.(g_key\[[01]\]\.u_ram|u_line_ram)\.u_macro\.rdata_out\[\d+\]\$")


def setting(name):
    value = os.environ.get(name)
    if not value:
        raise RuntimeError(f"{name} is not set; run make test-equiv-revision")
    return value


def codes(root):
    with open(os.path.join(root, "rtl", "lse_pkg.sv")) as package:
        return dict(CODE.findall(package.read()))


def prove(top, name, clocks, golden, candidate, files):
    """Exit of the proof script, the exit of each of its proofs and the golden's differing points."""
    work = os.path.join(setting("REVISION_TESTS"), name)
    command = [os.path.join(ROOT, setting("EQUIVALENCE_RTL")), top, work, clocks, "", golden, candidate, files,
               setting("REVISION_MODELS")]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    print(result.stdout + result.stderr)
    proofs = {}
    with open(os.path.join(work, "result.txt")) as lines:
        for line in lines:
            proof, status, _seconds = line.split()
            proofs[proof] = int(status)
    # The comparison lists the differences of every failing run, where the
    # diagnosis is left out of some.
    with open(os.path.join(work, "pair.json")) as report:
        differences = json.load(report)["comparison"]["differences"]
    return result.returncode, proofs, [point["golden"] for point in differences]


def units(points):
    return sorted({point.split(".")[0] for point in points})


class RevisionProofFaults(unittest.TestCase):
    def setUp(self):
        self.release = setting("REVISION_SOURCE")
        self.scratch = os.path.join(setting("REVISION_TESTS"), "trees")
        shutil.rmtree(self.scratch, ignore_errors=True)
        os.makedirs(self.scratch)

    def test_codes_left_out(self):
        # the release's package keeps its own codes, which the tree has changed
        self.assertEqual(len(codes(self.release)), 2)
        self.assertNotEqual(codes(self.release), codes(ROOT))
        status, proofs, points = prove("chibaite_lse", "codes_left_out", "clk cfg_clk tck", self.release, ROOT,
                                       setting("REVISION_CHIP_FILES"))
        self.assertEqual(status, 1)
        self.assertEqual(proofs, {"golden": 0, "candidate": 0, "pair": 1})
        # the proof stops at its first difference, which lies where a code is read
        self.assertTrue(points, "the failing proof names no differing point")
        self.assertLessEqual(set(units(points)), {"u_reg_file", "u_tap"})

    def test_one_bit_changed(self):
        changed = os.path.join(self.scratch, "changed")
        shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(changed, "rtl"))
        package = os.path.join(changed, "rtl", "lse_pkg.sv")
        with open(package) as source:
            text = source.read()
        self.assertEqual(text.count(OUTCOME), 1)
        with open(package, "w") as out:
            out.write(text.replace(OUTCOME, OUTCOME.replace("2'b10", "2'b11")))
        status, proofs, points = prove("lse_partition", "one_bit_changed", "clk", self.release, changed,
                                       setting("REVISION_PARTITION_FILES"))
        self.assertEqual(status, 1)
        self.assertEqual(proofs, {"golden": 0, "candidate": 0, "pair": 1})
        self.assertTrue(points, "the failing proof names no differing point")

    def test_read_gate_on_write_enable(self):
        # the context store's register files read only in cycles that also write
        changed = os.path.join(self.scratch, "read_gate")
        shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(changed, "rtl"))
        wrapper = os.path.join(changed, "rtl", "common", "lse_ram_128x64.sv")
        with open(wrapper) as source:
            text = source.read()
        self.assertEqual(text.count(READ_GATE), 1)
        with open(wrapper, "w") as out:
            out.write(text.replace(READ_GATE, READ_GATE.replace("macro_ren", "macro_wen")))
        status, proofs, points = prove("lse_partition", "read_gate", "clk", self.release, changed,
                                       setting("REVISION_PARTITION_FILES"))
        self.assertEqual(status, 1)
        self.assertEqual(proofs, {"golden": 0, "candidate": 0, "pair": 1})
        # the differences lie in the read data of those register files alone
        self.assertTrue(points, "the failing proof names no differing point")
        for point in points:
            self.assertRegex(point, READ_DATA)


if __name__ == "__main__":
    unittest.main()
