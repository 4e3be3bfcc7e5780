"""The revision codes that the documents state against those of the RTL package."""

import os
import re
import shutil
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PACKAGE = os.path.join(ROOT, "rtl", "lse_pkg.sv")
INTERFACE = os.path.join(ROOT, "doc", "interface.rst")
INTEGRATION = os.path.join(ROOT, "doc", "integration.rst")
COPY_CODES = os.path.join(ROOT, "scripts", "revision_codes.py")


def read(path):
    with open(path) as text:
        return text.read()


def package_codes(text):
    """ID_VALUE and IDCODE_VALUE as integers."""
    codes = {}
    for name in ("ID_VALUE", "IDCODE_VALUE"):
        found = re.findall(rf"localparam logic \[31:0\] {name} = 32'h([0-9A-Fa-f_]+);", text)
        if len(found) != 1:
            raise AssertionError(f"the package defines {name} {len(found)} times")
        codes[name] = int(found[0].replace("_", ""), 16)
    return codes


VERILOG = "32'h"


def written(value, prefix):
    """A code as the documents write it."""
    return f"{prefix}{value >> 16:04X}_{value & 0xFFFF:04X}"


def code_value(text):
    """A 32-bit code written as 0x4C53_4502 or 32'h20C5_E001, or None."""
    found = re.fullmatch(r"(?:0x|32'h)([0-9A-F]{4})_([0-9A-F]{4})", text)
    return int(found.group(1) + found.group(2), 16) if found else None


def revision_name(identity):
    """The revision that the ID's low byte names, counted from 1 for revision 1.0."""
    return f"1.{(identity & 0xFF) - 1}"


def table_rows(text, first, count):
    """The cells of every list-table row whose first cell is first, count cells from it."""
    cell = r"\s*\n\s*- ([^\n]*)"
    return re.findall(rf"^\s*\* - {re.escape(first)}" + cell * (count - 1), text, re.M)


def interface_disagreements(codes, text):
    """Where the interface specification states other codes than the package."""
    problems = []
    identity = codes["ID_VALUE"]
    idcode = codes["IDCODE_VALUE"]

    # register table: ID's reset value and its revision field
    rows = table_rows(text, "0x000", 5)
    if len(rows) != 1 or rows[0][0] != "ID":
        problems.append("the register table has no single ID row at 0x000")
    else:
        reset, fields = rows[0][2], rows[0][3]
        if code_value(reset) != identity:
            problems.append(f"the register table gives ID {reset}, the package {written(identity, '0x')}")
        revision = re.search(r"\[7:0\] revision \(0x([0-9A-F]{2}) for revision", fields)
        if not revision or int(revision.group(1), 16) != identity & 0xFF:
            problems.append(f"the register table's ID revision field is not 0x{identity & 0xFF:02X}")

    # TAP table: the value IDCODE captures and its version field
    rows = table_rows(text, "4'b0001", 4)
    captured = None
    if len(rows) == 1 and rows[0][0] == "IDCODE":
        captured = re.fullmatch(r"captures (\S+) \(version field \[31:28\] = (\d+)\)", rows[0][2])
    if not captured:
        problems.append("the TAP table has no single IDCODE row that states its value and version field")
    else:
        if code_value(captured.group(1)) != idcode:
            problems.append(f"the TAP table gives IDCODE {captured.group(1)}, the package {written(idcode, VERILOG)}")
        if int(captured.group(2)) != idcode >> 28:
            problems.append(f"the TAP table's IDCODE version field is {captured.group(2)}, not {idcode >> 28}")

    # Revisions table: the row of the package's revision, which comes last
    sections = text.split("\nRevisions\n=========\n")
    if len(sections) != 2:
        return problems + ["there is no single Revisions section"]
    cell = r"\s*\n\s*- ([^\n]*)"
    rows = re.findall(r"^\s*\* - (1\.\d+)" + cell * 3, sections[1], re.M)
    revision = revision_name(identity)
    last = rows[-1][0] if rows else "none"
    if last != revision:
        problems.append(f"the Revisions table's last row is revision {last}, the package's ID names {revision}")
    current = [row for row in rows if row[0] == revision]
    if len(current) != 1:
        return problems + [f"the Revisions table has {len(current)} rows for revision {revision}"]
    _, identity_written, idcode_written, seen = current[0]
    if code_value(identity_written) != identity:
        problems.append(f"the Revisions table gives the ID register of revision {revision} as {identity_written}, "
                        f"the package {written(identity, '0x')}")
    if code_value(idcode_written) != idcode:
        problems.append(f"the Revisions table gives the TAP IDCODE of revision {revision} as {idcode_written}, "
                        f"the package {written(idcode, VERILOG)}")
    fields = f"the revision field [7:0] reads {identity & 0xFF} and the version field [31:28] reads {idcode >> 28}"
    if not seen.startswith(fields):
        problems.append(f"the Revisions table says '{seen}' of revision {revision}")
    return problems


