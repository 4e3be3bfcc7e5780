#!/usr/bin/env python3
"""Last response beat to dependent request, bucket and restart path, from the testbench's run logs."""

import argparse
import re
import sys

FIGURES = ("rsp_to_req_cycles", "restart_to_req_cycles")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("logs", nargs="*", help="run logs of the testbench")
    parser.add_argument("--limit", type=int, required=True, help="most cycles allowed")
    arguments = parser.parse_args()
    label = "response to request latency"

    # every printing of each figure, in every log
    found = {figure: [] for figure in FIGURES}
    try:
        if not arguments.logs:
            raise OSError("no run log given")
        for path in arguments.logs:
            with open(path, errors="replace") as log:
                for line in log:
                    name = re.match(r"FIGURE\s+(\w+)", line)
                    if name is None or name.group(1) not in FIGURES:
                        continue
                    match = re.fullmatch(r"FIGURE (\w+) (\d+)", line.strip())
                    if match is None:
                        raise OSError(f"{path}: unreadable line '{line.strip()}'")
                    found[match.group(1)].append(int(match.group(2)))
    except OSError as error:
        print(f"FAIL {label}: {error}")
        return 1

    problems = []
    for figure in FIGURES:
        values = found[figure]
        if not values:
            problems.append(f"{figure} missing")
            continue
        print(f"  {figure}: {max(values)} cycles" + (f", the worst of {len(values)}" if len(values) > 1 else ""))
        if max(values) > arguments.limit:
            problems.append(f"{figure} {max(values)} over {arguments.limit}")
    failed = bool(problems)
    if failed:
        print(f"FAIL {label}: {', '.join(problems)} (logs read: {len(arguments.logs)})")
    else:
        worst = max(max(values) for values in found.values())
        print(f"PASS {label}: worst {worst} cycles, limit {arguments.limit} (logs read: {len(arguments.logs)})")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
