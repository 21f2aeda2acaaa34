"""Reader of flat structural Verilog netlists: ports, wires, assigns and instances with named pins."""

import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=#])
""", re.X | re.S)


class NetlistError(Exception):
    pass


class Instance:
    __slots__ = ("name", "cell", "pins")

    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        """Bit names of a declared signal, most significant first."""
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{k}]" for k in range(msb, lsb + step, step)]
        return [name]


def tokens(text):
    position = 0
    length = len(text)
    while position < length:
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"line {line}: unexpected text '{text[position:position + 20]}'")
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        yield kind, match.group(kind)


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.index = 0

    def peek(self):
        if self.index < len(self.items):
            return self.items[self.index][1]
        return None

    def take(self, expected=None):
        if self.index >= len(self.items):
            raise NetlistError("the netlist ends early")
        kind, value = self.items[self.index]
        if expected is not None and value != expected:
            raise NetlistError(f"'{expected}' expected, '{value}' found (token {self.index})")
        self.index += 1
        return kind, value

    def identifier(self):
        kind, value = self.take()
        if kind == "escaped":
            return value
        if kind != "name":
            raise NetlistError(f"a name expected, '{value}' found (token {self.index})")
        return value

    def range(self):
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    def expression(self, module):
        """Bits of a connection or assign operand, most significant first."""
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        kind, value = self.take()
        if kind == "number":
            return constant_bits(value)
        if kind not in ("name", "escaped"):
            raise NetlistError(f"a signal expected, '{value}' found (token {self.index})")
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take()[1])
            if self.peek() == ":":
                self.take(":")
                lsb = int(self.take()[1])
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{value}[{k}]" for k in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{value}[{msb}]"]
        return module.bits(value)

    def module(self):
        self.take("module")
        module = Module(self.identifier())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                module.ports.append(self.identifier())
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            word = self.peek()
            if word is None:
                raise NetlistError(f"module {module.name} has no endmodule")
            if word == "endmodule":
                self.take()
                return module
            if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.take()
                declared = None
                if self.peek() == "[":
                    declared = self.range()
                while True:
                    name = self.identifier()
                    if declared is not None:
                        module.ranges[name] = declared
                    if word in ("input", "output", "inout"):
                        module.directions[name] = word
                    if self.peek() == ",":
                        self.take(",")
                        continue
                    self.take(";")
                    break
            elif word == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    right = ([right[0]] * (len(left) - len(right)) + right)[-len(left):]
                module.assigns.extend(zip(left, right))
            else:
                cell = self.identifier()
                if self.peek() == "#":
                    raise NetlistError(f"parameters of {cell} are not read")
                instance = Instance(self.identifier(), cell)
                self.take("(")
                while self.peek() != ")":
                    self.take(".")
                    pin = self.identifier()
                    self.take("(")
                    bits = [] if self.peek() == ")" else self.expression(module)
                    self.take(")")
                    instance.pins[pin] = bits
                    if self.peek() == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                module.instances.append(instance)


def constant_bits(text):
    if "'" not in text:
        value = int(text)
        return ["'" + str((value >> k) & 1) for k in range(31, -1, -1)]
    size, rest = text.split("'", 1)
    base = rest[0].lower() if rest[0] not in "sS" else rest[1].lower()
    digits = rest[1:] if rest[0] not in "sS" else rest[2:]
    digits = digits.replace("_", "").lower()
    width = int(size) if size else 32
    if base == "b":
        bits = list(digits)
    elif base == "h":
        bits = []
        for digit in digits:
            bits.extend(list(digit * 4) if digit in "xz?" else list(f"{int(digit, 16):04b}"))
    else:
        bits = list(f"{int(digits, 8 if base == 'o' else 10):b}")
    bits = [("'" + bit) for bit in bits]
    pad = bits[0] if bits and bits[0] in ("'x", "'z") else "'0"
    return ([pad] * width + bits)[-width:]


def read(paths):
    """Modules of the files, by name."""
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"^\s*`.*$", "", text, flags=re.M)
        parser = Parser(text)
        while parser.peek() is not None:
            if parser.peek() != "module":
                raise NetlistError(f"{path}: 'module' expected, '{parser.peek()}' found")
            module = parser.module()
            modules[module.name] = module
    return modules


def is_constant(bit):
    return bit.startswith("'")
