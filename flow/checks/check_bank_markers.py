#!/usr/bin/env python3
"""Places the top's DRC markers of given rules: each must lie inside a bank of a placed slice."""

import argparse
from pathlib import Path

from layout_files import MISS, PASS, Unreadable, existing, footprint, read_def, read_lefs, run

BANK_MASTER = "fakeram_256x128"
SLICE_MASTER = "dmc_slice"


def slice_to_top(box, place, die):
    """A box in slice coordinates, placed as the slice is placed at the top."""
    x1, y1, x2, y2 = box
    width, height = die[2] - die[0], die[3] - die[1]
    if place.orient in ("N", "R0"):
        pass
    elif place.orient in ("FN", "MY"):
        x1, x2 = width - x2, width - x1
    elif place.orient in ("FS", "MX"):
        y1, y2 = height - y2, height - y1
    elif place.orient in ("S", "R180"):
        x1, x2, y1, y2 = width - x2, width - x1, height - y2, height - y1
    else:
        raise Unreadable(f"{place.name} is turned {place.orient}, which this check does not place")
    return (place.x + x1, place.y + y1, place.x + x2, place.y + y2)


def read_markers(path, rules):
    markers = {rule: [] for rule in rules}
    for number, line in enumerate(existing(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if len(words) != 5:
            raise Unreadable(f"{path}:{number}: can't read '{line.strip()[:80]}'")
        if words[0] in markers:
            x1, y1, x2, y2 = map(float, words[1:])
            markers[words[0]].append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    return markers


def inside(marker, box, tolerance=0.001):
    return (marker[0] >= box[0] - tolerance and marker[1] >= box[1] - tolerance
            and marker[2] <= box[2] + tolerance and marker[3] <= box[3] + tolerance)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--violations", required=True, help="the top's marker list, one 'RULE x1 y1 x2 y2' a line")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--slice-def", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of the bank and the slice")
    parser.add_argument("--rules", nargs="+", required=True)
    args = parser.parse_args()

    library = read_lefs(args.lef)
    for master in (BANK_MASTER, SLICE_MASTER):
        if master not in library.masters:
            raise Unreadable(f"no LEF describes {master}")
    slice_layout = read_def(args.slice_def)
    banks = [footprint(c, library.masters[BANK_MASTER]) for c in slice_layout.components if c.master == BANK_MASTER]
    slices = [c for c in read_def(args.top_def).components if c.master == SLICE_MASTER]
    if not banks or not slices:
        raise Unreadable(f"{len(banks)} banks in {Path(args.slice_def).name}, {len(slices)} slices in "
                         f"{Path(args.top_def).name}")
    boxes = [slice_to_top(bank, place, slice_layout.die) for place in slices for bank in banks]

    markers = read_markers(args.violations, args.rules)
    empty = [rule for rule, found in markers.items() if not found]
    if empty:
        raise Unreadable(f"no marker of {', '.join(empty)} in {Path(args.violations).name}, so nothing to place")
    outside = []
    counts = []
    for rule, found in markers.items():
        astray = [marker for marker in found if not any(inside(marker, box) for box in boxes)]
        outside += [(rule, marker) for marker in astray]
        counts.append(f"{rule} {len(found) - len(astray)} of {len(found)}")
    verdict = "FAIL" if outside else "PASS"
    detail = "; outside: " + ", ".join(f"{rule} at ({m[0]:.3f}, {m[1]:.3f})" for rule, m in outside[:5]) if outside else ""
    print(f"check_bank_markers: {verdict}, markers inside the {len(boxes)} banks of {len(slices)} slices: "
          f"{', '.join(counts)}{detail}")
    return MISS if outside else PASS


if __name__ == "__main__":
    run(main)
