#!/usr/bin/env python3
"""The spare flops of a routed top netlist on their clocks, resets and scan chains."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import NetlistError, cell_outputs, read_netlist  # noqa: E402
from shift_exceptions import REPEATERS, Top, family  # noqa: E402
from simulation import CheckError, kit_models  # noqa: E402

SPARE = re.compile(r"^spare_\d+_")
INVERTERS = ("INV", "CKINVDC")
SCAN_FLOP = "SDFH"
RESET_FLOP = "DFFASRHQN"


class Spares(Top):
    def __init__(self, module, outputs):
        super().__init__(module, outputs)
        self.outputs = set(module.port_bits("output"))
        self.assigned = {}
        for left, right in module.assigns:
            self.assigned.setdefault(right, []).append(left)

    def traced(self, net, where):
        """The port or cell that drives net through buffers and inverters, and the inversions passed."""
        inversions = 0
        for _ in range(256):
            driver = self.source(net, where)
            if driver[0] in ("port", "constant"):
                return driver, inversions
            if driver[0] == "assign":
                net = driver[1]
                continue
            cell, pin = driver
            master, pins = self.cells[cell]
            kind = family(master)
            if kind in REPEATERS:
                net = pins["A"][0]
            elif kind in INVERTERS:
                net = pins["A"][0]
                inversions += 1
            else:
                return ("cell", cell, kind), inversions
        raise CheckError(f"{where}: more than 256 buffers and inverters")

    def clock(self, cell):
        """The clock port that reaches a register's clock pin in function mode, with the inversions passed: through
        the tree's buffers and inverters, and at a clock mux (the AO22 of the design's wrapper) through its
        functional leg A1."""
        where = f"{cell}/CLK"
        net = self.pin_net(cell, "CLK")
        inversions = 0
        for _ in range(8):
            source, passed = self.traced(net, where)
            inversions += passed
            if source[0] == "port":
                return source[1], inversions
            if source[0] == "cell" and source[2] == "AO22":
                net = self.pin_net(source[1], "A1")
                continue
            return f"{source[1]} ({source[0]})", inversions
        raise CheckError(f"{where}: more than eight clock muxes")

    def driven_by(self, cell, pin):
        source, inversions = self.traced(self.pin_net(cell, pin), f"{cell}/{pin}")
        if source[0] == "cell":
            return source[2], inversions
        return f"{source[0]} {source[1]}", inversions

    def chain(self, cell):
        """The scan output that the flop's QN reaches along scan inputs, lockup latches and repeaters, or None
        where it leads to none."""
        net = self.pin_net(cell, "QN")
        for _ in range(len(self.cells) + 1):
            successors = self.scan_successors(net, set())
            if len(successors) != 1:
                if len(successors) > 1:
                    raise CheckError(f"the chain after {cell} forks into {sorted(successors)}")
                return None
            kind, name = successors[0]
            if kind == "port":
                return name
            net = self.pin_net(name, "Q" if family(self.cells[name][0]) in ("DLL", "DHL") else "QN")
        raise CheckError(f"the chain after {cell} loops")

    def scan_successors(self, net, seen):
        found = []
        if net in self.outputs and net.startswith("scan_out"):
            found.append(("port", net))
        for left in self.assigned.get(net, []):
            found += self.scan_successors(left, seen)
        for name, pin in self.loads.get(net, []):
            kind = family(self.cells[name][0])
            if kind.startswith("SDF") and pin == "SI":
                found.append(("flop", name))
            elif kind in ("DLL", "DHL") and pin == "D" and name.startswith("scan_lockup_"):
                found.append(("latch", name))
            elif kind in REPEATERS and pin == "A" and name not in seen:
                seen.add(name)
                found += self.scan_successors(self.pin_net(name, "Y"), seen)
        return found


def check(top, reset_flops, other_clock_flops):
    lines, problems = [], []
    spares = sorted(name for name, (master, _) in top.cells.items()
                    if SPARE.match(name) and family(master) in (SCAN_FLOP, RESET_FLOP))
    if not spares:
        raise CheckError("no spare flop (spare_N_..., SDFH or DFFASRHQN) in the netlist")
    counts = {"reset": 0, "clk": 0, "cfg_clk": 0}
    for cell in spares:
        kind = family(top.cells[cell][0])
        port, inversions = top.clock(cell)
        data, _ = top.driven_by(cell, "D")
        if data != "TIELO":
            problems.append(f"{cell}/D comes from {data}, not a low tie cell")
        if kind == RESET_FLOP:
            counts["reset"] += 1
            reset, reset_inversions = top.driven_by(cell, "RESETN")
            setting, _ = top.driven_by(cell, "SETN")
            if port != "tck" or inversions % 2:
                problems.append(f"{cell}/CLK is on {port} with {inversions} inversions, not on the rising tck")
            if reset != "port trst_n" or reset_inversions % 2:
                problems.append(f"{cell}/RESETN comes from {reset} with {reset_inversions} inversions, not from trst_n")
            if setting != "TIEHI":
                problems.append(f"{cell}/SETN comes from {setting}, not a high tie cell")
            chain = top.chain(cell)
            if chain:
                problems.append(f"{cell} is on the chain to {chain}, though the TAP's flops stay off the chains")
            lines.append(f"{cell}: tck with {inversions} inversions, reset {reset}, set {setting}, on no chain")
            continue
        enable, _ = top.driven_by(cell, "SE")
        chain = top.chain(cell)
        if port not in ("clk", "cfg_clk") or inversions % 2:
            problems.append(f"{cell}/CLK is on {port} with {inversions} inversions, not on the rising clk or cfg_clk")
        else:
            counts[port] += 1
        if enable != "port scan_en":
            problems.append(f"{cell}/SE comes from {enable}, not scan_en")
        if chain is None:
            problems.append(f"{cell} is on no scan chain")
        lines.append(f"{cell}: {port} with {inversions} inversions, SE from {enable}, chain to {chain}")
    if counts["reset"] != reset_flops:
        problems.append(f"{counts['reset']} spare flops on tck and trst_n, {reset_flops} expected")
    if counts["cfg_clk"] != other_clock_flops:
        problems.append(f"{counts['cfg_clk']} spare flops on cfg_clk, {other_clock_flops} expected")
    return lines, problems, counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="routed top netlist")
    parser.add_argument("--top", default="chibaite_lse")
    parser.add_argument("--reset-flops", type=int, required=True, help="spare flops over the TAP, on tck and trst_n")
    parser.add_argument("--cfg-clk-flops", type=int, required=True, help="spare flops on cfg_clk")
    arguments = parser.parse_args()
    label = "spare flops"

    try:
        if not os.path.isfile(arguments.netlist):
            raise CheckError(f"missing netlist {arguments.netlist}")
        modules = read_netlist(arguments.netlist)
        if arguments.top not in modules:
            raise CheckError(f"no module {arguments.top} in {arguments.netlist}")
        top = Spares(modules[arguments.top], cell_outputs(kit_models()))
        lines, problems, counts = check(top, arguments.reset_flops, arguments.cfg_clk_flops)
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
    print(f"PASS {label}: {counts['reset']} on tck and trst_n off the chains, {counts['clk']} on clk and "
          f"{counts['cfg_clk']} on cfg_clk in scan chains, every D tied low")
    return 0


if __name__ == "__main__":
    sys.exit(main())
