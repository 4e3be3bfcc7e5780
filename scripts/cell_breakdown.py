#!/usr/bin/env python3
"""Placed cells of a level by kind, unit and the flow step that added them."""

import argparse
import collections
import json
import os
import re
import sys


class InputError(Exception):
    pass


# Kinds of cell
# Taps, fillers and macros are left out of the placed count, as the
# specification counts it (Cell budget). Spares are counted.
EXCLUDED_KINDS = ("macro", "tap", "filler")
COUNTED_KINDS = ("register", "clock gate", "logic", "lockup latch", "clock tree", "port buffer", "tie",
                 "repair buffer", "rebuilt logic", "hold buffer", "spare", "unclassified")
REPEATER_KINDS = ("port buffer", "repair buffer", "hold buffer")
FUNCTION_KINDS = ("register", "clock gate", "logic")

# Columns of the tables by unit and net class: a repair buffer goes under
# the repair that its step made, rebuilt logic under setup repair.
COLUMNS = ("register", "clock gate", "logic", "lockup latch", "clock tree", "port buffer", "tie", "limit repair",
           "setup repair", "hold repair", "spare", "unclassified")
REPAIR_COLUMNS = ("port buffer", "limit repair", "setup repair", "hold repair")

TAP_NAME = re.compile(r"^(TAP_|PHY_EDGE_ROW_)")
TAP_MASTER = re.compile(r"^TAPCELL")
FILL_MASTER = re.compile(r"^(FILLER|DECAP)")
TIE_MASTER = re.compile(r"^TIE(HI|LO)")
REGISTER_MASTER = re.compile(r"^(S?DFF|SDF|DHL|DLL|ASYNC_DFF)")
CLOCK_GATE_MASTER = re.compile(r"^ICG")
REPEATER_MASTER = re.compile(r"^(BUF|INV|HB|CKINV)")
MEMORY_MASTER = re.compile(r"regfile|sram|_ram", re.I)

# Names that the flow gives the cells it adds, by kind. The stage that added
# each one is read from the stage databases, not from the name.
SPARE_NAME = re.compile(r"^spare_\d+_")
NAME_RULES = (
    ("clock tree", re.compile(r"^(clkbuf_|clkload\d|cts_)|_tree$")),
    ("port buffer", re.compile(r"^(input|output)\d+$|_port\d*$")),
    ("hold buffer", re.compile(r"^hold\d+$")),
    ("repair buffer", re.compile(r"^(rebuffer|split|clone|load_slew|wire|max_length|fanout|max_cap)\d+$")),
    ("rebuilt logic", re.compile(r"^remap\d+$")),
    ("lockup latch", re.compile(r"^scan_lockup_")),
)

# Steps of each stage, in the order its script runs them, with the name
# prefixes of the cells each may add. The cells that one session adds share
# one counter in their names, so the counter orders them, and a stage's cells
# are given to its steps in that order. Timing-driven global placement runs
# its own repair of limits and keeps those buffers (rebuffer, before the port
# buffers); a top level's repair at global routing runs after hold repair.
LIMIT_PREFIXES = {"load_slew", "max_length", "wire", "fanout", "max_cap"}
SETUP_PREFIXES = {"rebuffer", "split", "clone", "remap"}
REPAIR_AFTER_ROUTE = (("setup repair", SETUP_PREFIXES), ("hold repair", {"hold"}),
                      ("limit repair", LIMIT_PREFIXES | {"rebuffer"}))
STEP_PLANS = {
    "place": (("global placement", LIMIT_PREFIXES | {"rebuffer"}), ("port buffers", {"input", "output", "port"}),
              ("tie fan-out", {"tie"}), ("limit repair", LIMIT_PREFIXES), ("setup repair", SETUP_PREFIXES),
              ("limit repair", LIMIT_PREFIXES)),
    "cts": (("setup repair", SETUP_PREFIXES), ("hold repair", {"hold"})),
    "groute": REPAIR_AFTER_ROUTE,
    "eco": REPAIR_AFTER_ROUTE,
}
STEP_PURPOSE = {"global placement": "limit repair", "limit repair": "limit repair", "setup repair": "setup repair",
                "hold repair": "hold repair", "port buffers": "port buffer"}
COUNTER = re.compile(r"^(rebuffer|split|clone|remap|load_slew|wire|max_length|fanout|max_cap|hold|input|output)(\d+)$")
PORT_COUNTER = re.compile(r"_port(\d+)$")
TIE_COUNTER = re.compile(r"_(\d+)$")

UNIT = re.compile(r"^(u_[A-Za-z0-9_]+)(?=[.\[]|$)")
LEVEL_UNIT = "(level's own)"

# Interfaces of the ports and of the partition's pins, for the net class of a
# repeater tree
INTERFACES = (
    ("pass-through", re.compile(r"^tm_(in|out)_")),
    ("key and dispatch", re.compile(r"^(key_|disp_|ctx_free)")),
    ("table settings", re.compile(r"^(tbl_|bank_|hop_limit|part_id|addr_idle|eng_clear)")),
    ("results", re.compile(r"^(res_|pres_|restart_pulse)")),
    ("memory requests", re.compile(r"^(mreq_|preq_)")),
    ("memory responses", re.compile(r"^(mrsp_|prsp_|rbuf_release)")),
    ("register port", re.compile(r"^cfg_")),
    ("test and MBIST", re.compile(r"^(scan_|test_mode|mbist_|tck$|tms$|tdi$|tdo$|trst_n$)")),
    ("reset", re.compile(r"^(rst_n|cfg_rst_n)$")),
    ("clock", re.compile(r"^clk$")),
)


