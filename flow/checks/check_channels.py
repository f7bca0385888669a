#!/usr/bin/env python3
"""Widths of the channels between neighbouring slices at the top."""

import argparse
import sys
from pathlib import Path

from layout_files import MISS, PASS, Unreadable, footprint, read_def, read_lefs, run

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))
from check_top_floorplan import MAX_CHANNEL_UM, SLICE_MASTER  # noqa: E402


def overlap(low_a, high_a, low_b, high_b):
    return min(high_a, high_b) - max(low_a, low_b)


def channels(boxes):
    """(width, west or south slice, east or north slice) for each pair of facing neighbours."""
    found = []
    for axis in (0, 1):
        across = 1 - axis
        for name, box in boxes.items():
            facing = [(other[axis] - box[axis + 2], other_name) for other_name, other in boxes.items()
                      if other_name != name and other[axis] >= box[axis]
                      and overlap(box[across], box[across + 2], other[across], other[across + 2]) > 0]
            if facing:
                width, neighbour = min(facing)
                found.append((width, name, neighbour))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="placed or final DEF of the top")
    parser.add_argument("--slice-lef", required=True, help="abstract of the slice")
    parser.add_argument("--max", type=float, default=MAX_CHANNEL_UM, help="widest channel in um")
    args = parser.parse_args()

    library = read_lefs([args.slice_lef])
    if SLICE_MASTER not in library.masters:
        raise Unreadable(f"{args.slice_lef} has no {SLICE_MASTER}")
    slices = [c for c in read_def(args.layout).components if c.master == SLICE_MASTER]
    if len(slices) < 2:
        raise Unreadable(f"{len(slices)} instances of {SLICE_MASTER}, so no channel to measure")
    unplaced = [c.name for c in slices if c.status == "UNPLACED"]
    if unplaced:
        raise Unreadable(f"{len(unplaced)} slices are not placed, such as {unplaced[0]}")
    boxes = {c.name: footprint(c, library.masters[SLICE_MASTER]) for c in slices}

    # A channel must be open and no wider than the limit.
    found = channels(boxes)
    if not found:
        raise Unreadable("no two slices face each other")
    misses = [f"{west} to {east} {width:.3f} um" for width, west, east in found if not 0 < width <= args.max]
    widest = max(found)
    narrowest = min(found)
    verdict = "FAIL" if misses else "PASS"
    print(f"check_channels: {verdict}, {len(found)} channels between {len(slices)} slices, {narrowest[0]:.3f} to "
          f"{widest[0]:.3f} um (open and at most {args.max:g} um)" + (f"; misses: {', '.join(misses)}" if misses else ""))
    return MISS if misses else PASS


if __name__ == "__main__":
    run(main)
