#!/usr/bin/env python3
"""Slice floorplan: outline, bank placement, keep-outs and pin placement as Tcl for the router."""

import argparse
import math
import re
from pathlib import Path

BANK_MASTER = "fakeram_256x128"

# Placement grid: sites are 0.054 x 0.270 um, M4 tracks run every 0.048 um in y and M5 every 0.048 um in x
SITE_WIDTH = 0.054
TRACK_PITCH = 0.048
TRACK_OFFSET = 0.012
# 0.432 um is a multiple of the site width and the M5 pitch, 2.16 um of the row height and the M4 pitch,
# so the outline and the banks land on both grids.
X_GRID = 0.432
Y_GRID = 2.160

# Scan twins replace the plain flip-flops after the floorplan, so the outline is sized for them.
SCAN_TWINS = {"DFFHQN": "SDFH", "DFFLQN": "SDFL"}


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def read_instances(netlist, masters):
    """(master, instance) for every cell of the netlist whose master the LEFs know."""
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
    found = []
    for line in Path(netlist).read_text().splitlines():
        match = pattern.match(line)
        if match and match.group(1) in masters:
            found.append((match.group(1), match.group(2).lstrip("\\")))
    return found


def read_config(path):
    """The exported settings of a make fragment, as text."""
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*)", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def scan_twin(master, sizes):
    for plain, scan in SCAN_TWINS.items():
        if master.startswith(plain):
            twin = master.replace(plain, scan, 1)
            if twin in sizes:
                return twin
    return master


def tracks_between(low, high, blocked):
    """Track centres in [low, high] that keep clear of the blocked spans."""
    first = math.ceil((low - TRACK_OFFSET) / TRACK_PITCH)
    last = math.floor((high - TRACK_OFFSET) / TRACK_PITCH)
    centres = [round(TRACK_OFFSET + n * TRACK_PITCH, 3) for n in range(first, last + 1)]
    return [c for c in centres if not any(a <= c <= b for a, b in blocked)]


def spread(ports, tracks):
    """Ports spread evenly over the free tracks, in the order given."""
    if len(ports) > len(tracks):
        raise SystemExit(f"floorplan: {len(ports)} pins need more than {len(tracks)} free tracks")
    step = len(tracks) / len(ports)
    return [(port, tracks[int((i + 0.5) * step)]) for i, port in enumerate(ports)]


