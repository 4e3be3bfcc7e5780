#!/usr/bin/env python3
"""Workload power of a level by sign-off's groups, by unit and by kind of cell."""

import argparse
import collections
import json
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_breakdown  # noqa: E402
from cell_breakdown import InputError, number, table  # noqa: E402

TSV_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
PARTS = ("internal", "switching", "leakage")
GROUPS = ("clock", "sequential", "combinational", "macro", "pad")
# Sums of a few hundred thousand rows against figures rounded by the report
TOLERANCE_MW = 0.01


def read_instances(path):
    """{instance: (cell, internal, switching, leakage, total)} in mW"""
    if not os.path.isfile(path):
        raise InputError(f"missing power table {path}")
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != TSV_HEADER:
            raise InputError(f"{path}: header is {header}, not {TSV_HEADER}")
        for number_, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(TSV_HEADER):
                raise InputError(f"{path}:{number_}: {len(fields)} columns, not {len(TSV_HEADER)}")
            try:
                values = [float(field) * 1e3 for field in fields[2:]]
            except ValueError:
                raise InputError(f"{path}:{number_}: unparsable power: {line.strip()[:80]}")
            if not all(math.isfinite(value) for value in values):
                raise InputError(f"{path}:{number_}: power that is not a number: {line.strip()[:80]}")
            if fields[0] in rows:
                raise InputError(f"{path}:{number_}: instance {fields[0]} appears twice")
            rows[fields[0]] = (fields[1], *values)
    if not rows:
        raise InputError(f"{path} lists no instance")
    return rows


def read_report(run):
    path = os.path.join(run, "report.json")
    if not os.path.isfile(path):
        raise InputError(f"missing sign-off report {path}")
    with open(path) as handle:
        report = json.load(handle)
    figures = report.get("figures", {})
    wanted = ["power_mw"] + [f"{part}_power_mw" for part in PARTS] + [f"{group}_power_mw" for group in GROUPS[:4]]
    missing = [key for key in wanted if key not in figures]
    if missing:
        raise InputError(f"{path} has no figure {', '.join(missing)}")
    return report


def read_groups(run):
    """Each instance's group, as the power run's clock session printed it"""
    path = os.path.join(run, "power", "clocks.log")
    if not os.path.isfile(path):
        raise InputError(f"missing {path}, which names each instance's group")
    groups = {}
    with open(path, errors="replace") as handle:
        for line in handle:
            match = re.match(r"^GROUP (\w+) (\S+)$", line.rstrip("\n"))
            if match:
                groups[match.group(2).replace("\\", "")] = match.group(1)
    if not groups:
        raise InputError(f"{path} names no group")
    return groups


def pairs(items, what):
    found = {}
    for item in items:
        if "=" not in item:
            raise InputError(f"{what} takes MASTER=VALUE, not {item}")
        master, value = item.split("=", 1)
        found[master] = value
    return found


def block_power(items):
    """{master: mW} of hardened blocks, each from its own run's report"""
    found = {}
    for master, path in pairs(items, "--block-run").items():
        if not os.path.isfile(path):
            raise InputError(f"missing report {path} of block {master}")
        with open(path) as handle:
            figures = json.load(handle).get("figures", {})
        if "power_mw" not in figures:
            raise InputError(f"{path} has no power_mw")
        found[master] = float(figures["power_mw"])
    return found


# Rows of the table by kind
def row_of(level, name, pass_through):
    kind = level.kind[name]
    if name in pass_through:
        return "pass-through bus"
    if kind == "register":
        return f"registers of {level.unit[name]}"
    if kind == "macro":
        master = level.layout.components[name]
        return f"blocks ({master}): nets their pins drive" if level.is_block(name) else f"memories ({master})"
    if kind in ("tap", "filler"):
        return "taps and fillers"
    if kind == "logic":
        return "other logic"
    return {"clock gate": "clock gates", "clock tree": "clock tree buffers", "port buffer": "port buffers",
            "tie": "ties", "spare": "spares", "lockup latch": "lockup latches", "hold buffer": "hold buffers",
            "rebuilt logic": "logic rebuilt by setup repair", "unclassified": "unclassified",
            "repair buffer": f"repair buffers ({level.column(name)})"}[kind]


def pass_through_cells(level):
    """The pass-through stage's own cells and the repeaters on the bus's nets"""
    cells = {name for name in level.counted if level.unit.get(name) == "u_passthrough"}
    for tree in level.trees.values():
        if level.net_class(tree) == "pass-through":
            cells.update(tree["buffers"])
    return cells


