#!/usr/bin/env python3
"""Gate-level patch of a metal-only change, in the spare cells' functions.

The change file gives, for each register whose next state differs, the new
next state as a function of the old one (D) and of named signals, and each
signal as a function of the base's registers and ports. A register that the
new netlist adds is given by its next state and a register of the base on
the same clock, and takes a spare flop. Every subexpression is first looked
up among the base's nets by random simulation, in either polarity, and only
what is not found is built from the spare gates that the base carries:
inverters, NAND2 and NOR2, and where the groups hold them NAND3, NOR3, AOI22
and OAI22. The plan is then simulated against the resynthesized netlist's
next-state functions before it is written.
"""

import argparse
import ast
import functools
import gzip
import json
import operator
import random
import re
import sys
import tomllib

WIDTH = 8192
OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}
SEQUENTIAL = ("DFF", "SDF", "DLL", "DHL", "ICG", "ASYNC")


# Liberty
def read_functions(paths):
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            cell = pin = None
            for line in file:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]+)\"", line)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = match.group(1)
    return functions


def python_function(text):
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    return compile(text, "<liberty>", "eval")


# Netlist
def read_netlist(path):
    with open(path) as file:
        text = file.read()
    module = re.search(r"\bmodule\s+\w+\s*\((.*?)\);(.*)\bendmodule", text, re.S)
    body = module.group(2)
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    instances = {}
    for cell, name, pins in re.findall(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", body, re.M | re.S):
        if cell in ("input", "output", "wire", "assign", "inout"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins):
            if net:
                connections[pin] = normal(net)
        instances[normal(name)] = (cell, connections)
    assigns = [(normal(a), normal(b)) for a, b in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, re.M)]
    return ports, instances, assigns


