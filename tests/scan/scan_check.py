#!/usr/bin/env python3
"""Check every scan chain of a netlist against its placed reference, then shift through it."""

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from chains import CLOCK_GATE, SCAN_FLOP, describe, flatten, trace  # noqa: E402
from netlist import NetlistError, read_modules, read_ports  # noqa: E402

HERE = os.path.dirname(os.path.abspath(__file__))
VT_SUFFIX = re.compile(r"_ASAP7_75t_([A-Z]+)$")
MARGIN = 64


class Definitions(dict):
    """Cell models by name; a kit cell of another threshold shares the model of its twin."""

    def __init__(self, models, base_suffix):
        super().__init__(models)
        self.base_suffix = base_suffix

    def get(self, name, default=None):
        if name in self:
            return self[name]
        twin = VT_SUFFIX.sub(f"_ASAP7_75t_{self.base_suffix}", name)
        return super().get(twin, default)


class Level:
    """A module with its configuration, its checked and reference netlists, and its blocks."""

    def __init__(self, config_path, netlist, reference, database=None):
        with open(config_path, "rb") as handle:
            self.config = tomllib.load(handle)
        self.module = self.config["module"]
        self.netlist = netlist
        self.reference = reference
        self.database = database
        self.clocks = {name: list(ports) for name, ports in self.config.get("clocks", {}).items()}
        self.blocks = {}
        for name, block in self.config.get("blocks", {}).items():
            path = os.path.join(os.path.dirname(config_path), block["config"])
            self.blocks[name] = (path, dict(block["instances"]))


def load(path, module_name, label):
    if not os.path.isfile(path):
        raise NetlistError(f"{label} netlist {path} is missing")
    modules = read_modules([path])
    if module_name not in modules:
        raise NetlistError(f"{label} netlist {path} holds no module {module_name}")
    return modules[module_name]


def check_level(level, definitions, block_files, problems):
    """Trace a level and its reference, blocks first, and compare the two.

    Returns the chains of both, whether each traced without a problem, and the modules
    of the checked netlists, the level's own first."""
    prefix = f"{level.module}: "
    chains_of = {"checked": {}, "reference": {}}
    block_definitions = Definitions(definitions, definitions.base_suffix)
    checked_modules = []
    first_ports = {}
    for block_name, (config_path, instances) in level.blocks.items():
        if block_name not in block_files:
            raise NetlistError(f"no netlists given for block {block_name}")
        block = Level(config_path, *block_files[block_name])
        inner = check_level(block, definitions, block_files, problems)
        for label in chains_of:
            chains_of[label][block_name] = inner[label]
        block_definitions[block_name] = inner["modules"][0]
        checked_modules.extend(inner["modules"])
        first_ports.update(instances)

    # A reference written before the last placement holds another stitch
    if level.database and os.path.isfile(level.database) and os.path.isfile(level.reference) \
            and os.path.getmtime(level.database) > os.path.getmtime(level.reference):
        problems.append(f"{prefix}reference {level.reference} is older than {level.database}, "
                        f"so it may hold another stitch; write the placed netlist again")

    result = {}
    for label, path in (("checked", level.netlist), ("reference", level.reference)):
        module = load(path, level.module, label)
        chains, found, cells = trace(module, block_definitions, chains_of[label], level.clocks, first_ports)
        problems.extend(f"{prefix}{label}: {problem}" for problem in found)
        flatten(chains, chains_of[label], cells)
        result[label] = chains
        result[label + "_ok"] = not found
        if label == "checked":
            checked_modules.insert(0, module)
    result["modules"] = checked_modules

    # Order against the reference, element by element
    for port, chain in result["reference"].items():
        other = result["checked"].get(port)
        if other is None:
            continue
        for position, (mine, theirs) in enumerate(zip(other.members, chain.members)):
            if mine != theirs:
                problems.append(f"{prefix}chain {port} differs from the reference at position "
                                f"{position}: {describe(mine)} where the reference has {describe(theirs)}")
                break
        else:
            if len(other.members) != len(chain.members):
                problems.append(f"{prefix}chain {port} has {len(other.members)} elements, "
                                f"the reference {len(chain.members)}")
            elif [hop % 2 for hop in other.hops] != [hop % 2 for hop in chain.hops]:
                problems.append(f"{prefix}chain {port} inverts differently from the reference")
    return result


def used_cells(modules):
    cells = set()
    for module in modules:
        for instance in module.instances:
            cells.add(instance.cell)
    return cells


