#!/usr/bin/env python3
"""Holds a placed DEF and the flow's settings to the floorplan and scan targets of its level."""

import argparse
import fnmatch
import glob
import math
import os
import re
import sys

STAGES = ("floorplan", "place", "scan", "route")
SCAN_FLOP = re.compile(r"^SDF")
LOCKUP_LATCH = re.compile(r"^DLL|^DHL")
REPEATER = re.compile(r"^(BUF|INV|HB|CKINV)")
FILL = re.compile(r"^(FILLER|DECAP)")
SPARE = re.compile(r"^spare_(\d+)_")
TIE = re.compile(r"^TIE(LO|HI)")
SPARE_KINDS = ("INV", "BUF", "NAND2", "NOR2", "NAND3", "NOR3", "AOI22", "OAI22")
SPARE_FLOP = re.compile(r"^SDFH")
SPARE_RESET_FLOP = re.compile(r"^DFFASRHQN")
REGISTER = re.compile(r"^(SDF|DFF)")


class InputError(Exception):
    pass


# LEF
def read_lef(path, macros):
    if not os.path.isfile(path):
        raise InputError(f"missing LEF {path}")
    macro = pin = layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key in ("MACRO", "SITE") and len(words) == 2:
                macro = {"name": words[1], "class": key, "size": (0.0, 0.0), "pins": {}}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif key == "CLASS" and pin is None and macro["class"] != "SITE":
                macro["class"] = words[1]
            elif key == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin = {"direction": "INPUT", "use": "SIGNAL", "rects": []}
                macro["pins"][words[1]] = pin
            elif key == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif key == "USE" and pin is not None:
                pin["use"] = words[1]
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT" and isinstance(pin, dict):
                x1, y1, x2, y2 = (float(v) for v in words[1:5])
                pin["rects"].append((layer, x1, y1, x2, y2))
            elif key == "OBS":
                pin = "obs"
            elif key == "END" and len(words) > 1:
                if pin not in (None, "obs") and words[1] in macro["pins"]:
                    pin = None
                elif words[1] == macro["name"]:
                    macro = pin = None


# DEF
def read_def(path):
    if not os.path.isfile(path):
        raise InputError(f"missing DEF {path}")
    with open(path) as handle:
        text = handle.read()
    design = {"name": None, "dbu": 1000.0, "die": None, "components": {}, "pins": {}, "nets": {},
              "rows": [], "special_layers": {}, "signal_wire_layers": set()}
    match = re.search(r"^DESIGN\s+(\S+)\s*;", text, re.M)
    if not match:
        raise InputError(f"{path} has no DESIGN statement")
    design["name"] = match.group(1)
    match = re.search(r"^UNITS DISTANCE MICRONS\s+(\d+)", text, re.M)
    if match:
        design["dbu"] = float(match.group(1))
    dbu = design["dbu"]
    match = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not match:
        raise InputError(f"{path} has no rectangular DIEAREA")
    design["die"] = tuple(int(v) / dbu for v in match.groups())

    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        design["rows"].append((match.group(1), int(match.group(2)) / dbu, int(match.group(3)) / dbu,
                               int(match.group(4)), int(match.group(5)), int(match.group(6)) / dbu))

    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        component = {"master": words[2], "status": None, "x": None, "y": None, "orient": "N"}
        placed = re.search(r"\+\s+(PLACED|FIXED|COVER|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        if placed:
            component.update(status=placed.group(1), x=int(placed.group(2)) / dbu,
                             y=int(placed.group(3)) / dbu, orient=placed.group(4))
        design["components"][unescape(words[1])] = component

    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        pin = {"net": None, "use": "SIGNAL", "direction": "INPUT", "layer": None, "rect": None, "location": None,
               "orient": "N"}
        match = re.search(r"\+\s+NET\s+(\S+)", entry)
        if match:
            pin["net"] = unescape(match.group(1))
        match = re.search(r"\+\s+DIRECTION\s+(\S+)", entry)
        if match:
            pin["direction"] = match.group(1)
        match = re.search(r"\+\s+USE\s+(\S+)", entry)
        if match:
            pin["use"] = match.group(1)
        match = re.search(r"\+\s+LAYER\s+(\S+)(?:\s+MASK\s+\d+)?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                          entry)
        if match:
            pin["layer"] = match.group(1)
            pin["rect"] = tuple(int(v) / dbu for v in match.groups()[1:])
        match = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        if match:
            pin["location"] = (int(match.group(2)) / dbu, int(match.group(3)) / dbu)
            pin["orient"] = match.group(4)
        design["pins"][unescape(words[1])] = pin

    section = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        layers = set(re.findall(r"(?:ROUTED|NEW|FIXED|COVER|SHIELD\s+\S+)\s+(M\d+|Pad)\b", entry))
        design["special_layers"].setdefault(words[1], set()).update(layers)

    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S)
    for entry in (section.group(1).split(";") if section else []):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        connections = [(unescape(inst), unescape(pin))
                       for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])]
        design["nets"][unescape(words[1])] = connections
        design["signal_wire_layers"].update(re.findall(r"(?:ROUTED|NEW|FIXED|COVER)\s+(M\d+)\b", entry))
    return design


def unescape(name):
    return name.replace("\\", "")