def unescape(name):
    return name.replace("\\", "")


def interface_of(pin_name):
    for name, pattern in INTERFACES:
        if pattern.search(pin_name):
            return name
    return None


# LEF: cell masters, whether each is a block, and their pins' directions
def read_lefs(paths):
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            raise InputError(f"missing LEF {path}")
        macro = pin = None
        with open(path, errors="replace") as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "MACRO" and len(words) == 2:
                    macro = {"block": False, "pins": {}}
                    masters[words[1]] = macro
                    pin = None
                elif macro is None:
                    continue
                elif key == "CLASS" and pin is None:
                    macro["block"] = words[1] == "BLOCK"
                elif key == "PIN" and len(words) == 2:
                    pin = words[1]
                    macro["pins"][pin] = "INPUT"
                elif key == "DIRECTION" and pin is not None:
                    macro["pins"][pin] = words[1].rstrip(";")
                elif key == "END" and len(words) == 2:
                    if words[1] == pin:
                        pin = None
                    elif macro is not None and pin is None and words[1] in masters and masters[words[1]] is macro:
                        macro = None
    if not masters:
        raise InputError("the LEF files name no cell")
    return masters


# DEF
class Layout:
    def __init__(self):
        self.design = None
        self.components = {}
        self.ports = {}
        self.nets = {}


def read_def(path, with_nets=True):
    """Components, ports and the pins of each signal net. Routing is skipped."""
    if not os.path.isfile(path):
        raise InputError(f"missing DEF {path}")
    layout = Layout()
    section = None
    entry = []
    wired = False
    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            stripped = line.strip()
            if section is None:
                if stripped.startswith("DESIGN "):
                    layout.design = stripped.split()[1]
                elif re.match(r"^(COMPONENTS|PINS)\s+\d+\s*;", stripped):
                    section = stripped.split()[0]
                elif re.match(r"^NETS\s+\d+\s*;", stripped):
                    if not with_nets:
                        break
                    section = "NETS"
                continue
            if stripped.startswith("END "):
                if entry:
                    raise InputError(f"{path}:{number}: entry not ended before {stripped}")
                if section == "COMPONENTS" and not with_nets:
                    break
                section = None
                continue
            if section == "NETS":
                if stripped.startswith("- "):
                    if entry:
                        raise InputError(f"{path}:{number}: net entry not ended before {stripped[:80]}")
                    entry = [stripped]
                    wired = False
                elif not entry:
                    raise InputError(f"{path}:{number}: unparsable net line: {stripped[:80]}")
                elif not wired:
                    entry.append(stripped)
                if not wired:
                    head = re.split(r"(?:^|\s)\+(?:\s|$)", entry[-1], maxsplit=1)
                    if len(head) > 1:
                        entry[-1] = head[0]
                        wired = True
                if stripped.endswith(";"):
                    add_net(layout, entry, path, number)
                    entry = []
                continue
            if not entry and not stripped.startswith("- "):
                raise InputError(f"{path}:{number}: unparsable {section.lower()} line: {stripped[:80]}")
            entry.append(stripped)
            if stripped.endswith(";"):
                text = " ".join(entry)
                entry = []
                if section == "COMPONENTS":
                    add_component(layout, text, path, number)
                else:
                    add_port(layout, text, path, number)
    if entry:
        raise InputError(f"{path}: file ends inside an entry")
    if layout.design is None:
        raise InputError(f"{path} has no DESIGN statement")
    if not layout.components:
        raise InputError(f"{path} has no components")
    if with_nets and not layout.nets:
        raise InputError(f"{path} has no nets")
    return layout


def add_component(layout, text, path, number):
    words = text.split()
    if len(words) < 3:
        raise InputError(f"{path}:{number}: unparsable component: {text[:80]}")
    layout.components[unescape(words[1])] = words[2]


def add_port(layout, text, path, number):
    words = text.split()
    if len(words) < 2:
        raise InputError(f"{path}:{number}: unparsable pin: {text[:80]}")
    if re.search(r"\+\s+SPECIAL\b", text) or re.search(r"\+\s+USE\s+(POWER|GROUND)", text):
        return
    net = re.search(r"\+\s+NET\s+(\S+)", text)
    direction = re.search(r"\+\s+DIRECTION\s+(\S+)", text)
    if not net or not direction:
        raise InputError(f"{path}:{number}: pin without net or direction: {text[:80]}")
    layout.ports[unescape(words[1])] = (direction.group(1), unescape(net.group(1)))


def add_net(layout, entry, path, number):
    text = " ".join(entry)
    words = text.rstrip(" ;").split()
    if len(words) < 2 or words[0] != "-":
        raise InputError(f"{path}:{number}: unparsable net: {text[:80]}")
    name = unescape(words[1])
    rest = " ".join(words[2:])
    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest)
    leftover = re.sub(r"\(\s*\S+\s+\S+\s*\)", "", rest).strip()
    if leftover:
        raise InputError(f"{path}:{number}: unparsable connections of net {name}: {leftover[:80]}")
    layout.nets[name] = [(unescape(inst), unescape(pin)) for inst, pin in pins]


# Synthesized netlist: instance names and masters
def read_netlist_cells(path, masters):
    if not os.path.isfile(path):
        raise InputError(f"missing netlist {path}")
    cells = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(path, errors="replace") as netlist:
        for line in netlist:
            match = pattern.match(line)
            if match and match.group(1) in masters:
                cells[unescape(match.group(2).lstrip("\\"))] = match.group(1)
    if not cells:
        raise InputError(f"{path} holds no instance of a known cell")
    return cells


