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


def setting(name):
    value = os.environ.get(name)
    if not value:
        raise RuntimeError(f"{name} is not set; run make test-equiv-revision")
    return value


def codes(root):
    with open(os.path.join(root, "rtl", "lse_pkg.sv")) as package:
        return dict(CODE.findall(package.read()))


def prove(top, name, clocks, golden, candidate, files):
    """Exit of the proof script and the exit of each of its proofs."""
    work = os.path.join(setting("REVISION_TESTS"), name)
    command = [os.path.join(ROOT, setting("EQUIVALENCE_RTL")), top, work, clocks, "", golden, candidate, files]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    print(result.stdout + result.stderr)
    proofs = {}
    with open(os.path.join(work, "result.txt")) as lines:
        for line in lines:
            proof, status, _seconds = line.split()
            proofs[proof] = int(status)
    with open(os.path.join(work, "pair.json")) as report:
        failing = json.load(report)["diagnosis"]["failing"]
    return result.returncode, proofs, sorted({point["golden"].split(".")[0] for point in failing})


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
        status, proofs, units = prove("chibaite_lse", "codes_left_out", "clk cfg_clk tck", self.release, ROOT,
                                      setting("REVISION_CHIP_FILES"))
        self.assertEqual(status, 1)
        self.assertEqual(proofs, {"golden": 0, "candidate": 0, "pair": 1})
        # the proof stops at its first difference, which lies where a code is read
        self.assertTrue(units, "the failing proof names no differing point")
        self.assertLessEqual(set(units), {"u_reg_file", "u_tap"})

    def test_one_bit_changed(self):
        changed = os.path.join(self.scratch, "changed")
        shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(changed, "rtl"))
        package = os.path.join(changed, "rtl", "lse_pkg.sv")
        with open(package) as source:
            text = source.read()
        self.assertEqual(text.count(OUTCOME), 1)
        with open(package, "w") as out:
            out.write(text.replace(OUTCOME, OUTCOME.replace("2'b10", "2'b11")))
        status, proofs, units = prove("lse_partition", "one_bit_changed", "clk", self.release, changed,
                                      setting("REVISION_PARTITION_FILES"))
        self.assertEqual(status, 1)
        self.assertEqual(proofs, {"golden": 0, "candidate": 0, "pair": 1})
        self.assertTrue(units, "the failing proof names no differing point")


if __name__ == "__main__":
    unittest.main()
