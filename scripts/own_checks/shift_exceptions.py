#!/usr/bin/env python3
"""The routed top netlist against the structure that the shift mode's hold exceptions rest on."""

import argparse
import fnmatch
import itertools
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import NetlistError, cell_outputs, read_netlist  # noqa: E402
from simulation import CheckError, kit_models  # noqa: E402

FLAVOUR = re.compile(r"_ASAP7_75t_\w+$")
FAMILY = re.compile(r"^([A-Z][A-Za-z0-9]*?)x(\d|p)")
PORTS = ("test_mode", "scan_en")
SELECT_WANTED = {values: int(all(values)) for values in itertools.product((0, 1), repeat=2)}

# Combinational cells that may stand in a select cone, by family
GATES = {
    "BUF": lambda p: p["A"],
    "HB1": lambda p: p["A"],
    "HB2": lambda p: p["A"],
    "HB3": lambda p: p["A"],
    "HB4": lambda p: p["A"],
    "INV": lambda p: 1 - p["A"],
    "CKINVDC": lambda p: 1 - p["A"],
    "AND2": lambda p: p["A"] & p["B"],
    "AND3": lambda p: p["A"] & p["B"] & p["C"],
    "AND4": lambda p: p["A"] & p["B"] & p["C"] & p["D"],
    "NAND2": lambda p: 1 - (p["A"] & p["B"]),
    "NAND3": lambda p: 1 - (p["A"] & p["B"] & p["C"]),
    "OR2": lambda p: p["A"] | p["B"],
    "OR3": lambda p: p["A"] | p["B"] | p["C"],
    "NOR2": lambda p: 1 - (p["A"] | p["B"]),
    "NOR3": lambda p: 1 - (p["A"] | p["B"] | p["C"]),
    "XOR2": lambda p: p["A"] ^ p["B"],
    "XNOR2": lambda p: 1 - (p["A"] ^ p["B"]),
    "AO21": lambda p: (p["A1"] & p["A2"]) | p["B"],
    "AOI21": lambda p: 1 - ((p["A1"] & p["A2"]) | p["B"]),
    "OA21": lambda p: (p["A1"] | p["A2"]) & p["B"],
    "OAI21": lambda p: 1 - ((p["A1"] | p["A2"]) & p["B"]),
    "AO22": lambda p: (p["A1"] & p["A2"]) | (p["B1"] & p["B2"]),
    "AOI22": lambda p: 1 - ((p["A1"] & p["A2"]) | (p["B1"] & p["B2"])),
}
REPEATERS = ("BUF", "HB1", "HB2", "HB3", "HB4")


def family(master):
    match = FAMILY.match(FLAVOUR.sub("", master))
    return match.group(1) if match else master


