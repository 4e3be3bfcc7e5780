#!/usr/bin/env python3
"""Manifest of the hand-off folder, gathered from the records that its rules leave."""

import argparse
import hashlib
import os
import re
import sys

COLUMNS = ("file", "level", "corner_or_mode", "command", "commit", "revision")


def revision_of(package):
    """Design revision from the ID register's reset value in the RTL package.

    The low byte counts revisions from 1 for revision 1.0, so 0x02 is 1.1.
    """
    with open(package) as source:
        text = source.read()
    values = re.findall(r"\bID_VALUE\s*=\s*32'h([0-9A-Fa-f_]+)\s*;", text)
    if len(values) != 1:
        raise ValueError(f"{package} sets ID_VALUE {len(values)} times, not once")
    count = int(values[0].replace("_", ""), 16) & 0xFF
    if count == 0:
        raise ValueError(f"{package}: ID_VALUE has revision field 0, which names no revision")
    return f"1.{count - 1}"


def read_records(folder, faults):
    """{path: fields} of every record, each a single line of five fields."""
    records = {}
    if not os.path.isdir(folder):
        faults.append(f"no records folder {folder}")
        return records
    for name in sorted(os.listdir(folder)):
        if not name.endswith(".tsv"):
            continue
        with open(os.path.join(folder, name)) as source:
            lines = source.read().splitlines()
        fields = lines[0].split("\t") if len(lines) == 1 else []
        if len(fields) != len(COLUMNS) or not all(field.strip() for field in fields):
            faults.append(f"record {name} is not one line of {len(COLUMNS)} non-empty fields")
            continue
        path = os.path.normpath(fields[0])
        if os.path.isabs(path) or path.startswith(".."):
            faults.append(f"record {name} names {fields[0]}, outside the hand-off folder")
        elif path in records:
            faults.append(f"{path} has two records")
        else:
            records[path] = fields
    return records


def plural(count, noun):
    return f"{count} {noun}" + ("" if count == 1 else "s")


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("handoff", nargs="?", help="hand-off folder, with its records/ folder")
    parser.add_argument("--levels", nargs="+", help="level folders, every file of which needs a record")
    parser.add_argument("--package", help="RTL package whose ID_VALUE gives the revision that every record must carry")
    parser.add_argument("--expect", nargs="*", default=[], help="paths under the folder that must have a record")
    parser.add_argument("--out", help="manifest to write (default: manifest.tsv in the folder)")
    parser.add_argument("--revision-of", metavar="PACKAGE", help="print the revision that PACKAGE gives, and stop")
    arguments = parser.parse_args()

    # The build's records take the revision from here.
    if arguments.revision_of:
        try:
            print(revision_of(arguments.revision_of))
        except (OSError, ValueError) as fault:
            print(f"no revision: {fault}", file=sys.stderr)
            return 1
        return 0
    if not arguments.handoff or not arguments.levels or not arguments.package:
        parser.error("the hand-off folder, --levels and --package are needed")
    out = arguments.out or os.path.join(arguments.handoff, "manifest.tsv")

    # A failed run leaves no manifest behind from an earlier one.
    if os.path.exists(out):
        os.remove(out)

    faults = []
    try:
        revision = revision_of(arguments.package)
    except (OSError, ValueError) as fault:
        faults.append(f"no revision: {fault}")
        revision = None
    records = read_records(os.path.join(arguments.handoff, "records"), faults)

    # Listed files
    rows = []
    for path, fields in sorted(records.items()):
        full = os.path.join(arguments.handoff, path)
        if not os.path.isfile(full):
            faults.append(f"{path} is recorded but missing")
            continue
        size = os.path.getsize(full)
        if size == 0:
            faults.append(f"{path} is recorded but empty")
            continue
        top = path.split(os.sep)[0]
        if top in arguments.levels and fields[1] != top:
            faults.append(f"{path} is recorded for level {fields[1]}")
        rows.append([path, *fields[1:], digest(full), str(size)])

    # Files without a record
    for level in arguments.levels:
        for folder, _, names in os.walk(os.path.join(arguments.handoff, level)):
            for name in sorted(names):
                path = os.path.relpath(os.path.join(folder, name), arguments.handoff)
                if path not in records:
                    faults.append(f"{path} has no record")
    for path in arguments.expect:
        if os.path.normpath(path) not in records:
            faults.append(f"{path} belongs to the set but has no record")

    # One commit for the whole set
    commits = {}
    for path, fields in records.items():
        commits.setdefault(fields[4], []).append(path)
    if len(commits) > 1:
        for commit, paths in sorted(commits.items()):
            faults.append(f"commit {commit} made {plural(len(paths), 'file')}, such as {sorted(paths)[0]}")

    # The revision of the RTL package for every file
    if revision:
        others = {}
        for path, fields in records.items():
            if fields[5] != revision:
                others.setdefault(fields[5], []).append(path)
        for other, paths in sorted(others.items()):
            faults.append(f"revision {other} recorded for {plural(len(paths), 'file')}, such as {sorted(paths)[0]}, "
                          f"where {arguments.package} gives {revision}")

    if not records and not faults:
        faults.append("no file is recorded")
    if faults:
        for fault in faults:
            print(f"  {fault}")
        print(f"FAIL hand-off manifest: {plural(len(faults), 'fault')} in {arguments.handoff}")
        return 1

    with open(out + ".new", "w") as manifest:
        manifest.write("\t".join(COLUMNS + ("sha256", "bytes")) + "\n")
        for row in rows:
            manifest.write("\t".join(row) + "\n")
    os.replace(out + ".new", out)
    print(f"PASS hand-off manifest: {plural(len(rows), 'file')} at commit {next(iter(commits))}, revision {revision}, in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
