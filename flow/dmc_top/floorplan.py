#!/usr/bin/env python3
"""Top floorplan for the router: outline, slice places and pins, written as Tcl."""

import argparse
import json
import math
import re
from collections import deque
from pathlib import Path

SLICE_MASTER = "dmc_slice"
SLICE_CHAINS = 10

# Placement grid: sites are 0.054 x 0.270 um. Slice corners sit on 0.432 x 2.160 um,
# where rows, M4 tracks (0.048 in y) and M5 tracks (0.048 in x) all line up.
X_GRID = 0.432
Y_GRID = 2.160
TRACK_PITCH = 0.048
TRACK_OFFSET = 0.012
M8_PITCH = 0.080

# Units of the top by strip; loose top-level registers go west with the resets
STRIP_UNITS = {
    "west": ["u_apb_regs", "u_cfg_cdc", "u_rec_gather", "u_core_reset_clk", "u_core_reset_pclk",
             "u_apb_reset_pclk", "u_apb_reset_clk"],
    "north": ["u_req_seq", "u_rsp_capture", "u_cfg_bcast"],
    "south": ["u_out_gather"],
}

# Scan twins replace the plain flip-flops after the floorplan, so the strips are sized for them.
SCAN_TWINS = {"DFFHQN": "SDFH", "DFFLQN": "SDFL"}

# Nets wider than this (clocks, enables, resets) say nothing about where a cell belongs.
LOCAL_FANOUT = 32


def read_lef(paths):
    """Sizes of every macro, and the pin shapes of the slice."""
    sizes = {}
    pins = {}
    for path in paths:
        master = pin = layer = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
            elif master and words[0] == "SIZE" and len(words) >= 4:
                sizes[master] = (float(words[1]), float(words[3]))
            elif master == SLICE_MASTER and words[0] == "PIN":
                pin = words[1]
            elif master == SLICE_MASTER and pin and words[0] == "LAYER":
                layer = words[1]
            elif master == SLICE_MASTER and pin and words[0] == "RECT" and pin not in pins:
                x0, y0, x1, y1 = (float(v) for v in words[1:5])
                pins[pin] = (layer, (x0 + x1) / 2, (y0 + y1) / 2)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return sizes, pins


def read_netlist(path):
    """Ports of the top module, and (master, name, nets) of every instance."""
    text = Path(path).read_text()
    ports = []
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in (n.strip() for n in names.split(",")):
            if width:
                high, low = (int(v) for v in width[1:-1].split(":"))
                ports += [f"{name}[{bit}]" for bit in range(min(low, high), max(low, high) + 1)]
            else:
                ports.append(name)
    instances = []
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
    for master, name, body in pattern.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        nets = set()
        for connection in re.findall(r"\.\w+\(([^()]*)\)", body):
            for net in connection.strip("{} \n").split(","):
                net = net.strip()
                if net and not net.startswith(("1'", "0'")):
                    nets.add(net)
        instances.append((master, name.lstrip("\\"), nets))
    return ports, instances


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def scan_twin(master, sizes):
    for plain, scan in SCAN_TWINS.items():
        if master.startswith(plain):
            twin = master.replace(plain, scan, 1)
            if twin in sizes:
                return twin
    return master