class Top:
    def __init__(self, module, outputs):
        self.module = module
        self.inputs = set(module.port_bits("input"))
        self.cells = {}
        self.drivers = {}
        self.loads = {}
        for master, name, pins in module.instances:
            self.cells[name] = (master, pins)
            driving = outputs.get(FLAVOUR.sub("_ASAP7_75t_R", master))
            for pin, bits in pins.items():
                if len(bits) != 1:
                    continue
                if driving is not None and pin in driving:
                    self.drivers[bits[0]] = (name, pin)
                else:
                    self.loads.setdefault(bits[0], []).append((name, pin))
        for left, right in module.assigns:
            self.drivers[left] = ("assign", right)

    def pin_net(self, cell, pin):
        if cell not in self.cells:
            raise CheckError(f"no cell {cell} in the netlist")
        bits = self.cells[cell][1].get(pin)
        if not bits or len(bits) != 1:
            raise CheckError(f"{cell}/{pin} is not connected to one net")
        return bits[0]

    def source(self, net, where):
        """The cell and pin, port or constant that drives net."""
        if net.startswith("const"):
            return ("constant", net[5:])
        if net in self.inputs:
            return ("port", re.sub(r"\[\d+\]$", "", net))
        if net not in self.drivers:
            blind = [cell for cell, _ in self.loads.get(net, []) if family(self.cells[cell][0]) not in GATES]
            raise CheckError(f"{where}: net {net} has no driver that the cell models know"
                             + (f" (black box or unknown cell {blind[0]} on it)" if blind else ""))
        return self.drivers[net]

    def evaluate(self, net, values, where, seen=None):
        """The value of net for the given port values; anything but the ports and known gates fails."""
        seen = set() if seen is None else seen
        driver = self.source(net, where)
        if driver[0] == "constant":
            raise CheckError(f"{where}: constant {driver[1]} in the cone")
        if driver[0] == "port":
            if driver[1] not in PORTS:
                raise CheckError(f"{where}: port {driver[1]} in the cone")
            return values[driver[1]]
        if driver[0] == "assign":
            return self.evaluate(driver[1], values, where, seen)
        cell, _ = driver
        master, pins = self.cells[cell]
        gate = GATES.get(family(master))
        if gate is None:
            kind = "a register" if re.match(r"(SDF|DFF|DHL|DLL|ICG)", family(master)) else "not a known gate"
            raise CheckError(f"{where}: {cell} ({master}) in the cone is {kind}")
        if cell in seen:
            raise CheckError(f"{where}: loop through {cell}")
        inputs = {pin: self.evaluate(bits[0], values, where, seen | {cell})
                  for pin, bits in pins.items() if pin != "Y"}
        return gate(inputs)

    def cone(self, net, where):
        """Truth table of net over test_mode and scan_en, and the cells of its cone."""
        table = {}
        for values in itertools.product((0, 1), repeat=2):
            table[values] = self.evaluate(net, dict(zip(PORTS, values)), where)
        return table

    def repeated_from(self, net, where):
        """The port that net comes from through buffers alone, and the buffers passed."""
        passed = 0
        while True:
            driver = self.source(net, where)
            if driver[0] in ("port", "constant"):
                return driver, passed
            if driver[0] == "assign":
                net = driver[1]
                continue
            cell, _ = driver
            master, pins = self.cells[cell]
            if family(master) not in REPEATERS:
                return ("cell", f"{cell} ({master})"), passed
            net = pins["A"][0]
            passed += 1

    def clock_root(self, cell, where):
        """The cell output at the root of a register's clock, through the tree's buffers and clock gates."""
        net = self.pin_net(cell, "CLK")
        while True:
            driver = self.source(net, where)
            if driver[0] in ("port", "constant"):
                return driver
            if driver[0] == "assign":
                net = driver[1]
                continue
            name, pin = driver
            master, pins = self.cells[name]
            kind = family(master)
            if kind in REPEATERS or kind in ("INV", "CKINVDC"):
                net = pins["A"][0]
            elif kind == "ICG":
                net = pins["CLK"][0]
            else:
                return ("cell", name, pin)


def describe(table):
    names = {(0, 0, 0, 1): "test_mode AND scan_en", (0, 1, 0, 1): "scan_en", (0, 0, 1, 1): "test_mode",
             (0, 0, 0, 0): "0", (1, 1, 1, 1): "1"}
    key = tuple(table[values] for values in sorted(table))
    return names.get(key, "table " + "".join(str(bit) for bit in key) + " over (test_mode, scan_en) 00 01 10 11")


def read_constraints(path):
    """Select pins held by case analysis, the register selections and the hold exceptions."""
    with open(path) as source:
        text = re.sub(r"\\\n", " ", source.read())
    lines = [line.strip() for line in text.splitlines() if line.strip() and not line.strip().startswith("#")]
    selection = re.compile(r'\[get_pins -of_objects \[get_cells (\S+) -filter "ref_name =~ (\S+)"\] '
                           r'-filter "name == (\w+)"\]')
    selects, sets, exceptions = [], {}, []
    for line in lines:
        words = line.split()
        if words[0] == "set_case_analysis" and "get_pins" in line:
            match = re.fullmatch(r"set_case_analysis 1 \[get_pins \{([^}]*)\}\]", line)
            if not match:
                raise CheckError(f"{path}: case analysis on pins not read: {line}")
            selects += match.group(1).split()
        elif words[0] == "set" and "get_pins" in line:
            found = selection.findall(line)
            if not found or len(found) != line.count("get_pins"):
                raise CheckError(f"{path}: selection not read: {line}")
            sets[words[1]] = found
        elif words[0] == "set_false_path" or words[0] == "set_multicycle_path":
            match = re.fullmatch(r"set_false_path -hold -from \[get_cells (\S+)\] -to \$(\w+)", line)
            if not match or match.group(2) not in sets:
                raise CheckError(f"{path}: exception not read: {line}")
            exceptions.append((match.group(1), match.group(2)))
    if not selects:
        raise CheckError(f"{path}: no clock mux select pins under case analysis")
    if not exceptions:
        raise CheckError(f"{path}: no hold exception found")
    return selects, sets, exceptions


