"""Self-test of scripts/handoff/manifest.py on a small hand-off folder."""

import hashlib
import os
import shutil
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "handoff", "manifest.py")
LEVELS = ("lse_partition", "chibaite_lse")


class Manifest(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.mkdtemp(prefix="handoff_manifest_")
        self.files = []
        for level in LEVELS:
            self.add(f"{level}/{level}_SS.lib", level, "SS", f"library ({level}, SS)\n")
            self.add(f"{level}/{level}_shift.sdc", level, "shift", "create_clock -name tck -period 20000\n")
        self.add("readback/readback.log", "all", "all", "PASS readback\n")

    def tearDown(self):
        shutil.rmtree(self.folder)

    def add(self, path, level, corner, text, commit="772f326"):
        full = os.path.join(self.folder, path)
        os.makedirs(os.path.dirname(full), exist_ok=True)
        with open(full, "w") as out:
            out.write(text)
        self.record(path, level, corner, commit)
        self.files.append(path)

    def record(self, path, level, corner, commit):
        os.makedirs(os.path.join(self.folder, "records"), exist_ok=True)
        with open(os.path.join(self.folder, "records", path.replace("/", "_") + ".tsv"), "w") as out:
            out.write(f"{path}\t{level}\t{corner}\tmake handoff-views (flow/lib/views.tcl)\t{commit}\n")

    def run_manifest(self, *expect):
        command = [sys.executable, SCRIPT, self.folder, "--levels", *LEVELS, "--expect", *(expect or self.files)]
        result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
        sys.stdout.write(result.stdout)
        return result.returncode, result.stdout

    def manifest_exists(self):
        return os.path.exists(os.path.join(self.folder, "manifest.tsv"))

    def test_complete_set(self):
        code, output = self.run_manifest()
        self.assertEqual(code, 0)
        self.assertRegex(output, r"^PASS hand-off manifest: 5 files at commit 772f326")
        with open(os.path.join(self.folder, "manifest.tsv")) as manifest:
            rows = [line.split("\t") for line in manifest.read().splitlines()]
        self.assertEqual(rows[0], ["file", "level", "corner_or_mode", "command", "commit", "sha256", "bytes"])
        self.assertEqual(sorted(row[0] for row in rows[1:]), sorted(self.files))
        shift = next(row for row in rows if row[0] == "chibaite_lse/chibaite_lse_shift.sdc")
        self.assertEqual(shift[2], "shift")
        text = b"create_clock -name tck -period 20000\n"
        self.assertEqual(shift[5:], [hashlib.sha256(text).hexdigest(), str(len(text))])

    def test_record_from_make(self):
        # The build's own record macro, with the checkout's commit in place of the test's.
        shutil.rmtree(self.folder)
        os.makedirs(os.path.join(self.folder, "lse_partition"))
        with open(os.path.join(self.folder, "lse_partition", "lse_partition_TT.lib"), "w") as out:
            out.write("library (lse_partition_TT)\n")
        rule = ("record: ; $(call handoff_record,lse_partition/lse_partition_TT.lib,lse_partition,TT,"
                "make handoff-views (flow/lib/views.tcl))")
        result = subprocess.run(["make", "--no-print-directory", f"HANDOFF_DIR={self.folder}", "--eval", rule, "record"],
                                capture_output=True, text=True, cwd=ROOT)
        self.assertEqual(result.returncode, 0, result.stderr)
        code, output = self.run_manifest("lse_partition/lse_partition_TT.lib")
        self.assertEqual(code, 0)
        self.assertRegex(output, r"^PASS hand-off manifest: 1 file at commit [0-9a-f]{7}")

    def test_missing_file(self):
        os.remove(os.path.join(self.folder, "lse_partition", "lse_partition_SS.lib"))
        code, output = self.run_manifest()
        self.assertEqual(code, 1)
        self.assertIn("lse_partition/lse_partition_SS.lib is recorded but missing", output)
        self.assertRegex(output.splitlines()[-1], r"^FAIL hand-off manifest: 1 fault in ")
        self.assertFalse(self.manifest_exists())

    def test_empty_file(self):
        open(os.path.join(self.folder, "chibaite_lse", "chibaite_lse_SS.lib"), "w").close()
        code, output = self.run_manifest()
        self.assertEqual(code, 1)
        self.assertIn("chibaite_lse/chibaite_lse_SS.lib is recorded but empty", output)

    def test_unrecorded_file(self):
        with open(os.path.join(self.folder, "chibaite_lse", "chibaite_lse_old.v"), "w") as stale:
            stale.write("module chibaite_lse; endmodule\n")
        code, output = self.run_manifest()
        self.assertEqual(code, 1)
        self.assertIn("chibaite_lse/chibaite_lse_old.v has no record", output)
        self.assertRegex(output.splitlines()[-1], r"^FAIL hand-off manifest: 1 fault in ")

    def test_commits_differ(self):
        self.record("lse_partition/lse_partition_shift.sdc", "lse_partition", "shift", "9f00e1b-dirty")
        code, output = self.run_manifest()
        self.assertEqual(code, 1)
        self.assertIn("commit 9f00e1b-dirty made 1 file, such as lse_partition/lse_partition_shift.sdc", output)

    def test_expected_file_unrecorded(self):
        code, output = self.run_manifest(*self.files, "chibaite_lse/chibaite_lse_mbist_sim.log")
        self.assertEqual(code, 1)
        self.assertIn("chibaite_lse/chibaite_lse_mbist_sim.log belongs to the set but has no record", output)

    def test_unreadable_record(self):
        with open(os.path.join(self.folder, "records", "readback_readback.log.tsv"), "w") as out:
            out.write("readback/readback.log\tall\tall\n")
        code, output = self.run_manifest()
        self.assertEqual(code, 1)
        self.assertIn("record readback_readback.log.tsv is not one line of 5 non-empty fields", output)

    def test_stale_manifest_removed(self):
        self.assertEqual(self.run_manifest()[0], 0)
        os.remove(os.path.join(self.folder, "readback", "readback.log"))
        self.assertEqual(self.run_manifest()[0], 1)
        self.assertFalse(self.manifest_exists())


if __name__ == "__main__":
    unittest.main()
