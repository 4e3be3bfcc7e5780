#!/usr/bin/env python3
"""Revision 1.2's targets and margins, from each level's whole sign-off run and routed DEF."""

import argparse
import hashlib
import json
import math
import sys

from slvt_share import InputError, count, read_components

LEVELS = ("lse_partition", "chibaite_lse")


def read_report(path, level):
    """The figures of a sign-off report, which must be the named level's."""
    try:
        with open(path) as source:
            report = json.load(source)
    except OSError as error:
        raise InputError(f"no readable report {path} ({error.strerror})")
    except ValueError as error:
        raise InputError(f"{path} is not JSON ({error})")
    if not isinstance(report, dict) or not isinstance(report.get("figures"), dict):
        raise InputError(f"{path} has no figures")
    if report.get("name") != level:
        raise InputError(f"{path} is the report of {report.get('name')}, not of {level}")
    return report


def same_layout(report, path, layout):
    """The report's run read this DEF as it is now, so its figures are of this layout."""
    recorded = report.get("inputs", {}).get(layout)
    if recorded is None:
        raise InputError(f"{path} names no hash of {layout}")
    digest = hashlib.sha256()
    try:
        with open(layout, "rb") as source:
            for block in iter(lambda: source.read(1 << 20), b""):
                digest.update(block)
    except OSError as error:
        raise InputError(f"no readable DEF {layout} ({error.strerror})")
    if digest.hexdigest() != recorded:
        raise InputError(f"{path} is of another {layout} than the one in the build")


def figure(report, path, name):
    value = report["figures"].get(name)
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        raise InputError(f"{path} has no figure {name}")
    return float(value)


def placed_cells(path):
    """Design name, standard cells without taps and fill, and the blocks by master."""
    try:
        design, masters = read_components(path)
    except OSError as error:
        raise InputError(f"no readable DEF {path} ({error.strerror})")
    cells, _slvt, blocks = count(masters)
    if cells == 0:
        raise InputError(f"{path} holds no standard cell")
    return design, cells, blocks


class Table:
    def __init__(self):
        self.rows = []
        self.missed = []

    def add(self, target, bound, measure, run):
        """measure gives (text, met) or raises InputError."""
        try:
            measured, met = measure()
            verdict = "met" if met else "MISSED"
        except InputError as error:
            measured, met, verdict = str(error), False, "UNREAD"
        if not met:
            self.missed.append(target)
        self.rows.append((target, bound, measured, run, verdict))

    def print(self):
        header = ("target", "bound", "measured", "run", "verdict")
        widths = [max(len(row[column]) for row in [header, *self.rows]) for column in range(5)]
        for row in [header, *self.rows]:
            print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", nargs=2, action="append", metavar=("LEVEL", "REPORT"), required=True,
                        help="report.json of a level's whole sign-off run, for each level")
    parser.add_argument("--def", nargs=2, action="append", dest="defs", metavar=("LEVEL", "DEF"), required=True,
                        help="routed DEF of a level, for each level")
    parser.add_argument("--power-limit-mw", type=float, required=True, help="whole block's power at the workload")
    parser.add_argument("--partition-power-limit-mw", type=float, required=True)
    parser.add_argument("--cells-limit", type=int, required=True, help="placed cells over the whole block")
    parser.add_argument("--setup-margin-ps", type=float, required=True, help="least setup slack at each level")
    parser.add_argument("--hold-margin-ps", type=float, required=True, help="least hold slack at each level")
    arguments = parser.parse_args()

    reports = dict(arguments.report)
    defs = dict(arguments.defs)
    for given, kind in ((reports, "report"), (defs, "DEF")):
        if sorted(given) != sorted(LEVELS):
            parser.error(f"give a {kind} for each of {', '.join(LEVELS)}")

    loaded = {}
    for level in LEVELS:
        try:
            loaded[level] = read_report(reports[level], level)
            same_layout(loaded[level], reports[level], defs[level])
        except InputError as error:
            loaded[level] = error

    def run_figure(level, name):
        if isinstance(loaded[level], InputError):
            raise loaded[level]
        return figure(loaded[level], reports[level], name)

    def run_folder(level):
        folder = reports[level].rsplit("/", 1)[0] if "/" in reports[level] else "."
        verdict = loaded[level].get("verdict") if isinstance(loaded[level], dict) else None
        return f"{folder} ({verdict})" if verdict else folder

    table = Table()

    # Power at the workload
    def power(level, limit):
        value = run_figure(level, "power_mw")
        return f"{value:.2f} mW", value <= limit

    table.add("whole-block power", f"at most {arguments.power_limit_mw:g} mW",
              lambda: power("chibaite_lse", arguments.power_limit_mw), run_folder("chibaite_lse"))
    table.add("partition power", f"at most {arguments.partition_power_limit_mw:g} mW",
              lambda: power("lse_partition", arguments.partition_power_limit_mw), run_folder("lse_partition"))

    # Placed cells, the partition counted at each of its instances
    def cells():
        partition, partition_cells, _ = placed_cells(defs["lse_partition"])
        top, top_cells, blocks = placed_cells(defs["chibaite_lse"])
        if partition != "lse_partition" or top != "chibaite_lse":
            raise InputError(f"the DEFs hold {partition} and {top}, not lse_partition and chibaite_lse")
        copies = blocks.get(partition, 0)
        if copies == 0:
            raise InputError(f"{defs['chibaite_lse']} holds no instance of {partition}")
        total = top_cells + copies * partition_cells
        return f"{total:,} ({copies} x {partition_cells:,} + {top_cells:,})", total <= arguments.cells_limit

    table.add("placed cells, whole block", f"at most {arguments.cells_limit:,}", cells,
              f"{defs['lse_partition']}, {defs['chibaite_lse']}")

    # Margins over sign-off's slack limits
    for name, figure_name, margin in (("setup", "setup_slack_ns", arguments.setup_margin_ps),
                                      ("hold", "hold_slack_ns", arguments.hold_margin_ps)):
        for level in LEVELS:
            def slack(level=level, figure_name=figure_name, margin=margin):
                value = 1000.0 * run_figure(level, figure_name)
                return f"{value:+.1f} ps", value >= margin

            table.add(f"{name} slack, {level}", f"at least {margin:+g} ps", slack, run_folder(level))

    table.print()
    if table.missed:
        print(f"FAIL revision 1.2 targets: {len(table.missed)} of {len(table.rows)} missed or unread: "
              f"{'; '.join(table.missed)}")
        return 1
    print(f"PASS revision 1.2 targets: all {len(table.rows)} met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
