#!/usr/bin/env python3
"""Static IR drop of the routed top at the power of the sustained workload: the workload's activity in simulation
of the routed netlists, and the verdict on the router's power grid analysis."""

import argparse
import csv
import hashlib
import json
import os
import re
import sys
import time
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from simulation import MACRO_MODELS, CheckError, flavour_models, simulate  # noqa: E402

BENCH = ["rtl/lse_pkg.sv", "tb/lse_model_pkg.sv", "tb/lse_pins.sv", "tb/lse_bench_pkg.sv", "tb/chibaite_lse_tb.sv"]
WRAPPER = os.path.join(os.path.dirname(os.path.abspath(__file__)), "ir_func_tb.sv")
FLAVOUR = re.compile(r"_ASAP7_75t_(\w+?)\b")
RAILS = ("VDD", "VSS")
COPIES = [f"u_part{index}" for index in range(4)]
PARTITION_MACROS = 7
IDLE_CELL = re.compile(r"^(FILLER|TAP_|PHY_EDGE_ROW)")

WINDOW_START = re.compile(r"^IR WINDOW START cycle (\d+) at (\d+) ps$", re.M)
WINDOW_END = re.compile(r"^IR WINDOW END cycle (\d+) at (\d+) ps: (\d+) cycles, (\d+) READs, (\d+) ADDs, every "
                        r"pass-through bit toggled in (\d+) cycles in and (\d+) out$", re.M)
IR_FIELD = re.compile(r"^(Net|Total power|Supply voltage|Worstcase IR drop)\s*:\s*(\S+)")
BUMP_DIE = re.compile(r"^bumps: made for a die of ([\d.]+) x ([\d.]+) um, layout die ([\d.]+) x ([\d.]+) um$", re.M)
ANNOTATED = re.compile(r"^activity of (\S+): (\d+) of (\d+) pins annotated from the workload$", re.M)
COPY_POWER = re.compile(r"^workload power of (u_part\d): cells ([\d.eE+-]+) W, macros ([\d.eE+-]+) W "
                        r"\((\d+) register files\)$", re.M)
TOP_POWER = re.compile(r"^workload power of chibaite_lse cells: ([\d.eE+-]+) W$", re.M)


class InputError(Exception):
    pass


def digest(path):
    with open(path, "rb") as source:
        content = source.read()
    written = time.strftime("%Y-%m-%d %H:%M", time.localtime(os.path.getmtime(path)))
    return f"input {path}: written {written}, sha256 {hashlib.sha256(content).hexdigest()[:16]}", content


def activity(arguments):
    """Runs the workload on the netlists and dumps the window; writes window.json beside the VCD."""
    label = "workload activity of chibaite_lse"
    os.makedirs(arguments.out, exist_ok=True)
    summary = os.path.join(arguments.out, "window.json")
    vcd = os.path.abspath(os.path.join(arguments.out, "workload.vcd"))
    for stale in (summary, vcd):
        if os.path.exists(stale):
            os.remove(stale)
    try:
        flavours = set()
        for path in arguments.netlists:
            if not os.path.isfile(path):
                raise CheckError(f"missing input {path}")
            line, content = digest(path)
            print(f"  {line}")
            flavours |= set(FLAVOUR.findall(content.decode(errors="replace")))
        window = os.path.join(arguments.out, "window.sv")
        with open(window, "w") as out:
            out.write(f'`timescale 1ns/1ps\n`define IR_FUNC_FIRST_CYCLE {arguments.first_cycle}\n'
                      f'`define IR_FUNC_CYCLES {arguments.cycles}\n`define IR_FUNC_VCD "{vcd}"\n')
        cells = flavour_models(flavours, os.path.join(arguments.out, "cells"))
        given = {os.path.abspath(path) for path in arguments.netlists}
        bench = [path for path in BENCH if os.path.abspath(path) not in given]
        files = [window] + cells + MACRO_MODELS + bench + arguments.netlists + [WRAPPER]
        begun = time.monotonic()
        code, log = simulate(files, "ir_func_tb", arguments.out, "workload", arguments.seconds)
        taken = time.monotonic() - begun
    except (CheckError, OSError) as error:
        print(f"FAIL {label}: {error}")
        return 1

    # The bench checks every transfer while it runs, so an error in the window
    # means the netlist did not run the workload.
    errors = [line for line in log.splitlines() if re.match(r"ERROR |BENCH FAIL", line)]
    start = WINDOW_START.search(log)
    end = WINDOW_END.search(log)
    if code != 0 or errors or start is None or end is None or not os.path.isfile(vcd):
        for line in errors[:8]:
            print(f"    {line}")
        print(f"FAIL {label}: the run gave no whole window (exit {code}, log {arguments.out}/workload.log)")
        return 1
    first_cycle, begin_ps = map(int, start.groups())
    last_cycle, end_ps, cycles, reads, adds, toggled_in, toggled_out = map(int, end.groups())
    figures = {"first_cycle": first_cycle, "last_cycle": last_cycle, "begin_ps": begin_ps, "end_ps": end_ps,
               "cycles": cycles, "reads": reads, "adds": adds, "toggled_in": toggled_in, "toggled_out": toggled_out,
               "vcd": vcd, "vcd_bytes": os.path.getsize(vcd), "seconds": round(taken)}
    with open(summary, "w") as out:
        json.dump(figures, out, indent=1)
    print(f"  window: cycles {first_cycle} to {last_cycle} ({begin_ps} to {end_ps} ps), {reads} READs and {adds} ADDs, "
          f"pass-through toggled in {toggled_in} cycles in and {toggled_out} out; VCD {figures['vcd_bytes'] >> 20} MB, "
          f"{taken:.0f} s")
    print(f"PASS {label}: {cycles} cycles dumped")
    return 0