def measure(args):
    level = cell_breakdown.analyse(args)
    report = read_report(args.run)
    figures = report["figures"]
    rows = read_instances(os.path.join(args.run, "power", "instances.tsv"))
    groups = read_groups(args.run)

    components = set(level.layout.components)
    missing = sorted(components - rows.keys())
    extra = sorted(rows.keys() - components)
    if missing or extra:
        raise InputError(f"the power table and the DEF differ: {len(missing)} cells without power "
                         f"({', '.join(missing[:3])}), {len(extra)} rows of no cell ({', '.join(extra[:3])})")

    # Power stated outside the table, added to each copy of a macro
    stated = {master: float(value) for master, value in pairs(args.macro_mw, "--macro-mw").items()}
    stated.update(block_power(args.block_run))
    added = {}
    for name in components:
        master = level.layout.components[name]
        if level.kind[name] == "macro":
            if master not in stated:
                raise InputError(f"macro {name} ({master}) has no power stated by --macro-mw or --block-run")
            added[name] = stated[master]

    slow = None
    if args.slow:
        slow = read_instances(os.path.join(args.slow, "power", "instances.tsv"))
        if slow.keys() != rows.keys():
            raise InputError(f"the slow corner's table in {args.slow} names other instances")
        slow_report = read_report(args.slow)

    power = {}
    for name, (_, internal, switching, leakage, total) in rows.items():
        power[name] = {"internal": internal, "switching": switching, "leakage": leakage, "added": added.get(name, 0.0),
                       "total": total + added.get(name, 0.0),
                       "slow leakage": slow[name][3] if slow else None}

    # Sign-off's figures against the sums over the table
    checks = []
    for part in PARTS:
        checks.append((f"{part} (table)", figures[f"{part}_power_mw"], sum(p[part] for p in power.values())))
    checks.append(("added to macros", figures["power_mw"] - sum(rows[name][4] for name in rows),
                   sum(added.values())))
    checks.append(("total", figures["power_mw"], sum(p["total"] for p in power.values())))
    for group in GROUPS[:4]:
        if group == "macro":
            members = [name for name in power if level.kind[name] == "macro"]
        else:
            members = [name for name in power if level.kind[name] != "macro" and groups.get(name, "combinational") == group]
        checks.append((f"{group} group", figures[f"{group}_power_mw"], sum(power[name]["total"] for name in members)))
    failed = [check for check in checks if abs(check[1] - check[2]) > max(TOLERANCE_MW, 1e-4 * abs(check[1]))]

    pass_through = pass_through_cells(level)
    by_row = collections.defaultdict(collections.Counter)
    by_unit = collections.defaultdict(collections.Counter)
    by_unit_parts = collections.defaultdict(collections.Counter)
    pass_kinds = collections.defaultdict(collections.Counter)
    by_group = collections.defaultdict(collections.Counter)
    for name, value in power.items():
        row = row_of(level, name, pass_through)
        entry = by_row[row]
        entry["cells"] += 1
        for key in ("internal", "switching", "leakage", "added", "total"):
            entry[key] += value[key]
        if slow:
            entry["slow leakage"] += value["slow leakage"]
        if level.is_block(name):
            # A block's own power stands apart from what its pins drive at this level.
            entry["total"] -= value["added"]
            entry["added"] -= value["added"]
            own = by_row[row.split(":")[0] + ": their own runs"]
            own["cells"] += 1
            own["added"] += value["added"]
            own["total"] += value["added"]
        group = "macro" if level.kind[name] == "macro" else groups.get(name, "combinational")
        by_group[group][level.column(name) if name in level.unit else level.kind[name]] += value["total"]
        if name in level.unit:
            by_unit[level.unit[name]][level.column(name)] += value["total"]
            for key in ("internal", "switching", "leakage", "total"):
                by_unit_parts[level.unit[name]][key] += value[key]
        elif level.kind[name] == "macro":
            unit = cell_breakdown.unit_of_name(name) or name
            by_unit[unit]["macro"] += value["total"]
            for key in ("internal", "switching", "leakage", "total"):
                by_unit_parts[unit][key] += value[key]
        if name in pass_through:
            pass_kinds[level.column(name)]["cells"] += 1
            pass_kinds[level.column(name)]["total"] += value["total"]

    top_cells = sorted(((value["total"], name) for name, value in power.items() if level.kind[name] != "macro"),
                       reverse=True)[:args.top]
    return {
        "design": level.layout.design,
        "run": os.path.abspath(args.run),
        "slow run": os.path.abspath(args.slow) if args.slow else None,
        "figures": {key: figures[key] for key in figures if key.endswith("_mw")},
        "slow figures": {key: slow_report["figures"][key] for key in slow_report["figures"] if key.endswith("_mw")}
        if slow else None,
        "checks": checks,
        "failed": [check[0] for check in failed],
        "rows": {row: dict(counter) for row, counter in by_row.items()},
        "by_unit": {unit: dict(counter) for unit, counter in by_unit.items()},
        "by_unit_parts": {unit: dict(counter) for unit, counter in by_unit_parts.items()},
        "by_group": {group: dict(counter) for group, counter in by_group.items()},
        "pass_through": {kind: dict(counter) for kind, counter in pass_kinds.items()},
        "stated": stated,
        "block_copies": sum(1 for name in components if level.is_block(name)),
        "blocks": sorted({level.layout.components[name] for name in components if level.is_block(name)}),
        "top_cells": [[name, level.layout.components[name], level.kind[name], level.unit.get(name, "-"), total]
                      for total, name in top_cells],
        "unclassified": sorted(name for name in components if level.kind[name] == "unclassified"),
    }


