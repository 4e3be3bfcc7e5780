#!/usr/bin/env python3
"""Table of a DEF's pins on one die edge: name, layer, centre and size in um."""

import argparse
import re
import sys


def read_pins(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and section):
        sys.exit(f"{path}: no UNITS, DIEAREA or PINS section")
    dbu = int(units.group(1))
    die_box = [int(value) for value in die.groups()]

    pins = []
    supplies = 0
    for entry in section.group(2).split(";\n"):
        name = re.search(r"^\s*- (\S+)", entry)
        if not name:
            continue
        if re.search(r"\+ USE (POWER|GROUND)", entry):
            supplies += 1
            continue
        layer = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        placed = re.findall(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if len(layer) != 1 or len(placed) != 1 or placed[0][2] != "N":
            sys.exit(f"{path}: pin {name.group(1)} is not one placed shape in orientation N")
        layer_name, *box = layer[0]
        x0, y0, x1, y1 = (int(value) for value in box)
        x, y = int(placed[0][0]), int(placed[0][1])
        pins.append((name.group(1), layer_name, x + (x0 + x1) / 2, y + (y0 + y1) / 2, x1 - x0, y1 - y0))
    if len(pins) + supplies != int(section.group(1)):
        sys.exit(f"{path}: {len(pins)} pins read, the section declares {section.group(1)}")
    return dbu, die_box, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--edge", choices=("bottom",), default="bottom")
    args = parser.parse_args()

    dbu, die_box, pins = read_pins(args.def_file)
    edge_pins = [pin for pin in pins if pin[3] - pin[5] / 2 == die_box[1]]
    if not edge_pins:
        sys.exit(f"{args.def_file}: no pin on the {args.edge} edge")

    print(f"# Pins on the {args.edge} edge of {args.def_file.split('/')[-1]}, made by scripts/frozen_pins.py")
    print("# name\tlayer\tx\ty\twidth\theight (um, centre of the shape)")
    for name, layer, x, y, width, height in sorted(edge_pins, key=lambda pin: pin[2]):
        print(f"{name}\t{layer}\t{x / dbu:.4f}\t{y / dbu:.4f}\t{width / dbu:.4f}\t{height / dbu:.4f}")


if __name__ == "__main__":
    main()
