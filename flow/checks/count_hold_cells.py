#!/usr/bin/env python3
"""Hold cells of a flat gate netlist, grouped by the load that each one pads, against a bound."""

import argparse
import re
from collections import Counter
from pathlib import Path

from layout_files import MISS, PASS, Unreadable, existing, run

# The repair names its buffers hold<n>. The port pads of port_hold.tcl are named from
# hold_delay, with whatever suffix the router adds to keep names unique, and they are
# there for hold as well, so they count too.
HOLD_NAME = re.compile(r"hold\d+|hold_delay\w*")
BUFFER_MASTER = re.compile(r"BUF|HB")
SLICE_MASTER = "dmc_slice"
SLVT_SUFFIX = "_SL"

# A hold cell whose loads fall in several groups counts once, in the first of these that
# any of its loads falls in, so the figures do not depend on the order of the netlist.
GROUPS = ("slice data inputs", "pclk scan inputs", "cube-memory inputs", "other")

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<word>[A-Za-z_][\w$]*)
  | (?P<mark>[()\[\]{},.;:#=])
""", re.S | re.X)
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}


class Module:
    def __init__(self, name):
        self.name = name
        self.masters = {}
        self.pins = {}
        self.loads = {}
        self.aliases = {}
        self.outputs = set()
        self.ranges = {}


class Parser:
    """Named-port netlists as the router writes them: declarations, cells and plain assigns."""

    def __init__(self, path):
        self.path = path
        self.text = existing(path).read_text(errors="replace")
        self.tokens = []
        position = 0
        while position < len(self.text):
            match = TOKEN.match(self.text, position)
            if not match:
                self.fail(position, f"can't read '{self.text[position:position + 20].split()[0]}'")
            if match.lastgroup != "space":
                value = match.group()
                if match.lastgroup == "escaped":
                    value = value[1:]
                self.tokens.append((match.lastgroup, value, position))
            position = match.end()
        self.index = 0

    def fail(self, position, message):
        line = self.text.count("\n", 0, position) + 1
        raise Unreadable(f"{Path(self.path).name}:{line}: {message}")

    def peek(self):
        if self.index >= len(self.tokens):
            self.fail(len(self.text), "ends inside a module")
        return self.tokens[self.index]

    def take(self, expected=None):
        kind, value, position = self.peek()
        if expected is not None and value != expected:
            self.fail(position, f"expected '{expected}', found '{value}'")
        self.index += 1
        return kind, value, position

    def name(self):
        kind, value, position = self.take()
        if kind not in ("word", "escaped"):
            self.fail(position, f"expected a name, found '{value}'")
        return value

    def integer(self):
        kind, value, position = self.take()
        if not value.isdigit():
            self.fail(position, f"expected an index, found '{value}'")
        return int(value)

    def span(self):
        """[high:low] or [index], as a list of indices from the first written."""
        self.take("[")
        high = low = self.integer()
        if self.peek()[1] == ":":
            self.take()
            low = self.integer()
        self.take("]")
        step = 1 if high >= low else -1
        return list(range(high, low - step, -step))

    def bits(self, module, name, indices=None):
        if indices is None and name in module.ranges:
            indices = module.ranges[name]
        if indices is None:
            return [name]
        return [f"{name}[{index}]" for index in indices]

    def expression(self, module):
        """Bit nets of one connection, most significant first; a constant bit gives None."""
        kind, value, position = self.peek()
        if value == "{":
            self.take()
            nets = self.expression(module)
            while self.peek()[1] == ",":
                self.take()
                nets += self.expression(module)
            self.take("}")
            return nets
        if kind == "number":
            self.take()
            return [None]
        name = self.name()
        indices = self.span() if self.peek()[1] == "[" else None
        return self.bits(module, name, indices)

    def instance(self, module, master, position):
        if self.peek()[1] == "#":
            self.take()
            self.take("(")
            depth = 1
            while depth:
                value = self.take()[1]
                depth += (value == "(") - (value == ")")
        cell = self.name()
        if cell in module.masters:
            self.fail(position, f"{cell} is placed twice")
        module.masters[cell] = master
        module.pins[cell] = {}
        self.take("(")
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                self.fail(self.peek()[2], f"{cell} connects a pin by position")
            self.take(".")
            pin = self.name()
            self.take("(")
            nets = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            module.pins[cell][pin] = [net for net in nets if net is not None]
            for net in module.pins[cell][pin]:
                module.loads.setdefault(net, []).append((cell, pin))
            if self.peek()[1] == ",":
                self.take()
        self.take(")")
        self.take(";")

    def assign(self, module, position):
        target = self.expression(module)
        self.take("=")
        source = self.expression(module)
        self.take(";")
        if len(target) != len(source):
            self.fail(position, f"assigns {len(source)} bits to {len(target)}")
        for driven, driver in zip(target, source):
            if driver is not None:
                module.aliases.setdefault(driver, []).append(driven)

    def module(self):
        self.take("module")
        module = Module(self.name())
        while self.take()[1] != ";":
            pass
        while True:
            kind, value, position = self.take()
            if value == "endmodule":
                return module
            if value in DECLARATIONS:
                indices = self.span() if self.peek()[1] == "[" else None
                while True:
                    name = self.name()
                    if indices:
                        module.ranges[name] = indices
                    if value in ("output", "inout"):
                        module.outputs.update(self.bits(module, name))
                    if self.take()[1] == ";":
                        break
            elif value == "assign":
                self.assign(module, position)
            elif kind in ("word", "escaped"):
                self.instance(module, value, position)
            else:
                self.fail(position, f"can't read '{value}'")

    def read(self):
        if not self.tokens:
            raise Unreadable(f"{Path(self.path).name} holds no Verilog")
        modules = []
        while self.index < len(self.tokens):
            modules.append(self.module())
        return modules


def read_netlist(path):
    """The one module of a flat netlist that holds cells."""
    modules = [module for module in Parser(path).read() if module.masters]
    if not modules:
        raise Unreadable(f"{Path(path).name} instantiates no cells")
    if len(modules) > 1:
        names = ", ".join(module.name for module in modules[:3])
        raise Unreadable(f"{Path(path).name} is not flat, {names} all hold cells")
    return modules[0]


def is_buffer(module, cell):
    return bool(BUFFER_MASTER.match(module.masters[cell]))


def first_loads(module, hold):
    """Loads behind a hold cell past every buffer, as (cell, pin); an output port is (None, net)."""
    nets = list(module.pins[hold].get("Y", []))
    if not nets:
        raise Unreadable(f"{hold} ({module.masters[hold]}) has no Y connection")
    found = []
    seen = set()
    while nets:
        net = nets.pop(0)
        if net in seen:
            continue
        seen.add(net)
        nets += module.aliases.get(net, [])
        if net in module.outputs:
            found.append((None, net))
        for cell, pin in module.loads.get(net, []):
            if not is_buffer(module, cell):
                found.append((cell, pin))
            elif pin == "A":
                nets += module.pins[cell].get("Y", [])
    if not found:
        raise Unreadable(f"{hold} drives nothing but buffers")
    return found


def group(module, cell, pin):
    if cell is None:
        return "other"
    if cell.startswith("u_slice_") and module.masters[cell] == SLICE_MASTER:
        return "slice data inputs"
    if cell.startswith("u_apb_regs.") and pin == "SI":
        return "pclk scan inputs"
    if cell.startswith("u_rsp_capture."):
        return "cube-memory inputs"
    return "other"


def count(module):
    cells, slvt = Counter(), Counter()
    for hold in module.masters:
        if not HOLD_NAME.fullmatch(hold):
            continue
        if not is_buffer(module, hold):
            raise Unreadable(f"{hold} is a {module.masters[hold]}, not a buffer")
        reached = {group(module, cell, pin) for cell, pin in first_loads(module, hold)}
        chosen = next(name for name in GROUPS if name in reached)
        cells[chosen] += 1
        slvt[chosen] += module.masters[hold].endswith(SLVT_SUFFIX)
    return cells, slvt


def table(cells, slvt):
    rows = [("Group", "Hold cells", "SLVT")]
    rows += [(name, str(cells[name]), str(slvt[name])) for name in GROUPS]
    rows.append(("Total", str(sum(cells.values())), str(sum(slvt.values()))))
    widths = [max(len(row[column]) for row in rows) for column in range(3)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for number, row in enumerate(rows):
        values = [row[0].ljust(widths[0])] + [value.rjust(width) for value, width in zip(row[1:], widths[1:])]
        lines.append("  ".join(values))
        if number in (0, len(rows) - 2):
            lines.append(rule)
    lines.append(rule)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat gate-level netlist of the routed top")
    parser.add_argument("--max", type=int, required=True, help="most hold cells allowed")
    parser.add_argument("--out", help="file to write the table to")
    args = parser.parse_args()

    module = read_netlist(args.netlist)
    cells, slvt = count(module)
    text = table(cells, slvt)
    print(text, end="")
    if args.out:
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out).write_text(text)

    total = sum(cells.values())
    verdict = "PASS" if total <= args.max else "FAIL"
    groups = ", ".join(f"{name} {cells[name]}" for name in GROUPS)
    print(f"count_hold_cells: {verdict}, {total} hold cells in {module.name} of {len(module.masters)} cells, "
          f"at most {args.max}: {groups}; {sum(slvt.values())} SLVT")
    return PASS if verdict == "PASS" else MISS


if __name__ == "__main__":
    run(main)
