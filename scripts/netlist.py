# ============================================================================
# netlist.py : reader of structural Verilog netlists
# ============================================================================

import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
""", re.S | re.X)

DECLARATIONS = ("input", "output", "inout", "wire", "tri", "supply0", "supply1")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []          # port names in header order
        self.directions = {}     # port name -> input, output, inout
        self.widths = {}         # declared name -> (msb, lsb) or None
        self.instances = []      # (master, name, {pin: [net bits]})
        self.assigns = []        # (left net bits, right net bits)


def tokens(text, path):
    position = 0
    line = 1
    result = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"{path}:{line}: cannot read '{text[position:].splitlines()[0][:40]}'")
        kind = match.lastgroup
        if kind == "escaped":
            result.append(("name", match.group()[1:], line))
        elif kind in ("name", "symbol", "constant"):
            result.append((kind, match.group(), line))
        line += match.group().count("\n")
        position = match.end()
    return result


class Reader:
    def __init__(self, items, path):
        self.items = items
        self.at = 0
        self.path = path

    def fail(self, message):
        line = self.items[min(self.at, len(self.items) - 1)][2] if self.items else 0
        raise NetlistError(f"{self.path}:{line}: {message}")

    def peek(self):
        return self.items[self.at][1] if self.at < len(self.items) else None

    def take(self, expected=None):
        if self.at >= len(self.items):
            self.fail("unexpected end of file")
        kind, value, _ = self.items[self.at]
        if expected is not None and value != expected:
            self.fail(f"expected '{expected}', found '{value}'")
        self.at += 1
        return value

    def number(self):
        value = self.take()
        if not value.lstrip("-").isdigit():
            self.fail(f"expected a number, found '{value}'")
        return int(value)

    def range(self):
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb


def bits_of(width):
    if width is None:
        return [None]
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


def expression(reader, module):
    """Net bits of a connection: a name, a bit or part select, a constant or a concatenation."""
    word = reader.peek()
    if word == "{":
        reader.take()
        bits = []
        while True:
            bits += expression(reader, module)
            if reader.peek() == ",":
                reader.take()
                continue
            reader.take("}")
            return bits
    if word is None:
        reader.fail("unexpected end of file")
    kind = reader.items[reader.at][0]
    if kind == "constant":
        value = reader.take()
        match = re.match(r"(\d*)'[sS]?([bB])([01xXzZ_]+)$", value)
        if not match:
            reader.fail(f"constant {value} is not binary")
        digits = match.group(3).replace("_", "")
        width = int(match.group(1)) if match.group(1) else len(digits)
        digits = digits.rjust(width, "0")[-width:]
        return [f"1'b{digit.lower()}" for digit in digits]
    if kind != "name":
        reader.fail(f"unexpected '{word}'")
    name = reader.take()
    if reader.peek() == "[":
        reader.take()
        high = reader.number()
        if reader.peek() == ":":
            reader.take()
            low = reader.number()
            reader.take("]")
            return [f"{name}[{bit}]" for bit in bits_of((high, low))]
        reader.take("]")
        return [f"{name}[{high}]"]
    width = module.widths.get(name)
    if width is None:
        return [name]
    return [f"{name}[{bit}]" for bit in bits_of(width)]


def read_module(reader):
    reader.take("module")
    module = Module(reader.take())
    if reader.peek() == "(":
        reader.take()
        while reader.peek() != ")":
            module.ports.append(reader.take())
            if reader.peek() == ",":
                reader.take()
        reader.take(")")
    reader.take(";")

    while True:
        word = reader.peek()
        if word is None:
            reader.fail(f"module {module.name} has no endmodule")
        if word == "endmodule":
            reader.take()
            return module
        if word in DECLARATIONS:
            reader.take()
            width = reader.range() if reader.peek() == "[" else None
            while True:
                name = reader.take()
                module.widths[name] = width
                if word in ("input", "output", "inout"):
                    module.directions[name] = word
                if reader.peek() == ",":
                    reader.take()
                    continue
                reader.take(";")
                break
        elif word == "assign":
            reader.take()
            left = expression(reader, module)
            reader.take("=")
            right = expression(reader, module)
            reader.take(";")
            if len(left) != len(right):
                reader.fail("assign of unequal widths")
            module.assigns.append((left, right))
        elif reader.items[reader.at][0] == "name":
            master = reader.take()
            if reader.peek() == "#":
                reader.fail(f"parameters on instance of {master}")
            name = reader.take()
            reader.take("(")
            pins = {}
            while reader.peek() != ")":
                reader.take(".")
                pin = reader.take()
                reader.take("(")
                pins[pin] = expression(reader, module) if reader.peek() != ")" else []
                reader.take(")")
                if reader.peek() == ",":
                    reader.take()
            reader.take(")")
            reader.take(";")
            module.instances.append((master, name, pins))
        else:
            reader.fail(f"unexpected '{word}' in module {module.name}")


def read_netlists(paths):
    """Every module of the files, by name."""
    modules = {}
    for path in paths:
        with open(path) as handle:
            reader = Reader(tokens(handle.read(), path), path)
        while reader.peek() is not None:
            if reader.peek() != "module":
                reader.fail(f"unexpected '{reader.peek()}' outside a module")
            module = read_module(reader)
            if module.name in modules:
                reader.fail(f"module {module.name} is defined twice")
            modules[module.name] = module
    if not modules:
        raise NetlistError(f"no module in {', '.join(paths)}")
    return modules
