#!/usr/bin/env python3
"""One line a hand-off view from the read-back sessions' logs, and a verdict."""

import argparse
import glob
import os
import sys

# The tool that would use each kind of view must be among its readers.
USERS = {".lef": "router", ".lib": "timer", ".v": "timer", ".spef": "timer", ".sdc": "timer", ".gds": "KLayout"}


def views_of(level, corners, modes, view_modes, view_corners):
    return ([f"{level}.gds", f"{level}.lef"] + [f"{level}_{corner}.lib" for corner in corners]
            + [f"{level}_{mode}_{corner}.lib" for mode in view_modes for corner in view_corners]
            + [f"{level}.v", f"{level}_pg.v", f"{level}.spef"] + [f"{level}_{mode}.sdc" for mode in modes])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="the read-back folder, whose *.log files hold the sessions' lines")
    parser.add_argument("--handoff", required=True, help="the hand-off folder")
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--view-modes", nargs="*", default=[], help="modes with timing views of their own")
    parser.add_argument("--view-corners", nargs="*", default=[], help="corners of those views")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Lines of every session, by level and file
    found = {}
    for path in sorted(glob.glob(os.path.join(args.folder, "*.log"))):
        if os.path.abspath(path) == os.path.abspath(args.out):
            continue
        for line in open(path, errors="replace"):
            if not line.startswith("readback: "):
                continue
            fields = [field.strip() for field in line[len("readback: "):].split("|")]
            if len(fields) != 5 or fields[4] not in ("PASS", "FAIL"):
                found.setdefault(("?", os.path.basename(path)), []).append(("log", line.strip(), "FAIL"))
                continue
            level, file, reader, check, verdict = fields
            entry = (reader, check, verdict)
            if entry not in found.setdefault((level, file), []):
                found[(level, file)].append(entry)

    lines = []
    failed = []
    expected = set()
    for level in args.levels:
        for file in views_of(level, args.corners, args.modes, args.view_modes, args.view_corners):
            expected.add((level, file))
            entries = found.get((level, file), [])
            readers = []
            for reader, _, _ in entries:
                if reader not in readers:
                    readers.append(reader)
            checks = [check for _, check, _ in entries]
            user = USERS[os.path.splitext(file)[1]]
            if not os.path.isfile(os.path.join(args.handoff, level, file)):
                verdict, checks = "FAIL", ["missing from the hand-off folder"] + checks
            elif not entries:
                verdict, checks = "FAIL", ["no session read it, or a session ended before its result"]
            elif not any(reader.startswith(user) for reader in readers):
                verdict, checks = "FAIL", [f"not read by the {user}"] + checks
            else:
                verdict = "PASS" if all(entry[2] == "PASS" for entry in entries) else "FAIL"
            if verdict == "FAIL":
                failed.append(f"{level}/{file}")
            lines.append(f"{level} | {file} | {', '.join(readers) or 'none'} | {'; '.join(checks)} | {verdict}")
    for (level, file), entries in sorted(found.items()):
        if (level, file) not in expected:
            failed.append(f"{level}/{file}")
            lines.append(f"{level} | {file} | {', '.join(entry[0] for entry in entries)} | not a listed view, "
                         f"{'; '.join(entry[1] for entry in entries)} | FAIL")

    views = len(expected)
    if failed:
        lines.append(f"FAIL readback: {len(failed)} of {views} views failed: {' '.join(failed[:6])}")
    else:
        levels = f"{len(args.levels)} level{'s' if len(args.levels) > 1 else ''}"
        lines.append(f"PASS readback: {views} views of {levels} read back by the tools that use them")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
