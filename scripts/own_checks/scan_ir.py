#!/usr/bin/env python3
"""Static IR drop of each rail in scan shift, read from the router's power grid analysis."""

import argparse
import csv
import os
import re
import sys
import tomllib

RAILS = ("VDD", "VSS")
FIELD = re.compile(r"^(Net|Total power|Supply voltage|Worstcase IR drop|Percentage drop)\s*:\s*(\S+)")
BUMP_DIE = re.compile(r"^bumps: made for a die of ([\d.]+) x ([\d.]+) um, layout die ([\d.]+) x ([\d.]+) um$")


class InputError(Exception):
    pass


def read_log(path):
    """Supply, worst drop and power of each rail, in volts and watts, and what is wrong with the sources."""
    rails = {}
    faults = []
    rail = None
    with open(path, errors="replace") as log:
        for line in log:
            if line.startswith("Error:") or "[ERROR" in line:
                raise InputError(f"{path}: {line.strip()}")
            if (match := BUMP_DIE.match(line.strip())) is not None:
                made, layout = match.group(1, 2), match.group(3, 4)
                if made != layout:
                    faults.append(f"bumps made for a die of {' x '.join(made)} um, the layout's is {' x '.join(layout)} um")
                continue
            match = FIELD.match(line)
            if match is None:
                continue
            name, value = match.groups()
            if name == "Net":
                rail = rails.setdefault(value, {})
                continue
            if rail is None:
                raise InputError(f"{path}: '{line.strip()}' outside an IR report")
            try:
                rail[name] = float(value)
            except ValueError:
                raise InputError(f"{path}: unreadable line '{line.strip()}'") from None
    for name in RAILS:
        if name not in rails:
            raise InputError(f"{path}: no IR report of {name}")
        missing = {"Total power", "Supply voltage", "Worstcase IR drop"} - rails[name].keys()
        if missing:
            raise InputError(f"{path}: the IR report of {name} lacks {', '.join(sorted(missing))}")
    return rails, faults


def worst_pin(path, rail):
    """Instance pin of the lowest VDD or the highest VSS voltage, with its place."""
    with open(path, newline="") as table:
        rows = list(csv.DictReader(table))
    if not rows:
        raise InputError(f"{path} holds no pin")
    pick = min if rail == "VDD" else max
    row = pick(rows, key=lambda each: float(each["Voltage"]))
    name = row["Instance"].replace("\\", "")
    return f"{name} ({float(row['X location']):.1f}, {float(row['Y location']):.1f})"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="the router's log of scan_ir.tcl")
    parser.add_argument("--level", required=True, help="design name of the level")
    parser.add_argument("--limits", required=True, help="the level's limits file, which gives ir_drop_pct")
    arguments = parser.parse_args()
    label = f"scan-shift IR drop {arguments.level}"

    try:
        with open(arguments.limits, "rb") as limits:
            limit = float(tomllib.load(limits)["limits"]["ir_drop_pct"])
        rails, faults = read_log(arguments.log)
        folder = os.path.dirname(arguments.log)
        places = {name: worst_pin(os.path.join(folder, f"{arguments.level}_{name}.csv"), name) for name in RAILS}
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError, InputError) as error:
        print(f"FAIL {label}: {error}")
        return 1

    # both rails against the supply of VDD
    supply = rails["VDD"]["Supply voltage"]
    if supply <= 0:
        print(f"FAIL {label}: supply of {supply} V")
        return 1
    shares = {}
    for name in RAILS:
        drop = rails[name]["Worstcase IR drop"]
        shares[name] = 100 * drop / supply
        print(f"  {name}: worst drop {1000 * drop:.2f} mV, {shares[name]:.2f}% of {supply:.3f} V, "
              f"at {places[name]}; power {1000 * rails[name]['Total power']:.1f} mW")
    figures = ", ".join(f"{name} {share:.2f}%" for name, share in shares.items())
    if max(shares.values()) > limit:
        faults.insert(0, f"over {limit:g}%")
    if faults:
        print(f"FAIL {label}: {figures}, {', '.join(faults)}")
        return 1
    print(f"PASS {label}: {figures}, limit {limit:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
