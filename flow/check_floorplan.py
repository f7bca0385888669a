#!/usr/bin/env python3
"""Holds the placed slice and the flow's settings to the floorplan and scan targets."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

BANK_MASTER = "fakeram_256x128"
UTILIZATION = (0.50, 0.54)
ASPECT = (1.4, 1.6)
HALO = (1.08, 2.16)
CENTRE_TOLERANCE = 2.16
EDGE_TOLERANCE = 0.5
NORTH_PORTS = re.compile(r"^in_(valid|first|cell|data)\b")
SOUTH_PORTS = re.compile(r"^out_(valid|ready|last|data)\b")
WEST_PORTS = re.compile(r"^(clk|rst_n|in_credit|cfg_\w+|rec_\w+|scan_\w+|test_mode)\b")
ROUTING_LAYERS = ("M2", "M5")


class Def:
    """The parts of a DEF file that the checks read."""

    def __init__(self, path):
        text = Path(path).read_text()
        self.scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = [float(v) / self.scale for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
        self.die = tuple(die)
        self.rows = []
        for match in re.finditer(r"^ROW \S+ (\S+) (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
            site, x, y, count_x, count_y, step_x, step_y = match.groups()
            self.rows.append((site, float(x) / self.scale, float(y) / self.scale, int(count_x), int(count_y),
                              float(step_x) / self.scale))
        self.components = {}
        section = self.section(text, "COMPONENTS")
        for entry in section.split(";"):
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
            if not match:
                continue
            name, master, rest = match.groups()
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (\S+) (\S+) \) (\S+)", rest)
            status, x, y, orient = place.groups() if place else ("UNPLACED", "0", "0", "N")
            self.components[name] = (master, status, float(x) / self.scale, float(y) / self.scale, orient)
        self.pins = {}
        for entry in self.section(text, "PINS").split(";"):
            match = re.match(r"\s*-\s+(\S+)\s+\+ NET (\S+)(.*)", entry, re.S)
            if not match:
                continue
            name, _, rest = match.groups()
            use = re.search(r"\+ USE (\S+)", rest)
            layer = re.search(r"\+ LAYER (\S+)", rest)
            place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (\S+) (\S+) \)", rest)
            self.pins[name] = {
                "use": use.group(1) if use else "SIGNAL",
                "layer": layer.group(1) if layer else None,
                "at": (float(place.group(1)) / self.scale, float(place.group(2)) / self.scale) if place else None,
            }
        self.blockages = []
        for match in re.finditer(r"- PLACEMENT([^;]*?)RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", self.section(text, "BLOCKAGES")):
            self.blockages.append((match.group(1), tuple(float(v) / self.scale for v in match.groups()[1:])))
        self.nets = {}
        for entry in self.section(text, "\nNETS").split(";"):
            match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
            if match:
                self.nets[match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", match.group(2).split("+")[0])

    @staticmethod
    def section(text, name):
        match = re.search(rf"{name} \d+ ;(.*?)END {name.strip()}", text, re.S)
        return match.group(1) if match else ""

    def core(self):
        rows = [r for r in self.rows if r[4] == 1]
        return (min(r[1] for r in rows), min(r[2] for r in rows),
                max(r[1] + r[3] * r[5] for r in rows), max(r[2] for r in rows) + 0.27)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def read_config(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def bank_box(component, sizes):
    master, _, x, y, orient = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def check_floorplan(floorplan, sizes, faults):
    core = floorplan.core()
    width, height = core[2] - core[0], core[3] - core[1]
    area = sum(sizes[c[0]][0] * sizes[c[0]][1] for c in floorplan.components.values()
               if c[0] in sizes and not c[0].startswith(("FILLER", "DECAP")))
    utilization = area / (width * height)
    print(f"floorplan: core {width:.2f} x {height:.2f} um, aspect {height / width:.3f}, utilization {100 * utilization:.1f}%")
    if not UTILIZATION[0] <= utilization <= UTILIZATION[1]:
        faults.append(f"utilization at the start is {100 * utilization:.1f}%, not 52 +- 2%")
    if not ASPECT[0] <= height / width <= ASPECT[1]:
        faults.append(f"core aspect ratio is {height / width:.2f}, not 1.5 +- 0.1")


def check_banks(design, sizes, faults):
    core = design.core()
    banks = sorted((name for name, c in design.components.items() if c[0] == BANK_MASTER), key=natural_key)
    if len(banks) != 3:
        faults.append(f"{len(banks)} banks found, not 3")
        return None
    boxes = [bank_box(design.components[name], sizes) for name in banks]
    expected = [("FN", "east"), ("N", "west"), ("N", "west")]
    for name, box, (orient, side) in zip(banks, boxes, expected):
        actual = design.components[name][4]
        if actual != orient:
            faults.append(f"bank {name} has orientation {actual}, not {orient} (pins facing {side})")
        centre = (box[1] + box[3]) / 2
        if abs(centre - (core[1] + core[3]) / 2) > CENTRE_TOLERANCE:
            faults.append(f"bank {name} is not in the middle of the core height")
        if design.components[name][1] not in ("FIXED", "FIRM"):
            faults.append(f"bank {name} is not fixed")
    if abs(boxes[0][0] - core[0]) > EDGE_TOLERANCE:
        faults.append(f"bank {banks[0]} is not at the west core edge")
    if abs(boxes[2][2] - core[2]) > EDGE_TOLERANCE:
        faults.append(f"bank {banks[2]} is not at the east core edge")
    if not boxes[0][2] < boxes[1][0] < boxes[1][2] < boxes[2][0]:
        faults.append("banks are not in the order 0, 1, 2 from west to east")

    # Keep-outs: no row within the halo of a bank, and a soft band in front of its pins
    for name, box in zip(banks, boxes):
        keep_out = (box[0] - HALO[0] + 0.01, box[1] - HALO[1] + 0.01, box[2] + HALO[0] - 0.01, box[3] + HALO[1] - 0.01)
        for site, x, y, count_x, count_y, step_x in design.rows:
            if count_y == 1 and x < keep_out[2] and x + count_x * step_x > keep_out[0] and keep_out[1] < y + 0.27 and y < keep_out[3]:
                faults.append(f"row at y {y:.3f} runs into the keep-out of bank {name}")
                break
        pin_edge = box[2] if design.components[name][4] == "FN" else box[0]
        near = [b for kind, b in design.blockages if "SOFT" in kind
                and min(abs(b[0] - pin_edge), abs(b[2] - pin_edge)) <= HALO[0] + 0.01 and b[1] <= box[1] + 0.01]
        if not near:
            faults.append(f"no hold-buffer band in front of the pins of bank {name}")
    return boxes


def check_pins(design, boxes, faults):
    die = design.die
    bank0_bottom = boxes[0][1] if boxes else die[3]
    for name, pin in design.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["at"] is None:
            faults.append(f"pin {name} is not placed")
            continue
        x, y = pin["at"]
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        side = min(distances, key=distances.get)
        if NORTH_PORTS.match(name):
            wanted = "north"
        elif SOUTH_PORTS.match(name):
            wanted = "south"
        elif WEST_PORTS.match(name):
            wanted = "west"
            if side == "west" and y > bank0_bottom:
                faults.append(f"control pin {name} is not below bank 0")
        else:
            faults.append(f"pin {name} belongs to no interface")
            continue
        if side != wanted:
            faults.append(f"pin {name} is on the {side} edge, not the {wanted}")
        layer = int(pin["layer"][1:]) if pin["layer"] and pin["layer"][1:].isdigit() else 0
        if not int(ROUTING_LAYERS[0][1:]) <= layer <= int(ROUTING_LAYERS[1][1:]):
            faults.append(f"pin {name} is on {pin['layer']}, outside {ROUTING_LAYERS[0]}-{ROUTING_LAYERS[1]}")


def check_scan(design, chains_wanted, faults):
    flops = {name for name, c in design.components.items() if c[0].startswith(("SDFH", "SDFL"))}
    plain = [name for name, c in design.components.items() if re.match(r"(DFF|DHL|DLL)", c[0])]
    if plain:
        faults.append(f"{len(plain)} flops are not scan flops, such as {plain[0]}")
    if not flops:
        faults.append("no scan flops")
        return
    pin_net = {}
    readers = defaultdict(list)
    for net, pins in design.nets.items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net
            readers[net].append((inst, pin))
    buffers = {name for name, c in design.components.items() if re.match(r"(BUF|INV|CKINV|HB)", c[0])}

    def ahead(net):
        """Scan inputs and chain ends reached from a net, through repair buffers."""
        found, ends, todo = [], [], [net]
        while todo:
            for inst, pin in readers[todo.pop()]:
                if inst == "PIN" and pin.startswith("scan_out"):
                    ends.append(pin)
                elif pin == "SI" and inst in flops:
                    found.append(inst)
                elif inst in buffers and pin == "A" and (inst, "Y") in pin_net:
                    todo.append(pin_net[(inst, "Y")])
        return found, ends

    lengths = []
    seen = set()
    for port in sorted((p for p in design.pins if p.startswith("scan_in")), key=natural_key):
        net = pin_net.get(("PIN", port))
        length = 0
        while net is not None:
            nexts, ends = ahead(net)
            nexts = [inst for inst in nexts if inst not in seen]
            if ends:
                if length:
                    lengths.append(length)
                break
            if len(nexts) != 1:
                break
            seen.add(nexts[0])
            length += 1
            net = pin_net.get((nexts[0], "QN"))
    print(f"scan: {len(flops)} scan flops, {len(lengths)} chains of {min(lengths, default=0)} to {max(lengths, default=0)}")
    if len(lengths) != chains_wanted:
        faults.append(f"{len(lengths)} stitched chains, not {chains_wanted}")
    elif len(seen) != len(flops):
        faults.append(f"{len(flops) - len(seen)} scan flops are on no chain")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--floorplan", required=True, help="DEF after the floorplan stage")
    parser.add_argument("--placed", required=True, help="DEF after placement")
    parser.add_argument("--config", required=True, help="the flow's config.mk")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--chains", type=int, default=8)
    args = parser.parse_args()

    faults = []
    for path in [args.floorplan, args.placed, args.config, *args.lef]:
        if not Path(path).is_file():
            sys.exit(f"check_floorplan: FAIL, {path} is missing")
    sizes = read_lef_sizes(args.lef)
    settings = read_config(args.config)
    for name, value in zip(("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"), ROUTING_LAYERS):
        if settings.get(name) != value:
            faults.append(f"{name} is {settings.get(name)}, not {value}")

    check_floorplan(Def(args.floorplan), sizes, faults)
    placed = Def(args.placed)
    boxes = check_banks(placed, sizes, faults)
    check_pins(placed, boxes, faults)
    check_scan(placed, args.chains, faults)

    for fault in faults:
        print(f"check_floorplan: {fault}")
    print(f"check_floorplan: {'FAIL' if faults else 'PASS'}, {len(faults)} faults")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
