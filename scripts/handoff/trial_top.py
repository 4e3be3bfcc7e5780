#!/usr/bin/env python3
"""Trial top of a hand-off level: its pins compared across the views, and a wrapper that the router and timer read."""

import argparse
import os
import re
import sys


def bits(name, high, low):
    if high is None:
        return [name]
    step = 1 if int(high) >= int(low) else -1
    return [f"{name}[{index}]" for index in range(int(low), int(high) + step, step)]


def lef_pins(path, level):
    """Signal pins of the level's macro, with their directions."""
    text = open(path).read()
    macro = re.search(rf"^MACRO {re.escape(level)}\s*$(.*?)^END {re.escape(level)}\s*$", text, re.M | re.S)
    if not macro:
        raise ValueError(f"no MACRO {level} in {path}")
    pins = {}
    for pin in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", macro.group(1), re.M | re.S):
        use = re.search(r"\bUSE (\w+)", pin.group(2))
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        direction = re.search(r"\bDIRECTION (\w+)", pin.group(2))
        if not re.search(r"^\s*PORT\b", pin.group(2), re.M):
            raise ValueError(f"pin {pin.group(1)} of {path} has no shape")
        pins[pin.group(1)] = direction.group(1).lower() if direction else "none"
    return pins


def liberty_pins(path, level):
    """Pins of the level's cell: direction, whether a clock, and the clocks of their arcs."""
    text = open(path).read()
    if not re.search(rf"\bcell\s*\(\s*\"?{re.escape(level)}\"?\s*\)", text):
        raise ValueError(f"no cell {level} in {path}")
    starts = [(match.group(1), match.start()) for match in re.finditer(r"\n\s*pin\s*\(\s*\"?([^\"\)]+)\"?\s*\)\s*\{", text)]
    pins = {}
    for index, (name, start) in enumerate(starts):
        end = starts[index + 1][1] if index + 1 < len(starts) else len(text)
        body = text[start:end]
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        pins[name] = {
            "direction": direction.group(1) if direction else "none",
            "clock": bool(re.search(r"\bclock\s*:\s*true", body)),
            "related": sorted(set(re.findall(r"related_pin\s*:\s*\"?([^\";]+)\"?", body))),
        }
    return pins


