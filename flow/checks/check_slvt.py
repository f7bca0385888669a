#!/usr/bin/env python3
"""Share of SLVT standard cells in a layout or netlist, by count and by area."""

import argparse
from collections import Counter

from layout_files import MISS, PASS, Unreadable, known, read_def, read_lefs, read_netlist_masters, run

LIMIT_PCT = 28.0
THRESHOLDS = {"_SL": "SLVT", "_L": "LVT", "_R": "RVT"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--def", dest="layout", help="placed or final DEF")
    source.add_argument("--netlist", help="flat gate-level netlist")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of every master used")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="SLVT share in percent")
    args = parser.parse_args()

    library = read_lefs(args.lef)
    if args.layout:
        masters = [component.master for component in read_def(args.layout).components]
        known(masters, library)
    else:
        masters = read_netlist_masters(args.netlist, library)

    # Standard cells by threshold; fill, decap, taps and macros aside
    count, area = Counter(), Counter()
    macros = 0
    for name in masters:
        master = library.masters[name]
        if master.macro:
            macros += 1
            continue
        if master.physical:
            continue
        threshold = next((vt for suffix, vt in THRESHOLDS.items() if name.endswith(suffix)), None)
        if threshold is None:
            raise Unreadable(f"{name} has no threshold suffix")
        count[threshold] += 1
        area[threshold] += master.area
    cells, cell_area = sum(count.values()), sum(area.values())
    if not cells:
        raise Unreadable("no standard cells to count")

    # The cap is stated for cells, and is held by area as well.
    by_count = 100 * count["SLVT"] / cells
    by_area = 100 * area["SLVT"] / cell_area
    verdict = "PASS" if max(by_count, by_area) <= args.limit else "FAIL"
    others = ", ".join(f"{vt} {100 * count[vt] / cells:.1f}%" for vt in ("LVT", "RVT"))
    print(f"check_slvt: {verdict}, SLVT {by_count:.1f}% of cells ({count['SLVT']} of {cells}) and {by_area:.1f}% "
          f"of cell area ({area['SLVT']:.1f} of {cell_area:.1f} um2), at most {args.limit:g}%; "
          f"{others} of cells; {macros} macros aside")
    return PASS if verdict == "PASS" else MISS


if __name__ == "__main__":
    run(main)
