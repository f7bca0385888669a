"""Scan chains of one module, traced through the SI and QN pins of its netlist."""

import re
from collections import defaultdict

from netlist import NetlistError, pin_bits

SCAN_FLOP = re.compile(r"^SDF[HL]")
OTHER_SEQUENTIAL = re.compile(r"^(DFF|DHL|DLL|ASYNC)")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
PORT_BIT = re.compile(r"^(.*)\[(\d+)\]$")


def port_index(bit, port):
    match = PORT_BIT.match(bit)
    if match and match.group(1) == port:
        return int(match.group(2))
    return None


def plain(name):
    return name.lstrip("\\")


def describe(element):
    kind = element[0]
    if kind == "flop":
        return plain(element[1])
    if kind == "block":
        return f"{plain(element[1])} chain {element[2]}"
    if kind == "scan_in":
        return f"scan_in[{element[1]}]"
    if kind == "cell":
        return f"{element[2]} {plain(element[1])} pin {element[3]}"
    if kind == "port":
        return f"port {element[1]}"
    if kind == "constant":
        return f"constant {element[1]}"
    if kind == "floating":
        return f"undriven net {element[1]}"
    if kind == "loop":
        return f"a loop of buffers at net {element[1]}"
    return str(element)


class Connectivity:
    """Drivers and scan pins of one module's nets, with cells' pin directions from their models."""

    def __init__(self, module, definitions, blocks):
        self.module = module
        self.blocks = blocks
        self.driver = {}
        self.problems = []
        self.flops = {}
        self.block_pins = defaultdict(dict)
        self.cells = {}

        for port in module.ports:
            if module.direction.get(port) == "input":
                for bit in module.port_bits(port):
                    self.drive(bit, ("port", bit))

        for instance in module.instances:
            definition = definitions.get(instance.cell)
            if definition is None:
                raise NetlistError(f"no model of cell {instance.cell} (instance {instance.name})")
            self.cells[instance.name] = instance.cell
            pins = {}
            for pin, net in pin_bits(instance, definition):
                pins[pin] = net
                base = PORT_BIT.sub(r"\1", pin)
                if definition.direction.get(base) == "output":
                    self.drive(net, ("cell", instance.name, instance.cell, pin))
            if SCAN_FLOP.match(instance.cell):
                self.flops[instance.name] = pins
            elif OTHER_SEQUENTIAL.match(instance.cell):
                self.problems.append(f"{plain(instance.name)} ({instance.cell}) is not a scan flop")
            if instance.cell in blocks:
                self.block_pins[instance.name] = pins
            instance.bits = pins

        for left, right in module.assigns:
            self.drive(left, ("assign", right))

        self.instances = {instance.name: instance for instance in module.instances}

    def drive(self, net, source):
        if net.startswith("1'b"):
            return
        if net in self.driver:
            self.problems.append(f"net {net} has two drivers")
        self.driver[net] = source

    def source(self, net, through_gates=False):
        """The element behind a net, past buffers and inverters, and the number of inversions."""
        inversions = 0
        seen = set()
        while True:
            if net.startswith("1'b"):
                return ("constant", net), inversions
            if net in seen:
                return ("loop", net), inversions
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None:
                return ("floating", net), inversions
            if driver[0] == "port":
                return driver, inversions
            if driver[0] == "assign":
                net = driver[1]
                continue
            _, name, cell, pin = driver
            pins = self.instances[name].bits
            if BUFFER.match(cell) and pin == "Y":
                net = pins.get("A", "")
            elif INVERTER.match(cell) and pin == "Y":
                net = pins.get("A", "")
                inversions += 1
            elif through_gates and CLOCK_GATE.match(cell) and pin == "GCLK":
                net = pins.get("CLK", "")
            elif SCAN_FLOP.match(cell) and pin == "QN":
                return ("flop", name), inversions
            elif cell in self.blocks:
                index = port_index(pin, "scan_out")
                if index is None:
                    return driver, inversions
                return ("block", name, index), inversions
            else:
                return driver, inversions


class Chain:
    def __init__(self, port):
        self.port = port
        self.members = []
        self.hops = []
        self.out_inversions = 0
        self.flops = []
        self.parity = 0


def listed(problems, messages, shown=20):
    problems.extend(messages[:shown])
    if len(messages) > shown:
        problems.append(f"... and {len(messages) - shown} more like the above")