# Classification
def kind_of(name, master, masters, function_cells):
    info = masters.get(master)
    if info is None:
        raise InputError(f"cell {name}: master {master} is in no LEF")
    if info["block"]:
        return "macro"
    if TAP_MASTER.search(master) or TAP_NAME.search(name):
        return "tap"
    if FILL_MASTER.search(master):
        return "filler"
    if SPARE_NAME.search(name):
        return "spare"
    if TIE_MASTER.search(master):
        return "tie"
    for kind, pattern in NAME_RULES:
        if pattern.search(name):
            return kind
    if name in function_cells:
        if REGISTER_MASTER.search(master):
            return "register"
        if CLOCK_GATE_MASTER.search(master):
            return "clock gate"
        return "logic"
    return "unclassified"


def unit_of_name(name):
    match = UNIT.match(name)
    return match.group(1) if match else None


def vt_of(master):
    match = re.search(r"_ASAP7_75t_(\w+)$", master)
    return match.group(1) if match else ""


def family_of(master):
    return re.sub(r"_ASAP7_75t_\w+$", "", master)


class Level:
    """A level's final layout with each cell's kind, stage, unit and the repeater trees."""

    def __init__(self, layout, masters, function_cells, stages=()):
        self.layout = layout
        self.masters = masters
        self.function_cells = function_cells
        self.kind = {}
        for name, master in layout.components.items():
            self.kind[name] = kind_of(name, master, masters, function_cells)
        self.counted = [name for name in layout.components if self.kind[name] not in EXCLUDED_KINDS]
        self.cones = {}
        self._assign_steps(stages)
        self._connect()
        self._build_trees()
        self._assign_units()

    # Steps: the first stage database that holds a cell, and within that
    # stage the step of its script that made it
    def _assign_steps(self, stages):
        self.stage = {}
        first = {}
        for stage, names in stages:
            for name in names:
                first.setdefault(name, stage)
        self.stage_names = [stage for stage, _ in stages]
        for name in self.counted:
            self.stage[name] = first.get(name, "after the last stage" if stages else "final")
        self.step = {}
        self.order = []
        initial = self.stage_names[0] if self.stage_names else None
        by_stage = collections.defaultdict(list)
        for name in self.counted:
            stage = self.stage[name]
            kind = self.kind[name]
            if stage == initial or not stages and kind in FUNCTION_KINDS:
                self.step[name] = "synthesis"
            elif kind in FUNCTION_KINDS:
                self.step[name] = f"{stage}: function cell missing from the first stage"
            elif kind in ("spare", "clock tree", "lockup latch", "unclassified"):
                self.step[name] = f"{stage}: " + {"spare": "spares", "clock tree": "clock tree",
                                                   "lockup latch": "scan stitching", "unclassified": "unknown"}[kind]
            else:
                counter = self._counter(name, kind)
                if counter is None:
                    self.step[name] = f"{stage}: name without a counter"
                else:
                    by_stage[stage].append(counter + (name,))
        for stage in self.stage_names + sorted(set(by_stage) - set(self.stage_names)):
            plan = STEP_PLANS.get(stage, ())
            position = 0
            for number, prefix, name in sorted(by_stage.get(stage, [])):
                chosen = None
                for index in range(position, len(plan)):
                    if prefix in plan[index][1]:
                        chosen = position = index
                        break
                if chosen is None:
                    earlier = [index for index in range(position) if prefix in plan[index][1]]
                    chosen = earlier[-1] if earlier else None
                step = f"{stage}: {plan[chosen][0]}" if chosen is not None else f"{stage}: not in the stage's plan"
                self.step[name] = step
                if self.order and self.order[-1][0] == step:
                    self.order[-1][1].add(prefix)
                    self.order[-1][3] = number
                    self.order[-1][4] += 1
                else:
                    self.order.append([step, {prefix}, number, number, 1])

    def _counter(self, name, kind):
        match = COUNTER.match(name)
        if match:
            return int(match.group(2)), match.group(1)
        match = PORT_COUNTER.search(name)
        if kind == "port buffer" and match:
            return int(match.group(1)), "port"
        match = TIE_COUNTER.search(name)
        if kind == "tie" and match:
            return int(match.group(1)), "tie"
        return None

    def column(self, name):
        kind = self.kind[name]
        if kind == "hold buffer":
            return "hold repair"
        if kind == "rebuilt logic":
            return "setup repair"
        if kind == "repair buffer":
            step = self.step[name].split(": ", 1)[-1]
            return STEP_PURPOSE.get(step, "repair, step unknown")
        return kind

    # Connectivity: every net's driver and loads
    def _connect(self):
        self.driver = {}
        self.loads = {}
        self.net_of = {}
        for net, pins in self.layout.nets.items():
            drivers = []
            loads = []
            for inst, pin in pins:
                if inst == "PIN":
                    if pin not in self.layout.ports:
                        raise InputError(f"net {net} names port {pin}, which the PINS section lacks")
                    direction = self.layout.ports[pin][0]
                    (drivers if direction == "INPUT" else loads).append(("PIN", pin))
                    continue
                master = self.layout.components.get(inst)
                if master is None:
                    raise InputError(f"net {net} names cell {inst}, which the COMPONENTS section lacks")
                direction = self.masters[master]["pins"].get(pin)
                if direction is None:
                    raise InputError(f"net {net}: {master} has no pin {pin}")
                self.net_of[(inst, pin)] = net
                (drivers if direction == "OUTPUT" else loads).append((inst, pin))
            if drivers:
                self.driver[net] = drivers[0]
            self.loads[net] = loads

    def is_repeater(self, name):
        return self.kind.get(name) in REPEATER_KINDS and REPEATER_MASTER.search(self.layout.components[name])

    def is_block(self, name):
        """A hardened block of the design, not a memory"""
        return self.kind.get(name) == "macro" and not MEMORY_MASTER.search(self.layout.components[name])

    def input_net(self, name):
        for pin in ("A", "CLK"):
            net = self.net_of.get((name, pin))
            if net is not None:
                return net
        return None

    def output_net(self, name):
        for pin in ("Y", "GCLK"):
            net = self.net_of.get((name, pin))
            if net is not None:
                return net
        return None

    # Trees of repeaters, each rooted at the net of a driver that is no repeater
    def _build_trees(self):
        self.root_net_of = {}
        for name in self.counted:
            if not self.is_repeater(name):
                continue
            net = self.input_net(name)
            seen = set()
            while net is not None and net not in seen:
                seen.add(net)
                driver = self.driver.get(net)
                if driver is None or driver[0] == "PIN" or not self.is_repeater(driver[0]):
                    break
                net = self.input_net(driver[0])
            self.root_net_of[name] = net
        self.trees = {}
        for root in sorted(set(self.root_net_of.values()) - {None}):
            self.trees[root] = self._walk_tree(root)

    def _walk_tree(self, root):
        tree = {"root": root, "driver": self.driver.get(root), "buffers": [], "sinks": [], "depth": {}}
        stack = [(root, collections.Counter())]
        visited = set()
        while stack:
            net, above = stack.pop()
            if net in visited:
                continue
            visited.add(net)
            for inst, pin in self.loads.get(net, []):
                if inst != "PIN" and self.is_repeater(inst):
                    tree["buffers"].append(inst)
                    path = above + collections.Counter({self.kind[inst]: 1})
                    tree["depth"][inst] = path
                    output = self.output_net(inst)
                    if output is not None:
                        stack.append((output, path))
                else:
                    tree["sinks"].append(((inst, pin), above))
        return tree

    # Units: a name's own prefix, a repeater its tree's root, other cells by
    # their neighbours (loads first)
    def _assign_units(self):
        self.unit = {}
        self.unit_how = {}
        for name in self.counted:
            unit = unit_of_name(name)
            if self.kind[name] == "tie" and TIE_COUNTER.search(name):
                # A tie that the flow added for a load is named after it.
                load = TIE_COUNTER.sub("", name)
                if self.is_block(load):
                    unit = f"{load} pins"
            if unit is not None:
                self.unit[name] = unit
                self.unit_how[name] = "name"
            elif self.kind[name] == "spare":
                self.unit[name] = "(spares)"
                self.unit_how[name] = "kind"
            elif self.kind[name] == "clock tree":
                self.unit[name] = "(clock tree)"
                self.unit_how[name] = "kind"
            elif self.kind[name] == "port buffer":
                self.unit[name] = "(ports)"
                self.unit_how[name] = "kind"
            elif self.kind[name] in FUNCTION_KINDS and re.match(r"^[A-Za-z0-9_\[\]]+\$", name):
                self.unit[name] = LEVEL_UNIT
                self.unit_how[name] = "name"
        pending = [name for name in self.counted if name not in self.unit and not self.is_repeater(name)]
        while pending:
            left = []
            for name in pending:
                unit = self._neighbour_unit(name)
                if unit is None:
                    left.append(name)
                else:
                    self.unit[name] = unit
                    self.unit_how[name] = "connection"
            if len(left) == len(pending):
                break
            pending = left
        for name in pending:
            self.unit[name] = "(unresolved)"
            self.unit_how[name] = "unresolved"
        for name in self.counted:
            if name in self.unit:
                continue
            root = self.root_net_of.get(name)
            self.unit[name] = self.end_unit(self.driver.get(root)) if root else "(unresolved)"
            self.unit_how[name] = "tree root"

    def end_unit(self, end):
        if end is None:
            return "(undriven)"
        inst, pin = end
        if inst == "PIN":
            return "(ports)"
        if self.is_block(inst):
            return f"{inst} pins"
        if self.kind.get(inst) == "macro":
            return unit_of_name(inst) or inst
        return self.unit.get(inst) or unit_of_name(inst) or "(unresolved)"

    def _neighbour_unit(self, name):
        """Most common unit among the cells that a cell drives, else among
        those that drive it; a block's pins count only where nothing else does"""
        master = self.masters[self.layout.components[name]]
        loads = []
        drivers = []
        for pin, direction in master["pins"].items():
            net = self.net_of.get((name, pin))
            if net is None:
                continue
            if direction == "OUTPUT":
                loads += [inst for inst, _ in self.sinks_through_repeaters(net)]
            elif net in self.driver:
                drivers.append(self.root_through_repeaters(net)[0])
        for side in (loads, drivers):
            votes = collections.Counter(unit for unit in map(self._known_unit, side)
                                        if unit and not unit.endswith(" pins"))
            if votes:
                return sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0]
        votes = collections.Counter(unit for unit in map(self._known_unit, loads + drivers) if unit)
        if not votes:
            return "(ports)" if "PIN" in loads + drivers else None
        return sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0]

    def sinks_through_repeaters(self, net):
        found = []
        stack = [net]
        visited = set()
        while stack:
            current = stack.pop()
            if current is None or current in visited:
                continue
            visited.add(current)
            for inst, pin in self.loads.get(current, []):
                if inst != "PIN" and self.is_repeater(inst):
                    stack.append(self.output_net(inst))
                else:
                    found.append((inst, pin))
        return found

    def root_through_repeaters(self, net):
        seen = set()
        driver = self.driver.get(net)
        while driver and driver[0] != "PIN" and self.is_repeater(driver[0]) and net not in seen:
            seen.add(net)
            net = self.input_net(driver[0])
            driver = self.driver.get(net) or ("PIN", "(undriven)")
        return driver

    def _known_unit(self, inst):
        if inst == "PIN":
            return None
        unit = self.unit.get(inst)
        if unit and (not unit.startswith("(") or unit == LEVEL_UNIT):
            return unit
        if self.is_block(inst):
            return f"{inst} pins"
        if self.kind.get(inst) == "macro":
            return unit_of_name(inst)
        return None

    # Clock of a register pin: the port or cell behind its tree
    def clock_of(self, inst):
        net = self.net_of.get((inst, "CLK"))
        for _ in range(200):
            if net is None:
                return "(no clock)"
            driver = self.driver.get(net)
            if driver is None:
                return f"(undriven {net})"
            cell, pin = driver
            if cell == "PIN":
                return pin
            master = self.layout.components[cell]
            if CLOCK_GATE_MASTER.search(master):
                net = self.net_of.get((cell, "CLK"))
            elif REPEATER_MASTER.search(master):
                net = self.net_of.get((cell, "A"))
            else:
                return self.unit.get(cell) or cell
        raise InputError(f"clock of {inst} not traced within 200 stages")

    def end_name(self, end):
        inst, pin = end
        return pin if inst == "PIN" else f"{inst}/{pin}"

    # Class of a tree's nets, from the ports and block pins at its ends
    def net_class(self, tree):
        ends = [tree["driver"]] + [sink for sink, _ in tree["sinks"]]
        for end in ends:
            if end is None:
                continue
            inst, pin = end
            if inst == "PIN" or self.is_block(inst):
                interface = interface_of(pin)
                if interface:
                    return interface
        return f"inside {self.end_unit(tree['driver'])}"

    # Ends of the logic cone behind a net (forward) or ahead of it, each as
    # (kind, clock), traced through logic up to a bound of nets
    def cone_ends(self, net, forward, bound=4000):
        key = (net, forward)
        if key in self.cones:
            return self.cones[key]
        ends = set()
        stack = [net]
        visited = set()
        while stack:
            current = stack.pop()
            if current is None or current in visited:
                continue
            visited.add(current)
            if len(visited) > bound:
                ends.add(("cone over the bound", "-"))
                break
            pins = self.loads.get(current, []) if forward else [self.driver[current]] if current in self.driver else []
            if not forward and not pins:
                ends.add(("undriven", "-"))
            for inst, pin in pins:
                end = self.end_of(inst, pin, forward)
                if end is not None:
                    ends.add(end)
                    continue
                master = self.masters[self.layout.components[inst]]
                for other, direction in master["pins"].items():
                    if (direction == "OUTPUT") != forward or other in ("CLK",):
                        continue
                    stack.append(self.net_of.get((inst, other)))
        self.cones[key] = frozenset(ends)
        return self.cones[key]

    def end_of(self, inst, pin, forward):
        """The end that a pin stands for, or None for logic to trace through"""
        if inst == "PIN":
            return ("output port" if forward else "input port", f"port ({interface_of(pin) or pin})")
        master = self.layout.components[inst]
        if self.is_block(inst):
            return ("block pin", f"{master} ({interface_of(pin) or pin})")
        if self.kind.get(inst) == "macro":
            return ("memory input" if forward else "memory output", master)
        if self.kind.get(inst) == "tie":
            return None if forward else ("tie", "-")
        if REGISTER_MASTER.search(master):
            if not forward:
                return ("register", self.clock_of(inst))
            kind = {"SI": "scan input", "SE": "scan enable"}.get(pin, "register input")
            return (kind, self.clock_of(inst))
        if CLOCK_GATE_MASTER.search(master) and forward:
            return ("clock gate enable", self.clock_of(inst))
        return None

    def end_ends(self, end, forward):
        """Ends of a tree's sink or driver pin, traced through logic"""
        if end is None:
            return frozenset({("undriven", "-")})
        inst, pin = end
        found = self.end_of(inst, pin, forward)
        if found is not None:
            return frozenset({found})
        if not forward:
            return self.cone_ends(self.net_of.get((inst, pin)), False)
        ends = set()
        for other, direction in self.masters[self.layout.components[inst]]["pins"].items():
            if direction == "OUTPUT":
                ends |= self.cone_ends(self.net_of.get((inst, other)), True)
        return frozenset(ends)