def normal(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def register_name(instance):
    return instance.split("$")[0]


SPARE = re.compile(r"^spare_\d+_([a-z]+[0-9]*?)x\d+_[rl]$")
SPARE_KINDS = {"inv": "INV", "buf": "BUF", "nand2": "NAND2", "nor2": "NOR2", "nand3": "NAND3", "nor3": "NOR3",
               "aoi22": "AOI22", "oai22": "OAI22", "sdfh": "DFF", "dffasrhqn": "DFF"}


def spare_kinds(instances):
    """Functions of the base's spare cells (spare_<group>_<cell>_<flavour>)."""
    kinds = set()
    for name in instances:
        match = SPARE.match(name)
        if match and match.group(1) in SPARE_KINDS:
            kinds.add(SPARE_KINDS[match.group(1)])
    return kinds


def sizes(count, parts):
    """Sizes of a chain of count terms cut into parts, the larger parts last."""
    return [count // parts + (1 if index >= parts - count % parts else 0) for index in range(parts)]


def gate_count(count, widest):
    """Gates of a tree over count terms, literals aside, with gates of two inputs up to widest."""
    if count == 1:
        return 0
    if count <= widest:
        return 1
    return 1 + min(sum(gate_count(size, widest) for size in sizes(count, parts)) for parts in range(2, widest + 1))


def parts_of(terms, widest):
    """The terms of a chain as the inputs of one gate: each on its own up to the gate's width, else cut into two
    or, where that takes fewer gates, three parts."""
    if len(terms) <= widest:
        return [[term] for term in terms]
    parts = min(range(2, widest + 1),
                key=lambda count: (sum(gate_count(size, widest) for size in sizes(len(terms), count)), count))
    cut, start = [], 0
    for size in sizes(len(terms), parts):
        cut.append(terms[start:start + size])
        start += size
    return cut


class Circuit:
    """Bit-parallel values of the nets of a netlist, from shared random state."""

    def __init__(self, netlist, functions, stimulus):
        self.ports, self.instances, assigns = netlist
        self.functions = functions
        self.stimulus = stimulus
        self.driver = {}
        self.state_of = {}
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if pin in OUTPUTS or pin in functions.get(cell, {}):
                    self.driver[net] = (name, pin)
        for target, source in assigns:
            self.driver[target] = ("=", source)
        self.values = {"1'b0": 0, "1'b1": MASK, "1'h0": 0, "1'h1": MASK}

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            pending = [n for n in self.inputs_of(top) if n not in self.values]
            if pending:
                stack.extend(pending)
                continue
            self.values[top] = self.evaluate(top)
            stack.pop()
        return self.values[net]

    def inputs_of(self, net):
        source = self.driver.get(net)
        if source is None:
            return []
        name, pin = source
        if name == "=":
            return [pin]
        cell, pins = self.instances[name]
        if is_state(cell) or cell not in self.functions or pin not in self.functions[cell]:
            return []
        return [pins[p] for p in pins if p not in OUTPUTS and p in pins_of(self.functions[cell][pin])]

    def evaluate(self, net):
        source = self.driver.get(net)
        if source is None:
            return self.stimulus.free(net)
        name, pin = source
        if name == "=":
            return self.values[pin]
        cell, pins = self.instances[name]
        if is_state(cell) or cell not in self.functions or pin not in self.functions[cell]:
            state = self.stimulus.free("reg:" + register_name(name)) if is_state(cell) else self.stimulus.free(net)
            return (~state & MASK) if pin == "QN" else state
        function = self.functions[cell][pin].strip()
        if function in ("0", "1"):
            return MASK if function == "1" else 0
        scope = {p: self.values[pins[p]] for p in pins_of(function)}
        return eval(python_function(function), {}, scope) & MASK

    def state(self, register):
        return self.stimulus.free("reg:" + register)

    def next_state_net(self, register):
        for name, (cell, pins) in self.instances.items():
            if is_state(cell) and register_name(name) == register:
                return name, pins["D"]
        raise KeyError(f"no register {register}")


def is_state(cell):
    return any(kind in cell for kind in SEQUENTIAL) or cell.startswith(("lse_", "fakeregfile"))


PIN_CACHE = {}


def pins_of(function):
    if function not in PIN_CACHE:
        PIN_CACHE[function] = set(re.findall(r"[A-Za-z_]\w*", function))
    return PIN_CACHE[function]


class Stimulus:
    """Random values with a bias that changes along the vector, so that a wide
    AND or OR of inputs is seen true as well as false."""

    def __init__(self, seed):
        self.random = random.Random(seed)
        self.cache = {}
        thirds = WIDTH // 3
        self.rare = (1 << thirds) - 1
        self.often = ((1 << thirds) - 1) << thirds

    def free(self, key):
        if key not in self.cache:
            bits = self.random.getrandbits
            fair = bits(WIDTH)
            low = bits(WIDTH) & bits(WIDTH) & bits(WIDTH) & bits(WIDTH)
            high = ~(bits(WIDTH) & bits(WIDTH) & bits(WIDTH) & bits(WIDTH)) & MASK
            self.cache[key] = (low & self.rare) | (high & self.often) | (fair & ~(self.rare | self.often) & MASK)
        return self.cache[key]


MASK = (1 << WIDTH) - 1


# Expressions of the change file
def parse_expression(text):
    return ast.parse(text.replace("!", "~"), mode="eval").body


def inline(node, signals):
    """The expression with every named signal replaced by its definition."""
    if isinstance(node, ast.Name) and node.id in signals:
        body = inline(signals[node.id], signals)
        body.signal = node.id
        return body
    if isinstance(node, ast.BinOp):
        return ast.BinOp(left=inline(node.left, signals), op=node.op, right=inline(node.right, signals))
    if isinstance(node, ast.UnaryOp):
        return ast.UnaryOp(op=node.op, operand=inline(node.operand, signals))
    return node


def names_in(node):
    return {each.id for each in ast.walk(node) if isinstance(each, ast.Name)}


def expression_value(node, atom, mask=None):
    mask = MASK if mask is None else mask
    if isinstance(node, ast.BinOp) and isinstance(node.op, ast.BitAnd):
        return expression_value(node.left, atom, mask) & expression_value(node.right, atom, mask)
    if isinstance(node, ast.BinOp) and isinstance(node.op, ast.BitOr):
        return expression_value(node.left, atom, mask) | expression_value(node.right, atom, mask)
    if isinstance(node, ast.UnaryOp) and isinstance(node.op, ast.Invert):
        return ~expression_value(node.operand, atom, mask) & mask
    if isinstance(node, ast.Name):
        return atom(node.id)
    raise ValueError(f"unsupported expression {ast.dump(node)}")


def operands(node, kind, top=True):
    """Terms of a chain of one operator. A named signal stays one term, so
    that a net of the base that computes it can be found whole."""
    if isinstance(node, ast.BinOp) and isinstance(node.op, kind) and (top or not hasattr(node, "signal")):
        return operands(node.left, kind, False) + operands(node.right, kind, False)
    return [node]


class Exhaustive:
    """Every combination of the listed inputs, one a vector."""

    def __init__(self, keys):
        self.width = 1 << max(6, len(keys))
        self.mask = (1 << self.width) - 1
        self.cache = {}
        for index, key in enumerate(sorted(keys)):
            period = 1 << index
            block = ((1 << period) - 1) << period
            pattern = 0
            for start in range(0, self.width, 2 * period):
                pattern |= block << start
            self.cache[key] = pattern & self.mask

    def free(self, key):
        if key not in self.cache:
            raise KeyError(key)
        return self.cache[key]


class Planner:
    """Builds each expression from nets of the base where it finds them, and
    from the spare gates of kinds where it does not. A net found by the
    random vectors counts once it is proved over every combination of its
    inputs, or, where those are too many, if the vectors show the function
    often both ways. A register of flops (name: gate) is read from its spare
    flop, whose only output is QN."""

    def __init__(self, circuit, candidates, names, kinds=("INV", "BUF", "NAND2", "NOR2")):
        self.circuit = circuit
        self.names = names
        self.kinds = set(kinds)
        self.flops = {}
        self.old = {}
        self.gates = []
        self.found = []
        self.by_value = {}
        for net in candidates:
            self.by_value.setdefault(circuit.value(net), []).append(net)
        self.built = {}

    def key_of(self, name):
        if name == "D":
            return None
        name = self.names.get(name, name)
        return name if name in self.circuit.ports else "reg:" + name

    def atom_in(self, circuit, name):
        if name == "D":
            return circuit.value(self.old["net"])
        name = self.names.get(name, name)
        if name in circuit.ports:
            return circuit.value(name)
        return circuit.state(name)

    def value(self, node, polarity=True):
        value = expression_value(node, lambda name: self.atom_in(self.circuit, name))
        return value if polarity else ~value & MASK

    def support(self, net):
        keys = set()
        for each in cone(self.circuit, net, 10 ** 6):
            if not self.circuit.inputs_of(each):
                source = self.circuit.driver.get(each)
                if source and source[0] != "=" and is_state(self.circuit.instances[source[0]][0]):
                    keys.add("reg:" + register_name(source[0]))
                elif each not in self.circuit.values or each in self.circuit.stimulus.cache:
                    keys.add(each)
        return keys

    def prove(self, net, node, polarity):
        keys = self.support(net)
        for name in names_in(node):
            keys |= self.support(self.old["net"]) if name == "D" else {self.key_of(name)}
        if len(keys) > 20:
            return None
        stimulus = Exhaustive(keys)
        circuit = Circuit.__new__(Circuit)
        circuit.__dict__.update(self.circuit.__dict__)
        circuit.stimulus = stimulus
        circuit.values = {"1'b0": 0, "1'b1": stimulus.mask, "1'h0": 0, "1'h1": stimulus.mask}
        global MASK
        saved, MASK = MASK, stimulus.mask
        try:
            value = expression_value(node, lambda name: self.atom_in(circuit, name), stimulus.mask)
            wanted = value if polarity else ~value & stimulus.mask
            return circuit.value(net) == wanted
        finally:
            MASK = saved

    def lookup(self, node, polarity):
        key = (ast.dump(node), polarity)
        if key in self.built:
            return self.built[key]
        wanted = self.value(node, polarity)
        if "D" in names_in(node) and not (isinstance(node, ast.Name) and node.id == "D"):
            return None
        ones = bin(wanted).count("1")
        often = min(ones, WIDTH - ones) >= WIDTH // 64
        for net in self.by_value.get(wanted, []):
            verdict = self.prove(net, node, polarity)
            if verdict or (verdict is None and often):
                how = "proved over every input" if verdict else "by random vectors only"
                self.found.append({"function": ("" if polarity else "~") + "(" + ast.unparse(node) + ")",
                                   "net": net, "how": how})
                self.built[key] = net
                return net
        return None

    def net_for(self, node, polarity=True):
        net = self.lookup(node, polarity)
        if net:
            return net
        key = (ast.dump(node), polarity)
        if isinstance(node, ast.Name) and self.names.get(node.id, node.id) in self.flops:
            flop = self.flops[self.names.get(node.id, node.id)]
            self.built[key] = flop if not polarity else self.gate("INV", [flop], key)
            return self.built[key]
        net = self.lookup(node, not polarity)
        if net:
            return self.gate("INV", [net], key)
        if isinstance(node, ast.UnaryOp):
            return self.net_for(node.operand, not polarity)
        if isinstance(node, ast.Name):
            raise ValueError(f"{node.id} has no net in the base")
        kind = ast.BitAnd if isinstance(node.op, ast.BitAnd) else ast.BitOr
        literals = self.two_pairs(node, kind)
        if literals:
            return self.pairs_gate(node, kind, literals, polarity)
        widest = 3 if {"NAND3", "NOR3"} <= self.kinds else 2
        parts = [join(part, kind) for part in parts_of(operands(node, kind), widest)]
        nand = "NAND3" if len(parts) == 3 else "NAND2"
        nor = "NOR3" if len(parts) == 3 else "NOR2"

        # a AND b is NOR of the complements and its complement NAND, a OR b
        # NAND of the complements and its complement NOR. Where only the true
        # forms exist, the gate of the true forms and an inverter take one
        # cell less than an inverter on each input and the gate.
        if polarity:
            trues = [self.lookup(part, True) for part in parts]
            complements = [self.lookup(part, False) for part in parts]
            if not all(complements) and all(trues):
                inner = self.gate(nand if kind is ast.BitAnd else nor, trues, (ast.dump(node), False))
                return self.gate("INV", [inner], key)
            inputs = [self.net_for(part, False) for part in parts]
            return self.gate(nor if kind is ast.BitAnd else nand, inputs, key)
        inputs = [self.net_for(part, True) for part in parts]
        return self.gate(nand if kind is ast.BitAnd else nor, inputs, key)

    def two_pairs(self, node, kind):
        """The four terms of (a & b) | (c & d), or of (a | b) & (c | d), where the spares hold AOI22 and OAI22 and
        the base lacks a net for at least one of the pairs."""
        if not {"AOI22", "OAI22"} <= self.kinds:
            return None
        inner = ast.BitOr if kind is ast.BitAnd else ast.BitAnd
        terms = operands(node, kind)
        pairs = [operands(term, inner) for term in terms]
        if len(terms) != 2 or any(len(pair) != 2 for pair in pairs):
            return None
        if all(self.lookup(term, True) or self.lookup(term, False) for term in terms):
            return None
        return pairs[0] + pairs[1]

    def pairs_gate(self, node, kind, literals, polarity):
        """AOI22 of the literals is the complement of (a & b) | (c & d), OAI22 that of (a | b) & (c | d). The
        other gate of the complemented literals gives the function itself, and is taken where the literals'
        complements take fewer inverters than the gate's own."""
        key = (ast.dump(node), polarity)
        direct = "AOI22" if kind is ast.BitOr else "OAI22"
        dual = "OAI22" if direct == "AOI22" else "AOI22"
        if not polarity:
            return self.gate(direct, [self.net_for(literal, True) for literal in literals], key)
        missing_true = sum(1 for literal in literals if not self.lookup(literal, True))
        missing_complement = sum(1 for literal in literals if not self.lookup(literal, False))
        if missing_complement <= 1 + missing_true:
            return self.gate(dual, [self.net_for(literal, False) for literal in literals], key)
        inner = self.gate(direct, [self.net_for(literal, True) for literal in literals], (ast.dump(node), False))
        return self.gate("INV", [inner], key)

    def simulate(self, name):
        """Value of a net or a planned gate's output, from the gates themselves."""
        gates = {gate["name"]: gate for gate in self.gates}
        if name not in gates:
            return self.circuit.value(name)
        gate = gates[name]
        if gate["kind"] == "DFF":
            return ~self.circuit.state(gate["register"]) & MASK
        inputs = [self.simulate(net) for net in gate["inputs"]]
        if gate["kind"] == "INV":
            return ~inputs[0] & MASK
        if gate["kind"] == "BUF":
            return inputs[0]
        if gate["kind"] in ("NAND2", "NAND3"):
            return ~functools.reduce(operator.and_, inputs) & MASK
        if gate["kind"] in ("NOR2", "NOR3"):
            return ~functools.reduce(operator.or_, inputs) & MASK
        if gate["kind"] == "AOI22":
            return ~((inputs[0] & inputs[1]) | (inputs[2] & inputs[3])) & MASK
        if gate["kind"] == "OAI22":
            return ~((inputs[0] | inputs[1]) & (inputs[2] | inputs[3])) & MASK
        raise ValueError(f"no function for {gate['kind']}")

    def gate(self, kind, inputs, key, **details):
        if kind not in self.kinds:
            raise ValueError(f"the base has no spare {kind}")
        name = f"eco_{len(self.gates)}"
        self.gates.append({"name": name, "kind": kind, "inputs": inputs, **details})
        self.built[key] = name
        return name


def join(terms, kind):
    node = terms[0]
    for term in terms[1:]:
        node = ast.BinOp(left=node, op=kind(), right=term)
    return node


def routed_above(path, top_layer):
    """Nets of a DEF with a wire or via on a layer above top_layer."""
    top = int(top_layer[1:])
    nets = set()
    name = None
    inside = False
    with open(path) as file:
        for line in file:
            if line.startswith("NETS "):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith("END NETS"):
                break
            # The DEF escapes brackets and other characters that the netlist
            # writes plain inside an escaped name
            match = re.match(r"\s*-\s+(\S+)", line)
            if match:
                name = match.group(1).replace("\\", "")
                continue
            for metal, via_upper in re.findall(r"\bM(\d+)\b|\bVIA\d(\d)\b", line):
                if int(metal or via_upper) > top:
                    nets.add(name)
    return nets


def cone(circuit, start, depth):
    seen = {start}
    frontier = [start]
    for _ in range(depth):
        following = []
        for net in frontier:
            for source in circuit.inputs_of(net):
                if source not in seen:
                    seen.add(source)
                    following.append(source)
        frontier = following
    return seen


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, help="netlist of the routed base")
    parser.add_argument("--new", required=True, help="netlist synthesized from the new RTL")
    parser.add_argument("--change", required=True, help="change file (TOML)")
    parser.add_argument("--registers", required=True, help="registers whose next state differs, one a line")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--depth", type=int, default=12, help="levels of the base searched for signals")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--def", dest="def_file", help="DEF of the base, to keep off nets routed above --top-layer")
    parser.add_argument("--top-layer", default="M4", help="highest layer that the patch may change")
    parser.add_argument("-o", "--out", required=True, help="patch plan (JSON)")
    parser.add_argument("--tcl", help="the plan as lines for the router's script")
    arguments = parser.parse_args()

    with open(arguments.change, "rb") as file:
        change = tomllib.load(file)
    with open(arguments.registers) as file:
        differing = sorted(line.split()[0] for line in file if line.strip() and not line.startswith("#"))
    added = change.get("new_registers", {})
    differing = sorted({register_name(name).split(":")[0] for name in differing} - set(added))
    described = sorted(change.get("registers", {}))
    if differing != described:
        sys.exit(f"eco_patch: the change file describes {described}, the comparison found {differing}")

    functions = read_functions(arguments.lib)
    stimulus = Stimulus(arguments.seed)
    base = Circuit(read_netlist(arguments.base), functions, stimulus)
    new = Circuit(read_netlist(arguments.new), functions, stimulus)
    kinds = spare_kinds(base.instances)
    if not kinds:
        sys.exit("eco_patch: the base has no spare cells")

    # Registers that the new netlist adds, each on a spare flop clocked as a
    # register of the base
    clocks = {}
    for register, entry in sorted(added.items()):
        if any(is_state(cell) and register_name(name) == register for name, (cell, _) in base.instances.items()):
            sys.exit(f"eco_patch: the base already has the new register {register}")
        try:
            new.next_state_net(register)
            clocks[register] = base.next_state_net(entry["clock"])[0]
        except KeyError as error:
            sys.exit(f"eco_patch: new register {register}: {error.args[0]}")

    signals = {name: parse_expression(text) for name, text in change.get("signals", {}).items()}
    names = change.get("names", {})

    # Nets in the fan-in of the registers of the changed units are the
    # candidates for reuse
    units = {register.split(".")[0] for register in described + sorted(added)}
    candidates = set()
    for instance, (cell, pins) in base.instances.items():
        if is_state(cell) and register_name(instance).split(".")[0] in units and "D" in pins:
            candidates |= cone(base, pins["D"], arguments.depth)

    # and the copies and complements that buffers and inverters make of them
    for instance, (cell, pins) in base.instances.items():
        if cell.startswith(("INV", "BUF")) and pins.get("A") in candidates and "Y" in pins:
            candidates.add(pins["Y"])
    # A net that the patch reuses is routed again, so one with wires above the
    # patch's top layer is taken only where no other net has the function,
    # and is then joined by a branch rather than rerouted.
    high = routed_above(arguments.def_file, arguments.top_layer) if arguments.def_file else set()
    planner = Planner(base, sorted(candidates, key=lambda net: (net in high, net)), names, kinds)
    try:
        for register in sorted(added):
            planner.flops[register] = planner.gate("DFF", [], ("flop", register), register=register,
                                                   clock=clocks[register])
    except ValueError as error:
        sys.exit(f"eco_patch: {error}")

    rewires = []
    failures = []
    for register in described:
        instance, old_net = base.next_state_net(register)
        if old_net in high:
            failures.append(register + f" (its next-state net {old_net} has wires above {arguments.top_layer})")
        planner.old = {"net": old_net}
        planner.built = {key: net for key, net in planner.built.items() if "id='D'" not in key[0]}
        old_value = base.value(old_net)
        planner.built[(ast.dump(ast.Name(id="D", ctx=ast.Load())), True)] = old_net
        planner.built.pop((ast.dump(ast.Name(id="D", ctx=ast.Load())), False), None)
        node = inline(parse_expression(change["registers"][register]), signals)
        net = planner.net_for(node, True)
        planned = planner.simulate(net)
        wanted = new.value(new.next_state_net(register)[1])
        if planned != wanted or net == old_net:
            failures.append(register)
        rewires.append({"register": register, "instance": instance, "pin": "D", "old_net": old_net, "new_net": net,
                        "vectors_differing": bin(planned ^ wanted).count("1"),
                        "old_differs_in": bin(old_value ^ wanted).count("1")})

    flops = []
    for register in sorted(added):
        node = inline(parse_expression(added[register]["next"]), signals)
        planner.old = {"net": None}
        planner.built = {key: net for key, net in planner.built.items() if "id='D'" not in key[0]}
        if "D" in names_in(node):
            failures.append(register + " (a new register has no old next state D)")
            continue
        gate = next(gate for gate in planner.gates if gate["name"] == planner.flops[register])
        gate["inputs"] = [planner.net_for(node, True)]
        planned = planner.simulate(gate["inputs"][0])
        wanted = new.value(new.next_state_net(register)[1])
        if planned != wanted:
            failures.append(register)
        flops.append({"register": register, "gate": gate["name"], "d_net": gate["inputs"][0],
                      "clock_like": clocks[register], "vectors_differing": bin(planned ^ wanted).count("1")})

    used = {net for gate in planner.gates for net in gate["inputs"]}
    plan = {"gates": planner.gates, "rewires": rewires, "flops": flops, "found": planner.found,
            "branched": sorted(used & high),
            "vectors": WIDTH, "seed": arguments.seed}
    if arguments.tcl:
        with open(arguments.tcl, "w") as file:
            for gate in planner.gates:
                file.write(f"gate {gate['name']} {gate['kind']} {' '.join(gate['inputs'])}\n")
            for item in flops:
                file.write(f"clock {item['gate']} {item['clock_like']}\n")
            for item in rewires:
                file.write(f"rewire {item['instance']} {item['pin']} {item['new_net']} {item['old_net']}\n")
            for net in sorted(used & high):
                file.write(f"branch {net}\n")
    with open(arguments.out, "w") as file:
        json.dump(plan, file, indent=1)
    counts = {}
    for gate in planner.gates:
        counts[gate["kind"]] = counts.get(gate["kind"], 0) + 1
    print(f"eco_patch: {len(planner.gates)} gates {counts}, {len(rewires)} pins rewired, {len(flops)} new registers")
    for item in flops:
        print(f"  {item['register']}: spare flop {item['gate']} clocked as {item['clock_like']}, D from {item['d_net']}, "
              f"differs from the new RTL's next state in {item['vectors_differing']} of {WIDTH} vectors")
    for item in rewires:
        print(f"  {item['register']}: D from {item['new_net']} (old {item['old_net']}), the old next state differs from "
              f"the new RTL's in {item['old_differs_in']} of {WIDTH} vectors, the patched in {item['vectors_differing']}")
    if failures:
        sys.exit(f"eco_patch: the patch differs from the new netlist at {failures}")


if __name__ == "__main__":
    main()
