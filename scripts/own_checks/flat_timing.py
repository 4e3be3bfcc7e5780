#!/usr/bin/env python3
"""Worst setup and hold slack of the flat block in each mode and corner, from the router's session logs."""

import argparse
import math
import os
import re
import sys

RESULT = re.compile(r"^flat (\w+) (\w+): setup WNS (\S+) ps, TNS (\S+) ps, hold WNS (\S+) ps, unconstrained (\d+)$")
COPIES = re.compile(r"^flat (\w+) (\w+): (\d+) partition copies$")
PORTS = re.compile(r"^flat (\w+) (\w+) ports: setup WNS (\S+) ps, hold WNS (\S+) ps$")
REFERENCE = re.compile(r"^flat (\w+) (\w+) reference (\S+): top mean \S+ ps at \S+, constraints took \S+ ps at \S+, "
                       r"gap (\S+) ps$")
NO_PATH = 1e20


class InputError(Exception):
    pass


def read_session(path, mode, corner):
    """Setup WNS, TNS, hold WNS, unconstrained endpoints and partition copies of one session."""
    if not os.path.isfile(path):
        raise InputError(f"no log {path}")
    result = None
    copies = 0
    ports = None
    gaps = {}
    with open(path, errors="replace") as log:
        for line in log:
            line = line.strip()
            if line.startswith("Error:") or line.startswith("[ERROR"):
                raise InputError(f"{mode} {corner}: {line}")
            if (match := COPIES.match(line)) is not None:
                copies = int(match.group(3))
            elif line.startswith(f"flat {mode} {corner} reference "):
                match = REFERENCE.match(line)
                if match is None:
                    raise InputError(f"{path}: unreadable line '{line}'")
                gaps[match.group(3)] = float(match.group(4))
            elif line.startswith(f"flat {mode} {corner} ports:"):
                match = PORTS.match(line)
                if match is None:
                    raise InputError(f"{path}: unreadable line '{line}'")
                try:
                    ports = [float(value) for value in match.group(3, 4)]
                except ValueError:
                    raise InputError(f"{path}: unreadable line '{line}'") from None
            elif line.startswith(f"flat {mode} {corner}:"):
                match = RESULT.match(line)
                if match is None:
                    raise InputError(f"{path}: unreadable line '{line}'")
                try:
                    result = [float(value) for value in match.group(3, 4, 5)] + [int(match.group(6))]
                except ValueError:
                    raise InputError(f"{path}: unreadable line '{line}'") from None
    if result is None:
        raise InputError(f"{mode} {corner}: no result in {path}")
    if ports is None:
        raise InputError(f"{mode} {corner}: no port paths in {path}")
    if not gaps:
        raise InputError(f"{mode} {corner}: no port reference in {path}")
    return result + [copies, ports, gaps]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="folder of the sessions' logs, MODE_CORNER.log")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--copies", type=int, default=4, help="partition copies that the top holds")
    parser.add_argument("--report", help="file for the table of results")
    arguments = parser.parse_args()
    label = "flat timing"

    rows = ["| mode | corner | setup WNS (ps) | setup TNS (ps) | hold WNS (ps) | unconstrained endpoints "
            "| port paths, setup / hold WNS (ps) | reference gap (ps) |",
            "|---|---|---|---|---|---|---|---|"]
    problems = []
    worst = {"setup": None, "hold": None, "port setup": None, "port hold": None}
    for mode in arguments.modes:
        for corner in arguments.corners:
            path = os.path.join(arguments.folder, f"{mode}_{corner}.log")
            try:
                setup, total, hold, unconstrained, copies, ports, gaps = read_session(path, mode, corner)
            except (OSError, InputError) as error:
                problems.append(str(error))
                rows.append(f"| {mode} | {corner} | no result | | | | | |")
                continue
            shown = ", ".join(f"{clock} {gap:.1f}" for clock, gap in gaps.items())
            rows.append(f"| {mode} | {corner} | {setup:.1f} | {total:.1f} | {hold:.1f} | {unconstrained} "
                        f"| {ports[0]:.1f} / {ports[1]:.1f} | {shown} |")
            where = f"{mode} {corner}"
            for kind, slack in (("setup", setup), ("hold", hold), ("port setup", ports[0]), ("port hold", ports[1])):
                if not math.isfinite(slack) or abs(slack) >= NO_PATH:
                    problems.append(f"{where}: no {kind} path timed")
                    continue
                if slack < 0:
                    problems.append(f"{where}: {kind} WNS {slack:.1f} ps")
                if worst[kind] is None or slack < worst[kind][0]:
                    worst[kind] = (slack, where)
            if unconstrained:
                problems.append(f"{where}: {unconstrained} endpoints unconstrained")
            if copies != arguments.copies:
                problems.append(f"{where}: {copies} partition copies read, {arguments.copies} expected")

    table = "\n".join(rows)
    print(table)
    if arguments.report:
        with open(arguments.report, "w") as report:
            report.write(f"Flat timing of chibaite_lse with every partition copy, extracted parasitics. Paths "
                         f"between registers and macros and the top's port paths are judged. A port's budget "
                         f"counts from the top register nearest the mean arrival at the top's own registers, as "
                         f"at the top's sign-off; the gap is that register's latency less the one that the "
                         f"constraints took over both levels.\n\n{table}\n")
            report.write("\n".join(problems) + "\n" if problems else "")
    if problems:
        print(f"FAIL {label}: {'; '.join(problems[:6])}" + (f"; {len(problems) - 6} more" if len(problems) > 6 else ""))
        return 1
    print(f"PASS {label}: worst setup {worst['setup'][0]:.1f} ps ({worst['setup'][1]}), "
          f"worst hold {worst['hold'][0]:.1f} ps ({worst['hold'][1]}); ports setup {worst['port setup'][0]:.1f} ps "
          f"({worst['port setup'][1]}), hold {worst['port hold'][0]:.1f} ps ({worst['port hold'][1]}) "
          f"in {len(rows) - 2} sessions")
    return 0


if __name__ == "__main__":
    sys.exit(main())
