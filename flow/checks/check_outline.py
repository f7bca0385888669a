#!/usr/bin/env python3
"""Outline and starting utilization of the finished slice."""

import argparse
import sys
from pathlib import Path

from layout_files import MISS, PASS, core_box, known, read_def, read_lefs, read_netlist_masters, run

sys.path[:0] = [str(Path(__file__).resolve().parents[1]), str(Path(__file__).resolve().parents[1] / "dmc_slice")]
from check_floorplan import ASPECT, UTILIZATION  # noqa: E402
from floorplan import scan_twin  # noqa: E402

MAX_ASPECT = 1.5


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="final DEF of the slice")
    parser.add_argument("--netlist", required=True, help="synthesized netlist that the outline was sized from")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of the cells and banks")
    args = parser.parse_args()

    library = read_lefs(args.lef)
    layout = read_def(args.layout)
    core = core_box(layout, library)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    die_width, die_height = layout.die[2] - layout.die[0], layout.die[3] - layout.die[1]
    aspect = max(die_width, die_height) / min(die_width, die_height)
    shape = "portrait" if die_height > die_width else "landscape" if die_width > die_height else "square"

    # Starting utilization, with the synthesized flops as their scan twins
    sizes = {name: (master.width, master.height) for name, master in library.masters.items()}
    start_area = 0.0
    for name in read_netlist_masters(args.netlist, library):
        master = library.masters[name]
        if master.macro:
            start_area += master.area
        elif not master.physical:
            start_area += library.masters[scan_twin(name, sizes)].area
    start = start_area / core_area

    # Final utilization as the sign-off command counts it: cells, taps and macros
    known([c.master for c in layout.components], library)
    final_area = sum(library.masters[c.master].area for c in layout.components
                     if not library.masters[c.master].kind.startswith("CORE SPACER"))
    final = final_area / core_area

    misses = []
    if not ASPECT[0] <= aspect <= MAX_ASPECT:
        misses.append(f"outline {aspect:.3f}:1 is not within {ASPECT[0]:g} to {MAX_ASPECT:g}")
    if not UTILIZATION[0] <= start <= UTILIZATION[1]:
        misses.append(f"starting utilization {100 * start:.1f}% is not within {100 * UTILIZATION[0]:.0f} "
                      f"to {100 * UTILIZATION[1]:.0f}%")
    verdict = "FAIL" if misses else "PASS"
    print(f"check_outline: {verdict}, outline {die_width:.3f} x {die_height:.3f} um ({aspect:.3f}:1 {shape}, "
          f"at most {MAX_ASPECT:g}), core {core[2] - core[0]:.3f} x {core[3] - core[1]:.3f} um, "
          f"utilization {100 * start:.1f}% at the start ({100 * UTILIZATION[0]:.0f} to {100 * UTILIZATION[1]:.0f}%) "
          f"and {100 * final:.1f}% final" + "".join(f"; {miss}" for miss in misses))
    return MISS if misses else PASS


if __name__ == "__main__":
    run(main)
