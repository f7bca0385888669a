#!/usr/bin/env python3
"""Port budgets outside the slice, from its sign-off configuration and port constraints."""
import argparse
import csv
import os
import fnmatch
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(os.path.abspath(__file__)).parents[2]


class Unreadable(Exception):
    pass


def load_toml(path):
    if not path.is_file():
        raise Unreadable(f"{path}: no such file")
    try:
        with open(path, "rb") as source:
            return tomllib.load(source)
    except tomllib.TOMLDecodeError as error:
        raise Unreadable(f"{path}: {error}") from None


def read_config(config_path, root):
    config = load_toml(config_path)
    clocks = []
    ports = []
    for include in config.get("include", []):
        included = load_toml(root / include)
        clocks += included.get("timing", {}).get("clock", [])
        ports += included.get("timing", {}).get("port", [])
    clocks += config.get("timing", {}).get("clock", [])
    ports += config.get("timing", {}).get("port", [])
    period = [c["period_ns"] for c in clocks if c.get("name") == "clk" and "func" in c.get("modes", ["func"])]
    if not period:
        raise Unreadable(f"{config_path}: no functional period for clk in the configuration or its includes")
    if not ports:
        raise Unreadable(f"{config_path}: no [[timing.port]] groups")
    return period[0] * 1000, ports


def port_list(text):
    """Port names of a get_ports call, with or without braces."""
    match = re.search(r"\[get_ports\s+(?:\{([^}]*)\}|(\S+?))\]", text)
    if not match:
        return None
    return (match.group(1) or match.group(2)).split()


def read_sdc(sdc_path, period_ps):
    if not sdc_path.is_file():
        raise Unreadable(f"{sdc_path}: no such file")
    variables = {}
    budgets = {}
    driver = None
    loads = {}
    delays = {"input": {}, "output": {}}
    for line in sdc_path.read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue

        # Port lists and budget fractions
        if words[0] == "set" and len(words) >= 3:
            ports = port_list(line)
            scaled = re.search(r"\[expr\s+\{\s*([\d.]+)\s*\*\s*\$clk_period\s*\}\]", line)
            if ports is not None:
                variables[words[1]] = ports
            elif scaled:
                budgets[words[1]] = float(scaled.group(1)) * period_ps
            continue

        if words[0] == "set_driving_cell" and "-lib_cell" in words:
            driver = words[words.index("-lib_cell") + 1]
            continue

        # Delays and loads
        target = port_list(line)
        if target is None and words[-1].startswith("$"):
            target = variables.get(words[-1][1:])
            if target is None:
                raise Unreadable(f"{sdc_path}: {words[-1]} is used before it is set")

        if words[0] == "set_load" and target:
            for port in target:
                loads[port] = float(words[1])
        elif words[0] in ("set_input_delay", "set_output_delay") and target:
            side = "input" if words[0] == "set_input_delay" else "output"
            for bound in ("-max", "-min"):
                if bound not in words:
                    continue
                value = words[words.index(bound) + 1]
                if value.startswith("$"):
                    if value[1:] not in budgets:
                        raise Unreadable(f"{sdc_path}: {value} is not a fraction of the clock period")
                    amount = budgets[value[1:]]
                else:
                    amount = float(value)
                for port in target:
                    delays[side].setdefault(port, {})[bound] = amount
    if not delays["input"] and not delays["output"]:
        raise Unreadable(f"{sdc_path}: no input or output delays")
    return driver, loads, delays


def literal_length(pattern):
    return len(pattern.replace("*", "").replace("?", ""))


def best_group(port, groups):
    matching = [group for group in groups if fnmatch.fnmatchcase(port, group["name"])]
    if not matching:
        return None
    return max(matching, key=lambda group: literal_length(group["name"]))


def picoseconds(group, key, index):
    if key not in group:
        return None
    return round(group[key][index] * 1000, 3)


def shown(path):
    try:
        return str(Path(os.path.abspath(path)).relative_to(ROOT))
    except ValueError:
        return str(path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", default=str(ROOT / "signoff/dmc_slice.toml"))
    parser.add_argument("--sdc", default=str(ROOT / "constraints/dmc_slice/ports.sdc"))
    parser.add_argument("--out", default=str(ROOT / "doc/generated/dmc_slice_budgets.csv"))
    parser.add_argument("--root", default=str(ROOT), help="folder that the configuration's includes are relative to")
    args = parser.parse_args()

    # Inputs
    try:
        period_ps, groups = read_config(Path(args.config), Path(args.root))
        driver, loads, delays = read_sdc(Path(args.sdc), period_ps)
    except Unreadable as error:
        sys.exit(f"slice_budgets: {error}")

    # Each port of the constraints goes to the most specific group that names it
    members = {id(group): [] for group in groups}
    mismatches = []
    for side in ("input", "output"):
        key = f"{side}_ns"
        for port, bounds in delays[side].items():
            group = best_group(port, groups)
            if group is None:
                mismatches.append(f"{port} has a {side} delay but no group in {args.config}")
                continue
            if port not in members[id(group)]:
                members[id(group)].append(port)
            for bound, index in (("-min", 0), ("-max", 1)):
                stated = picoseconds(group, key, index)
                constrained = bounds.get(bound)
                if stated is None or constrained is None or abs(stated - constrained) > 0.01:
                    mismatches.append(f"{port}: {side} delay {bound} {constrained} ps in the constraints, "
                                      f"{stated} ps for group '{group['name']}'")
            if side == "input" and driver and group.get("driver") != driver:
                mismatches.append(f"{port}: driving cell {driver} in the constraints, {group.get('driver')} in the group")
            if side == "output" and port in loads and abs(loads[port] - group.get("load_ff", -1)) > 0.001:
                mismatches.append(f"{port}: load {loads[port]} fF in the constraints, {group.get('load_ff')} in the group")
    if mismatches:
        sys.exit("slice_budgets: the configuration and the constraints disagree:\n  " + "\n  ".join(mismatches))

    # Table
    out_path = Path(args.out)
    out_path.parent.mkdir(parents=True, exist_ok=True)
    with open(out_path, "w", newline="") as out:
        out.write(f"# Generated by flow/handoff/slice_budgets.py from {shown(args.config)} "
                  f"and {shown(args.sdc)}; do not edit.\n")
        writer = csv.writer(out, lineterminator="\n")
        writer.writerow(["group", "ports", "modes", "input_min_ps", "input_max_ps", "input_share",
                         "output_min_ps", "output_max_ps", "output_share", "driver", "load_ff"])
        for group in groups:
            input_max = picoseconds(group, "input_ns", 1)
            output_max = picoseconds(group, "output_ns", 1)
            writer.writerow([
                group["name"],
                " ".join(members[id(group)]),
                " ".join(group.get("modes", ["all"])),
                "" if input_max is None else f"{picoseconds(group, 'input_ns', 0):g}",
                "" if input_max is None else f"{input_max:g}",
                "" if input_max is None else f"{input_max / period_ps:g}",
                "" if output_max is None else f"{picoseconds(group, 'output_ns', 0):g}",
                "" if output_max is None else f"{output_max:g}",
                "" if output_max is None else f"{output_max / period_ps:g}",
                group.get("driver", ""),
                f"{group['load_ff']:g}" if "load_ff" in group else "",
            ])

    ports = sum(len(names) for names in members.values())
    print(f"slice_budgets: {len(groups)} groups, {ports} port patterns, clk period {period_ps:g} ps, to {shown(args.out)}")


if __name__ == "__main__":
    main()