def write_cell_copies(cell_files, suffixes, base_suffix, folder):
    """The kit ships one threshold's models; the others are the same logic under other names."""
    os.makedirs(folder, exist_ok=True)
    copies = []
    for path in cell_files:
        with open(path) as handle:
            text = handle.read()
        for suffix in sorted(suffixes - {base_suffix}):
            copy = os.path.join(folder, os.path.basename(path).replace(f"_{base_suffix}VT_", "_")
                                .replace(".v", f"_{suffix}.v"))
            with open(copy, "w") as handle:
                handle.write(re.sub(rf"_ASAP7_75t_{base_suffix}\b", f"_ASAP7_75t_{suffix}", text))
            copies.append(copy)
    return copies


def hierarchical(path):
    parts = []
    for name in path:
        if name.startswith("\\"):
            parts.append(name + " ")
        elif re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
            parts.append(name)
        else:
            parts.append("\\" + name + " ")
    return "dut." + ".".join(parts)


def printable(path):
    return "/".join(name.lstrip("\\") for name in path)


def write_simulation(folder, level, module, chains, clocks, files, seed):
    os.makedirs(folder, exist_ok=True)
    chain_count = len(module.port_bits("scan_in"))
    longest = max(len(chain.flops) for chain in chains.values())
    cycles = longest + MARGIN
    generator = random.Random(seed)

    with open(os.path.join(folder, "chains.txt"), "w") as handle:
        for port in range(chain_count):
            chain = chains[port]
            bits = "".join(str(generator.getrandbits(1)) for _ in range(cycles))
            handle.write(f"{port} {len(chain.flops)} {chain.parity} {bits}\n")

    flop_count = 0
    taps = []
    with open(os.path.join(folder, "flops.txt"), "w") as handle:
        for port in range(chain_count):
            for position, (path, parity) in enumerate(chains[port].flops):
                handle.write(f"{port} {position} {parity} {printable(path)}\n")
                taps.append(f"assign flop_qn[{flop_count}] = {hierarchical(path)}.QN;")
                flop_count += 1

    connections = []
    for port in module.ports:
        direction = module.direction.get(port)
        if port in clocks:
            connections.append(f".{port}(shift_clock)")
        elif port in ("scan_en", "test_mode"):
            connections.append(f".{port}(1'b1)")
        elif port == "scan_in":
            connections.append(".scan_in(chain_in)")
        elif port == "scan_out":
            connections.append(".scan_out(chain_out)")
        elif direction == "input":
            connections.append(f".{port}('0)")

    with open(os.path.join(folder, "scan_setup.svh"), "w") as handle:
        handle.write(f"localparam int CHAINS = {chain_count};\n")
        handle.write(f"localparam int FLOPS = {flop_count};\n")
        handle.write(f"localparam int CYCLES = {cycles};\n\n")
        handle.write("logic shift_clock;\nlogic [CHAINS-1:0] chain_in;\n"
                     "wire [CHAINS-1:0] chain_out;\nwire [FLOPS-1:0] flop_qn;\n\n")
        handle.write(f"{level.module} dut (\n  " + ",\n  ".join(connections) + "\n);\n\n")
        handle.write("\n".join(taps) + "\n")

    with open(os.path.join(folder, "files.f"), "w") as handle:
        handle.write(f"+incdir+{HERE}\n+incdir+{os.path.abspath(folder)}\n")
        for path in files:
            handle.write(os.path.abspath(path) + "\n")
        handle.write(os.path.join(HERE, "scan_tb.sv") + "\n")
    return cycles, flop_count


