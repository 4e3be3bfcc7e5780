"""Structural Verilog netlists as the router writes them, read down to single bits."""

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\]:;,.=#]")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
DECLARATIONS = ("input", "output", "inout", "wire", "supply0", "supply1")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # name -> direction
        self.widths = {}       # name -> (msb, lsb) of vectors
        self.instances = []    # (master, name, {pin: [bit, ..]})
        self.assigns = []      # (bit, bit)

    def bits(self, name):
        if name not in self.widths:
            return [name]
        msb, lsb = self.widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def port_bits(self, direction):
        return [bit for name, kind in self.ports.items() if kind == direction for bit in self.bits(name)]


class Reader:
    def __init__(self, text, path):
        self.tokens = TOKEN.findall(COMMENT.sub(" ", text))
        self.position = 0
        self.path = path

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise NetlistError(f"{self.path}: expected {expected or 'more text'}, found {token}")
        self.position += 1
        return token

    def until(self, stop):
        words = []
        while self.peek() != stop:
            words.append(self.take())
        self.take(stop)
        return words


def constant_bits(token):
    size, _, rest = token.partition("'")
    base, digits = rest.lstrip("sS")[0].lower(), rest.lstrip("sS")[1:].replace("_", "").lower()
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if per_digit is None:
        value = bin(int(digits))[2:]
    else:
        value = "".join(digit * per_digit if digit in "xz" else bin(int(digit, 16))[2:].zfill(per_digit)
                        for digit in digits)
    width = int(size) if size else len(value)
    value = value.rjust(width, "0")[-width:]
    return [f"const{digit}" for digit in value]


def expression_bits(reader, module):
    token = reader.take()
    if token == "{":
        bits = []
        while True:
            bits += expression_bits(reader, module)
            if reader.take() == "}":
                return bits
    if "'" in token:
        return constant_bits(token)
    name = token[1:] if token.startswith("\\") else token
    if reader.peek() != "[":
        return module.bits(name)
    reader.take("[")
    first = int(reader.take())
    if reader.peek() == ":":
        reader.take(":")
        second = int(reader.take())
        reader.take("]")
        step = -1 if first >= second else 1
        return [f"{name}[{index}]" for index in range(first, second + step, step)]
    reader.take("]")
    return [f"{name}[{first}]"]


def read_module(reader):
    module = Module(reader.take())
    reader.until(";")
    while True:
        token = reader.take()
        if token == "endmodule":
            return module
        if token in DECLARATIONS:
            words = reader.until(";")
            width = None
            if words and words[0] == "[":
                width = (int(words[1]), int(words[3]))
                words = words[5:]
            for name in words:
                if name == ",":
                    continue
                name = name[1:] if name.startswith("\\") else name
                if width:
                    module.widths[name] = width
                if token in ("input", "output", "inout"):
                    module.ports[name] = token
        elif token == "assign":
            left = expression_bits(reader, module)
            reader.take("=")
            right = expression_bits(reader, module)
            reader.take(";")
            if len(left) != len(right):
                raise NetlistError(f"{reader.path}: assign of {len(right)} bits to {len(left)}")
            module.assigns += list(zip(left, right))
        else:
            master = token
            name = reader.take()
            name = name[1:] if name.startswith("\\") else name
            reader.take("(")
            pins = {}
            while reader.peek() != ")":
                reader.take(".")
                pin = reader.take()
                reader.take("(")
                pins[pin] = [] if reader.peek() == ")" else expression_bits(reader, module)
                reader.take(")")
                if reader.peek() == ",":
                    reader.take(",")
            reader.take(")")
            reader.take(";")
            module.instances.append((master, name, pins))


def read_netlist(path, modules=None):
    modules = {} if modules is None else modules
    with open(path) as source:
        reader = Reader(source.read(), path)
    while reader.peek() is not None:
        token = reader.take()
        if token == "module":
            module = read_module(reader)
            modules[module.name] = module
        else:
            raise NetlistError(f"{path}: unexpected {token} outside a module")
    return modules


def cell_outputs(model_paths):
    """Output pins of each cell in the kit's behavioural models."""
    outputs = {}
    for path in model_paths:
        with open(path) as models:
            text = COMMENT.sub(" ", models.read())
        for name, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.S):
            pins = set()
            for declared in re.findall(r"\boutput\b([^;]*);", body):
                pins.update(re.findall(r"[A-Za-z_]\w*", re.sub(r"\[[^\]]*\]|\b(reg|wire|logic)\b", " ", declared)))
            outputs[name] = pins
    return outputs