def mode_of(kinds):
    """Modes that time hold at these ends: a scan input only in shift"""
    shift = {"scan input", "scan enable"}
    if kinds and kinds <= shift:
        return "shift"
    if kinds & shift:
        return "shift and the others"
    return "func, capture, mbist"


def joined(values):
    return " + ".join(sorted(values)) if values else "-"


# Stage databases and their logs
def stage_cells(stage_defs):
    return [(stage, set(read_def(path, with_nets=False).components)) for stage, path in stage_defs]


LOG_MESSAGES = (
    ("clock buffers created", re.compile(r"Created (\d+) clock buffers")),
    ("input port buffers", re.compile(r"Inserted (\d+) \S+ input buffers")),
    ("output port buffers", re.compile(r"Inserted (\d+) \S+ output buffers")),
    ("port buffers by hand", re.compile(r"Port buffers by hand: (\d+)")),
    ("tie cells added for fan-out", re.compile(r"Tie cells held too many pins or too much wire: added (\d+)")),
    ("limit repair buffers", re.compile(r"Inserted (\d+) buffers in \d+ nets")),
    ("setup repair buffers inserted", re.compile(r"RSZ-0040\] Inserted (\d+) buffers")),
    ("setup repair buffers removed", re.compile(r"RSZ-0059\] Removed (\d+) buffers")),
    ("setup repair cells resized", re.compile(r"RSZ-0051\] Resized (\d+) instances")),
    ("logic cones rebuilt", re.compile(r"Rebuilt (\d+) cones")),
    ("hold buffers inserted", re.compile(r"Inserted (\d+) hold buffers")),
    ("hold repair cells resized", re.compile(r"RSZ-0132\] Resized (\d+) instances")),
    ("nets over a limit at global route", re.compile(r"groute limits: (\d+) nets break a limit")),
    ("spare cells", re.compile(r"Spares: (\d+) cells")),
)