def mw(value):
    return f"{value:.3f}"


ROW_ORDER = ("registers of ", "clock gates", "clock tree buffers", "repair buffers", "logic rebuilt",
             "hold buffers", "port buffers", "pass-through bus", "ties", "spares", "lockup latches", "memories",
             "blocks", "other logic", "taps and fillers", "unclassified")


def row_key(row, entry):
    index = next((i for i, prefix in enumerate(ROW_ORDER) if row.startswith(prefix)), len(ROW_ORDER))
    return (index, -entry["total"], row)


def print_level(summary, out):
    figures = summary["figures"]
    print(f"Power of {summary['design']} at the workload: {mw(figures['power_mw'])} mW (run {summary['run']})", file=out)
    rows = [[name, mw(expected), mw(found), mw(found - expected)] for name, expected, found in summary["checks"]]
    table("Sign-off's figures against the sums over its instance table (mW)", ["figure", "report", "sum", "difference"],
          rows, out)
    if summary["failed"]:
        print("Sums that miss sign-off's figures: " + ", ".join(summary["failed"]), file=out)

    slow = summary["slow run"] is not None
    header = ["kind", "cells", "internal", "switching", "leakage", "stated", "total", "share"]
    if slow:
        header.append("leakage at SS")
    total = figures["power_mw"]
    rows = []
    ordered = sorted(summary["rows"].items(), key=lambda item: row_key(*item))
    for row, entry in ordered:
        line = [row, number(int(entry["cells"])), mw(entry.get("internal", 0)), mw(entry.get("switching", 0)),
                mw(entry.get("leakage", 0)), mw(entry.get("added", 0)), mw(entry["total"]),
                f"{100 * entry['total'] / total:.1f}%"]
        if slow:
            line.append(mw(entry.get("slow leakage", 0)))
        rows.append(line)
    sums = {key: sum(entry.get(key, 0) for entry in summary["rows"].values())
            for key in ("cells", "internal", "switching", "leakage", "added", "total", "slow leakage")}
    line = ["total", number(int(sums["cells"])), mw(sums["internal"]), mw(sums["switching"]), mw(sums["leakage"]),
            mw(sums["added"]), mw(sums["total"]), "100.0%"]
    if slow:
        line.append(mw(sums["slow leakage"]))
    rows.append(line)
    table("Power by kind of cell (mW; registers by unit; 'stated' is macro power from outside the table; "
          "register power includes the clock pins, which the table does not list apart)", header, rows, out)

    units = sorted(summary["by_unit"], key=lambda unit: -sum(summary["by_unit"][unit].values()))
    columns = [column for column in cell_breakdown.COLUMNS + ("macro",)
               if any(summary["by_unit"][unit].get(column) for unit in units)]
    columns += sorted({column for unit in units for column in summary["by_unit"][unit]} - set(columns))
    rows = [[unit] + [mw(summary["by_unit"][unit].get(column, 0)) for column in columns] +
            [mw(sum(summary["by_unit"][unit].values()))] for unit in units]
    table("Power by unit and kind (mW; a repeater counts with the unit that drives its tree)",
          ["unit"] + columns + ["total"], rows, out)

    rows = [[unit, mw(parts.get("internal", 0)), mw(parts.get("switching", 0)), mw(parts.get("leakage", 0)),
             mw(parts.get("total", 0))] for unit, parts in sorted(summary["by_unit_parts"].items(),
                                                                  key=lambda item: -item[1].get("total", 0))]
    table("Power by unit and part (mW; a macro's total includes its stated power)",
          ["unit", "internal", "switching", "leakage", "total"], rows, out)

    rows = []
    for group in GROUPS:
        entries = summary["by_group"].get(group, {})
        if not entries:
            continue
        for column, value in sorted(entries.items(), key=lambda item: -item[1]):
            rows.append([group, column, mw(value)])
    table("Sign-off's groups by kind of cell (mW)", ["group", "kind", "total"], rows, out)

    rows = [[kind, number(int(entry["cells"])), mw(entry["total"])]
            for kind, entry in sorted(summary["pass_through"].items(), key=lambda item: -item[1]["total"])]
    table("Pass-through bus by kind (mW)", ["kind", "cells", "total"], rows, out)

    rows = [[name, master, kind, unit, mw(value)] for name, master, kind, unit, value in summary["top_cells"]]
    table(f"Cells that draw the most (top {len(rows)}, macros aside)", ["instance", "cell", "kind", "unit", "mW"], rows,
          out)

    if slow:
        slow_figures = summary["slow figures"]
        print(f"\nSlow corner run {summary['slow run']}: leakage {mw(slow_figures['leakage_power_mw'])} mW of its "
              f"{mw(slow_figures['power_mw'])} mW", file=out)
    print(f"\nUnclassified cells: {len(summary['unclassified'])}", file=out)
    for name in summary["unclassified"][:50]:
        print(f"  {name}", file=out)