def read_session(path):
    """A router log's text, where the session ran through."""
    with open(path, errors="replace") as log:
        text = log.read()
    for line in text.splitlines():
        if line.startswith("Error:") or "[ERROR" in line:
            raise InputError(f"{path}: {line.strip()}")
    return text


def read_ir(path):
    """Supply, worst drop and power of each rail, with the session's other findings."""
    text = read_session(path)
    rails = {}
    rail = None
    for line in text.splitlines():
        match = IR_FIELD.match(line)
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
    return rails, text


def worst_pins(path, rail, supply, limit):
    """Worst cell pin with its place, and the cells past the limit with the box round them. Fill, tap and
    row-end cells draw nothing and are left out."""
    with open(path, newline="") as table:
        rows = [row for row in csv.DictReader(table) if not IDLE_CELL.match(row["Instance"])]
    if not rows:
        raise InputError(f"{path} holds no pin")
    drop = (lambda row: supply - float(row["Voltage"])) if rail == "VDD" else (lambda row: float(row["Voltage"]))
    row = max(rows, key=drop)
    worst = f"{row['Instance'].replace(chr(92), '')} ({float(row['X location']):.1f}, {float(row['Y location']):.1f})"
    past = [row for row in rows if 100 * drop(row) / supply > limit]
    if not past:
        return worst, ""
    xs = [float(row["X location"]) for row in past]
    ys = [float(row["Y location"]) for row in past]
    return worst, (f"; {len({row['Instance'] for row in past})} cells past {limit:g}%, within ({min(xs):.1f}, "
                   f"{min(ys):.1f}) to ({max(xs):.1f}, {max(ys):.1f})")


