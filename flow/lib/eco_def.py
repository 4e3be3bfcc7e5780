#!/usr/bin/env python3
"""DEF steps of the metal-only patch: the router's scratch design and the splice.

hold: every routed net that the patch leaves alone becomes a special net with
its wires as fixed shapes, so that the router takes them as obstacles and
routes only the patch's nets, on the layers it is given. A net that keeps its
wiring and only gains pins (branch) is routed in the scratch design from its
new pins to a pin placed on its own old wire.

splice: the patch's wiring goes back into the patched DEF, in place of the
rerouted nets' wiring and beside the branched nets' old wiring. Every other
line of the patched DEF stays as it was.
"""

import argparse
import re
import sys

# Space left between a branch's pin and the rest of its net's old wiring in
# the scratch design, above every layer's minimum spacing (nm)
BRANCH_GAP = 60

WIDTHS = {"M1": 18, "M2": 18, "M3": 18, "M4": 24, "M5": 24, "M6": 32, "M7": 32, "M8": 40, "M9": 40}


def unescape(name):
    return name.replace("\\", "")


def read_sections(path):
    """Lines of the DEF, with the span of each net entry of NETS."""
    with open(path) as file:
        lines = file.readlines()
    entries = {}
    start = end = None
    for index, line in enumerate(lines):
        if line.startswith("NETS "):
            start = index
        elif line.startswith("END NETS"):
            end = index
            break
    if start is None or end is None:
        sys.exit(f"eco_def: {path} has no NETS section")
    current = None
    for index in range(start + 1, end):
        match = re.match(r"\s*-\s+(\S+)", lines[index])
        if match:
            current = unescape(match.group(1))
            entries[current] = [index, index + 1]
        elif current:
            entries[current][1] = index + 1
    return lines, start, end, entries


def split_entry(text):
    """Connections, routing and the rest of one NETS entry."""
    match = re.search(r"\+ ROUTED\b", text)
    if not match:
        body = text.rstrip().rstrip(";")
        return body, "", " ;\n"
    head = text[:match.start()]
    rest = text[match.start():]
    tail_match = re.search(r"\+ (?!ROUTED)\w+", rest)
    routing = rest[:tail_match.start()] if tail_match else rest.rstrip().rstrip(";")
    tail = rest[tail_match.start():] if tail_match else " ;\n"
    return head, routing, tail


def shapes(routing):
    """Wire rectangles (layer, x1, y1, x2, y2) and vias (name, x, y) of a
    regular routing statement."""
    rects = []
    vias = []
    for path in re.split(r"\+ ROUTED|\bNEW\b", routing):
        tokens = re.findall(r"\(|\)|[^\s()]+", path)
        if not tokens:
            continue
        layer = tokens[0]
        position = 1
        last = None
        while position < len(tokens):
            token = tokens[position]
            if token == "(":
                close = tokens.index(")", position)
                values = tokens[position + 1:close]
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else None
                if last is not None and layer in WIDTHS:
                    half = WIDTHS[layer] // 2
                    ends = half if extension is None else extension
                    x1, x2 = sorted((last[0], x))
                    y1, y2 = sorted((last[1], y))
                    if x1 == x2:
                        rects.append((layer, x1 - half, y1 - ends, x2 + half, y2 + ends))
                    else:
                        rects.append((layer, x1 - ends, y1 - half, x2 + ends, y2 + half))
                last = (x, y)
                position = close + 1
            elif token == "RECT":
                close = tokens.index(")", position)
                dx1, dy1, dx2, dy2 = map(int, tokens[position + 2:close])
                rects.append((layer, last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2))
                position = close + 1
            elif token in ("TAPER", "VIRTUAL"):
                position += 1
            elif token in ("TAPERRULE", "STYLE", "MASK"):
                position += 2
            else:
                vias.append((token, last[0], last[1]))
                match = re.match(r"VIA(\d)(\d)", token)
                if match:
                    low, high = f"M{match.group(1)}", f"M{match.group(2)}"
                    layer = high if layer == low else low
                position += 1
    return rects, vias


def via_layers(name):
    match = re.match(r"VIA(\d)(\d)", name)
    return (f"M{match.group(1)}", f"M{match.group(2)}") if match else ()


def subtract(rect, box):
    """Pieces of a rectangle outside a box."""
    layer, x1, y1, x2, y2 = rect
    bx1, by1, bx2, by2 = box
    if bx1 >= x2 or bx2 <= x1 or by1 >= y2 or by2 <= y1:
        return [rect]
    pieces = []
    if bx1 > x1:
        pieces.append((layer, x1, y1, bx1, y2))
    if bx2 < x2:
        pieces.append((layer, bx2, y1, x2, y2))
    if by1 > y1:
        pieces.append((layer, max(x1, bx1), y1, min(x2, bx2), by1))
    if by2 < y2:
        pieces.append((layer, max(x1, bx1), by2, min(x2, bx2), y2))
    return pieces


