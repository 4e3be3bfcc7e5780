"""Self-test of scripts/handoff/manifest.py on a small hand-off folder."""

import hashlib
import os
import re
import shutil
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "handoff", "manifest.py")
LEVELS = ("lse_partition", "chibaite_lse")
PACKAGE = "package lse_pkg;\n  localparam logic [31:0] ID_VALUE = 32'h4C53_45{:02X};\nendpackage\n"


class Manifest(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.mkdtemp(prefix="handoff_manifest_")
        self.files = []
        for level in LEVELS:
            self.add(f"{level}/{level}_SS.lib", level, "SS", f"library ({level}, SS)\n")
            self.add(f"{level}/{level}_shift_FF.lib", level, "shift FF", f"library ({level}_shift_FF)\n")
            self.add(f"{level}/{level}_shift.sdc", level, "shift", "create_clock -name tck -period 20000\n")
        self.add("readback/readback.log", "all", "all", "PASS readback\n")
        self.package = self.write_package(2)

    def tearDown(self):
        shutil.rmtree(self.folder)

    def add(self, path, level, corner, text, commit="772f326", revision="1.1"):
        full = os.path.join(self.folder, path)
        os.makedirs(os.path.dirname(full), exist_ok=True)
        with open(full, "w") as out:
            out.write(text)
        self.record(path, level, corner, commit, revision)
        self.files.append(path)

    def record(self, path, level, corner, commit, revision="1.1"):
        os.makedirs(os.path.join(self.folder, "records"), exist_ok=True)
        with open(os.path.join(self.folder, "records", path.replace("/", "_") + ".tsv"), "w") as out:
            out.write(f"{path}\t{level}\t{corner}\tmake handoff-views (flow/lib/views.tcl)\t{commit}\t{revision}\n")

    def write_package(self, count, text=PACKAGE):
        path = os.path.join(self.folder, "lse_pkg.sv")
        with open(path, "w") as out:
            out.write(text.format(count))
        return path

    def run_manifest(self, *expect, package=None):
        command = [sys.executable, SCRIPT, self.folder, "--levels", *LEVELS, "--package", package or self.package,
                   "--expect", *(expect or self.files)]
        result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
        sys.stdout.write(result.stdout)
        return result.returncode, result.stdout

    def manifest_exists(self):
        return os.path.exists(os.path.join(self.folder, "manifest.tsv"))

    def test_complete_set(self):
        code, output = self.run_manifest()
        self.assertEqual(code, 0)
        self.assertRegex(output, r"^PASS hand-off manifest: 7 files at commit 772f326, revision 1.1,")
        with open(os.path.join(self.folder, "manifest.tsv")) as manifest:
            rows = [line.split("\t") for line in manifest.read().splitlines()]
        self.assertEqual(rows[0], ["file", "level", "corner_or_mode", "command", "commit", "revision", "sha256", "bytes"])
        self.assertEqual(sorted(row[0] for row in rows[1:]), sorted(self.files))
        self.assertEqual({row[5] for row in rows[1:]}, {"1.1"})
        shift = next(row for row in rows if row[0] == "chibaite_lse/chibaite_lse_shift.sdc")
        self.assertEqual(shift[2], "shift")
        text = b"create_clock -name tck -period 20000\n"
        self.assertEqual(shift[6:], [hashlib.sha256(text).hexdigest(), str(len(text))])
        view = next(row for row in rows if row[0] == "lse_partition/lse_partition_shift_FF.lib")
        self.assertEqual(view[2], "shift FF")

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
        package = os.path.join(ROOT, "rtl", "lse_pkg.sv")
        code, output = self.run_manifest("lse_partition/lse_partition_TT.lib", package=package)
        self.assertEqual(code, 0)
        revision = subprocess.run([sys.executable, SCRIPT, "--revision-of", package], capture_output=True, text=True).stdout.strip()
        self.assertRegex(revision, r"^1\.\d+$")
        self.assertRegex(output, rf"^PASS hand-off manifest: 1 file at commit [0-9a-f]{{7}}\S*, revision {re.escape(revision)},")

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
        self.assertIn("record readback_readback.log.tsv is not one line of 6 non-empty fields", output)

    def test_revision_of_package(self):
        for count, revision in ((1, "1.0"), (2, "1.1"), (3, "1.2")):
            result = subprocess.run([sys.executable, SCRIPT, "--revision-of", self.write_package(count)],
                                    capture_output=True, text=True)
            self.assertEqual((result.returncode, result.stdout), (0, revision + "\n"))

    def test_revision_unrecorded(self):
        # A record from before the revision was kept: five fields
        with open(os.path.join(self.folder, "records", "lse_partition_lse_partition_SS.lib.tsv"), "w") as out:
            out.write("lse_partition/lse_partition_SS.lib\tlse_partition\tSS\tmake handoff-views (flow/lib/views.tcl)\t772f326\n")
        code, output = self.run_manifest()
        self.assertEqual(code, 1)
        self.assertIn("record lse_partition_lse_partition_SS.lib.tsv is not one line of 6 non-empty fields", output)

    def test_revision_differs(self):
        # A view left from revision 1.0 beside a package of 1.1
        self.record("chibaite_lse/chibaite_lse_shift_FF.lib", "chibaite_lse", "shift FF", "772f326", "1.0")
        code, output = self.run_manifest()
        self.assertEqual(code, 1)
        self.assertIn("revision 1.0 recorded for 1 file, such as chibaite_lse/chibaite_lse_shift_FF.lib, where ", output)
        self.assertFalse(self.manifest_exists())

    def test_package_without_revision(self):
        package = self.write_package(2, "package lse_pkg;\nendpackage\n")
        code, output = self.run_manifest(package=package)
        self.assertEqual(code, 1)
        self.assertIn("no revision: ", output)
        self.assertIn("sets ID_VALUE 0 times, not once", output)

    def test_stale_manifest_removed(self):
        self.assertEqual(self.run_manifest()[0], 0)
        os.remove(os.path.join(self.folder, "readback", "readback.log"))
        self.assertEqual(self.run_manifest()[0], 1)
        self.assertFalse(self.manifest_exists())


if __name__ == "__main__":
    unittest.main()
