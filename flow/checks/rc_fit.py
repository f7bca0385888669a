#!/usr/bin/env python3
"""Wire resistance and capacitance per micron of each routing layer, fitted to a routed DEF and its SPEF."""

import argparse
import itertools
import math
import re
from pathlib import Path

from layout_files import PASS, Unreadable, existing, run

# set_layer_rc takes the units of the first liberty read, per micron. The ASAP7 cell libraries give
# pulling_resistance_unit 1kohm and capacitive_load_unit (1,ff) and are read ahead of the bank's (in pf),
# so the platform's M7 values 1.25311E-02 and 1.47030E-01 mean 12.5 ohm/um and 0.147 fF/um.
OHMS_PER_TCL_UNIT = 1000.0
FEMTOFARADS_PER_TCL_UNIT = 1.0

DEFAULT_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
MIN_SHARE = 0.01
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
SPEF_CAPACITANCE = {"FF": 1.0, "PF": 1e3, "NF": 1e6}
SPEF_RESISTANCE = {"OHM": 1.0, "KOHM": 1e3}


class RoutingError(Exception):
    def __init__(self, position, reason):
        super().__init__(reason)
        self.position = position


class Net:
    __slots__ = ("name", "lengths", "clock", "rule", "wide")

    def __init__(self, name):
        self.name = name
        self.lengths = {}
        self.clock = False
        self.rule = None
        self.wide = False


def nonempty(path):
    path = existing(path)
    if path.stat().st_size == 0:
        raise Unreadable(f"{path} is empty")
    return path


def plain(name):
    return name.replace("\\", "")


# DEF wiring

def read_point(tokens, position, previous):
    """The point that opens at tokens[position], with '*' taken from the previous point.

    An extension value is read but not counted, so lengths run from centre to centre."""
    end = position + 1
    while end < len(tokens) and tokens[end] != ")" and end - position <= 4:
        end += 1
    values = tokens[position + 1:end]
    if end >= len(tokens) or tokens[end] != ")" or len(values) not in (2, 3):
        raise RoutingError(position, "a point needs ( x y ) or ( x y extension )")
    point = []
    for axis, value in enumerate(values[:2]):
        if value == "*":
            if previous is None:
                raise RoutingError(position, "'*' in the first point of a path")
            point.append(previous[axis])
        elif re.fullmatch(r"-?\d+", value):
            point.append(int(value))
        else:
            raise RoutingError(position, f"'{value}' is not a coordinate")
    return tuple(point), end + 1


def read_wiring(tokens, position, net):
    """Add the length of one wiring statement to the net; return the position of the '+' or ';' that ends it."""
    while True:
        if position >= len(tokens) or tokens[position] in ("+", "(", "NEW"):
            raise RoutingError(min(position, len(tokens) - 1), "a path starts without its layer")
        layer = tokens[position]
        position += 1

        # Path options
        while position < len(tokens):
            token = tokens[position]
            if token == "TAPER":
                position += 1
            elif token in ("TAPERRULE", "STYLE"):
                net.wide |= token == "TAPERRULE"
                position += 2
            elif token.isdigit():
                net.wide = True
                position += 1
            else:
                break

        # Points, vias and patches
        previous = None
        via = None
        virtual = False
        while True:
            token = tokens[position] if position < len(tokens) else ";"
            if token == "(":
                if via:
                    raise RoutingError(position, f"the wire goes on past {via}; each layer must start a NEW path")
                point, position = read_point(tokens, position, previous)
                if previous is not None and not virtual:
                    step = abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                    net.lengths[layer] = net.lengths.get(layer, 0) + step
                previous = point
                virtual = False
            elif token == "VIRTUAL":
                virtual = True
                position += 1
            elif token == "MASK":
                position += 2
            elif token == "RECT":
                if previous is None or tokens[position + 1:position + 2] != ["("] or \
                        tokens[position + 6:position + 7] != [")"]:
                    raise RoutingError(position, "RECT needs a point before it and four offsets")
                position += 7
            elif token == "NEW":
                position += 1
                break
            elif token == "+" and tokens[position + 1:position + 2] == ["SHAPE"]:
                position += 3
            elif token in ("+", ";"):
                if previous is None:
                    raise RoutingError(min(position, len(tokens) - 1), "a path without points")
                return position
            elif token == ")" or previous is None:
                raise RoutingError(position, f"'{token}' out of place")
            else:
                via = token
                position += 1
                if position < len(tokens) and tokens[position] in ORIENTS:
                    position += 1