# Kinds of the condensed table, each from rows of the full one: (name, row
# prefixes, parts)
CONDENSED = (
    ("register files, internal (Liberty)", ("memories",), ("internal",)),
    ("register files, stated", ("memories",), ("added",)),
    ("register files, switching and leakage", ("memories",), ("switching", "leakage")),
    ("registers, with their clock pins", ("registers of ",), None),
    ("clock tree buffers", ("clock tree buffers",), None),
    ("clock gates", ("clock gates",), None),
    ("pass-through bus", ("pass-through bus",), None),
    ("limit repair buffers", ("repair buffers (limit repair)",), None),
    ("setup repair, buffers and rebuilt logic", ("repair buffers (setup repair)", "logic rebuilt"), None),
    ("hold buffers", ("hold buffers",), None),
    ("port buffers", ("port buffers",), None),
    ("other logic", ("other logic",), None),
    ("ties, spares, lockup latches", ("ties", "spares", "lockup latches"), None),
    ("taps and fillers", ("taps and fillers",), None),
    ("unclassified", ("unclassified",), None),
)


def condensed(summary):
    """{kind: (cells, mW, leakage at SS in mW)} of a level, block copies aside.
    A register file's cells and slow-corner leakage count once, under its
    internal power and its leakage."""
    found = {}
    used = set()
    for name, prefixes, parts in CONDENSED:
        rows = [summary["rows"][row] for row in summary["rows"] if row.startswith(prefixes)]
        used.update(row for row in summary["rows"] if row.startswith(prefixes))
        if parts is None:
            value = sum(row["total"] for row in rows)
        else:
            value = sum(row.get(part, 0) for row in rows for part in parts)
        cells = sum(row["cells"] for row in rows) if parts in (None, ("internal",)) else 0
        slow = sum(row.get("slow leakage", 0) for row in rows) if parts is None or "leakage" in parts else 0.0
        found[name] = (cells, value, slow)
    left = set(summary["rows"]) - used - {row for row in summary["rows"] if row.startswith("blocks (")}
    if left:
        raise InputError(f"rows that the condensed table misses: {', '.join(sorted(left))}")
    return found


