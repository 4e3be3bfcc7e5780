#!/usr/bin/env python3
"""Idle and reset run of the top's RTL from an unknown start: no control output may stay unknown."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from simulation import MACRO_MODELS, CheckError, kit_models, simulate  # noqa: E402

BENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "control_x_tb.sv")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="+", help="the top's RTL, package first")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seconds", type=int, default=600)
    arguments = parser.parse_args()
    label = "control outputs known after reset"

    try:
        files = [BENCH] + arguments.files + MACRO_MODELS + kit_models()
        code, log = simulate(files, "control_x_tb", arguments.out, "control_x", arguments.seconds)
    except (CheckError, OSError) as error:
        print(f"FAIL {label}: {error}")
        return 1

    summary = re.search(r"^control outputs: (\d+) cycles checked, (\d+) unknown values", log, re.M)
    errors = [line for line in log.splitlines() if "error" in line.lower()]
    if code != 0 or summary is None or "CONTROL OUTPUTS KNOWN" not in log:
        print("\n".join(f"  {line}" for line in errors[:8]))
        found = f"{summary.group(2)} unknown values in {summary.group(1)} cycles" if summary else "no summary"
        print(f"FAIL {label}: {found} (exit {code}, log {arguments.out}/control_x.log)")
        return 1
    print(f"PASS {label}: {summary.group(1)} cycles checked, no unknown value")
    return 0


if __name__ == "__main__":
    sys.exit(main())
