#!/usr/bin/env python3
"""Checks the workload's port dumps and cuts each at the end of the sustained window."""

import argparse
import json
import os
import re
import statistics
import sys

PORT = re.compile(r"^\s*(input|output|inout)\b.*?(\w+)\s*,?\s*(?://.*)?$")
FIGURE = re.compile(r"^FIGURE (sustained_from_ns|sustained_to_ns) (\d+)\s*$", re.M)
UNITS_PS = {"s": 10**12, "ms": 10**9, "us": 10**6, "ns": 10**3, "ps": 1}
PERIOD_TOLERANCE = 0.01


class DumpError(Exception):
    pass


def module_ports(path, module):
    """Names and directions of the module's ports, from its ANSI header."""
    with open(path) as text:
        source = text.read()
    header = re.search(rf"^module\s+{module}\b(.*?)^\);", source, re.M | re.S)
    if header is None:
        raise DumpError(f"no header of module {module} in {path}")
    ports = {}
    for line in header.group(1).splitlines():
        found = PORT.match(line)
        if found:
            ports[found.group(2)] = found.group(1)
    if not ports:
        raise DumpError(f"no ports read from the header of {module} in {path}")
    return ports


def bench_window(log_path):
    """The window that the passing workload run printed, in ns."""
    with open(log_path) as text:
        log = text.read()
    lines = [line.strip() for line in log.splitlines() if line.strip()]
    if not lines or lines[-1] != "BENCH PASS":
        raise DumpError(f"the workload run did not end with BENCH PASS (log {log_path})")
    figures = dict(FIGURE.findall(log))
    if len(figures) != 2:
        raise DumpError(f"sustained_from_ns and sustained_to_ns not both printed (log {log_path})")
    return int(figures["sustained_from_ns"]), int(figures["sustained_to_ns"])


def timescale_ps(words):
    text = "".join(word for word in words if word not in ("$timescale", "$end"))
    found = re.fullmatch(r"(1|10|100)\s*(s|ms|us|ns|ps)", text)
    if found is None:
        raise DumpError(f"unknown time scale '{text}'")
    return int(found.group(1)) * UNITS_PS[found.group(2)]


def widened(value, width):
    """A vector value left-extended to its width, as the VCD format extends it."""
    fill = value[0] if value[0] in "xXzZ" else "0"
    return value.rjust(width, fill)


def bit_toggles(old, new):
    if old is None:
        return 0
    if set(old) <= {"0", "1"} and set(new) <= {"0", "1"}:
        return (int(old, 2) ^ int(new, 2)).bit_count()
    return sum(1 for a, b in zip(old, new) if a != b and a in "01" and b in "01")


def cut_dump(raw, cut, scope, clock):
    """Copies the raw dump into cut up to its $dumpoff, counting each variable's bit toggles in the
    scope and the clock's rising edges. The simulator marks every variable unknown at $dumpoff and
    writes one more time stamp at the end of the run, which would stretch the window over the drain."""
    variables = {}
    scope_path = scope.split(".")
    path = []
    unit = None
    in_header = True
    stopped = False
    time = start = None
    values = {}
    toggles = {}
    rises = []
    clock_code = None
    with open(raw) as source, open(cut + ".part", "w") as out:
        for line in source:
            words = line.split()
            if not words:
                continue
            if in_header:
                out.write(line)
                if words[0] == "$scope":
                    path.append(words[2])
                elif words[0] == "$upscope":
                    path.pop()
                elif words[0] == "$var" and path == scope_path:
                    variables[words[3]] = (words[4], int(words[2]))
                    toggles[words[3]] = 0
                    if words[4] == clock:
                        clock_code = words[3]
                elif words[0] == "$timescale":
                    unit = timescale_ps(words)
                elif words[0] == "$enddefinitions":
                    in_header = False
                continue
            if words[0] == "$dumpoff":
                stopped = True
                break
            out.write(line)
            if line[0] == "#":
                time = int(line[1:])
                start = time if start is None else start
                continue
            if line[0] in "01xzXZ":
                value, code = line[0], line[1:].strip()
            elif line[0] in "bB" and len(words) == 2:
                value, code = words[0][1:], words[1]
            else:
                continue
            if code not in variables:
                continue
            value = widened(value.lower(), variables[code][1])
            old = values.get(code)
            toggles[code] += bit_toggles(old, value)
            if code == clock_code and old == "0" and value == "1":
                rises.append(time)
            values[code] = value
    os.replace(cut + ".part", cut)

    if in_header or unit is None:
        raise DumpError(f"{raw} has no complete header")
    if not variables:
        raise DumpError(f"{raw} has no variable in scope {scope}")
    if not stopped:
        raise DumpError(f"{raw} has no $dumpoff, so the dump did not end with the window")
    if start is None:
        raise DumpError(f"{raw} has no value change")
    return {
        "ports": {name: (width, toggles[code]) for code, (name, width) in variables.items()},
        "start_ps": start * unit,
        "end_ps": time * unit,
        "rises_ps": [rise * unit for rise in rises],
    }