def netlist_ports(path, level):
    """Ports of the level's module, bit by bit, and the text of its body."""
    text = open(path).read()
    module = re.search(rf"^module {re.escape(level)}\b(.*?)^endmodule", text, re.M | re.S)
    if not module:
        raise ValueError(f"no module {level} in {path}")
    body = module.group(1)
    ports = {}
    for declaration in re.finditer(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", body, re.M):
        for name in declaration.group(4).split(","):
            for bit in bits(name.strip(), declaration.group(2), declaration.group(3)):
                ports[bit] = declaration.group(1)
    return ports, body


def held_by_views(path):
    """Ports that the views' constraints hold at a constant, so that their model has no arc."""
    if not path or not os.path.isfile(path):
        return set()
    text = open(path).read()
    return set(re.findall(r"set_case_analysis\s+\S+\s+\[get_ports\s+\{?([^\]\}\s]+)\}?\]", text))


def netlist_uses(body):
    """Port bits that the body reads or drives, and the outputs that a tie cell drives."""
    statements = re.sub(r"^\s*(input|output|inout|wire)\b[^;]*;", "", body.split(";", 1)[1], flags=re.M)
    used = set()
    for base, index in re.findall(r"(?<![\w$\\])([A-Za-z_][\w$]*)(?:\s*\[(\d+)\])?", statements):
        used.add(f"{base}[{index}]" if index else base)
    tied = {}
    for cell in re.finditer(r"^ *(TIE(?:HI|LO)\w*) +\S+ *\( *\.\w+\( *([^()\s]+) *\) *\);", statements, re.M):
        tied[cell.group(2)] = cell.group(1)
    for target in re.findall(r"^\s*assign\s+(\S+)\s*=\s*1'b[01]\s*;", statements, re.M):
        tied[target] = "a constant assignment"
    return used, tied


def reason_without_arc(pin, direction, uses, held):
    """Why a pin may have no timing arc, or None."""
    used, tied = uses
    base = pin.split("[")[0]
    if base in held or pin in held:
        return "held constant by the constraints of the views"
    if direction == "output":
        return f"tied by {tied[pin]}" if pin in tied else None
    if pin not in used and base not in used:
        return "drives nothing in the netlist"
    return None


def wrapper(level, pins, name):
    """A module that brings every signal pin of the block out to a port of the same name."""
    groups = {}
    for pin, direction in pins.items():
        match = re.match(r"^(.*)\[(\d+)\]$", pin)
        base, index = (match.group(1), int(match.group(2))) if match else (pin, None)
        groups.setdefault(base, [direction, []])[1].append(index)
    lines = [f"module {name} ({', '.join(sorted(groups))});"]
    for base in sorted(groups):
        direction, indices = groups[base]
        width = f"[{max(indices)}:{min(indices)}] " if indices[0] is not None else ""
        lines.append(f"  {direction} {width}{base};")
    connections = ",\n".join(f"    .{base}({base})" for base in sorted(groups))
    lines += [f"  {level} u_block (\n{connections}\n  );", "endmodule", ""]
    return "\n".join(lines)


def constraints(pins, liberty, period):
    """A clock on every clock pin and a zero delay on every other port against the clocks of its arcs."""
    lines = []
    clocks = sorted(pin for pin in pins if liberty[pin]["clock"])
    for clock in clocks:
        lines.append(f"create_clock -name {clock} -period {period} [get_ports {{{clock}}}]")
    if len(clocks) > 1:
        lines.append("set_clock_groups -asynchronous " + " ".join(f"-group {clock}" for clock in clocks))
    for pin, direction in sorted(pins.items()):
        related = [clock for clock in liberty[pin]["related"] if clock in clocks]
        if liberty[pin]["clock"] or not related:
            continue
        command = "set_input_delay" if direction == "input" else "set_output_delay"
        for number, clock in enumerate(related):
            add = " -add_delay" if number else ""
            lines.append(f"{command} 0 -clock {clock}{add} [get_ports {{{pin}}}]")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--views-sdc", help="constraints that the timing views were written from")
    parser.add_argument("--period", type=float, default=1111.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    level = args.level

    def line(file, reader, check, verdict):
        print(f"readback: {level} | {os.path.basename(file)} | {reader} | {check} | {verdict}")

    views = [args.lef, *args.liberty, args.netlist]
    missing = [path for path in views if not os.path.isfile(path)]
    for path in missing:
        line(path, "pin comparison", "file missing", "FAIL")
    if missing:
        return 1

    try:
        lef = lef_pins(args.lef, level)
        libraries = {path: liberty_pins(path, level) for path in args.liberty}
        ports, body = netlist_ports(args.netlist, level)
    except (ValueError, AttributeError) as fault:
        line(args.lef, "pin comparison", f"unreadable: {fault}", "FAIL")
        return 1

    # Pin lists against the abstract
    failed = False
    signal_ports = {port: direction for port, direction in ports.items() if port not in ("VDD", "VSS")}
    for path, pins in [(args.netlist, signal_ports), *libraries.items()]:
        names = {pin: value if isinstance(value, str) else value["direction"] for pin, value in pins.items()}
        only_here = sorted(set(names) - set(lef))
        only_lef = sorted(set(lef) - set(names))
        turned = sorted(pin for pin in set(names) & set(lef) if names[pin] != lef[pin])
        if only_here or only_lef or turned:
            failed = True
            detail = []
            if only_lef:
                detail.append(f"{len(only_lef)} LEF pins missing, such as {' '.join(only_lef[:3])}")
            if only_here:
                detail.append(f"{len(only_here)} pins not in the LEF, such as {' '.join(only_here[:3])}")
            if turned:
                detail.append(f"{len(turned)} pins of another direction, such as {' '.join(turned[:3])}")
            line(path, "pin comparison", ", ".join(detail), "FAIL")
        else:
            line(path, "pin comparison", f"{len(names)} signal pins, the same names and directions as the LEF", "PASS")
    if failed:
        line(args.lef, "pin comparison", "the other views have pins that it lacks, or lack some of its own", "FAIL")
        return 1

    # Pin roles
    # A data pin needs a timing arc. A pin that the views' constraints hold,
    # a tied output or an input that drives nothing may have none.
    liberty = libraries[args.liberty[0]]
    held = held_by_views(args.views_sdc)
    uses = netlist_uses(body)
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, f"{level}_pins.tsv"), "w") as table:
        for pin in sorted(lef):
            if liberty[pin]["clock"]:
                role, reason = "clock", ""
            else:
                reason = reason_without_arc(pin, lef[pin], uses, held)
                role = "excused" if reason else "data"
            table.write(f"{pin}\t{lef[pin]}\t{role}\t{reason or ''}\n")

    with open(os.path.join(args.out, f"{level}_trial.v"), "w") as out:
        out.write(wrapper(level, lef, f"{level}_trial"))
    with open(os.path.join(args.out, f"{level}_trial.sdc"), "w") as out:
        out.write(constraints(lef, liberty, args.period))
    line(args.lef, "pin comparison", f"{len(lef)} signal pins, each with a shape", "PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
