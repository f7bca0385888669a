#!/usr/bin/env python3
"""Pin order of the slice along each die edge, from its final DEF."""
import argparse
import csv
import os
import sys
from pathlib import Path

ROOT = Path(os.path.abspath(__file__)).parents[2]
EDGES = ("north", "east", "south", "west")

# A pin shape farther than this from every die edge is not an edge pin
EDGE_TOLERANCE_UM = 0.5


class Unreadable(Exception):
    pass


def transform(x, y, orient):
    """A pin shape's offset turned by its placement's orientation (DEF orientation codes)."""
    turns = {
        "N": (x, y),
        "W": (-y, x),
        "S": (-x, -y),
        "E": (y, -x),
        "FN": (-x, y),
        "FW": (y, x),
        "FS": (x, -y),
        "FE": (-y, -x),
    }
    if orient not in turns:
        raise Unreadable(f"unknown orientation {orient}")
    return turns[orient]


def point(tokens, at):
    if tokens[at] != "(" or tokens[at + 3] != ")":
        raise Unreadable(f"expected a point at '{' '.join(tokens[at:at + 4])}'")
    return int(tokens[at + 1]), int(tokens[at + 2])


def read_section(def_path):
    units = None
    die = None
    declared = None
    body = []
    inside = False
    with open(def_path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if inside:
                if words[:2] == ["END", "PINS"]:
                    return units, die, declared, " ".join(body)
                body.append(line)
            elif words[0] in ("UNITS", "DIEAREA", "PINS"):
                try:
                    if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                        units = int(words[3])
                    elif words[0] == "DIEAREA":
                        tokens = line.replace("(", " ( ").replace(")", " ) ").split()
                        corners = [point(tokens, i) for i, token in enumerate(tokens) if token == "("]
                        xs = [x for x, _ in corners]
                        ys = [y for _, y in corners]
                        die = (min(xs), min(ys), max(xs), max(ys))
                        if die[0] == die[2] or die[1] == die[3]:
                            raise ValueError
                    elif words[0] == "PINS":
                        declared = int(words[1])
                        inside = True
                except (IndexError, ValueError):
                    raise Unreadable(f"cannot read '{line.strip()[:80]}'") from None
    if inside:
        raise Unreadable("PINS section has no END PINS")
    raise Unreadable("no PINS section")


def parse_pin(statement):
    tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
    if len(tokens) < 2 or tokens[0] != "-":
        raise Unreadable(f"pin statement does not start with '- name': '{statement.strip()[:60]}'")
    try:
        return parse_fields(tokens)
    except (IndexError, ValueError):
        raise Unreadable(f"pin {tokens[1]}: cannot read '{' '.join(tokens)[:120]}'") from None


def parse_fields(tokens):
    pin = {"name": tokens[1], "direction": "", "use": "SIGNAL", "special": False, "ports": [[]]}
    placement = None
    at = 2
    while at < len(tokens):
        if tokens[at] != "+":
            at += 1
            continue
        keyword = tokens[at + 1] if at + 1 < len(tokens) else ""
        if keyword == "DIRECTION":
            pin["direction"] = tokens[at + 2]
        elif keyword == "USE":
            pin["use"] = tokens[at + 2]
        elif keyword == "SPECIAL":
            pin["special"] = True
        elif keyword == "PORT":
            if pin["ports"][-1] or placement:
                pin["ports"][-1].append(("place", placement))
                pin["ports"].append([])
            placement = None
        elif keyword in ("LAYER", "POLYGON"):
            layer = tokens[at + 2]
            scan = at + 3
            while tokens[scan] != "(":
                scan += 1
            corners = []
            while scan < len(tokens) and tokens[scan] == "(":
                corners.append(point(tokens, scan))
                scan += 4
            if keyword == "LAYER" and len(corners) != 2:
                raise Unreadable(f"pin {pin['name']}: a LAYER shape needs two corners")
            pin["ports"][-1].append(("shape", layer, corners))
            at = scan
            continue
        elif keyword == "VIA":
            pin["ports"][-1].append(("shape", tokens[at + 2], [point(tokens, at + 3)]))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            x, y = point(tokens, at + 2)
            placement = (x, y, tokens[at + 6])
        at += 2
    pin["ports"][-1].append(("place", placement))
    return pin


def port_rows(pin, units, die):
    rows = []
    for port in pin["ports"]:
        shapes = [item for item in port if item[0] == "shape"]
        places = [item[1] for item in port if item[0] == "place" and item[1]]
        if not shapes:
            continue
        if not places:
            raise Unreadable(f"pin {pin['name']} is not placed")
        x0, y0, orient = places[-1]
        layers = []
        xs, ys = [], []
        for _, layer, corners in shapes:
            layers.append(layer)
            for cx, cy in corners:
                dx, dy = transform(cx, cy, orient)
                xs.append(x0 + dx)
                ys.append(y0 + dy)
        box = [value / units for value in (min(xs), min(ys), max(xs), max(ys))]
        die_um = [value / units for value in die]
        gaps = {
            "north": die_um[3] - box[3],
            "east": die_um[2] - box[2],
            "south": box[1] - die_um[1],
            "west": box[0] - die_um[0],
        }
        edge = min(EDGES, key=lambda name: gaps[name])
        if gaps[edge] > EDGE_TOLERANCE_UM:
            raise Unreadable(f"pin {pin['name']} lies {gaps[edge]:.3f} um inside the die, on no edge")
        if edge in ("north", "south"):
            position = (box[0] + box[2]) / 2 - die_um[0]
        else:
            position = (box[1] + box[3]) / 2 - die_um[1]
        rows.append((edge, pin["name"], pin["direction"].lower(), "/".join(dict.fromkeys(layers)), position))
    return rows


def shown(path):
    try:
        return str(Path(os.path.abspath(path)).relative_to(ROOT))
    except ValueError:
        return str(path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", default=str(ROOT / "doc/generated/dmc_slice_pins.csv"))
    args = parser.parse_args()

    # Pins on the edges
    def_path = Path(args.def_path)
    try:
        if not def_path.is_file():
            raise Unreadable("no such file")
        units, die, declared, body = read_section(def_path)
        if units is None or die is None:
            raise Unreadable("no UNITS DISTANCE MICRONS or DIEAREA ahead of the PINS section")
        statements = [text for text in body.split(";") if text.strip()]
        if len(statements) != declared:
            raise Unreadable(f"PINS declares {declared} pins, the section holds {len(statements)}")
        pins = [parse_pin(text) for text in statements]
        rows = []
        for pin in pins:
            # Supply pins are the M5 straps over the whole slice, on no single edge
            if pin["special"] or pin["use"] in ("POWER", "GROUND"):
                continue
            placed = port_rows(pin, units, die)
            if not placed:
                raise Unreadable(f"pin {pin['name']} has no shape")
            rows.extend(placed)
    except (Unreadable, ValueError) as error:
        sys.exit(f"slice_pins: {args.def_path}: {error}")
    if not rows:
        sys.exit(f"slice_pins: {args.def_path}: no signal pins in the PINS section")

    # Table
    rows.sort(key=lambda row: (EDGES.index(row[0]), row[4], row[1]))
    out_path = Path(args.out)
    out_path.parent.mkdir(parents=True, exist_ok=True)
    counts = {edge: 0 for edge in EDGES}
    with open(out_path, "w", newline="") as out:
        out.write(f"# Generated by flow/handoff/slice_pins.py from {shown(def_path)}; do not edit.\n")
        writer = csv.writer(out, lineterminator="\n")
        writer.writerow(["edge", "order", "pin", "direction", "layer", "position_um"])
        for edge, name, direction, layer, position in rows:
            counts[edge] += 1
            writer.writerow([edge, counts[edge], name, direction, layer, f"{position:.3f}"])

    summary = ", ".join(f"{edge} {counts[edge]}" for edge in EDGES)
    print(f"slice_pins: {len(rows)} pins ({summary}) to {shown(args.out)}")


if __name__ == "__main__":
    main()
