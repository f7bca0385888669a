#!/usr/bin/env python3
"""Runs each layout check on the small inputs in tests/cases and holds it to the expected outcome."""

import argparse
import subprocess
import sys
from pathlib import Path

from layout_files import MISS, PASS, UNREADABLE

HERE = Path(__file__).resolve().parent
CASES = HERE.parents[1] / "tests" / "cases" / "checks"

BANK_MARKERS = ["--top-def", "top.def", "--slice-def", "slice.def", "--lef", "LEFS", "slice_box.lef",
                "--rules", "M4.W.3", "M4.S.2"]

# Case, check, its arguments (LEFS stands for the cell and bank LEFs, a name with a suffix for a file of the
# case), exit code, words in its output
TABLE = [
    ("slvt_good", "check_slvt", ["--def", "slvt_good.def", "--lef", "LEFS"], PASS, "SLVT 20.0% of cells"),
    ("slvt_netlist", "check_slvt", ["--netlist", "outline.v", "--lef", "LEFS"], PASS, "3 macros aside"),
    ("slvt_over", "check_slvt", ["--def", "slvt_over.def", "--lef", "LEFS"], MISS, "SLVT 40.0% of cells"),
    ("slvt_unknown", "check_slvt", ["--def", "slvt_unknown.def", "--lef", "LEFS"], UNREADABLE, "in no LEF"),
    ("outline_good", "check_outline", ["--def", "outline_good.def", "--netlist", "outline.v", "--lef", "LEFS"],
     PASS, "1.472:1 portrait"),
    ("outline_tall", "check_outline", ["--def", "outline_tall.def", "--netlist", "outline.v", "--lef", "LEFS"],
     MISS, "outline 2.455:1 is not within"),
    ("outline_sparse", "check_outline", ["--def", "outline_sparse.def", "--netlist", "outline.v", "--lef", "LEFS"],
     MISS, "starting utilization 37.2% is not within"),
    ("outline_truncated", "check_outline",
     ["--def", "outline_truncated.def", "--netlist", "outline.v", "--lef", "LEFS"], UNREADABLE, "ends before"),
    ("channels_good", "check_channels", ["--def", "channels_good.def", "--slice-lef", "slice_box.lef"],
     PASS, "4 channels between 4 slices"),
    ("channels_wide", "check_channels", ["--def", "channels_wide.def", "--slice-lef", "slice_box.lef"],
     MISS, "u_slice_0 to u_slice_1 14.040 um"),
    ("channels_one", "check_channels", ["--def", "channels_one.def", "--slice-lef", "slice_box.lef"],
     UNREADABLE, "no channel to measure"),
    ("ir_good", "check_ir_sum", ["ir_slice.json", "ir_top_good.json"], PASS, "VDD 0.820 + 1.910 = 2.730%"),
    ("ir_over", "check_ir_sum", ["ir_slice.json", "ir_top_over.json"], MISS, "over on VDD"),
    ("ir_no_vss", "check_ir_sum", ["ir_slice.json", "ir_top_no_vss.json"], UNREADABLE, "no IR figure for VSS"),
    ("ir_not_run", "check_ir_sum", ["ir_slice.json", "ir_top_not_run.json"], UNREADABLE, "has no ir check"),
    ("ir_same", "check_ir_sum", ["ir_slice.json", "ir_slice.json"], UNREADABLE, "both reports are of dmc_slice"),
    ("ir_missing", "check_ir_sum", ["ir_slice.json", "no_such_report.json"], UNREADABLE, "is missing"),
    ("rc_exact", "rc_fit", ["--def", "two_nets.def", "--spef", "two_nets.spef", "--layers", "M2", "M3"],
     PASS, "R 0.0% and C 0.0% at the 90th percentile"),
    ("rc_broken_point", "rc_fit", ["--def", "broken_point.def", "--spef", "two_nets.spef", "--layers", "M2", "M3"],
     UNREADABLE, "broken_point.def:18: can't read the routing of b[0]"),
    ("rc_no_m4", "rc_fit", ["--def", "two_nets.def", "--spef", "two_nets.spef"], UNREADABLE, "no wire on M4"),
    ("bank_markers_inside", "check_bank_markers", BANK_MARKERS + ["--violations", "inside.txt"],
     PASS, "M4.W.3 2 of 2, M4.S.2 1 of 1"),
    ("bank_markers_astray", "check_bank_markers", BANK_MARKERS[:-1] + ["--violations", "astray.txt"],
     MISS, "outside: M4.W.3 at (40.000, 98.976)"),
    ("bank_markers_none", "check_bank_markers", BANK_MARKERS[:-2] + ["M4.S.2", "--violations", "astray.txt"],
     UNREADABLE, "no marker of M4.S.2"),
    ("bank_markers_garbled", "check_bank_markers", BANK_MARKERS + ["--violations", "garbled.txt"],
     UNREADABLE, "garbled.txt:1: can't read"),
    ("hold_good", "count_hold_cells", ["hold_good.v", "--max", "8"], PASS,
     "8 hold cells in dmc_top of 15 cells, at most 8: slice data inputs 3, pclk scan inputs 1, "
     "cube-memory inputs 2, other 2; 2 SLVT"),
    ("hold_over", "count_hold_cells", ["hold_over.v", "--max", "8"], MISS,
     "FAIL, 9 hold cells in dmc_top of 13 cells, at most 8"),
    ("hold_garbled", "count_hold_cells", ["hold_garbled.v", "--max", "8"], UNREADABLE,
     "hold_garbled.v:8: expected ')', found ','"),
    ("hold_no_cells", "count_hold_cells", ["hold_no_cells.v", "--max", "8"], UNREADABLE, "instantiates no cells"),
    ("hold_missing", "count_hold_cells", ["no_such_netlist.v", "--max", "8"], UNREADABLE, "is missing"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of the ASAP7 cells and the bank")
    args = parser.parse_args()

    wrong = 0
    for case, check, arguments, code, words in TABLE:
        # A check with a folder of its own under tests/cases reads its files there
        folder = CASES.parent / check if (CASES.parent / check).is_dir() else CASES
        command = [sys.executable, str(HERE / f"{check}.py")]
        for argument in arguments:
            if argument == "LEFS":
                command += args.lef
            elif argument.startswith("--") or not (folder / argument).exists():
                command.append(argument)
            else:
                command.append(str(folder / argument))
        result = subprocess.run(command, capture_output=True, text=True)
        output = (result.stdout + result.stderr).strip()
        held = result.returncode == code and words in output
        wrong += not held
        print(f"checks-selftest: {'ok' if held else 'WRONG'} {case}, exit {result.returncode} (expected {code}): "
              f"{output.splitlines()[-1] if output else 'no output'}")
    print(f"checks-selftest: {'FAIL' if wrong else 'PASS'}, {len(TABLE) - wrong} of {len(TABLE)} cases as expected")
    return 1 if wrong else 0


if __name__ == "__main__":
    sys.exit(main())