def read_net(tokens):
    net = Net(plain(tokens[1]))
    position = 2
    while position < len(tokens):
        if tokens[position] != "+":
            position += 1
            continue
        keyword = tokens[position + 1] if position + 1 < len(tokens) else ""
        if keyword in WIRING:
            position = read_wiring(tokens, position + 2, net)
        elif keyword == "NONDEFAULTRULE":
            net.rule = tokens[position + 2]
            position += 3
        elif keyword == "USE":
            net.clock = tokens[position + 2] == "CLOCK"
            position += 3
        elif keyword == "SUBNET":
            raise RoutingError(position, "subnets are not read")
        else:
            position += 2
    return net


def read_def(path):
    """DEF units, divider and every regular net with its wire length per layer in DEF units."""
    units = None
    divider = "/"
    nets = []
    section = None
    tokens, places, lines = [], [], {}
    with nonempty(path).open() as stream:
        for number, line in enumerate(stream, 1):
            if section == "NETS":
                if line.startswith("END NETS"):
                    section = "done"
                    break
                words = line.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()
                if words:
                    lines[number] = line.strip()
                for word in words:
                    if word != ";":
                        tokens.append(word)
                        places.append(number)
                        continue
                    if tokens[:1] != ["-"] or len(tokens) < 2:
                        raise Unreadable(f"{path}:{number}: a net statement without '- name': {line.strip()}")
                    try:
                        nets.append(read_net(tokens))
                    except RoutingError as error:
                        where = places[min(error.position, len(places) - 1)]
                        raise Unreadable(f"{path}:{where}: can't read the routing of {tokens[1]} "
                                         f"({error}): {lines[where]}") from None
                    tokens, places, lines = [], [], {}
                continue
            words = line.split()
            if not words:
                continue
            if section == "SPECIALNETS":
                section = None if words[:2] == ["END", "SPECIALNETS"] else section
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "DIVIDERCHAR" and len(words) > 1:
                divider = words[1].strip('"')
            elif words[0] == "SPECIALNETS":
                section = "SPECIALNETS"
            elif words[0] == "NETS":
                if units is None:
                    raise Unreadable(f"{path}: NETS come before UNITS DISTANCE MICRONS")
                section = "NETS"
    if section != "done":
        raise Unreadable(f"{path} has no complete NETS section")
    return units, divider, nets


# SPEF totals

def read_spef(path, wanted, divider):
    """Summed resistance (ohm) and total capacitance (fF) of each wanted net found in the SPEF.

    The vias are in the sum, so their share goes into the layers' ohm/um, where an estimate
    from wire length alone can use it."""
    capacitance_scale = resistance_scale = None
    names = {}
    found = {}
    spef_divider = "/"
    in_map = in_resistors = False
    current = None
    resistance = capacitance = 0.0

    with nonempty(path).open() as stream:
        for number, line in enumerate(stream, 1):
            first = line[:1]
            if first != "*":
                if in_resistors and current is not None and first.isdigit():
                    words = line.split()
                    if len(words) < 4:
                        raise Unreadable(f"{path}:{number}: a resistor needs an id, two nodes and a value")
                    resistance += float(words[3])
                continue
            words = line.split()
            keyword = words[0]

            if keyword == "*D_NET":
                if capacitance_scale is None or resistance_scale is None:
                    raise Unreadable(f"{path}:{number}: *D_NET before *C_UNIT and *R_UNIT")
                name = names.get(words[1]) or plain(words[1])
                if spef_divider != divider:
                    name = name.replace(spef_divider, divider)
                current = name if name in wanted else None
                if current is not None and ":" in words[2]:
                    raise Unreadable(f"{path}:{number}: min:typ:max capacitances are not read")
                capacitance = float(words[2]) * capacitance_scale if current else 0.0
                resistance = 0.0
                in_resistors = False
            elif keyword == "*RES":
                in_resistors = True
            elif keyword in ("*CONN", "*CAP", "*INDUC"):
                in_resistors = False
            elif keyword == "*END":
                if current is not None:
                    found[current] = (resistance * resistance_scale, capacitance)
                current = None
                in_resistors = False
            elif in_map and keyword[1:].isdigit():
                names[keyword] = plain(words[1])
            elif keyword == "*NAME_MAP":
                in_map = True
            elif keyword in ("*C_UNIT", "*R_UNIT"):
                table = SPEF_CAPACITANCE if keyword == "*C_UNIT" else SPEF_RESISTANCE
                if len(words) < 3 or words[2].upper() not in table:
                    raise Unreadable(f"{path}:{number}: unknown unit {' '.join(words[1:])}")
                scale = float(words[1]) * table[words[2].upper()]
                if keyword == "*C_UNIT":
                    capacitance_scale = scale
                else:
                    resistance_scale = scale
            elif keyword == "*DIVIDER" and len(words) > 1:
                spef_divider = words[1]
            else:
                in_map = False
    return found


