import re
from collections import defaultdict

from common import CheckError

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_$][A-Za-z0-9_$]*)
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)

DIRECTIONS = ("input", "output", "inout")
DECLARATION_WORDS = {"wire", "logic", "reg", "signed", "tri", "supply0", "supply1"}
BLOCK_ENDS = {"specify": "endspecify", "function": "endfunction", "task": "endtask"}


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind != "space":
            yield kind, match.group()


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []                 # port bits in declaration order
        self.directions = {}            # port bit: direction
        self.ranges = {}                # vector name: (msb, lsb)
        self.instances = {}             # instance name: (cell, {pin: [bits]})
        self.assigns = []               # (left bits, right bits)

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


class Parser:
    def __init__(self, text, ports_only=False):
        self.items = list(tokens(text))
        self.position = 0
        self.ports_only = ports_only

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else (None, None)

    def take(self, expected=None):
        if self.position >= len(self.items):
            raise CheckError("netlist ends inside a statement")
        kind, value = self.items[self.position]
        if expected is not None and value != expected:
            raise CheckError(f"netlist: expected '{expected}' at '{value}' (token {self.position})")
        self.position += 1
        return kind, value

    def skip_statement(self):
        while self.peek()[1] not in (";", "endmodule", None):
            self.take()
        if self.peek()[1] == ";":
            self.take()

    def number(self):
        return int(self.take()[1])

    def range(self):
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def modules(self):
        found = {}
        while self.position < len(self.items):
            value = self.take()[1]
            if value == "module":
                module = self.module()
                found[module.name] = module
            elif value == "primitive":
                while self.take()[1] != "endprimitive":
                    pass
        return found

    def module(self):
        module = Module(self.take()[1].lstrip("\\"))
        # header, ANSI or not
        direction, vector = None, None
        if self.peek()[1] == "#":
            depth = 0
            while True:
                value = self.take()[1]
                depth += value == "("
                depth -= value == ")"
                if value == ")" and depth == 0:
                    break
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                kind, value = self.peek()
                if value in DIRECTIONS:
                    self.take()
                    direction, vector = value, None
                elif value in DECLARATION_WORDS:
                    self.take()
                elif value == "[":
                    vector = self.range()
                elif value == ",":
                    self.take()
                else:
                    name = self.take()[1]
                    if direction:
                        self.declare(module, name, direction, vector)
            self.take(")")
        self.take(";")
        while True:
            kind, value = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if value in DIRECTIONS:
                self.declaration(module)
            elif value in BLOCK_ENDS:
                while self.take()[1] != BLOCK_ENDS[value]:
                    pass
            elif self.ports_only:
                self.skip_statement()
            elif value in DECLARATION_WORDS:
                self.declaration(module)
            elif value == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.append((left, right))
            elif kind in ("name", "escaped"):
                self.instance(module)
            else:
                raise CheckError(f"netlist: unexpected '{value}' in module {module.name}")

    def declare(self, module, name, direction, vector):
        if vector:
            module.ranges[name] = vector
        for bit in module.bits(name):
            if direction in DIRECTIONS:
                module.ports.append(bit)
                module.directions[bit] = direction

    def declaration(self, module):
        direction, vector = None, None
        while True:
            kind, value = self.take()
            if value == ";":
                return
            if value in DIRECTIONS:
                direction = value
            elif value in DECLARATION_WORDS:
                direction = direction or "wire"
            elif value == "[":
                self.position -= 1
                vector = self.range()
            elif value == ",":
                continue
            elif value == "=":
                # an initialised declaration, rare in a netlist
                while self.peek()[1] not in (",", ";"):
                    self.take()
            else:
                if direction in DIRECTIONS:
                    self.declare(module, value, direction, vector)
                elif vector and kind == "name":
                    module.ranges[value] = vector

    def expression(self, module):
        kind, value = self.take()
        if value == "{":
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take()[1] == "}":
                    return bits
        if kind == "number":
            return constant_bits(value)
        if kind == "escaped":
            return [value]
        if self.peek()[1] == "[":
            self.take("[")
            high = self.number()
            if self.peek()[1] == ":":
                self.take(":")
                low = self.number()
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{value}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{value}[{high}]"]
        return module.bits(value)

    def instance(self, module):
        cell = self.take()[1]
        if self.peek()[1] == "#":
            depth = 0
            self.take()
            while True:
                value = self.take()[1]
                depth += value == "("
                depth -= value == ")"
                if depth == 0:
                    break
        name = self.take()[1]
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            if self.peek()[1] == ",":
                self.take()
                continue
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances[name] = (cell, pins)


def constant_bits(text):
    if "'" not in text:
        return [f"1'b{bit}" for bit in format(int(text), "032b")]
    width, _, rest = text.partition("'")
    base, digits = rest[0].lower(), rest[1:].replace("_", "").lower()
    if base == "s":
        base, digits = digits[0], digits[1:]
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if per_digit is None:
        bits = format(int(digits), "b")
    else:
        bits = "".join(d * per_digit if d in "xz" else format(int(d, 16), f"0{per_digit}b") for d in digits)
    width = int(width) if width else len(bits)
    bits = bits.rjust(width, "0")[-width:]
    return [f"1'b{bit}" for bit in bits]


def read_modules(paths, ports_only=False):
    modules = {}
    for path in paths:
        modules.update(Parser(open(path, errors="replace").read(), ports_only).modules())
    return modules


class Connectivity:
    """Drivers and loads of every net of one module, with assigns merged into one net."""

    def __init__(self, module, library):
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            for a, b in zip(left, right):
                self.join(a, b)
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        self.pin_net = {}
        for bit, direction in module.directions.items():
            net = self.find(bit)
            if direction == "input":
                self.drivers[net].append(("port", bit))
            else:
                self.loads[net].append(("port", bit))
        for name, (cell, pins) in module.instances.items():
            master = library.get(cell)
            if master is None:
                raise CheckError(f"{module.name}: no model or netlist for cell {cell} of {name}")
            for pin, bits in pins.items():
                pin_bits = master.bits(pin)
                if len(pin_bits) != len(bits) and bits:
                    raise CheckError(f"{module.name}: {name}.{pin} has {len(bits)} bits, {cell} has {len(pin_bits)}")
                for pin_bit, bit in zip(pin_bits, bits):
                    direction = master.directions.get(pin_bit)
                    if direction is None:
                        raise CheckError(f"{module.name}: {cell} has no pin {pin_bit}")
                    net = self.find(bit)
                    self.pin_net[(name, pin_bit)] = net
                    if bit.startswith("1'b"):
                        continue
                    if direction == "output":
                        self.drivers[net].append((name, pin_bit))
                    else:
                        self.loads[net].append((name, pin_bit))
        for left, right in module.assigns:
            for bit in right:
                if bit.startswith("1'b"):
                    self.drivers[self.find(bit)].append(("constant", bit))

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        self.parent[bit] = root
        return root

    def join(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.parent[a] = b

    def cell(self, instance):
        return self.module.instances[instance][0]