def check_level(level, dump, ports, clock, period_ns, window_ns):
    """Ports, clock and window of one level's dump; returns the clock's period in ps."""
    dumped = set(dump["ports"])
    missing = sorted(set(ports) - dumped)
    extra = sorted(dumped - set(ports))
    if missing or extra:
        raise DumpError(f"{level}: ports missing from the dump {missing}, names not ports {extra}")

    rises = dump["rises_ps"]
    if len(rises) < 2:
        raise DumpError(f"{level}: {clock} rises {len(rises)} times in the dump")
    period_ps = statistics.median(b - a for a, b in zip(rises, rises[1:]))
    if abs(period_ps - period_ns * 1000) > PERIOD_TOLERANCE * period_ns * 1000:
        raise DumpError(f"{level}: {clock} period {period_ps / 1000:.4f} ns, design's {period_ns} ns")
    expected = (dump["end_ps"] - dump["start_ps"]) / period_ps
    if len(rises) < (1 - PERIOD_TOLERANCE) * expected:
        raise DumpError(f"{level}: {clock} rises {len(rises)} times where {expected:.0f} periods pass")

    for edge, figure_ns, dumped_ps in (("start", window_ns[0], dump["start_ps"]), ("end", window_ns[1], dump["end_ps"])):
        if abs(dumped_ps - figure_ns * 1000) > 1000:
            raise DumpError(f"{level}: dump {edge}s at {dumped_ps / 1000:.3f} ns, the bench's window at {figure_ns} ns")
    return period_ps


def write_toggles(path, dump, ports):
    with open(path, "w") as out:
        out.write("port\tdirection\tbits\ttoggles\n")
        for name in ports:
            width, count = dump["ports"][name]
            out.write(f"{name}\t{ports[name]}\t{width}\t{count}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "RTL", "SCOPE"),
                        help="a level, the RTL file of its module and the scope of its ports in the dump")
    parser.add_argument("--run", required=True, help="folder with each level's NAME.vcd and NAME.log")
    parser.add_argument("--out", required=True, help="folder for the cut dumps, toggle tables and window.txt")
    parser.add_argument("--design", default="design.json", help="the first clock's port and period")
    arguments = parser.parse_args()

    results = {}
    written = []
    try:
        with open(arguments.design) as text:
            clock = json.load(text)["clocks"][0]
        for level, rtl, scope in arguments.level:
            ports = module_ports(rtl, level)
            window_ns = bench_window(os.path.join(arguments.run, f"{level}.log"))
            raw = os.path.join(arguments.run, f"{level}.vcd")
            if not os.path.isfile(raw):
                raise DumpError(f"{level}: the run wrote no dump {raw}")
            cut = os.path.join(arguments.out, f"{level}.vcd")
            written += [cut + ".part", cut]
            dump = cut_dump(raw, cut, scope, clock["port"])
            period_ps = check_level(level, dump, ports, clock["port"], clock["period_ns"], window_ns)
            written.append(os.path.join(arguments.out, f"{level}.toggles.tsv"))
            write_toggles(written[-1], dump, ports)
            results[level] = (dump, ports, window_ns, period_ps, scope)

        # One window for every level
        spans = {(dump["start_ps"], dump["end_ps"]) for dump, *_ in results.values()}
        if len(spans) != 1:
            raise DumpError(f"the levels' dumps cover different spans {sorted(spans)}")
    except (DumpError, OSError, KeyError, IndexError, ValueError) as error:
        # A dump that failed is not left for the flow to read
        for path in written:
            if os.path.exists(path):
                os.remove(path)
        print(f"FAIL workload dump: {error}")
        return 1

    first = next(iter(results.values()))
    dump, _, window_ns, period_ps, _ = first
    with open(os.path.join(arguments.out, "window.txt"), "w") as out:
        out.write(f"sustained_from_ns {window_ns[0]}\n")
        out.write(f"sustained_to_ns {window_ns[1]}\n")
        out.write(f"dump_from_ps {dump['start_ps']}\n")
        out.write(f"dump_to_ps {dump['end_ps']}\n")
        out.write(f"{clock['port']}_period_ps {period_ps:g}\n")
        out.write(f"{clock['port']}_rising_edges {len(dump['rises_ps'])}\n")

    for level, (dump, ports, _, period_ps, scope) in results.items():
        bits = sum(width for width, _ in dump["ports"].values())
        total = sum(count for _, count in dump["ports"].values())
        still = [name for name in ports if dump["ports"][name][1] == 0]
        print(f"PASS workload dump {level}: {len(ports)} ports ({bits} bits) of {scope}, "
              f"{dump['start_ps'] / 1000:.3f} to {dump['end_ps'] / 1000:.3f} ns, {clock['port']} "
              f"{len(dump['rises_ps'])} rising edges at {period_ps / 1000:.3f} ns, {total} bit toggles; "
              f"{len(still)} ports never move ({', '.join(still) or 'none'})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