# Fitting

def solve(matrix, vector):
    """Gaussian elimination with partial pivoting; None for a singular system."""
    size = len(vector)
    rows = [list(matrix[i]) + [vector[i]] for i in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda r: abs(rows[r][column]))
        if abs(rows[pivot][column]) < 1e-12 * max(1.0, abs(matrix[column][column])):
            return None
        rows[column], rows[pivot] = rows[pivot], rows[column]
        for row in range(column + 1, size):
            factor = rows[row][column] / rows[column][column]
            for k in range(column, size + 1):
                rows[row][k] -= factor * rows[column][k]
    solution = [0.0] * size
    for row in reversed(range(size)):
        known = sum(rows[row][k] * solution[k] for k in range(row + 1, size))
        solution[row] = (rows[row][size] - known) / rows[row][row]
    return solution


def nonnegative_fit(normal, moment):
    """Least squares with every coefficient at or above zero, and the unconstrained solution.

    With a handful of layers every subset can be tried: the best subset whose own least-squares
    solution has no negative value is the non-negative optimum."""
    size = len(moment)
    unconstrained = solve(normal, moment)
    best, best_residual = [0.0] * size, 0.0
    for count in range(1, size + 1):
        for subset in itertools.combinations(range(size), count):
            part = solve([[normal[i][j] for j in subset] for i in subset], [moment[i] for i in subset])
            if part is None or min(part) < 0:
                continue
            values = [0.0] * size
            for index, value in zip(subset, part):
                values[index] = value
            # Residual less the constant b'b, which is the same for every subset
            residual = sum(values[i] * normal[i][j] * values[j] for i in range(size) for j in range(size)) \
                - 2 * sum(values[i] * moment[i] for i in range(size))
            if residual < best_residual:
                best, best_residual = values, residual
    return best, unconstrained


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[max(0, math.ceil(fraction * len(ordered)) - 1)]


def errors(samples, resistances, capacitances):
    """Median and 90th percentile of the relative R and C errors per net."""
    result = []
    for index, per_um in ((1, resistances), (2, capacitances)):
        relative = []
        for sample in samples:
            if sample[index] > 0:
                estimate = sum(value * length for value, length in zip(per_um, sample[0]))
                relative.append(abs(estimate - sample[index]) / sample[index])
        result += [percentile(relative, 0.5), percentile(relative, 0.9)] if relative else [math.nan, math.nan]
    return result