def special_wiring(rects, vias):
    lines = []
    for layer, x1, y1, x2, y2 in rects:
        lines.append(f"      + RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )\n")
    for name, x, y in vias:
        match = re.match(r"VIA(\d)", name)
        layer = f"M{match.group(1)}" if match else "M1"
        lines.append(f"      + ROUTED {layer} 0 ( {x} {y} ) {name}\n")
    return lines


def components(lines):
    places = {}
    inside = False
    for line in lines:
        if line.startswith("COMPONENTS "):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if inside:
            match = re.match(r"\s*-\s+(\S+)\s+\S+.*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if match:
                places[unescape(match.group(1))] = (int(match.group(2)), int(match.group(3)))
    return places


def read_nets_file(path):
    reroute = set()
    branch = {}
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "reroute":
                reroute.add(words[1])
            elif words[0] == "branch":
                branch[words[1]] = words[2:]
            else:
                sys.exit(f"eco_def: unknown line in {path}: {line.strip()}")
    return reroute, branch


def hold(arguments):
    lines, start, end, entries = read_sections(arguments.patched)
    reroute, branch = read_nets_file(arguments.nets)
    missing = (reroute | set(branch)) - set(entries)
    if missing:
        sys.exit(f"eco_def: nets {sorted(missing)} are not in {arguments.patched}")
    places = components(lines)
    allowed = set(arguments.layers.split(","))

    kept = []
    special = []
    pins = []
    for name, (first, last) in entries.items():
        text = "".join(lines[first:last])
        head, routing, tail = split_entry(text)
        if name in reroute:
            kept.append(head.rstrip() + tail)
            continue
        if name in branch:
            # The branch ends on a pin over a stretch of the net's own old
            # wire, where that wire passes nearest the new pins. The rest of
            # the old wiring stays in the scratch design as fixed shapes of a
            # net of its own, cut back from the pin by a gap, so that the
            # other patch nets keep clear of it.
            rects, vias = shapes(routing)
            usable = [rect for rect in rects if rect[0] in allowed]
            if not usable:
                sys.exit(f"eco_def: {name} has no wire on {sorted(allowed)} for a branch")
            targets = [places[pin.rsplit("/", 1)[0]] for pin in branch[name]]
            tx = sum(x for x, _ in targets) / len(targets)
            ty = sum(y for _, y in targets) / len(targets)

            def distance(rect):
                _, x1, y1, x2, y2 = rect
                return max(x1 - tx, 0, tx - x2) + max(y1 - ty, 0, ty - y2)

            layer, x1, y1, x2, y2 = min(usable, key=distance)
            half = WIDTHS[layer] // 2
            reach = 2 * WIDTHS[layer]
            if x2 - x1 >= y2 - y1:
                cx = int(min(max(tx, x1 + reach), x2 - reach)) if x2 - x1 > 2 * reach else (x1 + x2) // 2
                pin_box = (max(x1, cx - reach), y1, min(x2, cx + reach), y2)
                window = (pin_box[0] - BRANCH_GAP, y1 - BRANCH_GAP, pin_box[2] + BRANCH_GAP, y2 + BRANCH_GAP)
            else:
                cy = int(min(max(ty, y1 + reach), y2 - reach)) if y2 - y1 > 2 * reach else (y1 + y2) // 2
                pin_box = (x1, max(y1, cy - reach), x2, min(y2, cy + reach))
                window = (x1 - BRANCH_GAP, pin_box[1] - BRANCH_GAP, x2 + BRANCH_GAP, pin_box[3] + BRANCH_GAP)
            px = (pin_box[0] + pin_box[2]) // 2
            py = (pin_box[1] + pin_box[3]) // 2
            pin_name = f"patch_branch_{len(pins)}"
            pins.append(f"    - {pin_name} + NET {name} + DIRECTION INPUT + USE SIGNAL\n"
                        f"      + PORT\n        + LAYER {layer} ( {pin_box[0] - px} {pin_box[1] - py} ) "
                        f"( {pin_box[2] - px} {pin_box[3] - py} )\n"
                        f"        + FIXED ( {px} {py} ) N ;\n")
            held_rects = []
            for rect in rects:
                held_rects.extend(subtract(rect, window) if rect[0] == layer else [rect])
            held_vias = [via for via in vias if not (via_layers(via[0]) and layer in via_layers(via[0])
                                                     and window[0] <= via[1] <= window[2]
                                                     and window[1] <= via[2] <= window[3])]
            # The old pins go with the old wiring, or the router reads its
            # vias on them as shorts with pins of no net.
            new_pins = {tuple(unescape(pin).rsplit("/", 1)) for pin in branch[name]}
            old_pins = " ".join(f"( {inst} {pin} )" for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                                if inst != "PIN" and (unescape(inst), pin) not in new_pins)
            special.append(f"    - patch_held_{len(pins) - 1} {old_pins} + USE SIGNAL\n"
                           + "".join(special_wiring(held_rects, held_vias)) + " ;\n")
            connections = " ".join(f"( {unescape(pin).rsplit('/', 1)[0]} {pin.rsplit('/', 1)[1]} )"
                                   for pin in branch[name])
            kept.append(f"    - {name} ( PIN {pin_name} ) {connections}{tail}")
            continue
        if not routing:
            # An unrouted net the patch leaves alone (a spare's own output)
            # is not the router's to route here.
            continue
        rects, vias = shapes(routing)
        connections = re.sub(r"\+ NONDEFAULTRULE \S+", "", head).rstrip()
        special.append(connections + "\n" + "".join(special_wiring(rects, vias)) + tail)

    out = []
    section = None
    for index, line in enumerate(lines):
        if start <= index <= end:
            if index == start:
                out.append(f"NETS {len(kept)} ;\n")
                out.extend(kept)
            elif index == end:
                out.append(line)
            continue
        if line.startswith("SPECIALNETS "):
            count = int(line.split()[1])
            out.append(f"SPECIALNETS {count + len(special)} ;\n")
            section = "special"
            continue
        if section == "special" and line.startswith("END SPECIALNETS"):
            out.extend(special)
            section = None
        if line.startswith("PINS "):
            out.append(f"PINS {int(line.split()[1]) + len(pins)} ;\n")
            out.extend(pins)
            continue
        out.append(line)
    with open(arguments.out, "w") as file:
        file.writelines(out)
    print(f"eco_def: {len(kept)} nets to route ({len(branch)} as branches), {len(special)} nets held")


def splice(arguments):
    lines, start, end, entries = read_sections(arguments.patched)
    routed_lines, _, _, routed_entries = read_sections(arguments.routed)
    reroute, branch = read_nets_file(arguments.nets)
    replace = {}
    report = []
    dropped = 0
    for name in sorted(reroute | set(branch)):
        if name not in routed_entries:
            sys.exit(f"eco_def: the router's design has no net {name}")
        first, last = routed_entries[name]
        routed_head, new_routing, _ = split_entry("".join(routed_lines[first:last]))
        if not new_routing.strip():
            # A tie net whose every spare is now in use keeps only its tie
            # cell, and a net of one pin has nothing to route.
            if len(re.findall(r"\(\s*\S+\s+\S+\s*\)", routed_head)) < 2:
                first, last = entries[name]
                head, _, tail = split_entry("".join(lines[first:last]))
                replace[first] = (last, head.rstrip() + " ;\n")
                report.append(f"{name} {'reroute' if name in reroute else 'branch'} 0.0 um one pin, no wiring")
                continue
            sys.exit(f"eco_def: the router left {name} without wiring")
        first, last = entries[name]
        head, old_routing, tail = split_entry("".join(lines[first:last]))
        if name in reroute:
            routing = new_routing.rstrip() + "\n"
        else:
            # A branch wire that lies wholly on the old wire adds nothing but
            # a loop, on which the extraction's ordering of the wires cut the
            # branch off its net, so it is left out.
            old_rects, _ = shapes(old_routing)
            kept_paths = []
            for path in re.split(r"\+ ROUTED|\bNEW\b", new_routing)[1:]:
                rects, vias = shapes("+ ROUTED" + path)
                if rects and not vias and "RECT" not in path and all(
                        any(old[0] == rect[0] and old[1] <= rect[1] and old[2] <= rect[2] and rect[3] <= old[3]
                            and rect[4] <= old[4] for old in old_rects) for rect in rects):
                    dropped += 1
                    continue
                kept_paths.append(path.strip())
            routing = old_routing.rstrip() + "\n" + "".join(f"      NEW {path}\n" for path in kept_paths)
        replace[first] = (last, head.rstrip() + "\n      " + routing.lstrip() + tail.lstrip().join(["      ", ""]))
        rects, vias = shapes(new_routing)
        length = sum(max(x2 - x1, y2 - y1) for _, x1, y1, x2, y2 in rects)
        layers = sorted({rect[0] for rect in rects} | {via[0] for via in vias})
        report.append(f"{name} {'reroute' if name in reroute else 'branch'} {length / 1000:.1f} um {' '.join(layers)}")
    out = []
    index = 0
    while index < len(lines):
        if index in replace:
            last, text = replace[index]
            out.append(text)
            index = last
            continue
        out.append(lines[index])
        index += 1
    with open(arguments.out, "w") as file:
        file.writelines(out)
    with open(arguments.report, "w") as file:
        file.write("net kind wire layers\n")
        file.write("\n".join(report) + "\n")
    print(f"eco_def: {len(replace)} nets spliced into {arguments.out}, {dropped} branch wires on old wires left out")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    hold_parser = commands.add_parser("hold")
    hold_parser.add_argument("patched")
    hold_parser.add_argument("nets")
    hold_parser.add_argument("--layers", required=True, help="layers the patch may route on, comma separated")
    hold_parser.add_argument("-o", "--out", required=True)
    splice_parser = commands.add_parser("splice")
    splice_parser.add_argument("patched")
    splice_parser.add_argument("routed")
    splice_parser.add_argument("nets")
    splice_parser.add_argument("-o", "--out", required=True)
    splice_parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    hold(arguments) if arguments.command == "hold" else splice(arguments)


if __name__ == "__main__":
    main()