def integration_disagreements(codes, text):
    """The integration guide's TAP table states the IDCODE too."""
    rows = table_rows(text, "4'b0001", 4)
    captured = re.fullmatch(r"captures (\S+)", rows[0][2]) if len(rows) == 1 and rows[0][0] == "IDCODE" else None
    if not captured:
        return ["the integration guide's TAP table has no single IDCODE row with its value"]
    if code_value(captured.group(1)) != codes["IDCODE_VALUE"]:
        return [f"the integration guide gives IDCODE {captured.group(1)}, the package "
                f"{written(codes['IDCODE_VALUE'], VERILOG)}"]
    return []


class RevisionCodes(unittest.TestCase):
    def setUp(self):
        self.package = read(PACKAGE)
        self.codes = package_codes(self.package)
        self.interface = read(INTERFACE)
        self.integration = read(INTEGRATION)

    def test_documents_agree(self):
        self.assertEqual(interface_disagreements(self.codes, self.interface), [])
        self.assertEqual(integration_disagreements(self.codes, self.integration), [])

    def test_changed_id(self):
        # the next revision's ID, which no document states yet
        identity = self.codes["ID_VALUE"]
        package = self.package.replace(f"ID_VALUE = {written(identity, VERILOG)}",
                                       f"ID_VALUE = {written(identity + 1, VERILOG)}")
        changed = package_codes(package)
        self.assertEqual(changed["ID_VALUE"], identity + 1)
        self.assertEqual(interface_disagreements(changed, self.interface), [
            f"the register table gives ID {written(identity, '0x')}, the package {written(identity + 1, '0x')}",
            f"the register table's ID revision field is not 0x{(identity + 1) & 0xFF:02X}",
            f"the Revisions table's last row is revision {revision_name(identity)}, the package's ID names "
            f"{revision_name(identity + 1)}",
            f"the Revisions table has 0 rows for revision {revision_name(identity + 1)}"])

    def test_changed_idcode(self):
        idcode = self.codes["IDCODE_VALUE"]
        changed = dict(self.codes, IDCODE_VALUE=idcode ^ 0x3000_0000)
        problems = interface_disagreements(changed, self.interface)
        self.assertEqual(len(problems), 4, problems)
        self.assertEqual(problems[0], f"the TAP table gives IDCODE {written(idcode, VERILOG)}, the package "
                                      f"{written(idcode ^ 0x3000_0000, VERILOG)}")
        self.assertEqual(len(integration_disagreements(changed, self.integration)), 1)

    def test_stale_document(self):
        idcode = self.codes["IDCODE_VALUE"]
        stale = self.interface.replace(f"captures {written(idcode, VERILOG)} (",
                                       f"captures {written(idcode ^ 0x3000_0000, VERILOG)} (")
        self.assertEqual(interface_disagreements(self.codes, stale),
                         [f"the TAP table gives IDCODE {written(idcode ^ 0x3000_0000, VERILOG)}, the package "
                          f"{written(idcode, VERILOG)}"])

    def test_row_missing(self):
        revision = revision_name(self.codes["ID_VALUE"])
        cut = self.interface.replace(f"   * - {revision}\n", "   * - 1.9\n")
        self.assertEqual(interface_disagreements(self.codes, cut),
                         [f"the Revisions table's last row is revision 1.9, the package's ID names {revision}",
                          f"the Revisions table has 0 rows for revision {revision}"])

    def test_older_row_changed(self):
        # an earlier revision's row is history and is not held to the package
        older = self.interface.replace("   * - 1.0\n     - 0x4C53_4501\n", "   * - 1.0\n     - 0x4C53_4500\n")
        self.assertNotEqual(older, self.interface)
        self.assertEqual(interface_disagreements(self.codes, older), [])


class CopiedCodes(unittest.TestCase):
    """The codes put into an earlier release's package before the revision proof."""

    def setUp(self):
        self.folder = tempfile.mkdtemp(prefix="revision_codes_")
        self.source = self.write("source.sv", read(PACKAGE))
        self.release = re.sub(r"\bID_VALUE = 32'h[0-9A-F_]+;", "ID_VALUE = 32'h4C53_4501;", read(PACKAGE))
        self.release = re.sub(r"\bIDCODE_VALUE = 32'h[0-9A-F_]+;", "IDCODE_VALUE = 32'h10C5_E001;", self.release)

    def tearDown(self):
        shutil.rmtree(self.folder)

    def write(self, name, text):
        path = os.path.join(self.folder, name)
        with open(path, "w") as out:
            out.write(text)
        return path

    def copy(self, target):
        return subprocess.run([sys.executable, COPY_CODES, self.source, target], capture_output=True, text=True)

    def test_codes_put(self):
        target = self.write("release.sv", self.release)
        result = self.copy(target)
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertEqual(read(target), read(PACKAGE))
        self.assertIn("ID_VALUE 32'h4C53_4501 becomes", result.stdout)

    def test_code_missing(self):
        cut = re.sub(r"\n.*IDCODE_VALUE = .*\n", "\n", self.release)
        target = self.write("cut.sv", cut)
        result = self.copy(target)
        self.assertEqual(result.returncode, 1)
        self.assertIn("defines IDCODE_VALUE 0 times, not once", result.stderr)
        self.assertEqual(read(target), cut)


if __name__ == "__main__":
    unittest.main()