def trace(module, definitions, blocks, clocks, block_chains):
    """Chains of a module: {port: Chain}, with the problems found on the way.

    blocks maps a block module's name to its traced chains, whose order stands for the
    block inside this module. block_chains maps the instance of a block to the first
    port of this module that carries its chains.
    """
    net = Connectivity(module, definitions, blocks)
    problems = list(net.problems)
    chain_count = len(module.port_bits("scan_in")) if "scan_in" in module.direction else 0
    if chain_count == 0 or "scan_out" not in module.direction:
        problems.append(f"module {module.name} has no scan_in and scan_out ports")
        return {}, problems, {}

    # Where each chain element takes its scan input from
    predecessor = {}
    enables = []
    for name, pins in net.flops.items():
        element = ("flop", name)
        predecessor[element] = net.source(pins.get("SI", ""))
        enable, inversions = net.source(pins.get("SE", ""))
        if enable != ("port", "scan_en") or inversions % 2:
            enables.append(f"{plain(name)}: SE comes from {describe(enable)}"
                           f"{' inverted' if inversions % 2 else ''}, not from scan_en")
    for name, pins in net.block_pins.items():
        for index in range(len(blocks[net.cells[name]])):
            element = ("block", name, index)
            predecessor[element] = net.source(pins.get(f"scan_in[{index}]", ""))
        enable, inversions = net.source(pins.get("scan_en", ""))
        if enable != ("port", "scan_en") or inversions % 2:
            enables.append(f"{plain(name)}: scan_en comes from {describe(enable)}, not from scan_en")

    # Clock gates must open in test mode, or the flops behind them can't shift
    for instance in module.instances:
        if CLOCK_GATE.match(instance.cell):
            enable, inversions = net.source(instance.bits.get("SE", ""))
            if enable != ("port", "test_mode") or inversions % 2:
                enables.append(f"clock gate {plain(instance.name)}: SE comes from {describe(enable)}"
                               f"{' inverted' if inversions % 2 else ''}, not from test_mode")
    listed(problems, enables)

    successors = defaultdict(list)
    strays = []
    for element, (source, inversions) in predecessor.items():
        if source[0] == "port":
            index = port_index(source[1], "scan_in")
            source = ("scan_in", index) if index is not None else source
        if source[0] in ("scan_in", "flop", "block"):
            successors[source].append((element, inversions))
        else:
            strays.append(f"{describe(element)}: scan input comes from {describe(source)}")
    listed(problems, strays)

    forks = []
    for source, items in successors.items():
        if len(items) > 1:
            names = ", ".join(describe(element) for element, _ in items[:4])
            forks.append(f"{describe(source)} feeds {len(items)} scan inputs ({names})")
    listed(problems, forks)

    # Walk each chain from its input port
    chains = {}
    placed = {}
    for index in range(chain_count):
        chain = Chain(index)
        chains[index] = chain
        current = ("scan_in", index)
        while successors.get(current):
            element, inversions = successors[current][0]
            if element in placed:
                problems.append(f"chain {index} runs into {describe(element)} again")
                break
            placed[element] = index
            chain.members.append(element)
            chain.hops.append(inversions)
            current = element
        ending, inversions = net.source(f"scan_out[{index}]")
        if ending[0] == "port" and port_index(ending[1], "scan_in") is not None:
            ending = ("scan_in", port_index(ending[1], "scan_in"))
        chain.out_inversions = inversions
        if ending != current:
            problems.append(f"chain {index} ends at {describe(current)}, "
                            f"but scan_out[{index}] comes from {describe(ending)}")

    listed(problems, [f"{describe(element)} is in no chain" for element in predecessor if element not in placed])

    # Clock of each flop, past buffers and clock gates to a port
    domains = defaultdict(int)
    unclocked = []
    for name, pins in net.flops.items():
        root, _ = net.source(pins.get("CLK", ""), through_gates=True)
        if root[0] != "port" or root[1] not in clocks:
            unclocked.append(f"{plain(name)} is clocked from {describe(root)}, which has no chains")
            continue
        domains[root[1]] += 1
    listed(problems, unclocked)

    # Lengths: the stitch cuts each clock's flops into equal chains in port order
    expected = {}
    for clock, ports in clocks.items():
        count = domains.get(clock, 0)
        for position, port in enumerate(ports):
            expected[port] = (position + 1) * count // len(ports) - position * count // len(ports)
    for instance, first_port in block_chains.items():
        block = blocks[net.cells.get(instance, "")] if instance in net.cells else None
        if block is None:
            problems.append(f"block instance {instance} is missing")
            continue
        for index, inner in block.items():
            port = first_port + index
            expected[port] = len(inner.flops)
            if port not in chains:
                problems.append(f"{instance} chain {index} would need port {port}, which is not there")
            elif chains[port].members != [("block", instance, index)]:
                found = ", ".join(describe(element) for element in chains[port].members[:3])
                problems.append(f"chain {port} holds {found or 'nothing'}, "
                                f"not {instance} chain {index} alone")
    for index, chain in chains.items():
        if index not in expected:
            problems.append(f"chain {index} belongs to no clock or block of the configuration")
        elif flat_length(chain, blocks, net.cells) != expected[index]:
            problems.append(f"chain {index} is {flat_length(chain, blocks, net.cells)} flops long, "
                            f"expected {expected[index]}")

    return chains, problems, net.cells


def flat_length(chain, blocks, cells):
    length = 0
    for element in chain.members:
        if element[0] == "block":
            inner = blocks.get(cells[element[1]], {}).get(element[2])
            length += len(inner.flops) if inner else 0
        else:
            length += 1
    return length


def flatten(chains, blocks, cells):
    """Give each chain its flops in shift order as (path, parity), parity being that of QN
    against scan_in, and the parity of scan_out. Blocks' chains must be flat already."""
    for chain in chains.values():
        chain.flops = []
        parity = 0
        for element, inversions in zip(chain.members, chain.hops):
            parity ^= inversions % 2
            if element[0] == "flop":
                parity ^= 1
                chain.flops.append(((element[1],), parity))
            else:
                inner = blocks.get(cells[element[1]], {}).get(element[2])
                if inner is None:
                    continue
                chain.flops.extend(((element[1],) + path, parity ^ flop_parity)
                                   for path, flop_parity in inner.flops)
                parity ^= inner.parity
        chain.parity = parity ^ chain.out_inversions % 2
