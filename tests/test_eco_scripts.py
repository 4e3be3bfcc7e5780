"""The metal-only patch scripts on tiny netlists and DEFs, good and broken."""

import contextlib
import importlib.util
import io
import itertools
import json
import os
import re
import subprocess
import sys
import tempfile
import unittest
from unittest import mock

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
ECO_PATCH = os.path.join(ROOT, "flow", "lib", "eco_patch.py")
ECO_DEF = os.path.join(ROOT, "flow", "lib", "eco_def.py")


def run(script, *arguments):
    return subprocess.run([sys.executable, script, *map(str, arguments)], capture_output=True, text=True, timeout=60)


def write(folder, name, text):
    path = os.path.join(folder, name)
    with open(path, "w") as file:
        file.write(text)
    return path


def read(path):
    with open(path) as file:
        return file.read()


# Cells with the kit's names and functions
def liberty_cell(name, inputs, output, function):
    pins = "".join(f"    pin ({pin}) {{\n      direction : input ;\n    }}\n" for pin in inputs)
    return (f"  cell ({name}) {{\n{pins}    pin ({output}) {{\n      direction : output ;\n"
            f"      function : \"{function}\" ;\n    }}\n  }}\n")


LIBERTY = ("library (eco_test) {\n"
           + liberty_cell("INVx1_ASAP7_75t_R", ["A"], "Y", "(!A)")
           + liberty_cell("NAND2xp5_ASAP7_75t_R", ["A", "B"], "Y", "(!(A * B))")
           + liberty_cell("AND2x2_ASAP7_75t_R", ["A", "B"], "Y", "(A * B)")
           + liberty_cell("XOR2xp5_ASAP7_75t_R", ["A", "B"], "Y", "((A * !B) + (!A * B))")
           + liberty_cell("OR2x2_ASAP7_75t_R", ["A", "B"], "Y", "(A + B)")
           + "  cell (DFFHQNx1_ASAP7_75t_R) {\n    ff (IQN,IQNN) {\n      clocked_on : \"CLK\" ;\n"
             "      next_state : \"!D\" ;\n    }\n"
             "    pin (CLK) {\n      direction : input ;\n    }\n"
             "    pin (D) {\n      direction : input ;\n    }\n"
             "    pin (QN) {\n      direction : output ;\n      function : \"IQN\" ;\n    }\n  }\n"
           + "}\n")


# Spare groups as the flow places them: release 1.0's gates, and the later
# base's gates and scan flop
OLD_SPARES = (("invx2_r", "INVx2", ("A",)), ("bufx2_r", "BUFx2", ("A",)), ("nand2x1_r", "NAND2x1", ("A", "B")),
              ("nor2x1_r", "NOR2x1", ("A", "B")))
NEW_SPARES = OLD_SPARES + (("nand3x1_r", "NAND3x1", ("A", "B", "C")), ("nor3x1_r", "NOR3x1", ("A", "B", "C")),
                           ("aoi22x1_r", "AOI22x1", ("A1", "A2", "B1", "B2")),
                           ("oai22x1_r", "OAI22x1", ("A1", "A2", "B1", "B2")))


def spare_group(kinds, flop=False):
    cells = ["TIELOx1_ASAP7_75t_R spare_0_tie (.L(spare_0_low));"]
    for suffix, kind, inputs in kinds:
        pins = ", ".join(f".{pin}(spare_0_low)" for pin in inputs)
        cells.append(f"{kind}_ASAP7_75t_R spare_0_{suffix} ({pins}, .Y(spare_0_{suffix}_y));")
    if flop:
        cells.append("SDFHx1_ASAP7_75t_R spare_0_sdfhx1_r (.CLK(clk), .D(spare_0_low), .SE(d), .SI(d), "
                     ".QN(spare_0_sdfhx1_r_qn));")
    return cells


# Netlists: ry takes a & b in the base and a & b & c in the new RTL
def escaped(net):
    return f"\\{net} " if re.search(r"[^\w]", net) else net


