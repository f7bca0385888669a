#!/usr/bin/env python3
"""Run the scan check on the small good and bad netlists of the self-test."""

import argparse
import os
import subprocess
import sys
import tomllib

HERE = os.path.dirname(os.path.abspath(__file__))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", help="case list (TOML)")
    parser.add_argument("--work", required=True)
    args, passed_on = parser.parse_known_args()

    folder = os.path.dirname(os.path.abspath(args.cases))
    with open(args.cases, "rb") as handle:
        cases = tomllib.load(handle)["case"]

    good = 0
    bad = 0
    for case in cases:
        work = os.path.join(args.work, case["name"])
        command = [sys.executable, os.path.join(HERE, "scan_check.py"), os.path.join(folder, case["config"]),
                   "--netlist", os.path.join(folder, case["netlist"]),
                   "--reference", os.path.join(folder, case["reference"]), "--work", work]
        for block, (netlist, reference) in case.get("blocks", {}).items():
            command += ["--block", f"{block}={os.path.join(folder, netlist)},{os.path.join(folder, reference)}"]
        run = subprocess.run(command + passed_on, capture_output=True, text=True)
        with open(os.path.join(work, "check.log"), "w") as handle:
            handle.write(run.stdout + run.stderr)

        report = run.stdout
        simulation_log = os.path.join(work, "sim", "sim.log")
        if os.path.isfile(simulation_log):
            with open(simulation_log) as handle:
                report += handle.read()
        if case.get("pass"):
            ok = run.returncode == 0
            note = "passes" if ok else f"fails (exit {run.returncode}) but should pass"
        else:
            missing = [text for text in case["expect"] if text not in report]
            ok = run.returncode == 1 and not missing
            if run.returncode != 1:
                note = f"exit {run.returncode}, expected 1"
            elif missing:
                note = "fails without: " + "; ".join(missing)
            else:
                note = "fails as expected: " + "; ".join(case["expect"])
        print(f"{case['name']:16} {'ok' if ok else 'WRONG'}  {note}")
        if run.returncode not in (0, 1):
            print(run.stderr[-2000:])
        good += ok
        bad += not ok

    print(f"scan: {good} passed, {bad} failed")
    return 1 if bad else 0


if __name__ == "__main__":
    sys.exit(main())