def read_compare(path, layers):
    values = {}
    for line in nonempty(path).read_text().splitlines():
        match = re.match(r"\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", line)
        if match:
            values[match.group(1)] = (float(match.group(2)) * OHMS_PER_TCL_UNIT,
                                      float(match.group(3)) * FEMTOFARADS_PER_TCL_UNIT)
    missing = [layer for layer in layers if layer not in values]
    if missing:
        raise Unreadable(f"{path} sets no resistance and capacitance for {', '.join(missing)}")
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF")
    parser.add_argument("--spef", required=True, help="parasitics of that DEF")
    parser.add_argument("--layers", nargs="+", default=DEFAULT_LAYERS)
    parser.add_argument("--min-length", type=float, default=20.0, help="shortest net used, um")
    parser.add_argument("--compare", help="set_layer_rc file to hold against the same nets")
    parser.add_argument("--tcl", help="set_layer_rc file to write")
    args = parser.parse_args()
    layers = args.layers

    # Nets and their lengths
    units, divider, nets = read_def(args.layout)
    short = f"shorter than {args.min_length:g} um"
    left_out = {"with a non-default rule": 0, "with wires of non-default width": 0, "with wire on other layers": 0,
                short: 0, "without parasitics": 0}
    kept = {}
    for net in nets:
        length = sum(net.lengths.values()) / units
        if net.rule:
            left_out["with a non-default rule"] += 1
        elif net.wide:
            left_out["with wires of non-default width"] += 1
        elif {layer for layer, part in net.lengths.items() if part} - set(layers):
            left_out["with wire on other layers"] += 1
        elif length < args.min_length:
            left_out[short] += 1
        else:
            kept[net.name] = net
    parasitics = read_spef(args.spef, kept, divider)
    samples, clocks = [], 0
    for name, net in kept.items():
        if name not in parasitics:
            left_out["without parasitics"] += 1
            continue
        clocks += net.clock
        samples.append(([net.lengths.get(layer, 0) / units for layer in layers],) + parasitics[name])
    if not samples:
        raise Unreadable(f"no net of {args.layout} of {args.min_length:g} um or more has parasitics in {args.spef}")

    # Layers to fit
    totals = [sum(sample[0][i] for sample in samples) for i in range(len(layers))]
    empty = [layer for layer, total in zip(layers, totals) if total == 0]
    if empty:
        raise Unreadable(f"no wire on {', '.join(empty)} in the {len(samples)} nets used")
    whole = sum(totals)
    fitted = [i for i, total in enumerate(totals) if total >= MIN_SHARE * whole]

    # Normal equations
    normal = [[0.0] * len(fitted) for _ in fitted]
    moments = ([0.0] * len(fitted), [0.0] * len(fitted))
    for lengths, resistance, capacitance in samples:
        for row, i in enumerate(fitted):
            for column, j in enumerate(fitted):
                normal[row][column] += lengths[i] * lengths[j]
            moments[0][row] += lengths[i] * resistance
            moments[1][row] += lengths[i] * capacitance
    resistances, capacitances = [0.0] * len(layers), [0.0] * len(layers)
    held = []
    for quantity, target, moment in (("resistance", resistances, moments[0]),
                                     ("capacitance", capacitances, moments[1])):
        values, unconstrained = nonnegative_fit(normal, moment)
        if unconstrained is None:
            raise Unreadable(f"the {len(samples)} nets used can't tell the layers' {quantity} apart")
        for row, i in enumerate(fitted):
            target[i] = values[row]
            if unconstrained[row] < 0:
                held.append(f"{layers[i]} {quantity} comes out at {unconstrained[row]:.4g} without the sign limit "
                            f"and at {values[row]:.4g} with it")

    # Report
    print(f"rc_fit: {len(samples)} nets used ({clocks} clock) of {len(nets)} in {Path(args.layout).name}, "
          f"{whole:,.0f} um of wire; left out: " + ", ".join(f"{count} {reason}" for reason, count in left_out.items()))
    compare = read_compare(args.compare, layers) if args.compare else None
    heading = f"{'layer':<7}{'length um':>12}{'share':>8}{'ohm/um':>10}{'fF/um':>9}"
    if compare:
        heading += f"{'given ohm/um':>14}{'fF/um':>9}"
    print(heading)
    for i, layer in enumerate(layers):
        row = f"{layer:<7}{totals[i]:>12,.0f}{totals[i] / whole:>8.1%}"
        row += f"{resistances[i]:>10.2f}{capacitances[i]:>9.4f}" if i in fitted else f"{'not fitted':>19}"
        if compare:
            row += f"{compare[layer][0]:>14.2f}{compare[layer][1]:>9.4f}"
        print(row)
    for i, layer in enumerate(layers):
        if i not in fitted:
            print(f"rc_fit: {layer} is left out of the fit, since it has {totals[i]:,.1f} um, "
                  f"under {MIN_SHARE:.0%} of the wire")
    for note in held:
        print(f"rc_fit: {note}")
    if compare:
        given = errors(samples, [compare[layer][0] for layer in layers], [compare[layer][1] for layer in layers])
        print(f"rc_fit: {Path(args.compare).name} is within R {given[0]:.1%} and C {given[2]:.1%} in the median, "
              f"R {given[1]:.1%} and C {given[3]:.1%} at the 90th percentile")
    fit = errors(samples, resistances, capacitances)
    print(f"rc_fit: the fit is within R {fit[0]:.1%} and C {fit[2]:.1%} in the median, "
          f"R {fit[1]:.1%} and C {fit[3]:.1%} at the 90th percentile")

    # Layer values for placement
    if args.tcl:
        text = [f"# Generated by flow/checks/rc_fit.py from {args.layout} and {args.spef}"]
        for i, layer in enumerate(layers):
            if i not in fitted:
                text.append(f"# {layer} has too little wire to fit")
            elif resistances[i] > 0 and capacitances[i] > 0:
                text.append(f"set_layer_rc -layer {layer} -resistance {resistances[i] / OHMS_PER_TCL_UNIT:.5E} "
                            f"-capacitance {capacitances[i] / FEMTOFARADS_PER_TCL_UNIT:.5E}")
            else:
                text.append(f"# {layer} fits at zero")
        Path(args.tcl).write_text("\n".join(text) + "\n")
    return PASS


if __name__ == "__main__":
    run(main)