def bus(name, width):
    return [f"{name}[{i}]" for i in range(width)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--utilization", type=float, default=0.52)
    parser.add_argument("--aspect", type=float, default=1.5, help="core height over width")
    parser.add_argument("--margin", type=float, default=2.16, help="die to core, um")
    parser.add_argument("--core", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"),
                        help="the core frozen with the RTL, um; the netlist's area then only sets the utilization")
    parser.add_argument("--config", required=True, help="the flow's config.mk, for the halo and the straps")
    parser.add_argument("--buffer-band", type=float, default=4.32, help="depth of the hold-buffer band in front of bank pins")
    args = parser.parse_args()

    settings = read_config(args.config)
    sizes = read_lef_sizes(args.lef)
    instances = read_instances(args.netlist, sizes)
    banks = sorted((name for master, name in instances if master == BANK_MASTER), key=natural_key)
    if len(banks) != 3:
        raise SystemExit(f"floorplan: expected three {BANK_MASTER} banks, found {len(banks)}")
    bank_width, bank_height = sizes[BANK_MASTER]

    # Outline from the netlist's area
    cell_area = sum(math.prod(sizes[scan_twin(master, sizes)]) for master, _ in instances if master != BANK_MASTER)
    macro_area = len(banks) * bank_width * bank_height
    core_area = (cell_area + macro_area) / args.utilization
    core_width = snap_up(math.sqrt(core_area / args.aspect), X_GRID)
    core_height = snap_up(core_area / core_width, Y_GRID)
    if args.core:
        core_width, core_height = args.core
        print(f"floorplan: frozen core, {(cell_area + macro_area) / (core_width * core_height):.1%} utilization")
    margin = args.margin
    core = (margin, margin, margin + core_width, margin + core_height)
    die = (0.0, 0.0, core[2] + margin, core[3] + margin)

    # Banks: 0 mirrored at the west edge, 1 facing it, 2 at the east edge, all centred in height
    column = (core_width - 3 * bank_width) / 2
    if column < 20.0:
        raise SystemExit(f"floorplan: logic columns of {column:.1f} um are too narrow")
    bank_y = core[1] + snap_down((core_height - bank_height) / 2, Y_GRID)
    bank_x = [core[0], snap_down(core[0] + bank_width + column, X_GRID), snap_down(core[2] - bank_width, SITE_WIDTH)]
    orientations = ["MY", "R0", "R0"]
    placed = []
    for name, x, orient in zip(banks, bank_x, orientations):
        pin_side = "east" if orient == "MY" else "west"
        placed.append({"name": name, "x": round(x, 3), "y": round(bank_y, 3), "orient": orient, "pin_side": pin_side,
                       "width": bank_width, "height": bank_height})

    # Keep-outs: rows are cut around each bank, and a band in front of its pins stays free for hold buffers
    halo_x = float(settings["MACRO_ROWS_HALO_X"])
    halo_y = float(settings["MACRO_ROWS_HALO_Y"])
    bands = []
    for bank in placed:
        if bank["pin_side"] == "east":
            x0 = bank["x"] + bank_width + halo_x
            x1 = x0 + args.buffer_band
        else:
            x1 = bank["x"] - halo_x
            x0 = x1 - args.buffer_band
        bands.append((round(x0, 3), round(bank_y, 3), round(x1, 3), round(bank_y + bank_height, 3)))

    # Pins: inputs north, outputs south, control west below bank 0
    width, spacing, pitch, offset = (float(settings[f"STRAP_{name}"]) for name in ("WIDTH", "SPACING", "PITCH", "OFFSET"))
    # The grid's offset and pitch place strap centres, VDD first and VSS one width and spacing on.
    strap_spans = []
    x = core[0] + offset
    while x < die[2]:
        for centre in (x, x + width + spacing):
            strap_spans.append((centre - width / 2 - spacing, centre + width / 2 + spacing))
        x += pitch
    north = ["in_valid", "in_first"] + bus("in_cell", 16) + bus("in_data", 256)
    south = ["out_valid", "out_ready", "out_last"] + bus("out_data", 256)
    west = (["clk", "rst_n", "in_credit", "cfg_valid"] + bus("cfg_addr", 8) + bus("cfg_data", 16)
            + ["rec_valid", "rec_ready"] + bus("rec_data", 64)
            + ["scan_en", "test_mode"] + bus("scan_in", 10) + bus("scan_out", 10))
    edge_tracks = tracks_between(core[0] + 1.0, core[2] - 1.0, strap_spans)
    west_tracks = tracks_between(core[1] + 1.0, bank_y - halo_y - 1.0, [])
    pins = []
    for port, x in spread(north, edge_tracks):
        pins.append((port, "M5", x, die[3]))
    for port, x in spread(south, edge_tracks):
        pins.append((port, "M5", x, die[1]))
    # clk goes next to bank 0, the top of the control group
    for port, y in spread(list(reversed(west)), west_tracks):
        pins.append((port, "M4", die[0], y))

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "outline.mk").write_text(
        f"export DIE_AREA = {' '.join(f'{v:.3f}' for v in die)}\n"
        f"export CORE_AREA = {' '.join(f'{v:.3f}' for v in core)}\n")

    lines = ["# Banks"]
    for bank in placed:
        lines.append(f"place_macro -macro_name {{{bank['name']}}} -location {{{bank['x']} {bank['y']}}} "
                     f"-orientation {bank['orient']} -exact")
    lines += ["", "# Hold-buffer bands in front of the bank pins: soft, so that only repair places cells there"]
    for band in bands:
        lines.append(f"create_blockage -region {{{' '.join(str(v) for v in band)}}} -soft")
    (out / "macros.tcl").write_text("\n".join(lines) + "\n")

    lines = ["# Slice pins"]
    for port, layer, x, y in pins:
        lines.append(f"place_pin -pin_name {{{port}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} -force_to_die_boundary")
    (out / "pins.tcl").write_text("\n".join(lines) + "\n")

    print(f"floorplan: {len(instances) - len(banks)} cells, {cell_area:.0f} um2 with scan flops, core "
          f"{core_width:.3f} x {core_height:.3f} um, columns {column:.1f} um")


if __name__ == "__main__":
    main()