def strip_areas(instances, sizes):
    """Cell area of each strip: registers by their unit's name, other cells by the nearest register."""
    unit_strip = {unit: strip for strip, units in STRIP_UNITS.items() for unit in units}
    cells = [(master, name, nets) for master, name, nets in instances if master != SLICE_MASTER]
    fanout = {}
    for _, _, nets in cells:
        for net in nets:
            fanout[net] = fanout.get(net, 0) + 1
    by_net = {}
    for index, (_, _, nets) in enumerate(cells):
        for net in nets:
            if fanout[net] <= LOCAL_FANOUT:
                by_net.setdefault(net, []).append(index)

    strip_of = [None] * len(cells)
    queue = deque()
    for index, (_, name, _) in enumerate(cells):
        if "." in name:
            strip_of[index] = unit_strip.get(name.split(".")[0], "west")
            queue.append(index)
        elif re.match(r"^[a-z]\w*(\[\d+\])?", name) and not name.startswith("_"):
            strip_of[index] = "west"
            queue.append(index)
    while queue:
        index = queue.popleft()
        for net in cells[index][2]:
            for other in by_net.get(net, []):
                if strip_of[other] is None:
                    strip_of[other] = strip_of[index]
                    queue.append(other)

    areas = {strip: 0.0 for strip in STRIP_UNITS}
    for (master, _, _), strip in zip(cells, strip_of):
        width, height = sizes[scan_twin(master, sizes)]
        areas[strip or "west"] += width * height
    return areas, len(cells)


def tracks_between(low, high, blocked=()):
    """Track centres in [low, high] that keep clear of the blocked spans."""
    first = math.ceil((low - TRACK_OFFSET) / TRACK_PITCH)
    last = math.floor((high - TRACK_OFFSET) / TRACK_PITCH)
    centres = [round(TRACK_OFFSET + n * TRACK_PITCH, 3) for n in range(first, last + 1)]
    return [c for c in centres if not any(a <= c <= b for a, b in blocked)]


def spread(ports, tracks, pitch=None):
    """Ports spread evenly over the free tracks in the order given, or centred at a fixed pitch."""
    if len(ports) > len(tracks):
        raise SystemExit(f"floorplan: {len(ports)} pins need more than {len(tracks)} free tracks")
    step = len(tracks) / len(ports)
    if pitch:
        step = min(step, pitch / TRACK_PITCH)
    first = (len(tracks) - step * len(ports)) / 2
    return [(port, tracks[int(first + (i + 0.5) * step)]) for i, port in enumerate(ports)]


def pair_centres(origin, pitch, low, high):
    first = math.floor((low - origin) / pitch) - 1
    last = math.ceil((high - origin) / pitch) + 1
    return [origin + k * pitch for k in range(first, last + 1)]


