#!/usr/bin/env python3
"""A hand-off GDS read by KLayout: its top cell, its cells, the block's pin labels and the hardened blocks in it."""

import argparse
import os
import re
import sys

import klayout.db as db


def lef_signal_pins(path, level):
    text = open(path).read()
    macro = re.search(rf"^MACRO {re.escape(level)}\s*$(.*?)^END {re.escape(level)}\s*$", text, re.M | re.S)
    if not macro:
        raise ValueError(f"no MACRO {level} in {path}")
    pins = set()
    for pin in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", macro.group(1), re.M | re.S):
        if not re.search(r"\bUSE (POWER|GROUND)\b", pin.group(2)):
            pins.add(pin.group(1))
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("gds")
    parser.add_argument("--lef", required=True, help="the level's abstract, for its pin names")
    parser.add_argument("--instances", nargs="*", default=[], metavar="CELL=COUNT",
                        help="hardened blocks and how often the top cell places each")
    parser.add_argument("--allow-empty", default="", metavar="REGEX", help="cells that may have no shapes")
    args = parser.parse_args()

    def result(check, verdict):
        print(f"readback: {args.level} | {os.path.basename(args.gds)} | KLayout | {check} | {verdict}")
        return 0 if verdict == "PASS" else 1

    for path in (args.gds, args.lef):
        if not os.path.isfile(path):
            return result(f"{os.path.basename(path)} missing", "FAIL")
    try:
        pins = lef_signal_pins(args.lef, args.level)
        layout = db.Layout()
        layout.read(args.gds)
    except (RuntimeError, ValueError) as fault:
        return result(f"unreadable: {fault}", "FAIL")

    faults = []
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.level]:
        faults.append(f"top cells {' '.join(tops) or 'none'}, not {args.level} alone")
        top = layout.cell(args.level)
    else:
        top = layout.top_cell()
    if top is None:
        return result(", ".join(faults), "FAIL")

    # Pin labels of the top cell, on any layer
    labels = set()
    for layer in layout.layer_indexes():
        for shape in top.shapes(layer).each(db.Shapes.STexts):
            labels.add(shape.text_string)
    unlabelled = sorted(pins - labels)
    if unlabelled:
        faults.append(f"{len(unlabelled)} of {len(pins)} pins without a label, such as {' '.join(unlabelled[:3])}")

    # Cells without shapes, other than those that ship without a layout
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    empty = []
    allowed_empty = 0
    for index in top.called_cells():
        cell = layout.cell(index)
        if cell.is_empty() or cell.bbox().empty():
            if allowed and allowed.fullmatch(cell.name):
                allowed_empty += 1
            else:
                empty.append(cell.name)
    if empty:
        faults.append(f"{len(empty)} empty cells, such as {' '.join(sorted(empty)[:3])}")

    # Hardened blocks placed by the top cell
    placed = []
    for wanted in args.instances:
        name, count = wanted.split("=")
        block = layout.cell(name)
        found = 0
        if block is not None:
            for instance in top.each_inst():
                if instance.cell_index == block.cell_index():
                    found += instance.size()
        placed.append(f"{found} {name}")
        if found != int(count):
            faults.append(f"{found} instances of {name}, not {count}")

    cells = len(list(top.called_cells())) + 1
    facts = [f"top cell {top.name}", f"{cells} cells", f"{len(pins)} pin labels"] + placed
    if allowed is not None:
        facts.append(f"{allowed_empty} empty cells allowed ({args.allow_empty})")
    if faults:
        return result(", ".join(faults), "FAIL")
    return result(", ".join(facts), "PASS")


if __name__ == "__main__":
    sys.exit(main())