def netlist(next_net, new=False, decoy=False):
    lines = ["module top (clk, a, b, c, d);", "  input clk;", "  input a;", "  input b;", "  input c;", "  input d;"]
    cells = []
    for unit_register, port in (("ra", "a"), ("rb", "b"), ("rc", "c")):
        cells.append(f"DFFHQNx1_ASAP7_75t_R \\u_unit.{unit_register}$_DFF_P_  (.CLK(clk), .D({port}), .QN({unit_register}_n));")
        cells.append(f"INVx1_ASAP7_75t_R i{unit_register} (.A({unit_register}_n), .Y({unit_register}_q));")
    if new:
        cells.append("AND2x2_ASAP7_75t_R gy (.A(ra_q), .B(rb_q), .Y(ab));")
        cells.append(f"AND2x2_ASAP7_75t_R gz (.A(ab), .B(rc_q), .Y({escaped(next_net)}));")
    else:
        cells.append(f"AND2x2_ASAP7_75t_R gy (.A(ra_q), .B(rb_q), .Y({escaped(next_net)}));")
    cells.append(f"DFFHQNx1_ASAP7_75t_R \\u_unit.ry$_DFF_P_  (.CLK(clk), .D({escaped(next_net)}), .QN(ry_n));")
    cells.append("DFFHQNx1_ASAP7_75t_R \\u_unit.rz$_DFF_P_  (.CLK(clk), .D(rc_q), .QN(rz_n));")
    if decoy:
        cells += decoy_cells()
    if not new:
        cells += spare_group(OLD_SPARES)
    nets = sorted({net for cell in cells for net in re.findall(r"\.\w+\(([^()]+)\)", cell)} - {"clk", "a", "b", "c", "d"})
    lines += [f"  wire {net};" for net in nets]
    lines += ["  " + cell for cell in cells]
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# decoy is rc_q except where s0..s7 are 0 and s8..s15 are 1, once in 65,536
# input combinations, so random vectors rarely tell the two apart.
def decoy_cells():
    cells = []
    terms = []
    for index in range(16):
        cells.append(f"DFFHQNx1_ASAP7_75t_R \\u_unit.s{index}$_DFF_P_  (.CLK(clk), .D(d), .QN(s{index}_n));")
        if index < 8:
            terms.append(f"s{index}_n")
        else:
            cells.append(f"INVx1_ASAP7_75t_R is{index} (.A(s{index}_n), .Y(s{index}_q));")
            terms.append(f"s{index}_q")
    chain = terms[0]
    for index, term in enumerate(terms[1:]):
        cells.append(f"AND2x2_ASAP7_75t_R m{index} (.A({chain}), .B({term}), .Y(m{index}_y));")
        chain = f"m{index}_y"
    cells.append(f"XOR2xp5_ASAP7_75t_R x0 (.A(rc_q), .B({chain}), .Y(decoy));")
    cells.append("DFFHQNx1_ASAP7_75t_R \\u_unit.rd$_DFF_P_  (.CLK(clk), .D(decoy), .QN(rd_n));")
    return cells


def base_values(next_net):
    """Every net of the base that a plan may use, from the register states."""
    return {
        "ra_n": lambda state: 1 - state["a"], "rb_n": lambda state: 1 - state["b"], "rc_n": lambda state: 1 - state["c"],
        "ra_q": lambda state: state["a"], "rb_q": lambda state: state["b"], "rc_q": lambda state: state["c"],
        next_net: lambda state: state["a"] & state["b"],
    }


CHANGE = """[names]
a = "u_unit.ra"
b = "u_unit.rb"
c = "u_unit.rc"

[registers]
"u_unit.ry" = "{function}"
"""


def def_name(net):
    return re.sub(r"([\[\]])", r"\\\1", net)


def patch_def(next_net, next_above=False):
    """The base's DEF: rc_q goes up to M5, the next-state net too if asked."""
    above = "\n      NEW M4 ( 3000 2000 ) VIA45\n      NEW M5 ( 3000 2000 ) ( * 6000 )" if next_above else ""
    return f"""VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN top ;
UNITS DISTANCE MICRONS 4000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
NETS 2 ;
    - {def_name(next_net)} ( gy Y ) ( u_unit.ry$_DFF_P_ D ) + USE SIGNAL
      + ROUTED M2 ( 1000 1000 ) ( 3000 * )
      NEW M2 ( 3000 1000 ) VIA23
      NEW M3 ( 3000 1000 ) ( * 2000 ){above} ;
    - rc_q ( irc Y ) ( u_unit.rz$_DFF_P_ D ) + USE SIGNAL
      + ROUTED M2 ( 5000 1000 ) ( 6000 * )
      NEW M3 ( 6000 1000 ) ( * 3000 )
      NEW M2 ( 6000 1000 ) VIA23
      NEW M4 ( 6000 3000 ) VIA45
      NEW M5 ( 6000 3000 ) ( * 9000 ) ;
END NETS
END DESIGN
"""