def read_stage_log(path):
    if not os.path.isfile(path):
        raise InputError(f"missing stage log {path}")
    counts = collections.Counter()
    with open(path, errors="replace") as log:
        for line in log:
            for label, pattern in LOG_MESSAGES:
                match = pattern.search(line)
                if match:
                    counts[label] += int(match.group(1))
    return counts


# Tables
def table(title, header, rows, out):
    widths = [len(str(cell)) for cell in header]
    for row in rows:
        for index, cell in enumerate(row):
            widths[index] = max(widths[index], len(str(cell)))
    print(f"\n{title}", file=out)
    line = "  ".join(str(cell).ljust(widths[i]) if i == 0 else str(cell).rjust(widths[i]) for i, cell in enumerate(header))
    print(line, file=out)
    print("-" * len(line), file=out)
    for row in rows:
        print("  ".join(str(cell).ljust(widths[i]) if i == 0 else str(cell).rjust(widths[i]) for i, cell in enumerate(row)),
              file=out)


def number(value):
    return f"{value:,}"


def analyse(args):
    masters = read_lefs(args.lef)
    layout = read_def(args.def_file)
    function_cells = read_netlist_cells(args.synth, masters)
    stage_defs = []
    for item in args.stage:
        if "=" not in item:
            raise InputError(f"--stage takes NAME=DEF, not {item}")
        stage, path = item.split("=", 1)
        stage_defs.append((stage, path))
    return Level(layout, masters, function_cells, stage_cells(stage_defs))


