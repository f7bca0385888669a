"""Reader for flat structural Verilog as written by synthesis and the router."""

import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<string>"[^"]*")
  | (?P<punct>[()\[\]{}:;,.#=`])
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)

DIRECTIONS = ("input", "output", "inout")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def port_bits(self, port):
        """Bit names of a port or wire, most significant first."""
        if port not in self.ranges:
            return [port]
        msb, lsb = self.ranges[port]
        step = -1 if msb >= lsb else 1
        return [f"{port}[{index}]" for index in range(msb, lsb + step, step)]


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        yield kind, match.group()


class Parser:
    def __init__(self, text, source):
        self.items = list(tokens(text))
        self.position = 0
        self.source = source

    def peek(self, offset=0):
        index = self.position + offset
        return self.items[index][1] if index < len(self.items) else None

    def take(self, expected=None):
        if self.position >= len(self.items):
            raise NetlistError(f"{self.source}: unexpected end of file")
        value = self.items[self.position][1]
        if expected is not None and value != expected:
            raise NetlistError(f"{self.source}: expected '{expected}', found '{value}' "
                               f"near token {self.position}")
        self.position += 1
        return value

    def skip_until(self, end):
        while self.take() != end:
            pass

    def parse_range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def modules(self):
        found = {}
        while self.peek() is not None:
            word = self.take()
            if word == "module":
                module = self.module()
                found[module.name] = module
            elif word == "primitive":
                self.skip_until("endprimitive")
        return found

    def module(self):
        module = Module(self.take())
        if self.peek() == "#":
            self.take()
            self.balanced("(", ")")
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                word = self.peek()
                if word in DIRECTIONS:
                    self.declaration(module, ansi=True)
                else:
                    module.ports.append(self.take())
                    if self.peek() == ",":
                        self.take()
            self.take(")")
        self.take(";")
        while True:
            word = self.peek()
            if word is None:
                raise NetlistError(f"{self.source}: module {module.name} has no endmodule")
            if word == "endmodule":
                self.take()
                return module
            if word in DIRECTIONS:
                self.declaration(module, ansi=False)
            elif word in ("wire", "reg", "logic", "tri", "supply0", "supply1"):
                self.take()
                self.net_declaration(module)
            elif word == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{self.source}: assign widths differ in {module.name}")
                module.assigns.extend(zip(left, right))
            elif word in ("specify", "initial", "always", "function", "task", "generate",
                          "parameter", "localparam", "integer", "`"):
                self.skip_statement(word)
            elif self.items[self.position][0] in ("name", "escaped") and self.peek(1) == "(":
                raise NetlistError(f"{self.source}: gate primitive '{word}' in module {module.name}")
            elif self.items[self.position][0] in ("name", "escaped"):
                self.instance(module)
            else:
                raise NetlistError(f"{self.source}: unexpected '{word}' in module {module.name}")

    def skip_statement(self, word):
        ends = {"specify": "endspecify", "function": "endfunction", "task": "endtask",
                "generate": "endgenerate"}
        if word in ends:
            self.skip_until(ends[word])
        elif word == "`":
            self.take()
            self.take()
        elif word in ("initial", "always"):
            raise NetlistError(f"{self.source}: behavioural code is not a netlist")
        else:
            self.skip_until(";")

    def balanced(self, opening, closing):
        self.take(opening)
        depth = 1
        while depth:
            word = self.take()
            if word == opening:
                depth += 1
            elif word == closing:
                depth -= 1

    def declaration(self, module, ansi):
        direction = self.take()
        while self.peek() in ("wire", "reg", "logic", "signed"):
            self.take()
        bits = self.parse_range() if self.peek() == "[" else None
        while True:
            name = self.take()
            module.direction[name] = direction
            if bits:
                module.ranges[name] = bits
            if ansi:
                module.ports.append(name)
            if self.peek() == ",":
                self.take()
                if ansi and self.peek() in DIRECTIONS:
                    return
                continue
            if not ansi:
                self.take(";")
            return

    def net_declaration(self, module):
        while self.peek() == "signed":
            self.take()
        bits = self.parse_range() if self.peek() == "[" else None
        while True:
            name = self.take()
            if bits:
                module.ranges[name] = bits
            if self.peek() == "=":
                raise NetlistError(f"{self.source}: net assignment in declaration of {name}")
            if self.take() == ";":
                return

    def instance(self, module):
        cell = self.take()
        if self.peek() == "#":
            self.take()
            self.balanced("(", ")")
        instance = Instance(cell, self.take())
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            instance.pins[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances.append(instance)

    def expression(self, module):
        """Bits of an expression, most significant first; constants are '1'b0' and '1'b1'."""
        word = self.peek()
        if word == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        kind = self.items[self.position][0]
        if kind == "number":
            return constant_bits(self.take())
        name = self.take()
        if self.peek() == "[":
            self.take()
            msb = int(self.take())
            if self.peek() == ":":
                self.take()
                lsb = int(self.take())
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{name}[{msb}]"]
        return module.port_bits(name)


def constant_bits(text):
    if "'" not in text:
        value = int(text)
        return [f"1'b{(value >> bit) & 1}" for bit in range(31, -1, -1)]
    size, rest = text.split("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "").lower()
    width = int(size) if size else 32
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if per_digit is None:
        value = int(digits)
        bits = [str((value >> bit) & 1) for bit in range(width - 1, -1, -1)]
    else:
        bits = []
        for digit in digits:
            if digit in "xz?":
                bits.extend(digit * per_digit)
            else:
                bits.extend(format(int(digit, 16), f"0{per_digit}b"))
        bits = (["0"] * width + bits)[-width:]
    return [f"1'b{bit}" for bit in bits]


def read_modules(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        modules.update(Parser(text, path).modules())
    return modules


def pin_bits(instance, definition):
    """Pairs of (pin bit, net) of an instance, with its pins' widths from the cell's definition."""
    for pin, nets in instance.pins.items():
        names = definition.port_bits(pin) if definition and pin in definition.direction else [pin]
        if len(names) != len(nets):
            if len(nets) == 1 and len(names) > 1:
                raise NetlistError(f"{instance.name}.{pin}: {len(nets)} bits for a {len(names)}-bit pin")
            names = [f"{pin}[{index}]" for index in range(len(nets) - 1, -1, -1)]
        yield from zip(names, nets)


def read_ports(paths):
    """Port directions and ranges of every module in model files, whatever their bodies hold."""
    modules = {}
    for path in paths:
        with open(path) as handle:
            items = list(tokens(handle.read()))
        index = 0
        while index < len(items):
            if items[index][1] != "module":
                index += 1
                continue
            module = Module(items[index + 1][1])
            modules[module.name] = module
            index += 2
            while items[index][1] != "endmodule":
                if items[index][1] not in DIRECTIONS:
                    index += 1
                    continue
                direction = items[index][1]
                index += 1
                while items[index][1] in ("wire", "reg", "logic", "signed"):
                    index += 1
                bits = None
                if items[index][1] == "[":
                    bits = (int(items[index + 1][1]), int(items[index + 3][1]))
                    index += 5
                while True:
                    name = items[index][1]
                    module.direction[name] = direction
                    if bits:
                        module.ranges[name] = bits
                    index += 1
                    if items[index][1] != "," or items[index + 1][1] in DIRECTIONS:
                        break
                    index += 1
    return modules
