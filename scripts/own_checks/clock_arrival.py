#!/usr/bin/env python3
"""Insertion delay and arrival spread of each clock, read from the router's latency report."""

import argparse
import re
import sys

SECTION = re.compile(r"^(rise|fall) -> (rise|fall)$")
LATENCY = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+) latency$")


def read_report(path):
    """Earliest and latest arrival of each clock, one pair for each edge pair, in ps."""
    clocks = {}
    clock = None
    sections = 0
    with open(path, errors="replace") as report:
        for line in report:
            line = line.rstrip()
            if line.startswith("Clock "):
                clock = line.split()[1]
                clocks[clock] = []
            elif SECTION.match(line):
                if clock is None:
                    raise ValueError(f"{path}: an edge section outside a clock")
                sections += 1
            elif clock is not None and line.endswith(" latency") and "network" not in line and "source" not in line:
                match = LATENCY.match(line)
                if match is None:
                    raise ValueError(f"{path}: unreadable line '{line.strip()}'")
                clocks[clock].append((float(match.group(1)), float(match.group(2))))
    missing = [name for name, figures in clocks.items() if not figures]
    if not clocks or missing or sections == 0:
        raise ValueError(f"{path}: no latency for {', '.join(missing) or 'any clock'}")
    return clocks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="the router's log of clock_arrival.tcl")
    parser.add_argument("--spread-limit", type=float, help="largest spread allowed, in ps")
    parser.add_argument("--insertion-limit", type=float, help="largest insertion delay allowed, in ps")
    arguments = parser.parse_args()

    try:
        clocks = read_report(arguments.report)
    except (OSError, ValueError) as error:
        print(f"FAIL clock arrival: {error}")
        return 1

    # spread within each edge pair, insertion delay over all of them
    problems = []
    figures = {}
    for clock, pairs in clocks.items():
        spread = max(late - early for early, late in pairs)
        first, last = min(early for early, _ in pairs), max(late for _, late in pairs)
        figures[clock] = spread
        print(f"  {clock}: insertion delay {first:.1f} to {last:.1f} ps, spread {spread:.1f} ps")
        if arguments.spread_limit is not None and spread > arguments.spread_limit:
            problems.append(f"{clock} spread {spread:.1f} ps over {arguments.spread_limit:g}")
        if arguments.insertion_limit is not None and last > arguments.insertion_limit:
            problems.append(f"{clock} insertion delay {last:.1f} ps over {arguments.insertion_limit:g}")
    summary = ", ".join(f"{clock} spread {spread:.1f} ps" for clock, spread in figures.items())
    if problems:
        print(f"FAIL clock arrival: {', '.join(problems)}")
        return 1
    limits = arguments.spread_limit is not None or arguments.insertion_limit is not None
    print(f"{'PASS' if limits else 'REPORT'} clock arrival: {summary}" + ("" if limits else " (no limit given)"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