def step_order(steps, stage_names):
    """Steps in flow order: synthesis, then by stage, each in its plan's order"""
    def key(step):
        if step == "synthesis":
            return (-1, -1, step)
        stage, _, name = step.partition(": ")
        plan = [item[0] for item in STEP_PLANS.get(stage, ())]
        return (stage_names.index(stage) if stage in stage_names else len(stage_names),
                plan.index(name) if name in plan else len(plan), step)
    return sorted(steps, key=key)


def summarize(level, logs, top_count):
    layout = level.layout
    kinds = collections.Counter(level.kind[name] for name in level.counted)
    columns = collections.Counter(level.column(name) for name in level.counted)
    excluded = collections.Counter(kind for kind in level.kind.values() if kind in EXCLUDED_KINDS)

    by_step = collections.defaultdict(collections.Counter)
    for name in level.counted:
        by_step[level.step[name]][level.kind[name]] += 1

    by_unit = collections.defaultdict(collections.Counter)
    for name in level.counted:
        by_unit[level.unit[name]][level.column(name)] += 1
    unit_how = collections.Counter(level.unit_how[name] for name in level.counted)

    # Function cells since synthesis
    synth = level.function_cells
    final_function = {name for name in level.counted if level.kind[name] in FUNCTION_KINDS}
    removed = collections.Counter()
    for name, master in synth.items():
        if name in layout.components or level.masters.get(master, {}).get("block"):
            continue
        kind = "buffer or inverter" if REPEATER_MASTER.search(master) else \
            "register" if REGISTER_MASTER.search(master) else "tie" if TIE_MASTER.search(master) else "logic"
        removed[kind] += 1
    resized = collections.defaultdict(collections.Counter)
    scan_swapped = 0
    for name in final_function:
        before = synth[name]
        after = layout.components[name]
        swapped = family_of(before).startswith("DFFHQN") and family_of(after).startswith("SDFH")
        scan_swapped += swapped
        if swapped:
            if vt_of(before) == vt_of(after) and family_of(before)[-1] == family_of(after)[-1]:
                continue
            change = "scan swap and size or threshold"
        elif before == after:
            continue
        elif family_of(before) == family_of(after):
            change = "threshold only"
        elif vt_of(before) == vt_of(after):
            change = "size only"
        else:
            change = "size and threshold"
        resized[level.unit[name]][change] += 1

    # Repeater trees
    trees = []
    for root, tree in level.trees.items():
        counts = collections.Counter(level.column(name) for name in tree["buffers"])
        steps = collections.Counter(level.step[name] for name in tree["buffers"])
        trees.append({
            "net": root,
            "driver": level.end_name(tree["driver"]) if tree["driver"] else "(undriven)",
            "class": level.net_class(tree),
            "sinks": len(tree["sinks"]),
            "buffers": dict(counts),
            "steps": dict(steps),
            "total": sum(counts.values()),
        })
    by_class = collections.defaultdict(collections.Counter)
    for tree in trees:
        for column, count in tree["buffers"].items():
            by_class[tree["class"]][column] += count

    # Hold buffers by the ends of their paths, traced through logic, the
    # mode that times those ends and the clocks at both ends
    hold = collections.Counter()
    hold_paths = []
    for root, tree in level.trees.items():
        holds = [name for name in tree["buffers"] if level.kind[name] == "hold buffer"]
        if not holds:
            continue
        launch = joined({clock for _, clock in level.end_ends(tree["driver"], False)})
        for name in holds:
            ends = set()
            for sink in level.sinks_through_repeaters(level.output_net(name)):
                ends |= level.end_ends(sink, True)
            end_kinds = {kind for kind, _ in ends}
            hold[(mode_of(end_kinds), joined(end_kinds), launch, joined({clock for _, clock in ends}),
                  level.step[name])] += 1
        for sink, above in tree["sinks"]:
            if above.get("hold buffer", 0):
                ends = level.end_ends(sink, True)
                end_kinds = {kind for kind, _ in ends}
                hold_paths.append({
                    "end": level.end_name(sink), "start": level.end_name(tree["driver"]) if tree["driver"] else "(undriven)",
                    "hold buffers": above["hold buffer"], "other buffers": sum(above.values()) - above["hold buffer"],
                    "mode": mode_of(end_kinds), "kind": joined(end_kinds), "launch": launch,
                    "capture": joined({clock for _, clock in ends})})

    logs_read = {}
    for item in logs:
        if "=" not in item:
            raise InputError(f"--log takes NAME=LOG, not {item}")
        stage, path = item.split("=", 1)
        logs_read[stage] = dict(read_stage_log(path))

    return {
        "design": layout.design,
        "placed": len(level.counted),
        "kinds": dict(kinds),
        "columns": dict(columns),
        "excluded": dict(excluded),
        "steps": step_order(by_step, level.stage_names),
        "by_step": {step: dict(counter) for step, counter in by_step.items()},
        "order": [[step, sorted(prefixes), first, last, count] for step, prefixes, first, last, count in level.order],
        "by_unit": {unit: dict(counter) for unit, counter in by_unit.items()},
        "unit_how": dict(unit_how),
        "synthesized": len([m for m in synth.values() if not level.masters.get(m, {}).get("block")]),
        "removed": dict(removed),
        "resized": {unit: dict(counter) for unit, counter in resized.items()},
        "scan_swapped": scan_swapped,
        "trees": sorted(trees, key=lambda tree: (-tree["total"], tree["net"])),
        "by_class": {name: dict(counter) for name, counter in by_class.items()},
        "hold": [list(key) + [count] for key, count in sorted(hold.items(), key=lambda item: (-item[1], item[0]))],
        "hold_paths": sorted(hold_paths, key=lambda path: (-path["hold buffers"], path["end"]))[:top_count],
        "logs": logs_read,
        "block_copies": sum(1 for name in layout.components if level.is_block(name)),
        "unclassified": sorted(name for name in level.counted if level.kind[name] == "unclassified"),
    }