def check(top, selects, sets, exceptions):
    problems = []
    lines = []

    # (a) clock mux selects
    muxes = set()
    for pin_path in selects:
        cell, _, pin = pin_path.rpartition("/")
        net = top.pin_net(cell, pin)
        table = top.cone(net, pin_path)
        lines.append(f"select {pin_path}: net {net}, {describe(table)}")
        if table != SELECT_WANTED:
            problems.append(f"{pin_path} is {describe(table)}, not test_mode AND scan_en")
        if family(top.cells[cell][0]) == "AO22":
            muxes.add(cell)
    if not muxes:
        problems.append("no clock mux (AO22) among the select pins")

    # the tck leg and the select's polarity at each mux
    for mux in sorted(muxes):
        legs = {pin: top.pin_net(mux, pin) for pin in ("A1", "A2", "B1", "B2")}
        inverse = top.cone(legs["A2"], f"{mux}/A2")
        if any(inverse[values] == SELECT_WANTED[values] for values in inverse):
            problems.append(f"{mux}/A2 is not the inverse of the select")
        source, _ = top.repeated_from(legs["B1"], f"{mux}/B1")
        if source != ("port", "tck"):
            problems.append(f"{mux}/B1 comes from {source[1]}, not the tck port")
    lines.append(f"clock muxes: {', '.join(sorted(muxes))}")

    # scan_en and test_mode reach the endpoints
    counts = {}
    roots = {}
    for source_pattern, name in exceptions:
        sources = [cell for cell in top.cells if fnmatch.fnmatchcase(cell, source_pattern)]
        if not sources:
            problems.append(f"-from {source_pattern} matches no cell")
        for cell_pattern, ref_pattern, pin in sets[name]:
            cells = sorted(cell for cell, (master, _) in top.cells.items()
                           if fnmatch.fnmatchcase(cell, cell_pattern) and fnmatch.fnmatchcase(master, ref_pattern))
            label = f"{source_pattern} -> {cell_pattern} {ref_pattern}/{pin}"
            if not cells:
                problems.append(f"{label} matches no cell")
                continue
            by_buffers = 0
            by_select = 0
            for cell in cells:
                where = f"{cell}/SE"
                if pin not in top.cells[cell][1]:
                    problems.append(f"{cell} has no pin {pin}")
                    continue
                root = top.clock_root(cell, f"{cell}/CLK")
                roots[root[1]] = roots.get(root[1], 0) + 1
                if root[0] != "cell" or root[1] not in muxes:
                    problems.append(f"{cell}/CLK is not clocked through a clock mux (root {root[1]})")
                try:
                    net = top.pin_net(cell, "SE")
                    if family(top.cells[cell][0]) == "ICG":
                        table = top.cone(net, where)
                        if any(SELECT_WANTED[values] and not table[values] for values in table):
                            problems.append(f"{where} is {describe(table)}, low while the muxes pass tck")
                        else:
                            by_select += 1
                    else:
                        source, _ = top.repeated_from(net, where)
                        if source != ("port", "scan_en"):
                            problems.append(f"{where} comes from {source[1]}, not the scan_en port through buffers")
                        else:
                            by_buffers += 1
                except CheckError as error:
                    problems.append(str(error))
            counts[label] = len(cells)
            lines.append(f"{label}: {len(cells)} cells, {len(sources)} source cells, SE from scan_en through "
                         f"buffers {by_buffers}, SE from the select's function {by_select}")
    clocks = ", ".join(f"{root} {count}" for root, count in sorted(roots.items()))
    lines.append(f"clock roots of the endpoints: {clocks}")
    return lines, problems, counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="routed top netlist")
    parser.add_argument("--constraints", required=True, help="the shift mode's SDC")
    parser.add_argument("--top", default="chibaite_lse")
    arguments = parser.parse_args()
    label = "shift hold exceptions"

    try:
        if not os.path.isfile(arguments.netlist):
            raise CheckError(f"missing netlist {arguments.netlist}")
        if not os.path.isfile(arguments.constraints):
            raise CheckError(f"missing constraints {arguments.constraints}")
        selects, sets, exceptions = read_constraints(arguments.constraints)
        modules = read_netlist(arguments.netlist)
        if arguments.top not in modules:
            raise CheckError(f"no module {arguments.top} in {arguments.netlist}")
        top = Top(modules[arguments.top], cell_outputs(kit_models()))
        lines, problems, counts = check(top, selects, sets, exceptions)
    except (CheckError, NetlistError, OSError, KeyError) as error:
        print(f"FAIL {label}: {error}")
        return 1

    for line in lines:
        print(f"  {line}")
    for problem in problems[:20]:
        print(f"  problem: {problem}")
    if problems:
        print(f"FAIL {label}: {len(problems)} problem{'s' if len(problems) > 1 else ''}, first: {problems[0]}")
        return 1
    print(f"PASS {label}: mux selects are test_mode AND scan_en, {sum(counts.values())} endpoint cells clocked "
          f"through the muxes with SE held by scan_en")
    return 0


if __name__ == "__main__":
    sys.exit(main())
