"""The MBIST check run on the RTL with a broken test path, where it must fail."""

import os
import re
import unittest

from tests.own_checks.test_own_checks import OUT, ROOT, run, top_rtl, verdict


def broken_copy(source, pattern, replacement, name):
    """A copy of an RTL file with one change, in place of the committed file."""
    with open(os.path.join(ROOT, source)) as text:
        changed, count = re.subn(pattern, replacement, text.read())
    if count != 1:
        raise AssertionError(f"{pattern} is not found once in {source}")
    os.makedirs(OUT, exist_ok=True)
    path = os.path.join(OUT, name)
    with open(path, "w") as out:
        out.write(changed)
    return [path if file == source else file for file in top_rtl()]


class MbistNetlist(unittest.TestCase):
    def check(self, files, name, *options):
        return run("mbist_netlist.py", *files, "--out", os.path.join(OUT, name), *options)

    def test_write_data_bit_flipped(self):
        # Every write to a 128x64 macro flips bit 0, so 16 macros fail without a fault.
        files = broken_copy("rtl/common/lse_ram_128x64.sv", r"\.wdata_in\s*\(macro_wdata\)",
                            ".wdata_in  (macro_wdata ^ 64'h1)", "mbist_ram_128x64_flipped.sv")
        code, output = self.check(files, "mbist_write_flipped")
        self.assertEqual(code, 1)
        self.assertRegex(output, r"fault-free: MBIST_STATUS \w+ after \d+ scans, 32 macros reported, failing: 0 ")
        self.assertRegex(output, r"fault-free: wrong result \(exit 1")
        self.assertEqual(verdict(output), "FAIL MBIST through the TAP")

    def test_partition_fails_not_kept(self):
        # The partition's sequencer drops every mismatch, so the stuck bit goes unreported.
        files = broken_copy("rtl/partition/lse_mbist_sequencer.sv", r"fail <= fail \| mismatch;", "fail <= fail;",
                            "mbist_sequencer_deaf.sv")
        code, output = self.check(files, "mbist_sequencer_deaf")
        self.assertEqual(code, 1)
        self.assertRegex(output, r"fault-free: MBIST_STATUS \w+ after \d+ scans, 32 macros reported, failing: none")
        self.assertRegex(output, r"stuck \S+: MBIST_STATUS \w+ after \d+ scans, 32 macros reported, failing: none")
        self.assertRegex(output, r"stuck \S+: wrong result \(exit 1")
        self.assertEqual(verdict(output), "FAIL MBIST through the TAP")

    def test_unknown_macro(self):
        code, output = self.check(top_rtl(), "mbist_unknown_macro", "--stuck", "u_reorder.g_bank[0].u_ram.u_macro:0:0:1")
        self.assertEqual(code, 1)
        self.assertRegex(verdict(output), r"^FAIL MBIST through the TAP: u_reorder\S+ is none of the 32 macros")

    def test_missing_netlist(self):
        code, output = self.check([os.path.join(ROOT, "build", "no_such_level", "final.v")], "mbist_missing")
        self.assertEqual(code, 1)
        self.assertRegex(verdict(output), r"^FAIL MBIST through the TAP: missing input \S+final\.v")


if __name__ == "__main__":
    unittest.main()