def print_level(summary, out, top_count):
    print(f"Placed cells of {summary['design']}: {number(summary['placed'])} "
          f"(taps, fillers and macros left out: " +
          ", ".join(f"{kind} {number(summary['excluded'].get(kind, 0))}" for kind in EXCLUDED_KINDS) + ")", file=out)

    kinds = [kind for kind in COUNTED_KINDS if summary["kinds"].get(kind) or kind == "unclassified"]
    rows = [[step] + [number(summary["by_step"][step].get(kind, 0)) for kind in kinds] +
            [number(sum(summary["by_step"][step].values()))] for step in summary["steps"]]
    rows.append(["total"] + [number(summary["kinds"].get(kind, 0)) for kind in kinds] + [number(summary["placed"])])
    table("Cells by the step that added them (stage whose database first holds them, then the step of its script) and kind",
          ["step"] + kinds + ["total"], rows, out)

    rows = [[step, " ".join(prefixes), f"{first} to {last}", number(count)]
            for step, prefixes, first, last, count in summary["order"]]
    table("Order in which each stage's session added its named cells (the counter in their names)",
          ["step", "names", "counter", "cells"], rows, out)

    units = sorted(summary["by_unit"], key=lambda unit: (-sum(summary["by_unit"][unit].values()), unit))
    columns = [column for column in COLUMNS if any(summary["by_unit"][unit].get(column) for unit in units)]
    columns += sorted({column for unit in units for column in summary["by_unit"][unit]} - set(columns))
    rows = [[unit] + [number(summary["by_unit"][unit].get(column, 0)) for column in columns] +
            [number(sum(summary["by_unit"][unit].values()))] for unit in units]
    table("Cells by unit (a repeater counts with the unit that drives its tree) and kind, repairs by their purpose",
          ["unit"] + columns + ["total"], rows, out)
    print("Unit found by: " + ", ".join(f"{how} {number(count)}" for how, count in sorted(summary["unit_how"].items())),
          file=out)

    removed = summary["removed"]
    print(f"\nSynthesized cells (macros aside): {number(summary['synthesized'])}; removed in layout: " +
          (", ".join(f"{kind} {number(count)}" for kind, count in sorted(removed.items())) or "none") +
          f"; flops swapped for their scan twins: {number(summary['scan_swapped'])}", file=out)
    changes = ("threshold only", "size only", "size and threshold", "scan swap and size or threshold")
    rows = [[unit] + [number(summary["resized"][unit].get(change, 0)) for change in changes] +
            [number(sum(summary["resized"][unit].values()))]
            for unit in sorted(summary["resized"], key=lambda unit: -sum(summary["resized"][unit].values()))]
    table("Function cells whose master differs from synthesis (sized by the repairs), by unit",
          ["unit"] + list(changes) + ["total"], rows, out)

    classes = sorted(summary["by_class"], key=lambda name: -sum(summary["by_class"][name].values()))
    repairs = [column for column in REPAIR_COLUMNS if any(summary["by_class"][name].get(column) for name in classes)]
    repairs += sorted({column for name in classes for column in summary["by_class"][name]} - set(repairs))
    rows = [[name] + [number(summary["by_class"][name].get(column, 0)) for column in repairs] +
            [number(sum(summary["by_class"][name].values()))] for name in classes]
    table("Repeaters by the class of the nets they drive (interface of a port or block pin at an end, else the "
          "driving unit)", ["net class"] + repairs + ["total"], rows, out)

    for column in ("limit repair", "setup repair", "hold repair"):
        chosen = sorted((tree for tree in summary["trees"] if tree["buffers"].get(column)),
                        key=lambda tree: (-tree["buffers"][column], tree["net"]))[:top_count]
        if not chosen:
            continue
        rows = [[tree["net"], tree["driver"], tree["class"], number(tree["sinks"]), number(tree["buffers"][column]),
                 number(tree["total"]), ", ".join(f"{step} {count}" for step, count in
                                                  sorted(tree["steps"].items(), key=lambda item: -item[1])[:3])]
                for tree in chosen]
        table(f"Nets whose repeater trees hold the most {column} buffers (top {top_count})",
              ["root net", "driver", "class", "sinks", column, "all repeaters", "main steps"], rows, out)

    steps = [step for step in summary["steps"] if any(row[4] == step for row in summary["hold"])]
    pivot = collections.defaultdict(collections.Counter)
    for mode, ends, launch, capture, step, count in summary["hold"]:
        pivot[(mode, ends, launch, capture)][step] += count
    rows = [list(key) + [number(pivot[key].get(step, 0)) for step in steps] + [number(sum(pivot[key].values()))]
            for key in sorted(pivot, key=lambda key: (-sum(pivot[key].values()), key))]
    table("Hold buffers by the mode that times the ends of their paths (traced through logic), the ends, the clocks "
          "at both ends and the step", ["mode", "ends", "launching clock", "capturing clock"] + steps + ["total"],
          rows, out)
    rows = [[path["end"], path["start"], path["kind"], path["launch"], path["capture"], path["hold buffers"],
             path["other buffers"]] for path in summary["hold_paths"]]
    table(f"Paths with the most hold buffers (top {top_count})",
          ["end", "start", "ends", "launching clock", "capturing clock", "hold buffers", "other repeaters"], rows, out)

    if summary["logs"]:
        labels = [label for label, _ in LOG_MESSAGES]
        stages_logged = list(summary["logs"])
        rows = [[label] + [number(summary["logs"][stage].get(label, 0)) for stage in stages_logged] for label in labels
                if any(summary["logs"][stage].get(label) for stage in stages_logged)]
        table("What the stage logs report", ["message"] + stages_logged, rows, out)

    print(f"\nUnclassified cells: {len(summary['unclassified'])}", file=out)
    for name in summary["unclassified"][:50]:
        print(f"  {name}", file=out)
    if len(summary["unclassified"]) > 50:
        print(f"  ... and {len(summary['unclassified']) - 50} more", file=out)