def verdict(arguments):
    label = "workload IR drop chibaite_lse"
    faults = []
    try:
        with open(arguments.limits, "rb") as limits:
            settings = tomllib.load(limits)
        limit = float(settings["limits"]["ir_drop_pct"])
        goal = [each for each in settings.get("goal", []) if each.get("figure") == "bench_buckets_per_kcycle"]
        if len(goal) != 1:
            raise InputError(f"{arguments.limits} gives no bench_buckets_per_kcycle goal")
        rate_goal = float(goal[0]["min"])
        with open(arguments.window) as summary:
            window = json.load(summary)
        partition_text = read_session(arguments.partition_log)
        rails, text = read_ir(arguments.log)
        supply = rails["VDD"]["Supply voltage"]
        if supply <= 0:
            raise InputError(f"supply of {supply} V")
        folder = os.path.dirname(arguments.log)
        places = {name: worst_pins(os.path.join(folder, f"chibaite_lse_{name}.csv"), name, supply, limit)
                  for name in RAILS}
    except (OSError, KeyError, ValueError, TypeError, tomllib.TOMLDecodeError, json.JSONDecodeError,
            InputError) as error:
        print(f"FAIL {label}: {error}")
        return 1

    # the window is the sustained workload
    cycles = window["cycles"]
    rate = 1000.0 * window["reads"] / cycles if cycles else 0.0
    print(f"  window: {cycles} clk cycles from cycle {window['first_cycle']}, {rate:.0f} buckets per 1,000 cycles "
          f"(goal {rate_goal:g}), every pass-through bit toggled in {window['toggled_in']} cycles in and "
          f"{window['toggled_out']} out")
    if cycles < arguments.min_cycles:
        faults.append(f"a window of {cycles} cycles, fewer than {arguments.min_cycles}")
    if rate < arguments.min_rate_share * rate_goal:
        faults.append(f"{rate:.0f} buckets per 1,000 cycles in the window, under {arguments.min_rate_share:.0%} "
                      f"of the sustained {rate_goal:g}")
    if min(window["toggled_in"], window["toggled_out"]) < cycles:
        faults.append("the pass-through bus did not toggle every bit in every cycle of the window")

    # activity reached the pins
    coverage = {scope: (int(done), int(total)) for scope, done, total in ANNOTATED.findall(partition_text + text)}
    for scope in ["chibaite_lse"] + [f"lse_partition {copy}" for copy in COPIES]:
        key = scope.replace(" ", ":")
        if key not in coverage:
            faults.append(f"no activity count of {scope}")
            continue
        done, total = coverage[key]
        share = done / total if total else 0.0
        print(f"  activity of {scope}: {done} of {total} pins, {share:.1%}")
        if share < arguments.min_annotated:
            faults.append(f"the workload annotates {share:.1%} of the pins of {scope}, under "
                          f"{arguments.min_annotated:.0%}")

    # power
    copies = {copy: (float(cells), float(macros), int(count))
              for copy, cells, macros, count in COPY_POWER.findall(partition_text)}
    for copy in COPIES:
        if copy not in copies:
            faults.append(f"no workload power of {copy}")
            continue
        cells, macros, count = copies[copy]
        print(f"  {copy}: {1000 * (cells + macros):.1f} mW, cells {1000 * cells:.1f} mW and {count} register files "
              f"{1000 * macros:.1f} mW")
        if count != PARTITION_MACROS:
            faults.append(f"{copy} counts {count} macros, not {PARTITION_MACROS}")
    top = TOP_POWER.search(text)
    if top is None:
        faults.append("no workload power of the top's cells")
    else:
        print(f"  top cells: {1000 * float(top.group(1)):.1f} mW")
    for made, layout in ((match.group(1, 2), match.group(3, 4)) for match in BUMP_DIE.finditer(text)):
        if made != layout:
            faults.append(f"bumps made for a die of {' x '.join(made)} um, the layout's is {' x '.join(layout)} um")

    # drop of each rail against the supply of VDD
    shares = {}
    for name in RAILS:
        drop = rails[name]["Worstcase IR drop"]
        shares[name] = 100 * drop / supply
        worst, past = places[name]
        print(f"  {name}: worst drop {1000 * drop:.2f} mV, {shares[name]:.2f}% of {supply:.3f} V, worst cell {worst}"
              f"{past}; power {1000 * rails[name]['Total power']:.1f} mW")
    figures = ", ".join(f"{name} {share:.2f}%" for name, share in shares.items())
    if max(shares.values()) > limit:
        figures += f", over {limit:g}%"
    elif not faults:
        print(f"PASS {label}: {figures}, limit {limit:g}%")
        return 0
    print(f"FAIL {label}: {'; '.join([figures] + faults)}")
    return 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest="step", required=True)
    run = steps.add_parser("activity", help="simulate the workload on the netlists and dump a window")
    run.add_argument("netlists", nargs="+", help="the top's routed netlist and the partition's")
    run.add_argument("--out", required=True)
    run.add_argument("--first-cycle", type=int, required=True, help="clk cycle of the bench that opens the window")
    run.add_argument("--cycles", type=int, required=True)
    run.add_argument("--seconds", type=int, default=1800)
    judge = steps.add_parser("verdict", help="judge the sessions' logs")
    judge.add_argument("log", help="the router's log of the top's session")
    judge.add_argument("--partition-log", required=True, help="the router's log of the partition's session")
    judge.add_argument("--window", required=True, help="window.json of the activity step")
    judge.add_argument("--limits", required=True, help="the top's limits file, with ir_drop_pct and the rate goal")
    judge.add_argument("--min-annotated", type=float, default=0.95, help="share of pins that the VCD must reach")
    judge.add_argument("--min-cycles", type=int, default=1000)
    judge.add_argument("--min-rate-share", type=float, default=0.95, help="share of the rate goal in the window")
    arguments = parser.parse_args()
    return activity(arguments) if arguments.step == "activity" else verdict(arguments)


if __name__ == "__main__":
    sys.exit(main())