def print_whole(partition, top, out):
    copies = top["block_copies"]
    if copies == 0 or partition["design"] not in top["blocks"]:
        raise InputError(f"{top['design']} holds no copy of {partition['design']}")
    stated = top["stated"].get(partition["design"])
    own = partition["figures"]["power_mw"]
    if stated is None or abs(stated - own) > TOLERANCE_MW:
        raise InputError(f"{top['design']} counts each {partition['design']} at {stated} mW, "
                         f"and the partition's run gives {own} mW")
    slow = partition["slow run"] is not None and top["slow run"] is not None
    rows = []
    names = sorted(set(partition["rows"]) | set(top["rows"]) - {f"blocks ({partition['design']}): their own runs"},
                   key=lambda row: row_key(row, {"total": partition["rows"].get(row, {}).get("total", 0) * copies +
                                                 top["rows"].get(row, {}).get("total", 0)}))
    sums = collections.Counter()
    for row in names:
        one = partition["rows"].get(row, {})
        mine = top["rows"].get(row, {})
        line = [row, mw(one.get("total", 0)), mw(copies * one.get("total", 0)), mw(mine.get("total", 0)),
                mw(copies * one.get("total", 0) + mine.get("total", 0))]
        sums["whole"] += copies * one.get("total", 0) + mine.get("total", 0)
        if slow:
            leak = copies * one.get("slow leakage", 0) + mine.get("slow leakage", 0)
            line.append(mw(leak))
            sums["slow"] += leak
        rows.append(line)
    line = ["total", mw(own), mw(copies * own), mw(top["figures"]["power_mw"] - copies * own), mw(sums["whole"])]
    if slow:
        line.append(mw(sums["slow"]))
    rows.append(line)
    header = ["kind", partition["design"], f"{copies} copies", f"{top['design']} own", "whole block"]
    if slow:
        header.append("leakage at SS")
    table(f"Power of the whole block by kind (mW): {copies} x {partition['design']} + {top['design']}'s own cells",
          header, rows, out)
    print(f"Whole block: {mw(sums['whole'])} mW against the top run's {mw(top['figures']['power_mw'])} mW", file=out)

    one = condensed(partition)
    mine = condensed(top)
    rows = []
    for name, _, _ in CONDENSED:
        cells = copies * one[name][0] + mine[name][0]
        value = copies * one[name][1] + mine[name][1]
        if cells == 0 and value == 0 and name != "unclassified":
            continue
        line = [name, number(int(cells)), mw(one[name][1]), mw(mine[name][1]), mw(value),
                f"{100 * value / sums['whole']:.1f}%"]
        if slow:
            line.append(mw(copies * one[name][2] + mine[name][2]))
        rows.append(line)
    header = ["kind", "cells, whole block", partition["design"], f"{top['design']} own", "whole block", "share"]
    if slow:
        header.append("leakage at SS")
    table("Power of the whole block by kind, condensed (mW)", header, rows, out)
    if abs(sums["whole"] - top["figures"]["power_mw"]) > TOLERANCE_MW:
        raise InputError("the whole block's sum misses the top run's power")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    one = commands.add_parser("level", help="one level's power run")
    one.add_argument("run", help="folder of the sign-off power run (report.json, power/)")
    one.add_argument("--def", dest="def_file", required=True, help="final DEF of the level")
    one.add_argument("--synth", required=True, help="synthesized netlist that the layout was built from")
    one.add_argument("--lef", action="append", default=[], required=True, help="technology, cell, macro and block LEFs")
    one.add_argument("--stage", action="append", default=[], help="NAME=DEF of each stage database, in flow order")
    one.add_argument("--macro-mw", action="append", default=[], help="MASTER=MW that sign-off adds to each copy")
    one.add_argument("--block-run", action="append", default=[], help="MASTER=REPORT of a hardened block's own run")
    one.add_argument("--slow", help="folder of the same level's power run at the slow corner")
    one.add_argument("--json", help="summary for the whole-block table")
    one.add_argument("--top", type=int, default=10, help="length of the list of cells")
    whole = commands.add_parser("whole", help="the whole block from the summaries of both levels")
    whole.add_argument("partition", help="summary of the hardened block")
    whole.add_argument("top", help="summary of the top level")
    args = parser.parse_args()
    try:
        if args.command == "level":
            summary = measure(args)
            print_level(summary, sys.stdout)
            if args.json:
                with open(args.json, "w") as handle:
                    json.dump(summary, handle, indent=1)
            if summary["failed"]:
                return 1
        else:
            summaries = []
            for path in (args.partition, args.top):
                if not os.path.isfile(path):
                    raise InputError(f"missing summary {path}")
                with open(path) as handle:
                    summaries.append(json.load(handle))
            print_whole(*summaries, sys.stdout)
    except InputError as error:
        print(f"power_breakdown: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
