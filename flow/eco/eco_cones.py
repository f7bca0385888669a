#!/usr/bin/env python3
"""Write the functional patch of an ECO as odb commands.

The netlist of the patched RTL is compared with that of the frozen RTL by
register name. The fan-in cones of the changed registers, of the new registers
and of the new clock gates' enables are copied under new names; the cones end
at register outputs and ports, which are taken from the routed database by
name. The changed registers' D pins are then moved onto the copied cones, so
that the old cones lose their loads and can be swept.
"""

import argparse
import fnmatch
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
CELL = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\($")
PIN = re.compile(r"^\s*\.([A-Za-z0-9_]+)\((.*)\),?$")


def read_directions(lefs):
    directions = defaultdict(dict)
    for path in lefs:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return directions


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """({instance: (cell, {pin: net})}, {port: direction})"""
    instances, ports, current = {}, {}, None
    for line in open(path):
        words = line.strip().rstrip(";").split()
        if words and words[0] in ("input", "output") and current is None:
            ranges = re.match(r"\[(\d+):(\d+)\]", words[1]) if len(words) > 2 else None
            if ranges:
                high, low = int(ranges.group(1)), int(ranges.group(2))
                for bit in range(low, high + 1):
                    ports[f"{words[2]}[{bit}]"] = words[0]
            else:
                ports[words[1]] = words[0]
            continue
        match = CELL.match(line)
        if match and match.group(1) != "module":
            current = unescape(match.group(2))
            instances[current] = (match.group(1), {})
            continue
        if current is None:
            continue
        match = PIN.match(line)
        if match:
            net = match.group(2).strip()
            if net:
                instances[current][1][match.group(1)] = unescape(net).replace(" ", "")
        elif line.strip() == ");":
            current = None
    return instances, ports


def registers(instances):
    return {name for name, (cell, _) in instances.items() if SEQUENTIAL.match(cell) and not cell.startswith("ICG")}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist of the frozen RTL")
    parser.add_argument("--new", required=True, help="netlist of the patched RTL")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--changed", nargs="+", required=True, help="registers whose next state changed (* patterns)")
    parser.add_argument("--prefix", default="slot_offset")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    directions = read_directions(args.lef)
    old, _ = read_netlist(args.old)
    new, ports = read_netlist(args.new)

    def outputs(cell, pins):
        known = directions.get(cell)
        if known is None:
            sys.exit(f"eco_cones: no LEF view of {cell}")
        return [pin for pin in pins if known.get(pin) == "OUTPUT"]

    drivers = {}
    for name, (cell, pins) in new.items():
        for pin in outputs(cell, pins):
            drivers[pins[pin]] = (name, pin)

    old_registers, new_registers = registers(old), registers(new)
    removed = sorted(old_registers - new_registers)
    if removed:
        sys.exit(f"eco_cones: the patch removes registers, which this stage does not handle: {removed[:5]}")
    added = sorted(new_registers - old_registers)
    gates = sorted(name for name, (cell, _) in new.items() if cell.startswith("ICG") and name not in old)
    changed = sorted(name for name in new_registers & old_registers if any(fnmatch.fnmatchcase(name, p) for p in args.changed))
    for pattern in args.changed:
        if not any(fnmatch.fnmatchcase(name, pattern) for name in changed):
            sys.exit(f"eco_cones: --changed {pattern} matches no register of both netlists")
    new_cells = set(added) | set(gates)

    # Cones, from the roots' inputs back to registers, clock gates and ports
    lines, net_names, cone = [], {}, {}
    counter = {"net": 0, "cell": 0}

    def tcl(name):
        return "{" + name + "}"

    def database_name(name):
        # The database keeps bus brackets in instance names escaped, as the closed slice's are.
        return name.replace("[", "\\[").replace("]", "\\]")

    def net_of(net):
        if net in net_names:
            return net_names[net]
        variable = f"$n({len(net_names)})"
        net_names[net] = variable
        if net in ports:
            lines.append(f"set n({len(net_names) - 1}) [port_net {tcl(net)}]")
            return variable
        if net not in drivers:
            sys.exit(f"eco_cones: net {net} has no driver in the patched netlist")
        driver, pin = drivers[net]
        cell = new[driver][0]
        if driver in new_cells or not SEQUENTIAL.match(cell):
            counter["net"] += 1
            lines.append(f"set n({len(net_names) - 1}) [odb::dbNet_create $block {args.prefix}_net_{counter['net']}]")
            if driver not in new_cells and driver not in cone:
                copy(driver)
        else:
            lines.append(f"set n({len(net_names) - 1}) [pin_net {tcl(driver)} {pin}]")
        return variable

    def copy(name):
        cell, pins = new[name]
        counter["cell"] += 1
        cone[name] = f"{args.prefix}_cell_{counter['cell']}"
        connections = [(pin, net_of(net)) for pin, net in sorted(pins.items())]
        lines.append(f"set i [odb::dbInst_create $block [master {cell}] {cone[name]}]")
        lines.extend(f"[$i findITerm {pin}] connect {variable}" for pin, variable in connections)

    body = []
    for name in added:
        cell, pins = new[name]
        flop = re.match(r"DFFHQN(x\d+)_ASAP7_75t_([A-Z]+)$", cell)
        if not flop:
            sys.exit(f"eco_cones: new register {name} is a {cell}")
        body.append((name, f"SDFH{flop.group(1)}_ASAP7_75t_{flop.group(2)}", pins))
    for name in gates:
        body.append((name, new[name][0], new[name][1]))

    # New cells first, so that their outputs exist when cones reach them
    for name, cell, pins in body:
        lines.append(f"set i [odb::dbInst_create $block [master {cell}] {tcl(database_name(name))}]")
        lines.append(f"lappend new_cells $i")
    for name, cell, pins in body:
        for pin in outputs(new[name][0], pins):
            net = pins[pin]
            counter["net"] += 1
            net_names[net] = f"$n({len(net_names)})"
            lines.append(f"set n({len(net_names) - 1}) [odb::dbNet_create $block {args.prefix}_net_{counter['net']}]")
    for name, cell, pins in body:
        clocked = cell.startswith("ICG")
        connections = [(pin, net_of(net)) for pin, net in sorted(pins.items()) if not (clocked and pin == "CLK")]
        lines.append(f"set i [$block findInst {tcl(database_name(name))}]")
        lines.extend(f"[$i findITerm {pin}] connect {variable}" for pin, variable in connections)
        if clocked:
            lines.append("lappend new_gates $i")
        if cell.startswith("SDF"):
            lines.append("[$i findITerm SE] connect [scan_enable]")
            lines.append("lappend new_flops $i")

    for name in changed:
        pins = new[name][1]
        lines.append(f"move_data_pin {tcl(name)} {net_of(pins['D'])}")

    with open(args.out, "w") as out:
        out.write(f"# Generated by flow/eco/eco_cones.py from {args.new}; do not edit.\n")
        out.write(f"# {len(changed)} changed registers, {len(added)} new registers, {len(gates)} new clock gates, "
                  f"{len(cone)} cone cells\n")
        out.write("set new_cells {}\nset new_flops {}\nset new_gates {}\n")
        out.write("\n".join(lines) + "\n")
        out.write("foreach name {" + " ".join(cone.values()) + "} {\n  lappend new_cells [$block findInst $name]\n}\n")
    print(f"eco_cones: {len(changed)} changed registers, {len(added)} new registers, {len(gates)} new clock gates, "
          f"{len(cone)} cone cells, {len(net_names)} nets")


if __name__ == "__main__":
    main()
