#!/usr/bin/env python3
"""Holds the placed top to its floorplan targets: slice rows, channels, pin sides, routing and supply layers."""

import argparse
import re
import sys
from pathlib import Path

SLICE_MASTER = "dmc_slice"
MAX_CHANNEL_UM = 12.0
MAX_LANDING_STEP_UM = 20.0
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
ROUTING = ("M2", "M7")
SUPPLY_LAYERS = ("M8", "M9")

# Sides by interface: cube memory north, angle FFT on the west half of the south edge, all else west
SIDES = [
    (r"^cm_", "north"),
    (r"^afft_", "south-west"),
    (r"^(vel_|apb_|scan_|clk$|rst_n$|pclk$|presetn$|test_mode$)", "west"),
]


def fail(message):
    print(f"check_top_floorplan: {message}", file=sys.stderr)
    sys.exit(1)


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        fail(f"the DEF has no {name} section")
    return match.group(1)


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^export (\w+) = (.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def read_slice_lef(path):
    """Size of the slice and the x spans of its M5 supply straps, by net."""
    size = None
    straps = {"VDD": [], "VSS": []}
    pin = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif pin in straps and words[0] == "RECT":
            x0, y0, x1, y1 = (float(v) for v in words[1:5])
            if y1 - y0 > 10 * (x1 - x0):
                straps[pin].append((x0, x1))
    if size is None:
        fail(f"{path} gives no size for the slice")
    return size, {net: sorted(set(spans)) for net, spans in straps.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--placed", required=True, help="DEF of the placed top")
    parser.add_argument("--config", required=True, help="the top's flow settings")
    parser.add_argument("--slice-lef", required=True)
    args = parser.parse_args()
    for path in (args.placed, args.config, args.slice_lef):
        if not Path(path).is_file():
            fail(f"missing input {path}")

    text = Path(args.placed).read_text()
    settings = read_settings(args.config)
    (slice_width, slice_height), slice_straps = read_slice_lef(args.slice_lef)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    faults = []

    # Slices: two rows of four in one orientation, 0 to 3 north, columns aligned, channels of 12 um at most
    slices = {}
    for name, x, y, orient in re.findall(rf"- (\S+) {SLICE_MASTER} \+ (?:FIXED|FIRM|LOCKED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)",
                                         section(text, "COMPONENTS")):
        number = int(re.search(r"(\d+)$", name).group(1))
        slices[number] = (name, int(x) / units, int(y) / units, orient)
    if sorted(slices) != list(range(8)):
        faults.append(f"expected slices 0 to 7, found {sorted(slices)}")
    else:
        orients = {item[3] for item in slices.values()}
        if len(orients) != 1:
            faults.append(f"slices stand in several orientations: {sorted(orients)}")
        for row, numbers in (("north", range(0, 4)), ("south", range(4, 8))):
            ys = {slices[k][2] for k in numbers}
            if len(ys) != 1:
                faults.append(f"{row} row is not level: {sorted(ys)}")
            for k in list(numbers)[:-1]:
                gap = slices[k + 1][1] - (slices[k][1] + slice_width)
                if not 0 < gap <= MAX_CHANNEL_UM:
                    faults.append(f"channel between slices {k} and {k + 1} is {gap:.3f} um")
        for k in range(4):
            if slices[k][1] != slices[k + 4][1]:
                faults.append(f"slices {k} and {k + 4} are not in one column")
        gap = slices[0][2] - (slices[4][2] + slice_height)
        if not 0 < gap <= MAX_CHANNEL_UM:
            faults.append(f"channel between the rows is {gap:.3f} um (north row must be above the south row)")

    # Pins: each port on its interface's side, on a routing layer
    low, high = LAYERS.index(ROUTING[0]), LAYERS.index(ROUTING[1])
    if settings.get("MIN_ROUTING_LAYER") != ROUTING[0] or settings.get("MAX_ROUTING_LAYER") != ROUTING[1]:
        faults.append(f"routing layers are {settings.get('MIN_ROUTING_LAYER')}-{settings.get('MAX_ROUTING_LAYER')}, "
                      f"not {ROUTING[0]}-{ROUTING[1]}")
    pins = section(text, "PINS")
    signal_pins = 0
    supply_pin_layers = set()
    for block in re.split(r"\n\s*- ", pins)[1:]:
        name = block.split()[0]
        layers = re.findall(r"\+ LAYER (\w+)", block)
        if "USE POWER" in block or "USE GROUND" in block:
            supply_pin_layers.update(layers)
            continue
        signal_pins += 1
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", block)
        if not place:
            faults.append(f"pin {name} is not placed")
            continue
        x, y = int(place.group(1)) / units, int(place.group(2)) / units
        side = ("west" if x < die[0] + 1 else "east" if x > die[2] - 1 else
                "south" if y < die[1] + 1 else "north" if y > die[3] - 1 else "inside")
        if side == "south" and x <= (die[0] + die[2]) / 2:
            side = "south-west"
        wanted = next((s for pattern, s in SIDES if re.match(pattern, name)), None)
        if wanted is None:
            faults.append(f"pin {name} belongs to no interface")
        elif side != wanted:
            faults.append(f"pin {name} is on the {side} side, not {wanted}")
        for layer in layers:
            if layer not in LAYERS or not low <= LAYERS.index(layer) <= high:
                faults.append(f"pin {name} is on {layer}, outside {ROUTING[0]}-{ROUTING[1]}")
    if not signal_pins:
        faults.append("the DEF has no signal pins")

    # Signal wiring, where there is any, stays within the routing layers
    wired = set(re.findall(r"(?:ROUTED|NEW) (M\d)\b", section(text, "NETS")))
    for layer in sorted(wired):
        if not low <= LAYERS.index(layer) <= high:
            faults.append(f"signal wiring on {layer}")

    # Supply: M9 pins, straps of both nets on M8 and M9, none on M6 or M7
    if supply_pin_layers != {"M9"}:
        faults.append(f"supply pins on {sorted(supply_pin_layers)}, not M9")
    special = section(text, "SPECIALNETS")
    landings = {}
    for net in ("VDD", "VSS"):
        match = re.search(rf"- {net} .*?;\s*$", special, re.M | re.S)
        if not match:
            faults.append(f"no special net {net}")
            continue
        body = match.group(0)
        stripes = re.findall(r"(?:ROUTED|NEW) (M\d) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", body)
        for layer in SUPPLY_LAYERS:
            if not any(s[0] == layer for s in stripes):
                faults.append(f"{net} has no straps on {layer}")
        for layer in ("M6", "M7"):
            if any(s[0] == layer for s in stripes):
                faults.append(f"{net} has straps on {layer}, which the top keeps for signals")
        landings[net] = [(int(x) / units, int(y) / units)
                         for x, y in re.findall(r"\( (-?\d+) (-?\d+) \) VIA56\S*", body)]

        # The strips and the channel between the rows each carry a strap of the net on M8.
        if len(slices) == 8:
            bands = {"south strip": (die[1], slices[4][2]),
                     "channel between the rows": (slices[4][2] + slice_height, slices[0][2]),
                     "north strip": (slices[0][2] + slice_height, die[3])}
            for band, (bottom, top) in bands.items():
                if not any(s[0] == "M8" and bottom <= int(s[3]) / units - int(s[1]) / units / 2
                           and int(s[3]) / units + int(s[1]) / units / 2 <= top for s in stripes):
                    faults.append(f"{net} has no M8 strap within the {band}")

    # Every slice strap is reached from the mesh at least every 20 um along its length
    for number, (name, sx, sy, _) in sorted(slices.items()):
        for net, spans in slice_straps.items():
            for x0, x1 in spans:
                ys = sorted(y for x, y in landings.get(net, []) if sx + x0 <= x <= sx + x1 and sy <= y <= sy + slice_height)
                steps = [b - a for a, b in zip([sy] + ys, ys + [sy + slice_height])]
                if not ys or max(steps) > MAX_LANDING_STEP_UM:
                    worst = max(steps) if ys else slice_height
                    faults.append(f"{name} {net} strap at x {sx + x0:.3f} has a landing step of {worst:.2f} um")
                    break

    if faults:
        for fault in faults[:40]:
            print(f"check_top_floorplan: {fault}", file=sys.stderr)
        fail(f"{len(faults)} misses")
    strap_count = sum(len(s) for s in slice_straps.values())
    print(f"check_top_floorplan: passed; 8 slices in two rows, {signal_pins} pins on their sides, "
          f"routing {ROUTING[0]}-{ROUTING[1]}, supply on M8 and M9, {strap_count} straps a slice reached every "
          f"{MAX_LANDING_STEP_UM:.0f} um or closer")


if __name__ == "__main__":
    main()