def print_whole(partition, top, out):
    copies = top["block_copies"]
    if copies == 0:
        raise InputError(f"{top['design']} holds no copy of a block")
    columns = [column for column in COLUMNS if partition["columns"].get(column) or top["columns"].get(column)
               or column == "unclassified"]
    columns += sorted((set(partition["columns"]) | set(top["columns"])) - set(columns))
    rows = []
    for column in columns:
        one = partition["columns"].get(column, 0)
        own = top["columns"].get(column, 0)
        rows.append([column, number(one), number(copies * one), number(own), number(copies * one + own)])
    rows.append(["total", number(partition["placed"]), number(copies * partition["placed"]), number(top["placed"]),
                 number(copies * partition["placed"] + top["placed"])])
    table(f"Placed cells of the whole block: {copies} x {partition['design']} + {top['design']}",
          ["kind, repairs by purpose", partition["design"], f"{copies} copies", top["design"], "whole block"], rows, out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    one = commands.add_parser("level", help="one level's final layout")
    one.add_argument("def_file", help="final DEF of the level")
    one.add_argument("--synth", required=True, help="synthesized netlist that the layout was built from")
    one.add_argument("--lef", action="append", default=[], required=True, help="technology, cell, macro and block LEFs")
    one.add_argument("--stage", action="append", default=[], help="NAME=DEF of each stage database, in flow order")
    one.add_argument("--log", action="append", default=[], help="NAME=LOG of each stage log")
    one.add_argument("--json", help="summary for the whole-block table")
    one.add_argument("--top", type=int, default=10, help="length of the lists of nets and paths")
    whole = commands.add_parser("whole", help="the whole block from the summaries of both levels")
    whole.add_argument("partition", help="summary of the hardened block")
    whole.add_argument("top", help="summary of the top level")
    args = parser.parse_args()
    try:
        if args.command == "level":
            level = analyse(args)
            summary = summarize(level, args.log, args.top)
            print_level(summary, sys.stdout, args.top)
            if args.json:
                with open(args.json, "w") as handle:
                    json.dump(summary, handle, indent=1)
        else:
            summaries = []
            for path in (args.partition, args.top):
                if not os.path.isfile(path):
                    raise InputError(f"missing summary {path}")
                with open(path) as handle:
                    summaries.append(json.load(handle))
            print_whole(*summaries, sys.stdout)
    except InputError as error:
        print(f"cell_breakdown: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