# geometry
def transform(rect, orient, width, height):
    x1, y1, x2, y2 = rect
    corners = []
    for x, y in ((x1, y1), (x2, y2)):
        corners.append({
            "N": (x, y), "S": (width - x, height - y), "W": (height - y, x), "E": (y, width - x),
            "FN": (width - x, y), "FS": (x, height - y), "FW": (y, x), "FE": (height - y, width - x),
        }[orient])
    (a, b), (c, d) = corners
    return min(a, c), min(b, d), max(a, c), max(b, d)


def placed_box(component, lef):
    width, height = lef["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


def side_of(box, outline, tolerance=0.5):
    x1, y1, x2, y2 = box
    left, bottom, right, top = outline
    sides = []
    if x1 - left <= tolerance:
        sides.append("west")
    if right - x2 <= tolerance:
        sides.append("east")
    if y1 - bottom <= tolerance:
        sides.append("south")
    if top - y2 <= tolerance:
        sides.append("north")
    return sides


def macro_pin_side(component, lef):
    """Edge of the placed macro that its signal pins lie on, or None if they are spread."""
    width, height = lef["size"]
    box = placed_box(component, lef)
    outline = (0.0, 0.0, box[2] - box[0], box[3] - box[1])
    counts = {}
    for pin in lef["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for layer, *rect in pin["rects"]:
            for side in side_of(transform(rect, component["orient"], width, height), outline, 0.1):
                counts[side] = counts.get(side, 0) + 1
    if not counts:
        return None
    total = sum(1 for pin in lef["pins"].values() if pin["use"] not in ("POWER", "GROUND"))
    side, count = max(counts.items(), key=lambda item: item[1])
    return side if count >= total else None


def pin_box(pin):
    x, y = pin["location"]
    x1, y1, x2, y2 = pin["rect"]
    corners = {"N": (x1, y1, x2, y2), "S": (-x2, -y2, -x1, -y1), "W": (-y2, x1, -y1, x2),
               "E": (y1, -x2, y2, -x1), "FN": (-x2, y1, -x1, y2), "FS": (x1, -y2, x2, -y1),
               "FW": (y1, x1, y2, x2), "FE": (-y2, -x2, -y1, -x1)}[pin["orient"]]
    return corners[0] + x, corners[1] + y, corners[2] + x, corners[3] + y


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def layer_number(name):
    match = re.match(r"M(\d+)$", name or "")
    return int(match.group(1)) if match else None


# flow settings
def read_settings(folder):
    files = sorted(glob.glob(os.path.join(folder, "*.tcl")))
    if not files:
        raise InputError(f"no flow settings (*.tcl) in {folder}")
    text = "\n".join(open(path).read() for path in files)
    settings = {"signal_layers": None, "supply_layers": set(), "macro_halo": None, "first_stages": []}
    match = re.search(r"^\s*set\s+signal_layers\s+(M\d+)-(M\d+)", text, re.M) \
        or re.search(r"set_routing_layers\b[^\n]*-signal\s+(M\d+)-(M\d+)", text)
    if match:
        settings["signal_layers"] = (layer_number(match.group(1)), layer_number(match.group(2)))
    settings["supply_layers"] = {layer_number(layer) for layer in re.findall(r"add_pdn_stripe\b[^\n]*-layer\s+\{?(M\d+)", text)}
    match = re.search(r"^\s*set\s+(?:macro_)?halo\s+([\d.]+)", text, re.M)
    if match:
        settings["macro_halo"] = float(match.group(1))
    match = re.search(r"^\s*set\s+synchronizer_first_stages\s+\{([^}]*)\}", text, re.M)
    settings["first_stages"] = match.group(1).split() if match else []
    # the spare pitch, the level's own or the flow's shared setting
    shared = os.path.join(folder, os.pardir, "lib", "setup.tcl")
    if os.path.isfile(shared):
        text += "\n" + open(shared).read()
    match = re.search(r"^\s*set\s+spare_pitch\s+([\d.]+)", text, re.M)
    settings["spare_pitch"] = float(match.group(1)) if match else None
    match = re.search(r"^\s*set\s+spare_fine_columns\s+\{\s*(\d+)\s+(\d+)\s*\}", text, re.M)
    settings["spare_fine_columns"] = (int(match.group(1)), int(match.group(2))) if match else None
    match = re.search(r"^\s*set\s+spare_fine_pitch\s+([\d.]+)", text, re.M)
    settings["spare_fine_pitch"] = float(match.group(1)) if match else None
    for name in ("spare_clock_registers", "spare_reset_registers"):
        match = re.search(rf"^\s*set\s+{name}\s+(\S+)\s*$", text, re.M)
        settings[name] = match.group(1) if match and match.group(1) != "{}" else None
    if settings["spare_fine_columns"] and settings["spare_fine_pitch"] is None:
        raise InputError("the flow settings give spare_fine_columns but no spare_fine_pitch")
    return settings


# checks
class Report:
    def __init__(self):
        self.lines = []
        self.failed = 0

    def add(self, verdict, name, detail):
        self.lines.append(f"{verdict:8s} {name}: {detail}")
        if verdict in ("FAIL", "NOT RUN"):
            self.failed += 1


def std_cells(design, macros):
    for name, component in design["components"].items():
        lef = macros.get(component["master"])
        if lef and lef["class"] == "CORE" and component["x"] is not None:
            yield name, component, lef


def blocks(design, macros, master=None):
    found = []
    for name, component in design["components"].items():
        lef = macros.get(component["master"])
        if lef and lef["class"] == "BLOCK" and (master is None or component["master"] == master):
            found.append((name, component, lef))
    return found


def check_unplaced(design, macros, stage, report):
    """Macros are fixed from the floorplan on; standard cells are placed after it."""
    required = {name: component for name, component in design["components"].items()
                if stage != "floorplan" or macros[component["master"]]["class"] == "BLOCK"}
    unplaced = [name for name, component in required.items() if component["x"] is None]
    what = "macros" if stage == "floorplan" else "instances"
    if unplaced:
        report.add("FAIL", "placed", f"{len(unplaced)} {what} unplaced, e.g. {unplaced[:3]}")
    else:
        report.add("PASS", "placed", f"all {len(required)} {what} placed")


def check_keepouts(design, macros, settings, report, extra_zones=()):
    halo = settings["macro_halo"]
    if halo is None:
        report.add("FAIL", "keep-outs", "the flow settings name no macro halo")
        return
    zones = []
    for name, component, lef in blocks(design, macros):
        if component["x"] is None:
            continue
        x1, y1, x2, y2 = placed_box(component, lef)
        zones.append((name, (x1 - halo + 1e-3, y1 - halo + 1e-3, x2 + halo - 1e-3, y2 + halo - 1e-3)))
    zones.extend(extra_zones)
    intruders = []
    for name, component, lef in std_cells(design, macros):
        box = placed_box(component, lef)
        for zone_name, zone in zones:
            if overlaps(box, zone):
                intruders.append(f"{name} in {zone_name}")
                break
    if intruders:
        report.add("FAIL", "keep-outs", f"{len(intruders)} cells inside keep-outs, e.g. {intruders[:3]}")
    else:
        report.add("PASS", "keep-outs", f"no cell within {halo} um of a macro, {len(zones)} zones clear")


def check_layers(design, settings, report, signal_top, supply_layers):
    if settings["signal_layers"] is None:
        report.add("FAIL", "routing layers", "the flow settings name no signal layer range")
    else:
        low, high = settings["signal_layers"]
        verdict = "PASS" if low >= 1 and high == signal_top else "FAIL"
        report.add(verdict, "routing layers", f"signals M{low}-M{high} in the settings, M1-M{signal_top} allowed")
    pin_layers = {layer_number(pin["layer"]) for pin in design["pins"].values()
                  if pin["use"] not in ("POWER", "GROUND") and pin["layer"]}
    wire_layers = {layer_number(layer) for layer in design["signal_wire_layers"]}
    high_used = max((layer for layer in pin_layers | wire_layers if layer is not None), default=0)
    verdict = "PASS" if high_used <= signal_top else "FAIL"
    report.add(verdict, "signal metal", f"signal pins and wires reach M{high_used}, at most M{signal_top}")
    top_supply = max(supply_layers)
    drawn = {}
    for net, layers in design["special_layers"].items():
        drawn[net] = {layer_number(layer) for layer in layers if layer_number(layer)}
    missing = [f"{net} M{layer}" for net in ("VDD", "VSS") for layer in sorted(supply_layers)
               if layer not in drawn.get(net, set())]
    above = [f"{net} M{layer}" for net, layers in drawn.items() for layer in layers if layer > top_supply]
    unset = sorted(supply_layers - settings["supply_layers"])
    if missing or above or unset:
        report.add("FAIL", "supply metal",
                   f"missing {missing}, above M{top_supply} {above}, not in the grid settings {unset}")
    else:
        report.add("PASS", "supply metal", f"VDD and VSS drawn on M{sorted(supply_layers)}, nothing above M{top_supply}")


def check_top(design, macros, settings, stage, report):
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = width / height
    verdict = "PASS" if abs(aspect / 3.5 - 1) <= 0.01 else "FAIL"
    report.add(verdict, "die aspect", f"{width:.2f} x {height:.2f} um, {aspect:.3f}:1 against 3.5:1 (1%)")

    # partitions in a row along the north edge
    partitions = sorted(blocks(design, macros, "lse_partition"), key=lambda item: item[1]["x"] or 0)
    names = [name for name, _, _ in partitions]
    if len(partitions) != 4 or any(component["x"] is None for _, component, _ in partitions):
        report.add("FAIL", "partitions", f"four placed lse_partition instances needed, found {names}")
        partition_boxes = []
    else:
        partition_boxes = [placed_box(component, lef) for _, component, lef in partitions]
        order = [int(re.sub(r"\D", "", name) or -1) for name in names]
        problems = []
        if order != sorted(order):
            problems.append(f"not u_part0..3 from west to east: {names}")
        if any(component["orient"] != "N" for _, component, _ in partitions):
            problems.append("turned or mirrored")
        if max(box[3] for box in partition_boxes) - min(box[3] for box in partition_boxes) > 0.01:
            problems.append("north edges not level")
        if die[3] - partition_boxes[0][3] > 5.0:
            problems.append(f"{die[3] - partition_boxes[0][3]:.2f} um from the north edge")
        report.add("FAIL" if problems else "PASS", "partitions",
                   "; ".join(problems) or f"{names} west to east along the north edge")
        channels = [partition_boxes[i + 1][0] - partition_boxes[i][2] for i in range(3)]
        edges = [partition_boxes[0][0] - die[0], die[2] - partition_boxes[3][2]]
        verdict = "PASS" if all(0 < channel <= 12.0 for channel in channels) and all(edge <= 6.0 for edge in edges) else "FAIL"
        report.add(verdict, "channels", "between partitions " + ", ".join(f"{c:.2f}" for c in channels)
                   + " um (at most 12), to the edges " + ", ".join(f"{e:.2f}" for e in edges) + " um (5)")

    # reorder window upright on the south edge, pins facing each other in pairs
    reorder = sorted(blocks(design, macros, "fakeregfile_128x64"), key=lambda item: item[1]["x"] or 0)
    problems = []
    for name, component, lef in reorder:
        box = placed_box(component, lef)
        if component["orient"] not in ("N", "FN"):
            problems.append(f"{name} turned ({component['orient']})")
        if box[1] - die[1] > 6.0:
            problems.append(f"{name} {box[1] - die[1]:.2f} um above the south edge")
    if len(reorder) != 4:
        problems.append(f"four reorder macros needed, found {len(reorder)}")
    sides = [macro_pin_side(component, lef) for _, component, lef in reorder]
    for index in range(0, len(reorder) - 1, 2):
        if sides[index:index + 2] != ["east", "west"]:
            pair = f"{reorder[index][0]} and {reorder[index + 1][0]}"
            problems.append(f"{pair} pins face {sides[index]} and {sides[index + 1]}, not each other")
    report.add("FAIL" if problems else "PASS", "reorder macros",
               "; ".join(problems) or "four upright on the south edge, pins facing each other in pairs")

    # no standard cells in the partitions and the channels between them, but
    # the pass-through ports' buffers may stand in the west and east gaps
    zones = []
    if partition_boxes:
        band_bottom = min(box[1] for box in partition_boxes)
        band_west = min(box[0] for box in partition_boxes)
        band_east = max(box[2] for box in partition_boxes)
        zones.append(("partition band", (band_west, band_bottom, band_east, die[3])))
    check_keepouts(design, macros, settings, report, zones)

    # ports by interface
    rules = [
        (r"^tm_in_", "west", None), (r"^tm_out_", "east", None),
        (r"^(key_|res_)", "south", (0.0, 0.30)),
        (r"^(mreq_|mrsp_)", "south", (0.70, 1.0)),
        (r"^(cfg_|tck$|tms$|tdi$|tdo$|trst_n$|test_mode$|scan_|clk$|rst_n$)", "south", (0.30, 0.70)),
    ]
    check_pins(design, rules, report)
    if partitions:
        check_pass_through_levels(design, partitions, report)
    check_layers(design, settings, report, 7, {8, 9})
    check_spares(design, macros, settings, stage, report)
    check_chains(design, macros, settings, stage, report, own_chains=range(48, 64),
                 partition_chains={name: 12 * index for index, name in
                                   enumerate(sorted(names, key=lambda n: int(re.sub(r"\D", "", n) or 0)))})


def check_partition(design, macros, settings, stage, report):
    # utilization of rows and macros over the core
    macro_list = blocks(design, macros)
    boxes = [placed_box(component, lef) for _, component, lef in macro_list if component["x"] is not None]
    for site, x, y, count_x, count_y, step in design["rows"]:
        row_height = macros[site]["size"][1]
        boxes.append((x, y, x + count_x * step, y + count_y * row_height))
    if not design["rows"]:
        report.add("FAIL", "utilization", "the DEF has no rows, so the core is unknown")
    else:
        core = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        cell_area = sum(macros[component["master"]]["size"][0] * macros[component["master"]]["size"][1]
                        for component in design["components"].values()
                        if macros[component["master"]]["class"] == "CORE" and not FILL.match(component["master"]))
        macro_area = sum(lef["size"][0] * lef["size"][1] for _, _, lef in macro_list)
        utilization = 100.0 * (cell_area + macro_area) / core_area
        # Taps, repair and the clock tree add up to ten points after the floorplan.
        band = (53.0, 55.0) if stage == "floorplan" else (53.0, 64.0)
        verdict = "PASS" if band[0] <= utilization <= band[1] else "FAIL"
        report.add(verdict, "utilization", f"{utilization:.1f}% (cells {cell_area:.0f} + macros {macro_area:.0f} um2 "
                   f"over {core_area:.0f} um2), {band[0]:.0f} to {band[1]:.0f}% at stage {stage or 'final'}")

    # macros in one row along the north edge, mirrored in pairs
    placed = sorted(((name, component, lef) for name, component, lef in macro_list if component["x"] is not None),
                    key=lambda item: item[1]["x"])
    die = design["die"]
    problems = []
    tops = [placed_box(component, lef)[3] for _, component, lef in placed]
    if not placed:
        problems.append("no placed macro")
    elif max(tops) - min(tops) > 0.5 or die[3] - max(tops) > 5.0:
        problems.append("not one row along the north edge")
    sides = [macro_pin_side(component, lef) for _, component, lef in placed]
    unpaired, index = [], 0
    while index < len(placed):
        if index + 1 < len(placed) and sides[index] == "east" and sides[index + 1] == "west":
            index += 2
        else:
            unpaired.append(f"{placed[index][0]} ({sides[index]})")
            index += 1
    if len(unpaired) > 1:
        problems.append(f"{len(unpaired)} macros without a facing partner: {unpaired}")
    report.add("FAIL" if problems else "PASS", "macro orientation",
               "; ".join(problems) or f"{len(placed)} macros along the north edge, pins facing in pairs")

    check_keepouts(design, macros, settings, report)
    rules = [(r"^tm_in_", "west", None), (r"^tm_out_", "east", None), (r".", "south", None)]
    check_pins(design, rules, report)
    check_layers(design, settings, report, 6, {6})
    check_spares(design, macros, settings, stage, report)
    check_chains(design, macros, settings, stage, report, own_chains=range(0, 12), partition_chains={})


def grid_tiles(box, pitch, grid, skipped=()):
    """Tiles of about pitch um over a box, (x1, y1, x2, y2, grid, column), as the flow lays them."""
    x1, y1, x2, y2 = box
    columns = max(1, round((x2 - x1) / pitch))
    rows = max(1, round((y2 - y1) / pitch))
    width, height = (x2 - x1) / columns, (y2 - y1) / rows
    return [(x1 + column * width, y1 + row * height, x1 + (column + 1) * width, y1 + (row + 1) * height, grid, column)
            for row in range(rows) for column in range(columns) if column not in skipped]


def spare_tiles(design, macros, settings):
    """Tiles over the rows' extent that rows cover by half or more: the coarse grid, and the fine grid over
    the coarse columns that the settings name."""
    rows = []
    for site, x, y, count_x, count_y, step in design["rows"]:
        rows.append((x, y, x + count_x * step, y + count_y * macros[site]["size"][1]))
    if not rows:
        return []
    box = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    pitch = settings["spare_pitch"]
    fine = settings["spare_fine_columns"]
    skipped = range(fine[0], fine[1] + 1) if fine else ()
    tiles = grid_tiles(box, pitch, "coarse", skipped)
    if fine:
        width = (box[2] - box[0]) / max(1, round((box[2] - box[0]) / pitch))
        tiles += grid_tiles((box[0] + fine[0] * width, box[1], box[0] + (fine[1] + 1) * width, box[3]),
                            settings["spare_fine_pitch"], "fine")
    covered_tiles = []
    for tile in tiles:
        covered = sum(max(0.0, min(tile[2], r[2]) - max(tile[0], r[0])) * max(0.0, min(tile[3], r[3]) - max(tile[1], r[1]))
                      for r in rows)
        if covered >= 0.5 * (tile[2] - tile[0]) * (tile[3] - tile[1]):
            covered_tiles.append(tile)
    return covered_tiles


def register_pins(design, macros, pattern, pin):
    """Instances of the function's registers whose names match the pattern and that have the pin."""
    return [name for name, component in design["components"].items()
            if REGISTER.match(component["master"]) and not SPARE.match(name)
            and fnmatch.fnmatchcase(name, pattern) and pin in macros[component["master"]]["pins"]]


def common(values):
    counts = {}
    for value in values:
        counts[value] = counts.get(value, 0) + 1
    return max(counts, key=counts.get) if counts else None


def centre(design, macros, names):
    boxes = [placed_box(design["components"][name], macros[design["components"][name]["master"]]) for name in names
             if design["components"][name]["x"] is not None]
    if not boxes:
        return None
    return (sum((b[0] + b[2]) / 2 for b in boxes) / len(boxes), sum((b[1] + b[3]) / 2 for b in boxes) / len(boxes))


def check_spares(design, macros, settings, stage, report):
    """One complete group of spare cells on each tile of rows, gates tied low, each group's flop on its tree."""
    if stage == "floorplan":
        report.add("NOT DUE", "spare cells", "spares are placed after global placement")
        return
    if settings["spare_pitch"] is None:
        report.add("FAIL", "spare cells", "the flow settings give no spare_pitch")
        return
    groups = {}
    for name, component in design["components"].items():
        match = SPARE.match(name)
        if match:
            groups.setdefault(int(match.group(1)), []).append((name, component))
    connections = {}
    nets_of = {}
    for net, pins in design["nets"].items():
        for pin in pins:
            connections[pin] = net
            nets_of.setdefault(pin, []).append(net)
    problems, contents = [], None
    centres, flops = {}, {}
    for index, members in sorted(groups.items()):
        masters = {name: component["master"] for name, component in members}
        ties = [name for name, master in masters.items() if master.startswith("TIELO")]
        highs = [name for name, master in masters.items() if master.startswith("TIEHI")]
        scan = [name for name, master in masters.items() if SPARE_FLOP.match(master)]
        reset = [name for name, master in masters.items() if SPARE_RESET_FLOP.match(master)]
        if len(ties) != 1:
            problems.append(f"group {index} has {len(ties)} low tie cells")
            continue
        if len(scan) + len(reset) != 1 or len(highs) != len(reset):
            problems.append(f"group {index} has {len(scan)} scan flops, {len(reset)} reset flops and {len(highs)} high ties")
            continue
        flops[index] = (scan + reset)[0]
        tie_net = connections.get((ties[0], "L"))
        high_net = connections.get((highs[0], "H")) if highs else None
        gates = sorted(master for name, master in masters.items() if name not in ties + highs + scan + reset)
        if contents is None:
            contents = gates
        elif gates != contents:
            problems.append(f"group {index} holds {gates}, not {contents}")
        for name, component in members:
            if component["x"] is None:
                problems.append(f"{name} is not placed")
                continue
            if name in ties + highs:
                continue
            for pin, data in macros[component["master"]]["pins"].items():
                if data["use"] not in ("SIGNAL", "CLOCK"):
                    continue
                net = connections.get((name, pin))
                if name in scan + reset:
                    wanted = {"D": tie_net, "SETN": high_net}.get(pin, "any")
                    if wanted is None or (wanted != "any" and net != wanted):
                        problems.append(f"{name}/{pin} is not tied {'high' if pin == 'SETN' else 'low'}")
                    elif data["direction"] == "INPUT" and net is None:
                        problems.append(f"{name}/{pin} is open")
                elif data["direction"] == "INPUT" and (tie_net is None or net != tie_net):
                    problems.append(f"{name}/{pin} is not tied")
                elif data["direction"] == "OUTPUT" and net is not None and len(design["nets"][net]) > 1:
                    problems.append(f"{name}/{pin} drives {len(design['nets'][net]) - 1} pins")
        placed = [placed_box(component, macros[component["master"]]) for _, component in members
                  if component["x"] is not None]
        if placed:
            centres[index] = (sum((b[0] + b[2]) / 2 for b in placed) / len(placed),
                              sum((b[1] + b[3]) / 2 for b in placed) / len(placed))
    missing = [kind for kind in SPARE_KINDS if not any(re.match(kind + r"x", master) for master in contents or [])]
    if groups and missing:
        problems.append(f"groups hold no {missing}")

    # one group on each tile, the group taken by the tile nearest it
    tiles = spare_tiles(design, macros, settings)
    if len(groups) != len(tiles):
        problems.append(f"{len(groups)} groups for {len(tiles)} tiles of rows")
    tile_of = {}
    for index, (x, y) in centres.items():
        tile_of[index] = min(range(len(tiles)), key=lambda t: max(tiles[t][0] - x, 0, x - tiles[t][2])
                             + max(tiles[t][1] - y, 0, y - tiles[t][3]), default=None)
    for number, tile in enumerate(tiles):
        held = [index for index, each in tile_of.items() if each == number]
        if len(held) != 1:
            problems.append(f"{len(held)} groups on the {tile[4]} tile at ({tile[0]:.1f}, {tile[1]:.1f}) um")

    # each flop on its tree: the reset flops in the two columns over the
    # reset registers, on their clock and reset, the flop of the group nearest
    # the clock registers on theirs, and the others on the scan flops' tree
    trees = {}

    def tree(name):
        if name not in trees:
            trees[name] = clock_tree(design, macros, nets_of, name)
        return trees[name]

    scan_tree = common(tree(name) for name, component in design["components"].items()
                       if SCAN_FLOP.match(component["master"]) and not SPARE.match(name))
    reset_groups, clock_group = set(), None
    if settings["spare_reset_registers"] and groups:
        registers = register_pins(design, macros, settings["spare_reset_registers"], "RESETN")
        middle = centre(design, macros, registers)
        grid = "fine" if settings["spare_fine_columns"] else "coarse"
        spans = {tile[5]: (tile[0], tile[2]) for tile in tiles if tile[4] == grid}
        pairs = [column for column in spans if column + 1 in spans]
        if middle is None or not pairs:
            problems.append(f"no registers of {settings['spare_reset_registers']} or no two columns of groups for them")
        else:
            first = min(pairs, key=lambda column: abs((spans[column][0] + spans[column + 1][1]) / 2 - middle[0]))
            reset_groups = {index for index, number in tile_of.items()
                            if tiles[number][4] == grid and tiles[number][5] in (first, first + 1)}
            reset_tree = common(tree(name) for name in registers)
            reset_net = common(clock_tree(design, macros, nets_of, name, "RESETN") for name in registers)
            for index in sorted(reset_groups):
                flop = flops.get(index)
                if flop is None or not SPARE_RESET_FLOP.match(design["components"][flop]["master"]):
                    problems.append(f"group {index} over {settings['spare_reset_registers']} has no reset flop")
                elif tree(flop) != reset_tree or clock_tree(design, macros, nets_of, flop, "RESETN") != reset_net:
                    problems.append(f"{flop} is not on the clock ({reset_tree}) and reset ({reset_net}) of "
                                    f"{settings['spare_reset_registers']}")
    if settings["spare_clock_registers"] and groups:
        registers = [name for name in register_pins(design, macros, settings["spare_clock_registers"], "CLK")
                     if SCAN_FLOP.match(design["components"][name]["master"])]
        middle = centre(design, macros, registers)
        others = [index for index in centres if index not in reset_groups]
        if middle is None or not others:
            problems.append(f"no registers of {settings['spare_clock_registers']} or no group for their clock")
        else:
            clock_group = min(others, key=lambda index: math.hypot(centres[index][0] - middle[0],
                                                                   centres[index][1] - middle[1]))
            clock_tree_wanted = common(tree(name) for name in registers)
            if flops.get(clock_group) is None or tree(flops[clock_group]) != clock_tree_wanted:
                problems.append(f"group {clock_group}, nearest {settings['spare_clock_registers']}, has no flop on "
                                f"the tree of {clock_tree_wanted}")
    for index, flop in sorted(flops.items()):
        is_reset = SPARE_RESET_FLOP.match(design["components"][flop]["master"])
        if is_reset and index not in reset_groups:
            problems.append(f"{flop} is a reset flop away from the groups over the reset registers")
        elif not is_reset and index != clock_group and tree(flop) != scan_tree:
            problems.append(f"{flop} is on the tree of {tree(flop)}, not of {scan_tree}")
    cells = sum(len(members) for members in groups.values())
    detail = (f"{cells} spares in {len(groups)} groups of {len(contents or [])} gates, a flop and ties, one on each of "
              f"{len(tiles)} tiles, gates tied, outputs free; {len(flops)} flops, {len(reset_groups)} with a reset")
    if clock_group is not None:
        detail += f", group {clock_group} on the tree of {tree(flops[clock_group])}"
    report.add("FAIL" if problems else "PASS", "spare cells", "; ".join(problems[:5]) or detail)


def check_pins(design, rules, report):
    die = design["die"]
    width = die[2] - die[0]
    wrong, unplaced, checked = [], [], 0
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        rule = next((rule for rule in rules if re.search(rule[0], name)), None)
        if rule is None:
            continue
        if pin["location"] is None or pin["rect"] is None:
            unplaced.append(name)
            continue
        checked += 1
        box = pin_box(pin)
        sides = side_of(box, die, 0.05)
        pattern, side, span = rule
        centre = ((box[0] + box[2]) / 2 - die[0]) / width
        if side not in sides:
            wrong.append(f"{name} on {'/'.join(sides) or 'no edge'}, not {side}")
        elif span and not span[0] <= centre <= span[1]:
            wrong.append(f"{name} at {centre:.2f} of the {side} edge, not {span[0]:.2f} to {span[1]:.2f}")
    if wrong or unplaced:
        report.add("FAIL", "pin sides", f"{len(wrong)} misplaced, {len(unplaced)} unplaced: {(wrong + unplaced)[:6]}")
    else:
        report.add("PASS", "pin sides", f"{checked} pins on their interface's edge")


def check_pass_through_levels(design, partitions, report):
    """tm_in and tm_out pins level with the nearest partition's own, so the bus crosses straight."""
    offsets, missing = [], []
    for prefix, (name, component, lef) in (("tm_in_", partitions[0]), ("tm_out_", partitions[-1])):
        for port, pin in design["pins"].items():
            if not port.startswith(prefix) or pin["location"] is None:
                continue
            macro_pin = lef["pins"].get(port)
            if macro_pin is None or not macro_pin["rects"]:
                missing.append(port)
                continue
            width, height = lef["size"]
            local = transform(macro_pin["rects"][0][1:], component["orient"], width, height)
            partition_y = component["y"] + (local[1] + local[3]) / 2
            box = pin_box(pin)
            offsets.append(abs((box[1] + box[3]) / 2 - partition_y))
    if missing or not offsets:
        report.add("FAIL", "pass-through levels", f"no partition pin for {missing[:4]}" if missing else "no tm pins")
    else:
        verdict = "PASS" if max(offsets) <= 0.1 else "FAIL"
        report.add(verdict, "pass-through levels",
                   f"{len(offsets)} tm pins within {max(offsets):.3f} um of the partitions' own (0.1)")


def clock_tree(design, macros, nets_of, instance, pin="CLK"):
    """The clock tree of a register: the first driver behind its clock pin that is not a buffer,
    inverter or clock gate, or the port. Given another pin, the same for the net on it."""
    seen = set()
    net = next(iter(nets_of.get((instance, pin), [])), None)
    while net is not None and net not in seen:
        seen.add(net)
        driver = None
        for inst, pin in design["nets"].get(net, []):
            if inst == "PIN":
                if pin in design["pins"] and design["pins"][pin]["direction"] != "OUTPUT":
                    driver = ("PIN", pin)
            else:
                master = design["components"].get(inst, {}).get("master", "")
                if macros.get(master, {"pins": {}})["pins"].get(pin, {}).get("direction") == "OUTPUT":
                    driver = (inst, pin)
            if driver:
                break
        if driver is None:
            return net
        if driver[0] == "PIN":
            return driver[1]
        master = design["components"][driver[0]]["master"]
        if REPEATER.match(master) or master.startswith("ICG"):
            net = next(iter(nets_of.get((driver[0], "CLK" if master.startswith("ICG") else "A"), [])), None)
        else:
            return f"{driver[0]}/{driver[1]}"
    return net


def check_chains(design, macros, settings, stage, report, own_chains, partition_chains):
    nets_of = {}
    for net, connections in design["nets"].items():
        for connection in connections:
            nets_of.setdefault(connection, []).append(net)
    pin_net = {name: pin["net"] for name, pin in design["pins"].items()}
    scan_flops = {name for name, component in design["components"].items() if SCAN_FLOP.match(component["master"])}

    def output_net(instance, pin):
        return next(iter(nets_of.get((instance, pin), [])), None)

    def successors(net, seen):
        """Chain inputs fed by this net, through repeaters."""
        found = []
        for instance, pin in design["nets"].get(net, []):
            if instance == "PIN":
                if pin.startswith("scan_out"):
                    found.append(("end", pin, None))
                continue
            master = design["components"].get(instance, {}).get("master", "")
            lef = macros.get(master, {"pins": {}})
            outputs = [name for name, data in lef["pins"].items() if data["direction"] == "OUTPUT"]
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append(("flop", instance, output_net(instance, outputs[0]) if outputs else None))
            elif LOCKUP_LATCH.match(master) and pin == "D":
                found.append(("latch", instance, output_net(instance, outputs[0]) if outputs else None))
            elif REPEATER.match(master) and outputs:
                next_net = output_net(instance, outputs[0])
                if next_net and next_net not in seen:
                    seen.add(next_net)
                    found.extend(successors(next_net, seen))
            elif instance in partition_chains and pin.startswith("scan_in["):
                bit = int(re.search(r"\[(\d+)\]", pin).group(1))
                found.append(("partition", f"{instance}/{pin}", output_net(instance, f"scan_out[{bit}]")))
        return found

    chains, problems, on_chains, sequences = {}, [], set(), {}
    for port in sorted(design["pins"]):
        match = re.match(r"scan_in\[(\d+)\]$", port)
        if not match or pin_net.get(port) is None:
            continue
        index, net, flops, passes, seen = int(match.group(1)), pin_net[port], 0, [], set()
        elements = []
        while net is not None:
            steps = successors(net, {net})
            if len(steps) != 1:
                if steps:
                    problems.append(f"chain {index} forks into {[step[1] for step in steps]}")
                net = None
                break
            kind, name, net = steps[0]
            if kind == "end":
                chains[index] = (flops, passes, name)
                sequences[index] = elements
                break
            if name in seen:
                problems.append(f"chain {index} loops at {name}")
                break
            seen.add(name)
            elements.append((kind, name))
            if kind == "flop":
                flops += 1
                on_chains.add(name)
            elif kind == "partition":
                passes.append(name)
    if not on_chains:
        if stage in ("floorplan", "place"):
            report.add("NOT DUE", "scan chains", f"no chain is stitched yet, which stage {stage} allows")
        else:
            report.add("NOT RUN", "scan chains", "no chain is stitched, so the counts and balance are unchecked")
        return

    own = {index: chains[index] for index in own_chains if index in chains}
    for index in own_chains:
        if index not in chains:
            problems.append(f"chain {index} does not reach a scan output")
        elif chains[index][2] != f"scan_out[{index}]":
            problems.append(f"chain {index} ends at {chains[index][2]}")
    for instance, base in partition_chains.items():
        for bit in range(12):
            chain = chains.get(base + bit)
            if chain is None or chain[1] != [f"{instance}/scan_in[{bit}]"] or chain[0] != 0:
                problems.append(f"chain {base + bit} does not run straight through {instance}")
    unstitched = sorted(scan_flops - on_chains)
    if unstitched:
        problems.append(f"{len(unstitched)} scan flops on no chain, e.g. {unstitched[:3]}")
    # a lockup latch wherever a chain passes between clock trees, and no synchronizer stage at its end
    trees = {}
    latches = 0
    for index in own:
        launch, latched = None, False
        for kind, name in sequences.get(index, []):
            if kind == "latch":
                latched = True
                latches += 1
            elif kind == "flop":
                tree = trees.setdefault(name, clock_tree(design, macros, nets_of, name))
                if launch is not None and tree != trees[launch] and not latched:
                    problems.append(f"chain {index} passes from the tree of {trees[launch]} to that of {tree} "
                                    f"at {name} without a lockup latch")
                launch, latched = name, False
        if launch is not None and any(fnmatch.fnmatchcase(launch, pattern) for pattern in settings["first_stages"]):
            problems.append(f"chain {index} ends on the synchronizer stage {launch}")
    lengths = [chain[0] for chain in own.values()]
    if lengths and min(lengths) < 0.95 * max(lengths):
        problems.append(f"lengths {min(lengths)} to {max(lengths)}, more than 5% apart")
    detail = (f"{len(own)} own chains of {min(lengths, default=0)} to {max(lengths, default=0)} flops"
              f" on {len(set(trees.values()))} clock trees, {latches} lockup latches")
    if partition_chains:
        detail += f", {sum(1 for i in chains if i not in own)} through partitions"
    report.add("FAIL" if problems else "PASS", "scan chains", "; ".join(problems[:5]) or detail)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed design")
    parser.add_argument("--lef", action="append", default=[], help="technology, cell and macro LEF files")
    parser.add_argument("--settings", required=True, help="folder of the level's flow scripts")
    parser.add_argument("--stage", choices=STAGES, help="stage that wrote the DEF; before scan, chains are not due")
    args = parser.parse_args()

    report = Report()
    try:
        if not args.lef:
            raise InputError("no LEF given")
        macros = {}
        for path in args.lef:
            read_lef(path, macros)
        settings = read_settings(args.settings)
        design = read_def(args.def_file)
        missing = sorted({component["master"] for component in design["components"].values()} - set(macros))
        if missing:
            raise InputError(f"no LEF for {missing[:5]}")
    except (InputError, OSError, ValueError) as error:
        print(f"floorplan check: FAIL, {error}")
        return 2

    check_unplaced(design, macros, args.stage, report)
    if design["name"] == "chibaite_lse":
        check_top(design, macros, settings, args.stage, report)
    elif design["name"] == "lse_partition":
        check_partition(design, macros, settings, args.stage, report)
    else:
        report.add("FAIL", "design", f"no targets for {design['name']}")
    for line in report.lines:
        print(line)
    verdict = "FAIL" if report.failed else "PASS"
    print(f"floorplan check of {design['name']}: {verdict}, {report.failed} of {len(report.lines)} checks failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