def pair_inside(low, high, centres, half_span, clearance):
    return any(low + clearance <= c - half_span and c + half_span <= high - clearance for c in centres)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--utilization", type=float, default=0.50, help="cells over the strips' area")
    parser.add_argument("--channel", type=float, default=10.8, help="channel between slices, um")
    parser.add_argument("--min-strip", type=float, default=10.8, help="least depth of a strip, um")
    parser.add_argument("--margin", type=float, default=2.16, help="die to core, um")
    parser.add_argument("--landing", type=float, default=20.0, help="longest step between supply landings on a slice strap")
    parser.add_argument("--m5-strap", type=float, nargs=4, required=True, metavar=("WIDTH", "SPACING", "PITCH", "OFFSET"))
    parser.add_argument("--m8-strap", type=float, nargs=2, required=True, metavar=("WIDTH", "SPACING"))
    args = parser.parse_args()

    sizes, slice_pins = read_lef(args.lef)
    ports, instances = read_netlist(args.netlist)
    if SLICE_MASTER not in sizes:
        raise SystemExit(f"floorplan: no LEF view of {SLICE_MASTER}")
    slice_width, slice_height = sizes[SLICE_MASTER]
    channel = args.channel
    if channel > 12.0:
        raise SystemExit(f"floorplan: channel of {channel} um is over 12 um")

    # Slices by their number: 0 to 3 the north row, 4 to 7 the south row, west to east
    slices = sorted((name for master, name, _ in instances if master == SLICE_MASTER), key=natural_key)
    numbers = [int(re.search(r"(\d+)$", name).group(1)) for name in slices]
    if sorted(numbers) != list(range(8)):
        raise SystemExit(f"floorplan: expected slices numbered 0 to 7, found {slices}")

    areas, cell_count = strip_areas(instances, sizes)
    span = 4 * slice_width + 3 * channel
    margin = args.margin

    # Supply pairs on M8 repeat once per slice row and channel, so each row has the same landings.
    row_step = slice_height + channel
    pairs_per_row = math.ceil(row_step / args.landing)
    m8_pitch = snap_down(row_step / pairs_per_row, M8_PITCH)
    m8_width, m8_spacing = args.m8_strap
    half_pair = m8_width + m8_spacing / 2

    # South strip, then rows, then the north strip, each strip deep enough for its cells and one supply pair
    south = max(snap_up(areas["south"] / (args.utilization * span), Y_GRID), snap_up(args.min_strip, Y_GRID))
    south_row_y = margin + south
    channel_centre = south_row_y + slice_height + channel / 2
    north_row_y = south_row_y + slice_height + channel
    while not pair_inside(margin, south_row_y, pair_centres(channel_centre, m8_pitch, margin, south_row_y),
                          half_pair, 0.54):
        south += Y_GRID
        south_row_y = margin + south
        channel_centre = south_row_y + slice_height + channel / 2
        north_row_y = south_row_y + slice_height + channel
    north_floor = north_row_y + slice_height
    north = max(snap_up(areas["north"] / (args.utilization * span), Y_GRID), snap_up(args.min_strip, Y_GRID))
    while not pair_inside(north_floor, north_floor + north,
                          pair_centres(channel_centre, m8_pitch, north_floor, north_floor + north), half_pair, 0.54):
        north += Y_GRID
    core_height = south + 2 * slice_height + channel + north

    # West strip over the whole core height
    west = max(snap_up(areas["west"] / (args.utilization * core_height), X_GRID), snap_up(args.min_strip, X_GRID))
    core = (margin, margin, margin + west + span, margin + core_height)
    die = (0.0, 0.0, round(core[2] + margin, 3), round(core[3] + margin, 3))
    # The grid's offset is to the centre line of the first strap.
    m8_offset = round((channel_centre - (m8_width + m8_spacing) / 2 - core[1]) % m8_pitch, 3)

    # Slice corners
    columns = [round(margin + west + c * (slice_width + channel), 3) for c in range(4)]
    rows = [round(north_row_y, 3), round(south_row_y, 3)]
    placed = []
    for name, number in zip(slices, numbers):
        placed.append({"name": name, "number": number, "x": columns[number % 4], "y": rows[number // 4],
                       "orient": "R0"})

    # Pins: cube memory north, angle FFT on the west half of the south edge, all else west
    def bus(name):
        return sorted((p for p in ports if p.startswith(name + "[")), key=natural_key)

    north_pins = (["cm_req_valid", "cm_req_ready"] + bus("cm_req_addr") + ["cm_rsp_valid"] + bus("cm_rsp_data"))
    south_pins = ["afft_valid", "afft_ready", "afft_last"] + bus("afft_data")
    apb_pins = ["pclk", "presetn", "apb_psel", "apb_penable", "apb_pwrite"] + bus("apb_paddr") + bus("apb_pwdata") \
        + ["apb_pready", "apb_pslverr"] + bus("apb_prdata")
    control_pins = ["scan_en", "clk", "rst_n", "test_mode"]
    vel_pins = ["vel_valid", "vel_ready"] + bus("vel_data")
    chain_count = len(bus("scan_in"))
    chains = [p for k in range(chain_count) for p in (f"scan_in[{k}]", f"scan_out[{k}]")]
    # Ten chains a slice; slices 0 to 3 form the north row.
    north_chains = chains[:2 * SLICE_CHAINS * 4]
    south_chains = chains[2 * SLICE_CHAINS * 4:]

    placed_names = set(north_pins + south_pins + apb_pins + control_pins + vel_pins + chains)
    missing = [p for p in ports if p not in placed_names]
    extra = [p for p in placed_names if p not in ports]
    if missing or extra:
        raise SystemExit(f"floorplan: pins without a side {missing[:8]}, sides naming no port {extra[:8]}")

    width, spacing, pitch, offset = args.m5_strap
    strap_spans = []
    x = core[0] + offset
    while x < die[2]:
        for left in (x, x + width + spacing):
            strap_spans.append((left - spacing, left + width + spacing))
        x += pitch
    split = min(columns[2] - channel / 2, die[2] / 2) - 1.0
    pins = []
    for port, x in spread(north_pins, tracks_between(core[0] + 1.0, core[2] - 1.0, strap_spans)):
        pins.append((port, "M5", x, die[3]))
    for port, x in spread(south_pins, tracks_between(core[0] + 1.0, split, strap_spans)):
        pins.append((port, "M5", x, die[1]))

    # West edge, north to south: APB, the north row's chains (ten a slice), clock and test controls
    # at the channel, records, then the south row's chains and the top's own.
    # The record pins are packed at 0.96 um, because vel_ready loads every output register of the
    # record gather within its 350 ps budget, and those registers stand at the pins.
    half = slice_height / 2
    bands = [
        (apb_pins, north_row_y + half, core[3] - 1.0, None),
        (north_chains, north_row_y + 1.0, north_row_y + half, None),
        (control_pins, south_row_y + slice_height, north_row_y, None),
        (vel_pins, south_row_y + half, south_row_y + slice_height, 0.96),
        (south_chains, core[1] + 1.0, south_row_y + half, None),
    ]
    for group, low, high, pin_pitch in bands:
        for port, y in spread(list(reversed(group)), tracks_between(low, high), pin_pitch):
            pins.append((port, "M4", die[0], y))

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "outline.mk").write_text(
        f"export DIE_AREA = {' '.join(f'{v:.3f}' for v in die)}\n"
        f"export CORE_AREA = {' '.join(f'{v:.3f}' for v in core)}\n"
        f"export M8_PAIR_PITCH = {m8_pitch:.3f}\n"
        f"export M8_PAIR_OFFSET = {m8_offset:.3f}\n")

    lines = ["# Slices in two rows of four, all R0"]
    for item in placed:
        lines.append(f"place_macro -macro_name {{{item['name']}}} -location {{{item['x']:.3f} {item['y']:.3f}}} "
                     f"-orientation {item['orient']} -exact")
    (out / "macros.tcl").write_text("\n".join(lines) + "\n")

    lines = ["# Top pins"]
    for port, layer, x, y in pins:
        lines.append(f"place_pin -pin_name {{{port}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} -force_to_die_boundary")
    (out / "pins.tcl").write_text("\n".join(lines) + "\n")

    cell_area = sum(areas.values())
    strip_area = west * core_height + (north + south) * span
    summary = {
        "die": die, "core": core, "channel": channel, "strips": {"west": west, "north": north, "south": south},
        "strip_cell_area_um2": {k: round(v, 1) for k, v in areas.items()}, "cells": cell_count,
        "strip_utilization": round(cell_area / strip_area, 3),
        "slice": {"width": slice_width, "height": slice_height, "pins": len(slice_pins)},
        "slices": placed, "m8_pair": {"width": m8_width, "spacing": m8_spacing, "pitch": m8_pitch, "offset": m8_offset},
        "pin_sides": {"north": north_pins, "south": south_pins,
                      "west": apb_pins + north_chains + control_pins + vel_pins + south_chains},
    }
    (out / "floorplan.json").write_text(json.dumps(summary, indent=1) + "\n")
    print(f"floorplan: {cell_count} cells, {cell_area:.0f} um2 with scan flops, die {die[2]:.3f} x {die[3]:.3f} um, "
          f"strips west {west:.3f}, north {north:.3f}, south {south:.3f} um, M8 pairs every {m8_pitch:.3f} um")


if __name__ == "__main__":
    main()