def write_sequential_models(path, cells):
    lines = ['`include "cell_models.vh"', ""]
    for cell in sorted(cells):
        if SCAN_FLOP.match(cell):
            edge = "1'b0" if cell.startswith("SDFL") else "1'b1"
            lines.append(f"`SCAN_FLOP({cell}, {edge})")
        elif CLOCK_GATE.match(cell):
            lines.append(f"`CLOCK_GATE({cell})")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def chain_table(chains, clocks):
    owner = {port: clock for clock, ports in clocks.items() for port in ports}
    lines = ["chain  owner       flops  parity  first flop -> last flop"]
    for port, chain in sorted(chains.items()):
        if chain.members and chain.members[0][0] == "block":
            owner[port] = chain.members[0][1]
        flops = chain.flops
        first = printable(flops[0][0]) if flops else "-"
        last = printable(flops[-1][0]) if flops else "-"
        lines.append(f"{port:5}  {owner.get(port, '?'):10}  {len(flops):5}  {chain.parity:6}  {first} -> {last}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("config", help="chain configuration of the level (TOML)")
    parser.add_argument("--netlist", required=True, help="netlist to check")
    parser.add_argument("--reference", required=True, help="netlist whose chain order is the reference")
    parser.add_argument("--reference-database", help="placement database that the reference was written from")
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=NETLIST,REFERENCE[,DATABASE]",
                        help="netlists of a block instantiated by the level")
    parser.add_argument("--cells", nargs="+", default=[], help="kit cell models, simulated")
    parser.add_argument("--cell-ports", nargs="*", default=[], help="kit cell models read for pin directions only")
    parser.add_argument("--macros", nargs="*", default=[], help="macro models, simulated")
    parser.add_argument("--work", required=True, help="work folder")
    parser.add_argument("--simulator", help="script that runs the simulation folder; no simulation without it")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    started = time.time()
    os.makedirs(args.work, exist_ok=True)
    for folder in ("sim", "cells"):
        shutil.rmtree(os.path.join(args.work, folder), ignore_errors=True)
    problems = []
    level = Level(args.config, args.netlist, args.reference, args.reference_database)
    block_files = {}
    for item in args.block:
        name, files = item.split("=", 1)
        block_files[name] = tuple(files.split(","))

    verdict = "FAIL"
    report = [f"scan check of {level.module}", f"netlist   {args.netlist}", f"reference {args.reference}"]
    for name, files in block_files.items():
        report.append(f"block {name}: netlist {files[0]}, reference {files[1]}")
    try:
        models = read_ports(args.cells + args.cell_ports + args.macros)
        suffixes = {match.group(1) for name in models if (match := VT_SUFFIX.search(name))}
        if len(suffixes) != 1:
            raise NetlistError(f"cell models of several thresholds given: {sorted(suffixes)}")
        base_suffix = suffixes.pop()
        definitions = Definitions(models, base_suffix)

        results = check_level(level, definitions, block_files, problems)
        module = results["modules"][0]
        reference = results["reference"]
        report.append("")
        report.extend(chain_table(reference if results["reference_ok"] else results["checked"],
                                  level.clocks))
        report.append("")
        report.extend(problems or ["structure: every chain matches its reference"])

        netlists = [args.netlist] + [files[0] for files in block_files.values()]
        cells = used_cells(results["modules"])

        if not results["reference_ok"]:
            report.append("simulation: not run, the reference's chains are broken")
        elif not args.simulator:
            report.append("simulation: not run")
        else:
            simulation = os.path.join(args.work, "sim")
            sequential = os.path.join(simulation, "sequential_cells.v")
            os.makedirs(simulation, exist_ok=True)
            write_sequential_models(sequential, cells)
            vt_seen = {match.group(1) for cell in cells if (match := VT_SUFFIX.search(cell))}
            copies = write_cell_copies(args.cells, vt_seen, base_suffix, os.path.join(args.work, "cells"))
            files = args.cells + copies + args.macros + [sequential] + netlists
            cycles, flop_count = write_simulation(simulation, level, module, reference, level.clocks,
                                                  files, args.seed)
            report.append(f"simulation: {flop_count} flops, {cycles} shift cycles, "
                          f"{args.threads} threads")
            sim_started = time.time()
            run = subprocess.run([args.simulator, simulation, str(args.threads)])
            report.append(f"simulation: {'pass' if run.returncode == 0 else 'FAIL'} "
                          f"in {time.time() - sim_started:.0f} s (log {simulation}/sim.log)")
            log = os.path.join(simulation, "sim.log")
            if run.returncode != 0 and os.path.isfile(log):
                with open(log) as handle:
                    lines = handle.read().splitlines()
                found = [line for line in lines if "expected" in line or "mismatches" in line
                         and not line.endswith(" 0 output and 0 flop mismatches")]
                report.extend("  " + line for line in (found or lines[-10:]))
            if run.returncode != 0:
                problems.append("simulation failed")
            if not problems:
                verdict = "PASS"
    except (NetlistError, OSError, KeyError, ValueError) as error:
        report.append(f"error: {error}")

    report.append(f"SCAN CHECK {verdict} ({time.time() - started:.0f} s)")
    with open(os.path.join(args.work, "report.txt"), "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
