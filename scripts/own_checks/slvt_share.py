#!/usr/bin/env python3
"""Share of super-low-threshold (_SL) cells among the standard cells of each level's DEF."""

import argparse
import re
import sys

STANDARD_CELL = re.compile(r"_ASAP7_75t_(\w+)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class InputError(Exception):
    pass


def read_components(path):
    """Design name and the master of every component."""
    with open(path) as source:
        text = source.read()
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END COMPONENTS", text, re.M | re.S)
    if not design or not section:
        raise InputError(f"{path} has no DESIGN line or COMPONENTS section")
    masters = []
    for statement in section.group(2).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise InputError(f"{path}: unreadable component '{' '.join(words)[:80]}'")
        masters.append(words[2])
    if len(masters) != int(section.group(1)):
        raise InputError(f"{path}: {len(masters)} components read, {section.group(1)} declared")
    return design.group(1), masters


def count(masters):
    """Standard cells (taps, fillers and decaps aside) and the _SL ones among them, with blocks."""
    cells = slvt = 0
    blocks = {}
    for master in masters:
        flavour = STANDARD_CELL.search(master)
        if flavour is None:
            blocks[master] = blocks.get(master, 0) + 1
        elif not PHYSICAL_ONLY.match(master):
            cells += 1
            slvt += flavour.group(1) == "SL"
    return cells, slvt, blocks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("defs", nargs="+", help="placed or routed DEF of each level, blocks first")
    parser.add_argument("--limit", type=float, required=True, help="highest share allowed, in percent")
    arguments = parser.parse_args()

    totals = {}
    shares = []
    failed = False
    try:
        for path in arguments.defs:
            design, masters = read_components(path)
            cells, slvt, blocks = count(masters)
            if cells == 0:
                raise InputError(f"{path} holds no standard cell")
            share = 100.0 * slvt / cells
            failed |= share > arguments.limit
            print(f"  {design}: {slvt} of {cells} cells are SLVT, {share:.1f}%")

            # with the blocks already read, the level as a whole
            inside = {block: number for block, number in blocks.items() if block in totals}
            if inside:
                all_cells = cells + sum(number * totals[block][0] for block, number in inside.items())
                all_slvt = slvt + sum(number * totals[block][1] for block, number in inside.items())
                all_share = 100.0 * all_slvt / all_cells
                failed |= all_share > arguments.limit
                print(f"  {design} with {', '.join(f'{n} x {b}' for b, n in inside.items())}: "
                      f"{all_slvt} of {all_cells} cells are SLVT, {all_share:.1f}%")
            else:
                all_cells, all_slvt = cells, slvt
            totals[design] = (all_cells, all_slvt)
            shares.append(f"{design} {share:.1f}%" + (f" ({all_share:.1f}% with its blocks)" if inside else ""))
    except (InputError, OSError) as error:
        print(f"FAIL SLVT share: {error}")
        return 1

    verdict = "FAIL" if failed else "PASS"
    print(f"{verdict} SLVT share: {', '.join(shares)}, limit {arguments.limit:g}%")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
