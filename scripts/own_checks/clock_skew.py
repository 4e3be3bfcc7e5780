#!/usr/bin/env python3
"""Insertion delay and skew of each clock over both levels, from the flat sessions' clock reports."""

import argparse
import os
import re
import sys

from clock_arrival import read_report

NETWORK = re.compile(r"^\s*(-?[\d.]+)\s+network latency (\S+)$")
SKEW_CLOCK = re.compile(r"^Clock (\S+)$")
SKEW = re.compile(r"^\s*(-?[\d.]+) (setup|hold) skew$")


def section_pins(path, clock):
    """Earliest and latest register of each of the clock's edge pairs, in the report's order."""
    pins = []
    current = None
    with open(path, errors="replace") as report:
        for line in report:
            if line.startswith("Clock "):
                current = line.split()[1]
            elif current == clock and (match := NETWORK.match(line)) is not None:
                pins.append(match.group(2))
    return list(zip(pins[0::2], pins[1::2]))


def read_skews(path):
    """Setup and hold skew of each clock, in ps."""
    skews = {}
    clock = None
    with open(path, errors="replace") as report:
        for line in report:
            if (match := SKEW_CLOCK.match(line.rstrip())) is not None:
                clock = match.group(1)
            elif (match := SKEW.match(line.rstrip())) is not None:
                if clock is None:
                    raise ValueError(f"{path}: a skew outside a clock")
                skews.setdefault(clock, {})[match.group(2)] = float(match.group(1))
            elif line.strip().endswith(" skew"):
                raise ValueError(f"{path}: unreadable line '{line.strip()}'")
    return skews


def limits(entries, clocks, what):
    """Each clock's limit in ps, from CLOCK=PS entries; every clock needs one once any is given."""
    found = {}
    for entry in entries or []:
        clock, _, value = entry.partition("=")
        try:
            found[clock] = float(value)
        except ValueError:
            raise ValueError(f"unreadable {what} limit '{entry}'") from None
    if found and (missing := [clock for clock in clocks if clock not in found]):
        raise ValueError(f"no {what} limit for {', '.join(missing)}")
    if unknown := [clock for clock in found if clock not in clocks]:
        raise ValueError(f"{what} limit for {', '.join(unknown)}, which is not reported")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="folder of MODE_CORNER_latency.rpt and MODE_CORNER_skew.rpt")
    parser.add_argument("--clock", nargs="+", required=True, metavar="CLOCK=MODE", help="each clock and its mode")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--spread-limit", nargs="+", metavar="CLOCK=PS", help="largest latency spread of each clock")
    parser.add_argument("--insertion-limit", nargs="+", metavar="CLOCK=PS", help="largest insertion delay of each clock")
    parser.add_argument("--report", help="file for the table of results")
    arguments = parser.parse_args()
    label = "clock skew over both levels"

    rows = ["| clock | mode | corner | insertion min (ps) | insertion max (ps) | spread (ps) | setup skew (ps) "
            "| hold skew (ps) | earliest register | latest register |", "|---|---|---|---|---|---|---|---|---|---|"]
    problems = []
    spreads = {}
    clocks = [entry.partition("=")[0] for entry in arguments.clock]
    try:
        spread_limits = limits(arguments.spread_limit, clocks, "spread")
        insertion_limits = limits(arguments.insertion_limit, clocks, "insertion")
    except ValueError as error:
        print(f"FAIL {label}: {error}")
        return 1
    for entry in arguments.clock:
        clock, _, mode = entry.partition("=")
        for corner in arguments.corners:
            where = f"{clock} {corner}"
            base = os.path.join(arguments.folder, f"{mode}_{corner}")
            try:
                latencies = read_report(f"{base}_latency.rpt")
                if clock not in latencies:
                    raise ValueError(f"{base}_latency.rpt has no latency of {clock}")
                skews = read_skews(f"{base}_skew.rpt")
                if set(skews.get(clock, {})) != {"setup", "hold"}:
                    raise ValueError(f"{base}_skew.rpt has no setup and hold skew of {clock}")
                pairs = latencies[clock]
                pins = section_pins(f"{base}_latency.rpt", clock)
                if len(pins) != len(pairs):
                    raise ValueError(f"{base}_latency.rpt gives {len(pins)} register pairs for {len(pairs)} edge pairs of {clock}")
            except (OSError, ValueError) as error:
                problems.append(f"{where}: {error}")
                rows.append(f"| {clock} | {mode} | {corner} | no result | | | | | | |")
                continue
            early_pair = min(range(len(pairs)), key=lambda index: pairs[index][0])
            late_pair = max(range(len(pairs)), key=lambda index: pairs[index][1])
            first, earliest = pairs[early_pair][0], pins[early_pair][0]
            last, latest = pairs[late_pair][1], pins[late_pair][1]
            spread = max(late - early for early, late in pairs)
            spreads[where] = spread
            rows.append(f"| {clock} | {mode} | {corner} | {first:.1f} | {last:.1f} | {spread:.1f} "
                        f"| {skews[clock]['setup']:.1f} | {skews[clock]['hold']:.1f} | {earliest} | {latest} |")
            if clock in spread_limits and spread > spread_limits[clock]:
                problems.append(f"{where} spread {spread:.1f} ps over {spread_limits[clock]:g}")
            if clock in insertion_limits and last > insertion_limits[clock]:
                problems.append(f"{where} insertion delay {last:.1f} ps over {insertion_limits[clock]:g}")

    table = "\n".join(rows)
    print(table)
    if arguments.report:
        with open(arguments.report, "w") as report:
            report.write("Clock arrival at every register of chibaite_lse and its partition copies, flat. The spread is the "
                         "latest late arrival less the earliest early one of an edge pair, derates in and no CRPR; setup "
                         "and hold skew are the timer's worst between registers joined by a path, with uncertainty and "
                         f"CRPR.\n\n{table}\n")
    if problems:
        print(f"FAIL {label}: {'; '.join(problems)}")
        return 1
    summary = ", ".join(f"{where} spread {spread:.1f} ps" for where, spread in spreads.items())
    judged = bool(spread_limits or insertion_limits)
    print(f"{'PASS' if judged else 'REPORT'} {label}: {summary}" + ("" if judged else " (no limit given)"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
