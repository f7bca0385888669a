#!/usr/bin/env python3
"""Runs each layout check on the small inputs in tests/cases/checks and holds it to the expected outcome."""

import argparse
import subprocess
import sys
from pathlib import Path

from layout_files import MISS, PASS, UNREADABLE

HERE = Path(__file__).resolve().parent
CASES = HERE.parents[1] / "tests" / "cases" / "checks"

# Case, check, its arguments (LEFS stands for the cell and bank LEFs), exit code, words in its line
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
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of the ASAP7 cells and the bank")
    args = parser.parse_args()

    wrong = 0
    for case, check, arguments, code, words in TABLE:
        command = [sys.executable, str(HERE / f"{check}.py")]
        for argument in arguments:
            command += args.lef if argument == "LEFS" else [argument if argument.startswith("--") else str(CASES / argument)]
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