class PatchPlan(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.addCleanup(self.folder.cleanup)

    def plan(self, function="D & c", registers="u_unit.ry$_DFF_P_\n", next_net="y_next", next_above=False,
             decoy=False):
        folder = self.folder.name
        self.paths = {
            "base": write(folder, "base.v", netlist(next_net, decoy=decoy)),
            "new": write(folder, "new.v", netlist(next_net, new=True, decoy=decoy)),
            "change": write(folder, "change.toml", CHANGE.format(function=function)),
            "registers": write(folder, "registers.txt", registers),
            "lib": write(folder, "cells.lib", LIBERTY),
            "def": write(folder, "base.def", patch_def(next_net, next_above)),
            "out": os.path.join(folder, "plan.json"),
            "tcl": os.path.join(folder, "plan.txt"),
        }
        return [ECO_PATCH, "--base", self.paths["base"], "--new", self.paths["new"], "--change", self.paths["change"],
                "--registers", self.paths["registers"], "--lib", self.paths["lib"], "--def", self.paths["def"],
                "--top-layer", "M4", "-o", self.paths["out"], "--tcl", self.paths["tcl"]]

    def simulate(self, plan, next_net):
        """The planned next state of ry over every register state, from the gates."""
        values = base_values(next_net)
        gates = {gate["name"]: gate for gate in plan["gates"]}
        kinds = {"INV": lambda x: 1 - x[0], "NAND2": lambda x: 1 - (x[0] & x[1]), "NOR2": lambda x: 1 - (x[0] | x[1])}

        def value(net, state):
            if net in gates:
                return kinds[gates[net]["kind"]]([value(each, state) for each in gates[net]["inputs"]])
            return values[net](state)

        (rewire,) = plan["rewires"]
        return {(a, b, c): value(rewire["new_net"], {"a": a, "b": b, "c": c})
                for a, b, c in itertools.product((0, 1), repeat=3)}

    def check_good(self, next_net):
        result = run(*self.plan(next_net=next_net))
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        plan = json.loads(read(self.paths["out"]))
        self.assertTrue(plan["gates"])
        self.assertLessEqual({gate["kind"] for gate in plan["gates"]}, {"INV", "NAND2", "NOR2"})
        self.assertEqual(self.simulate(plan, next_net),
                         {state: state[0] & state[1] & state[2] for state in itertools.product((0, 1), repeat=3)})
        self.assertEqual([item["how"] for item in plan["found"]], ["proved over every input"] * len(plan["found"]))
        (rewire,) = plan["rewires"]
        self.assertEqual((rewire["instance"], rewire["old_net"]), ("u_unit.ry$_DFF_P_", next_net))

        # rc_q has wires on M5, so the patch joins it by a branch
        self.assertEqual(plan["branched"], ["rc_q"])
        lines = read(self.paths["tcl"]).splitlines()
        self.assertIn(f"rewire u_unit.ry$_DFF_P_ D {rewire['new_net']} {next_net}", lines)
        self.assertIn("branch rc_q", lines)

    def test_plans_new_function(self):
        self.check_good("y_next")

    def test_plans_new_function_on_escaped_net(self):
        self.check_good("u_unit.y_next[0]")

    def test_fails_on_other_register(self):
        result = run(*self.plan(registers="u_unit.rz$_DFF_P_\n"))
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("the change file describes ['u_unit.ry'], the comparison found ['u_unit.rz']", result.stderr)

    def test_fails_on_wrong_function(self):
        result = run(*self.plan(function="D | c"))
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("the patch differs from the new netlist at ['u_unit.ry']", result.stderr)
        self.assertRegex(result.stdout, r"u_unit.ry: .* the patched in [1-9]\d*$")

    def test_refuses_next_state_net_above_top_layer(self):
        result = run(*self.plan(next_above=True))
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("u_unit.ry (its next-state net y_next has wires above M4)", result.stderr)

    # The DEF escapes the brackets that the netlist writes plain
    def test_refuses_escaped_next_state_net_above_top_layer(self):
        result = run(*self.plan(next_net="u_unit.y_next[0]", next_above=True))
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("u_unit.ry (its next-state net u_unit.y_next[0] has wires above M4)", result.stderr)

    def test_net_equal_on_vectors_only_is_not_reused(self):
        arguments = self.plan(decoy=True)
        specification = importlib.util.spec_from_file_location("eco_patch_under_test", ECO_PATCH)
        module = importlib.util.module_from_spec(specification)
        specification.loader.exec_module(module)
        verdicts = []
        prove = module.Planner.prove

        def recorded(planner, net, node, polarity):
            verdict = prove(planner, net, node, polarity)
            verdicts.append((net, verdict))
            return verdict

        with mock.patch.object(module.Planner, "prove", recorded), mock.patch.object(sys, "argv", arguments), \
                contextlib.redirect_stdout(io.StringIO()):
            module.main()

        # The vectors took decoy for c, and only the proof turned it down
        self.assertIn(("decoy", False), verdicts)
        plan = json.loads(read(self.paths["out"]))
        self.assertNotIn("decoy", {net for gate in plan["gates"] for net in gate["inputs"]})
        self.assertNotIn("decoy", {item["net"] for item in plan["found"]})
        self.assertEqual(self.simulate(plan, "y_next"),
                         {state: state[0] & state[1] & state[2] for state in itertools.product((0, 1), repeat=3)})


# The later base's spare kinds: registers of u_unit, each with both polarities
# (QN and an inverter) and a copy that makes them candidates, and ry's next
# state from logic given as cells
def unit_netlist(registers, logic, spares=NEW_SPARES, flop=True):
    ports = sorted({port for _, port in registers} | {"a", "b", "c", "d"})
    cells = []
    for register, port in registers:
        cells.append(f"DFFHQNx1_ASAP7_75t_R \\u_unit.{register}$_DFF_P_  (.CLK(clk), .D({port}), .QN({register}_n));")
        cells.append(f"INVx1_ASAP7_75t_R i{register} (.A({register}_n), .Y({register}_q));")
        cells.append(f"DFFHQNx1_ASAP7_75t_R \\u_unit.{register}_copy$_DFF_P_  (.CLK(clk), .D({register}_q), "
                     f".QN({register}_copy_n));")
    cells += logic
    cells.append("DFFHQNx1_ASAP7_75t_R \\u_unit.ry$_DFF_P_  (.CLK(clk), .D(ry_d), .QN(ry_n));")
    if spares:
        cells += spare_group(spares, flop)
    nets = sorted({net for cell in cells for net in re.findall(r"\.\w+\(([^()]+)\)", cell)} - set(ports) - {"clk"})
    lines = [f"module top (clk, {', '.join(ports)});", "  input clk;"] + [f"  input {port};" for port in ports]
    lines += [f"  wire {net};" for net in nets] + ["  " + cell for cell in cells] + ["endmodule"]
    return "\n".join(lines) + "\n"


BASE_LOGIC = ["AND2x2_ASAP7_75t_R gy (.A(ra_q), .B(rb_q), .Y(ry_d));"]
REGISTERS = [("ra", "a"), ("rb", "b"), ("rc", "c"), ("rd", "d")]
WIDE = [(f"s{bit}", "d") for bit in range(12)]
GATES = {"INV": lambda x: 1 - x[0], "BUF": lambda x: x[0], "NAND2": lambda x: 1 - (x[0] & x[1]),
         "NOR2": lambda x: 1 - (x[0] | x[1]), "NAND3": lambda x: 1 - (x[0] & x[1] & x[2]),
         "NOR3": lambda x: 1 - (x[0] | x[1] | x[2]), "AOI22": lambda x: 1 - ((x[0] & x[1]) | (x[2] & x[3])),
         "OAI22": lambda x: 1 - ((x[0] | x[1]) & (x[2] | x[3]))}


def planned(plan, net, state):
    """A net's value in the patched base for one state of registers (by name) and ports."""
    gates = {gate["name"]: gate for gate in plan["gates"]}
    if net in gates:
        gate = gates[net]
        if gate["kind"] == "DFF":
            return 1 - state[gate["register"].split(".")[1]]
        return GATES[gate["kind"]]([planned(plan, each, state) for each in gate["inputs"]])
    match = re.fullmatch(r"(\w+)_(n|q)", net)
    if match:
        return 1 - state[match.group(1)] if match.group(2) == "n" else state[match.group(1)]
    if net == "ry_d":
        return state["ra"] & state["rb"]
    return state[net]


class SpareKinds(unittest.TestCase):
    """Plans on a base whose groups hold three-input gates, AOI22, OAI22 and a scan flop."""

    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.addCleanup(self.folder.cleanup)

    def plan(self, base, new, change, registers="u_unit.ry$_DFF_P_\n"):
        folder = self.folder.name
        self.tcl = os.path.join(folder, "plan.txt")
        out = os.path.join(folder, "plan.json")
        result = run(ECO_PATCH, "--base", write(folder, "base.v", base), "--new", write(folder, "new.v", new),
                     "--change", write(folder, "change.toml", change), "--registers",
                     write(folder, "registers.txt", registers), "--lib", write(folder, "cells.lib", LIBERTY),
                     "-o", out, "--tcl", self.tcl)
        plan = json.loads(read(out)) if result.returncode == 0 else None
        return result, plan

    def kinds(self, plan):
        counts = {}
        for gate in plan["gates"]:
            counts[gate["kind"]] = counts.get(gate["kind"], 0) + 1
        return counts

    def check_function(self, plan, names, function):
        (rewire,) = plan["rewires"]
        for values in itertools.product((0, 1), repeat=len(names)):
            state = dict(zip(names, values))
            self.assertEqual(planned(plan, rewire["new_net"], state), function(state), state)

    def test_three_input_and_takes_one_nor3(self):
        new = ["AND2x2_ASAP7_75t_R gy (.A(ra_q), .B(rb_q), .Y(ab));", "AND2x2_ASAP7_75t_R gz (.A(ab), .B(rc_q), .Y(ry_d));"]
        change = '[names]\na = "u_unit.ra"\nb = "u_unit.rb"\nc = "u_unit.rc"\n[registers]\n"u_unit.ry" = "a & b & c"\n'
        result, plan = self.plan(unit_netlist(REGISTERS, BASE_LOGIC), unit_netlist(REGISTERS, new), change)
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertEqual(plan["gates"], [{"name": "eco_0", "kind": "NOR3", "inputs": ["ra_n", "rb_n", "rc_n"]}])
        self.check_function(plan, ["ra", "rb", "rc"], lambda s: s["ra"] & s["rb"] & s["rc"])

    def test_three_input_or_takes_one_nand3(self):
        new = ["OR2x2_ASAP7_75t_R gy (.A(ra_q), .B(rb_q), .Y(ab));", "OR2x2_ASAP7_75t_R gz (.A(ab), .B(rc_q), .Y(ry_d));"]
        change = '[names]\na = "u_unit.ra"\nb = "u_unit.rb"\nc = "u_unit.rc"\n[registers]\n"u_unit.ry" = "a | b | c"\n'
        result, plan = self.plan(unit_netlist(REGISTERS, BASE_LOGIC), unit_netlist(REGISTERS, new), change)
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertEqual(self.kinds(plan), {"NAND3": 1})
        self.check_function(plan, ["ra", "rb", "rc"], lambda s: s["ra"] | s["rb"] | s["rc"])

    # The specification's example: twelve address bits against 0x000
    def test_twelve_bit_zero_compare_takes_seven_gates(self):
        new = []
        chain = "s0_n"
        for bit in range(1, 12):
            new.append(f"AND2x2_ASAP7_75t_R z{bit} (.A({chain}), .B(s{bit}_n), .Y(z{bit}_y));")
            chain = f"z{bit}_y"
        new[-1] = new[-1].replace("z11_y", "ry_d")
        names = "".join(f's{bit} = "u_unit.s{bit}"\n' for bit in range(12))
        function = " & ".join(f"~s{bit}" for bit in range(12))
        change = f'[names]\n{names}[registers]\n"u_unit.ry" = "{function}"\n'
        result, plan = self.plan(unit_netlist(REGISTERS + WIDE, BASE_LOGIC), unit_netlist(REGISTERS + WIDE, new), change)
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertEqual(self.kinds(plan), {"NOR3": 4, "NAND2": 2, "NOR2": 1})
        self.check_function(plan, [f"s{bit}" for bit in range(12)],
                            lambda s: int(not any(s[f"s{bit}"] for bit in range(12))))

    def test_and_or_of_two_pairs_takes_one_oai22(self):
        new = ["AND2x2_ASAP7_75t_R g0 (.A(ra_q), .B(rb_q), .Y(ab));", "AND2x2_ASAP7_75t_R g1 (.A(rc_q), .B(rd_q), .Y(cd));",
               "OR2x2_ASAP7_75t_R g2 (.A(ab), .B(cd), .Y(ry_d));"]
        change = ('[names]\na = "u_unit.ra"\nb = "u_unit.rb"\nc = "u_unit.rc"\nd = "u_unit.rd"\n'
                  '[registers]\n"u_unit.ry" = "(a & b) | (c & d)"\n')
        result, plan = self.plan(unit_netlist(REGISTERS, BASE_LOGIC), unit_netlist(REGISTERS, new), change)
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertEqual(plan["gates"], [{"name": "eco_0", "kind": "OAI22", "inputs": ["ra_n", "rb_n", "rc_n", "rd_n"]}])
        self.check_function(plan, ["ra", "rb", "rc", "rd"], lambda s: (s["ra"] & s["rb"]) | (s["rc"] & s["rd"]))

    # The ports come in one polarity only, so the multiplexer bit is an AOI22
    # and an inverter, with an inverter for the select's complement.
    def test_multiplexer_bit_takes_aoi22_and_inverter(self):
        new = ["AND2x2_ASAP7_75t_R g0 (.A(c), .B(a), .Y(ca));", "INVx1_ASAP7_75t_R g1 (.A(c), .Y(c_n));",
               "AND2x2_ASAP7_75t_R g2 (.A(c_n), .B(b), .Y(cb));", "OR2x2_ASAP7_75t_R g3 (.A(ca), .B(cb), .Y(ry_d));"]
        change = '[registers]\n"u_unit.ry" = "(c & a) | (~c & b)"\n'
        result, plan = self.plan(unit_netlist(REGISTERS, BASE_LOGIC), unit_netlist(REGISTERS, new), change)
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertEqual(self.kinds(plan), {"AOI22": 1, "INV": 2})
        (aoi,) = [gate for gate in plan["gates"] if gate["kind"] == "AOI22"]
        self.assertEqual(aoi["inputs"][:2] + aoi["inputs"][3:], ["c", "a", "b"])
        self.check_function(plan, ["a", "b", "c"], lambda s: s["a"] if s["c"] else s["b"])

    def test_release_base_builds_from_two_input_gates(self):
        new = ["AND2x2_ASAP7_75t_R gy (.A(ra_q), .B(rb_q), .Y(ab));", "AND2x2_ASAP7_75t_R gz (.A(ab), .B(rc_q), .Y(ry_d));"]
        change = '[names]\na = "u_unit.ra"\nb = "u_unit.rb"\nc = "u_unit.rc"\n[registers]\n"u_unit.ry" = "a & b & c"\n'
        result, plan = self.plan(unit_netlist(REGISTERS, BASE_LOGIC, OLD_SPARES, flop=False),
                                 unit_netlist(REGISTERS, new), change)
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertLessEqual(set(self.kinds(plan)), {"INV", "NAND2", "NOR2"})
        self.check_function(plan, ["ra", "rb", "rc"], lambda s: s["ra"] & s["rb"] & s["rc"])

    # rn is new: it takes a & c, and ry its old next state or rn
    NEW_REGISTER = ["AND2x2_ASAP7_75t_R gy (.A(ra_q), .B(rb_q), .Y(ab));", "OR2x2_ASAP7_75t_R gz (.A(ab), .B(rn_q), .Y(ry_d));",
                    "AND2x2_ASAP7_75t_R gn (.A(ra_q), .B(rc_q), .Y(rn_d));",
                    "DFFHQNx1_ASAP7_75t_R \\u_unit.rn$_DFF_P_  (.CLK(clk), .D(rn_d), .QN(rn_n));",
                    "INVx1_ASAP7_75t_R irn (.A(rn_n), .Y(rn_q));"]
    NEW_REGISTER_CHANGE = ('[names]\na = "u_unit.ra"\nb = "u_unit.rb"\nc = "u_unit.rc"\nn = "u_unit.rn"\n'
                           '[registers]\n"u_unit.ry" = "D | n"\n'
                           '[new_registers]\n"u_unit.rn" = {{ next = "{next}", clock = "u_unit.ra" }}\n')

    def test_new_register_takes_spare_flop(self):
        result, plan = self.plan(unit_netlist(REGISTERS, BASE_LOGIC), unit_netlist(REGISTERS, self.NEW_REGISTER),
                                 self.NEW_REGISTER_CHANGE.format(next="a & c"),
                                 registers="u_unit.ry$_DFF_P_\nu_unit.rn$_DFF_P_\n")
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        (flop,) = plan["flops"]
        self.assertEqual((flop["register"], flop["clock_like"], flop["vectors_differing"]),
                         ("u_unit.rn", "u_unit.ra$_DFF_P_", 0))
        gates = {gate["name"]: gate for gate in plan["gates"]}
        self.assertEqual(gates[flop["gate"]]["kind"], "DFF")
        for state in itertools.product((0, 1), repeat=4):
            values = dict(zip(["ra", "rb", "rc", "rn"], state))
            self.assertEqual(planned(plan, flop["d_net"], values), values["ra"] & values["rc"], values)
        self.check_function(plan, ["ra", "rb", "rc", "rn"], lambda s: (s["ra"] & s["rb"]) | s["rn"])
        lines = read(self.tcl).splitlines()
        self.assertIn(f"gate {flop['gate']} DFF {flop['d_net']}", lines)
        self.assertIn(f"clock {flop['gate']} u_unit.ra$_DFF_P_", lines)

    def test_new_register_with_wrong_function_fails(self):
        result, _ = self.plan(unit_netlist(REGISTERS, BASE_LOGIC), unit_netlist(REGISTERS, self.NEW_REGISTER),
                              self.NEW_REGISTER_CHANGE.format(next="a | c"))
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("the patch differs from the new netlist at ['u_unit.rn']", result.stderr)

    def test_new_register_without_spare_flop_fails(self):
        result, _ = self.plan(unit_netlist(REGISTERS, BASE_LOGIC, flop=False),
                              unit_netlist(REGISTERS, self.NEW_REGISTER), self.NEW_REGISTER_CHANGE.format(next="a & c"))
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("eco_patch: the base has no spare DFF", result.stderr)

    def test_new_register_that_the_base_has_fails(self):
        change = self.NEW_REGISTER_CHANGE.format(next="a & c").replace('"u_unit.rn" = {', '"u_unit.rc" = {')
        result, _ = self.plan(unit_netlist(REGISTERS, BASE_LOGIC), unit_netlist(REGISTERS, self.NEW_REGISTER), change)
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("the base already has the new register u_unit.rc", result.stderr)


# The patched DEF: n2 is routed again, n3 gains spare_0_inv/A by a branch
PATCHED_DEF = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN top ;
UNITS DISTANCE MICRONS 4000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 5 ;
    - u1 INVx1_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - u2 NAND2xp5_ASAP7_75t_R + PLACED ( 5000 1080 ) N ;
    - u3 INVx1_ASAP7_75t_R + PLACED ( 9000 1080 ) N ;
    - u4 INVx1_ASAP7_75t_R + PLACED ( 20000 8640 ) N ;
    - spare_0_inv INVx1_ASAP7_75t_R + PLACED ( 9000 12960 ) N ;
END COMPONENTS
PINS 1 ;
    - in0 + NET in0 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -9 ) ( 9 9 )
        + PLACED ( 0 1000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 36 + SHAPE FOLLOWPIN ( 0 0 ) ( 40000 0 ) ;
END SPECIALNETS
NETS 6 ;
    - in0 ( PIN in0 ) ( u1 A ) + USE SIGNAL
      + ROUTED M2 ( 0 1000 ) ( 1200 * )
      NEW M2 ( 1200 1000 ) RECT ( -20 -9 20 9 ) ;
    - n1 ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED M3 ( 1300 1100 ) ( * 3000 )
      NEW M4 ( 1300 3000 ) ( 5100 * )
      NEW M3 ( 5100 1100 ) ( * 3000 )
      NEW M3 ( 1300 3000 ) VIA34
      NEW M3 ( 5100 3000 ) VIA34
      NEW M2 ( 1300 1100 ) VIA23 ;
    - n2 ( u2 Y ) ( u3 A ) + USE SIGNAL
      + ROUTED M2 ( 5200 1200 ) ( 9100 * ) ;
    - n3 ( u3 Y ) ( u4 A ) ( spare_0_inv A ) + USE SIGNAL
      + ROUTED M3 ( 9200 1300 ) ( * 8000 )
      NEW M5 ( 9200 8000 ) ( 20100 * )
      NEW M3 ( 9200 8000 ) VIA34
      NEW M4 ( 9200 8000 ) VIA45 ;
    - n4 ( u4 Y ) + USE SIGNAL
      + ROUTED M6 ( 20100 8700 ) ( 30000 * )
      NEW M5 ( 20100 8700 ) VIA56 ;
    - spare_0_y ( spare_0_inv Y ) + USE SIGNAL ;
END NETS
END DESIGN
"""

# Regular wires with half the width added at each end (M2 and M3 18, M4 24, M6 32 wide)
HELD = {
    "in0": ({("M2", -9, 991, 1209, 1009), ("M2", 1180, 991, 1220, 1009)}, set()),
    "n1": ({("M3", 1291, 1091, 1309, 3009), ("M4", 1288, 2988, 5112, 3012), ("M3", 5091, 1091, 5109, 3009)},
           {("M3", 1300, 3000, "VIA34"), ("M3", 5100, 3000, "VIA34"), ("M2", 1300, 1100, "VIA23")}),
    "n4": ({("M6", 20084, 8684, 30016, 8716)}, {("M5", 20100, 8700, "VIA56")}),
}
N3_OLD_M3 = ("M3", 9191, 1291, 9209, 8009)

ROUTED_DEF = """VERSION 5.8 ;
DESIGN top ;
NETS 2 ;
    - n2 ( u2 Y ) ( u3 A ) + USE SIGNAL
      + ROUTED M2 ( 5200 1400 ) ( 7000 * )
      NEW M3 ( 7000 1400 ) ( * 1200 )
      NEW M2 ( 7000 1400 ) VIA23 ;
    - n3 ( PIN patch_branch_0 ) ( spare_0_inv A ) + USE SIGNAL
      + ROUTED M3 ( 9200 8000 ) ( * 12960 )
      NEW M2 ( 9200 12960 ) ( 9050 * )
      NEW M2 ( 9200 12960 ) VIA23 ;
END NETS
END DESIGN
"""

NETS_FILE = "reroute n2\nbranch n3 spare_0_inv/A\n"


def section(text, name):
    """Declared count and entries (name: text) of one DEF section."""
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}$", text, re.M | re.S)
    entries = {}
    for entry in re.split(r"^(?=    - )", match.group(2), flags=re.M):
        if entry.strip():
            entries[entry.split()[1]] = entry
    return int(match.group(1)), entries


def special_shapes(entry):
    rects = {(layer, *map(int, values)) for layer, *values in
             re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)}
    vias = {(layer, int(x), int(y), via) for layer, x, y, via in
            re.findall(r"\+ ROUTED (\S+) 0 \( (-?\d+) (-?\d+) \) (\S+)", entry)}
    return rects, vias


def outside(text, names):
    """The DEF's lines without the NETS entries of the named nets."""
    _, entries = section(text, "NETS")
    for name in names:
        text = text.replace(entries[name], "")
    return text


class ScratchDesign(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.addCleanup(self.folder.cleanup)
        self.patched = write(self.folder.name, "patch.def", PATCHED_DEF)
        self.out = os.path.join(self.folder.name, "scratch.def")

    def hold(self, nets=NETS_FILE):
        return run(ECO_DEF, "hold", self.patched, write(self.folder.name, "nets.txt", nets),
                   "--layers", "M2,M3,M4", "-o", self.out)

    def test_holds_other_nets(self):
        result = self.hold()
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        text = read(self.out)

        # Every other routed net as fixed shapes
        count, special = section(text, "SPECIALNETS")
        self.assertEqual(count, len(special))
        self.assertEqual(set(special), {"VDD", "in0", "n1", "n4", "patch_held_0"})
        self.assertEqual(special["VDD"], section(PATCHED_DEF, "SPECIALNETS")[1]["VDD"])
        for name, shapes in HELD.items():
            self.assertEqual(special_shapes(special[name]), shapes, name)
            self.assertNotIn("NEW", special[name])

        # Only the patch's nets left to route, without their old wiring
        count, nets = section(text, "NETS")
        self.assertEqual(count, len(nets))
        self.assertEqual(set(nets), {"n2", "n3"})
        self.assertEqual(nets["n2"].split(), "- n2 ( u2 Y ) ( u3 A ) + USE SIGNAL ;".split())
        self.assertEqual(nets["n3"].split(), "- n3 ( PIN patch_branch_0 ) ( spare_0_inv A ) ;".split())

        # The branch's pin sits on its old wire, on an allowed layer
        count, pins = section(text, "PINS")
        self.assertEqual((count, set(pins)), (2, {"in0", "patch_branch_0"}))
        pin = re.search(r"\+ NET n3 .*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*"
                        r"\+ FIXED \( (-?\d+) (-?\d+) \)", pins["patch_branch_0"], re.S)
        self.assertIsNotNone(pin, pins["patch_branch_0"])
        layer, x1, y1, x2, y2, x, y = pin.group(1), *map(int, pin.groups()[1:])
        _, wire_x1, wire_y1, wire_x2, wire_y2 = N3_OLD_M3
        self.assertEqual(layer, "M3")
        self.assertTrue(wire_x1 <= x + x1 and x + x2 <= wire_x2 and wire_y1 <= y + y1 and y + y2 <= wire_y2,
                        (x + x1, y + y1, x + x2, y + y2))

        # The rest of the design as it was
        self.assertEqual(text.split("SPECIALNETS")[0].replace("PINS 2 ;", "PINS 1 ;").replace(pins["patch_branch_0"], ""),
                         PATCHED_DEF.split("SPECIALNETS")[0])

    # Other patch nets are routed on M2-M4 where n3's old M3 wire runs, so
    # the scratch design must hold that wire, all of it but the branch's pin
    # and the gap around it.
    def test_holds_branch_old_wiring(self):
        result = self.hold()
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        text = read(self.out)
        _, special = section(text, "SPECIALNETS")
        held = [shape for shape in special_shapes(special["patch_held_0"])[0] if shape[0] == "M3"]
        layer, x1, y1, x2, y2 = N3_OLD_M3
        _, pins = section(text, "PINS")
        pin = re.search(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*\+ FIXED \( (-?\d+) (-?\d+) \)",
                        pins["patch_branch_0"])
        px1, py1, px2, py2, x, y = map(int, pin.groups())
        covered = sum(shape[4] - shape[2] for shape in held if shape[1] == x1 and shape[3] == x2)
        gap = (y2 - y1) - covered - (py2 - py1)
        self.assertGreater(len(held), 0)
        self.assertIn("( u3 Y ) ( u4 A )", special["patch_held_0"])
        self.assertNotIn("spare_0_inv", special["patch_held_0"])
        self.assertTrue(0 < gap <= 2 * 60 + 1, (covered, py2 - py1, gap))
        for shape in held:
            self.assertTrue(shape[4] <= y + py1 or shape[2] >= y + py2, shape)

    def test_fails_on_branch_without_wire_on_layers(self):
        result = self.hold("reroute n2\nbranch n4 spare_0_inv/A\n")
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("n4 has no wire on ['M2', 'M3', 'M4'] for a branch", result.stderr)

    def test_fails_on_net_missing_from_def(self):
        result = self.hold("reroute n2\nreroute n9\n")
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("nets ['n9'] are not in", result.stderr)

    def test_fails_on_unknown_line(self):
        result = self.hold("reroute n2\nmove n3\n")
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("unknown line", result.stderr)
        self.assertIn("move n3", result.stderr)


class Splice(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.addCleanup(self.folder.cleanup)
        self.patched = write(self.folder.name, "patch.def", PATCHED_DEF)
        self.nets = write(self.folder.name, "nets.txt", NETS_FILE)
        self.out = os.path.join(self.folder.name, "spliced.def")
        self.report = os.path.join(self.folder.name, "wires.rpt")

    def splice(self, routed=ROUTED_DEF):
        return run(ECO_DEF, "splice", self.patched, write(self.folder.name, "routed.def", routed), self.nets,
                   "-o", self.out, "--report", self.report)

    def test_splices_router_wiring(self):
        result = self.splice()
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        text = read(self.out)
        count, nets = section(text, "NETS")
        self.assertEqual(count, len(nets))
        self.assertEqual(list(nets), list(section(PATCHED_DEF, "NETS")[1]))

        # n2: the router's wiring in place of its own
        joined = " ".join(nets["n2"].split())
        self.assertEqual(joined, "- n2 ( u2 Y ) ( u3 A ) + USE SIGNAL + ROUTED M2 ( 5200 1400 ) ( 7000 * ) "
                         "NEW M3 ( 7000 1400 ) ( * 1200 ) NEW M2 ( 7000 1400 ) VIA23 ;")
        self.assertNotIn("9100", nets["n2"])

        # n3: its old wiring and then the router's, on its patched pins
        joined = " ".join(nets["n3"].split())
        self.assertTrue(joined.startswith("- n3 ( u3 Y ) ( u4 A ) ( spare_0_inv A ) + USE SIGNAL + ROUTED M3 ( 9200 1300 )"),
                        joined)
        self.assertIn("NEW M4 ( 9200 8000 ) VIA45 NEW M3 ( 9200 8000 ) ( * 12960 ) NEW M2 ( 9200 12960 ) ( 9050 * ) "
                      "NEW M2 ( 9200 12960 ) VIA23 ;", joined)
        self.assertEqual(joined.count("+ ROUTED"), 1)
        self.assertNotIn("patch_branch", text)

        # Every other line as it was
        self.assertEqual(outside(text, ["n2", "n3"]), outside(PATCHED_DEF, ["n2", "n3"]))
        report = read(self.report).splitlines()
        self.assertEqual([line.split()[:2] for line in report[1:]], [["n2", "reroute"], ["n3", "branch"]])

    def test_fails_on_net_without_wiring(self):
        routed = re.sub(r"(- n2 \( u2 Y \) \( u3 A \) \+ USE SIGNAL)\n.*?;", r"\1 ;", ROUTED_DEF, flags=re.S)
        self.assertNotIn("( 5200 1400 )", routed)
        result = self.splice(routed)
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("the router left n2 without wiring", result.stderr)

    def test_fails_on_net_missing_from_router_design(self):
        routed = ROUTED_DEF.replace("NETS 2 ;", "NETS 1 ;").split("    - n3")[0] + "END NETS\nEND DESIGN\n"
        result = self.splice(routed)
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("the router's design has no net n3", result.stderr)


if __name__ == "__main__":
    unittest.main()
