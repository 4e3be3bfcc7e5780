#!/usr/bin/env python3
"""The testbench's runs on a routed netlist, one log line a run and a verdict."""

import argparse
import hashlib
import json
import os
import re
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "scripts", "own_checks"))
from simulation import MACRO_MODELS, CheckError, flavour_models, simulate  # noqa: E402

FLAVOUR = re.compile(r"_ASAP7_75t_(\w+?)\b")
PASS_LINE = re.compile(r"^BENCH PASS\s*$", re.M)
FAIL_LINE = re.compile(r"^.*BENCH FAIL.*$", re.M)
ERROR_LINE = re.compile(r"^.*\b(error|fatal)\b.*$", re.M | re.I)


def bench_files(level, netlist_modules):
    """The RTL around the netlist, the bench's files and its runs, from the design files."""
    with open(os.path.join(ROOT, "design.json")) as text:
        design = json.load(text)
    bench = design["bench"]
    if level == "chibaite_lse":
        packages = [path for path in design["files"] if re.search(r"^\s*package\b", read(path), re.M)]
        return packages + bench["files"], bench["top"], bench["plusargs"]

    # The top's RTL needs the packages and those shared modules that it
    # instantiates, while the netlist stands for the partition itself.
    with open(os.path.join(ROOT, "designs", "lse_partition.json")) as text:
        block = json.load(text)
    around = block["bench"]["files"]
    used = "\n".join(read(path) for path in around)
    shared = []
    for path in block["files"]:
        source = read(path)
        names = re.findall(r"^\s*module\s+(\w+)", source, re.M)
        if set(names) & netlist_modules:
            continue
        if re.search(r"^\s*package\b", source, re.M) or any(re.search(rf"\b{name}\b", used) for name in names):
            shared.append(path)
    return shared + around, block["bench"]["top"], block["bench"]["plusargs"]


def read(path):
    with open(os.path.join(ROOT, path)) as text:
        return text.read()


def first_error(log):
    """The first error message with the indented line under it, if any."""
    found = ERROR_LINE.search(log)
    if not found:
        return ""
    following = log[found.end():].split("\n", 2)
    detail = following[1].strip() if len(following) > 1 and following[1][:1].isspace() else ""
    message = found.group(0).strip().replace(ROOT + os.sep, "")
    return f", {len(ERROR_LINE.findall(log))} errors, the first: {message}{f' ({detail})' if detail else ''}"


def judge(code, log):
    """The bench's own result line and whether the run passed."""
    failed = FAIL_LINE.search(log)
    if failed:
        return False, failed.group(0).strip()
    if not PASS_LINE.search(log):
        return False, f"no pass line, exit {code}{first_error(log)}"
    if code != 0:
        return False, f"BENCH PASS, but exit {code}{first_error(log)}"
    return True, "BENCH PASS"


def describe(path):
    with open(path, "rb") as source:
        content = source.read()
    written = time.strftime("%Y-%m-%d %H:%M", time.localtime(os.path.getmtime(path)))
    return content, f"netlist {path}: written {written}, sha256 {hashlib.sha256(content).hexdigest()[:16]}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", help="the level's routed netlist, then the partition's for the top")
    parser.add_argument("--level", required=True, choices=["lse_partition", "chibaite_lse"])
    parser.add_argument("--out", required=True, help="folder of the runs' logs")
    parser.add_argument("--log", required=True, help="the summary log")
    parser.add_argument("--tests", nargs="*", help="only the runs whose plusargs start with these")
    parser.add_argument("--seconds", type=int, default=1800, help="limit of one run")
    arguments = parser.parse_args()
    label = f"netlist simulation {arguments.level}"

    lines = []
    results = []
    try:
        flavours = set()
        modules = set()
        for path in arguments.netlists:
            if not os.path.isfile(path):
                raise CheckError(f"missing netlist {path}")
            content, line = describe(path)
            text = content.decode(errors="replace")
            flavours |= set(FLAVOUR.findall(text))
            modules |= set(re.findall(r"^\s*module\s+(\w+)", text, re.M))
            lines.append(line)
        rtl, top, runs = bench_files(arguments.level, modules)
        if arguments.tests:
            runs = [run for run in runs if any(run.startswith(f"+test={name}") for name in arguments.tests)]
        if not runs:
            raise CheckError("no run selected")
        cells = flavour_models(flavours, os.path.join(arguments.out, "cells"))
        models = [os.path.join(ROOT, path) for path in MACRO_MODELS]
        files = cells + models + arguments.netlists + [os.path.join(ROOT, path) for path in rtl]
        lines.append("cells without their timing (zero delay), with their scan multiplexers; the bench holds test_mode "
                     "and scan_en low but for the scan shifts of the resets and scan runs")
        lines.append(f"{'run':<32} {'seconds':>7}  result")

        # The plusargs of a run go behind the simulator's command.
        template = os.environ.get("SIMULATE_FOUR_STATE", "")
        for plusargs in runs:
            name = re.sub(r"\W+", "_", plusargs).strip("_")
            os.environ["SIMULATE_FOUR_STATE"] = f"{template} {plusargs}" if template else ""
            begun = time.monotonic()
            try:
                code, log = simulate(files, top, arguments.out, name, arguments.seconds)
                passed, result = judge(code, log)
            except CheckError as error:
                passed, result = False, str(error)
            results.append(passed)
            lines.append(f"{plusargs:<32} {time.monotonic() - begun:>7.0f}  {result}")
            print(lines[-1], flush=True)
        os.environ["SIMULATE_FOUR_STATE"] = template
    except (CheckError, OSError, ValueError, KeyError) as error:
        lines.append(f"FAIL {label}: {error}")
    else:
        count = f"{results.count(True)} of {len(results)} runs pass"
        lines.append(f"{'PASS' if all(results) else 'FAIL'} {label}: {count}")

    os.makedirs(os.path.dirname(os.path.abspath(arguments.log)), exist_ok=True)
    with open(arguments.log, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(lines[-1])
    return 0 if lines[-1].startswith("PASS") else 1


if __name__ == "__main__":
    sys.exit(main())
