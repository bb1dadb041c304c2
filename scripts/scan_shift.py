#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift.py : shift simulation through every chain of every level
# ----------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

LEVELS = ["dm_cluster", "dm_hub", "rowan_dm"]
LIBRARY_GROUPS = ["SIMPLE", "AO", "OA", "INVBUF", "SEQ"]
FLAVORS = ["LVT", "SLVT"]

BENCH = ROOT / "tests/scan/scan_shift_tb.sv"
MACRO_MODELS = sorted((ROOT / "rtl/models").glob("*.sv"))

# The clock gate has no function in Liberty, so its model is written by hand.
GATE_MODEL = ROOT / "tests/unit/models/ICGx1_ASAP7_75t_L.sv"

# Both clocks shift on the same edges, and the resets are held inactive.
CLOCK_PORTS = {"clk", "reg_clk"}
HELD_PORTS = {"rst": "1'b0", "rst_n": "1'b1", "reg_rst_n": "1'b1"}

# First bank chain of each partition instance, as the top wires scan_in
PARTITIONS = [
    ("dm_cluster", 0),
    ("dm_cluster", 8),
    ("dm_cluster", 16),
    ("dm_cluster", 24),
    ("dm_hub", 32),
]

EXPORT_SECONDS = 600
BUILD_SECONDS = 3600
RUN_SECONDS = 600


class CheckError(Exception):
    pass


def run(command, log, seconds, env=None):
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT,
                                    timeout=seconds, env=env, cwd=ROOT)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {seconds} s (see {log})")
        except FileNotFoundError:
            raise CheckError(f"{command[0]} is not installed")
    if result.returncode != 0:
        tail = "\n".join(Path(log).read_text(errors="replace").splitlines()[-15:])
        raise CheckError(f"{command[0]} exited with {result.returncode} (see {log})\n{tail}")


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

def cell_models(folder):
    library = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
    libraries = []
    for flavor in FLAVORS:
        for group in LIBRARY_GROUPS:
            found = sorted(library.glob(f"asap7sc7p5t_{group}_{flavor}_SS_nldm_*.lib*"))
            if not found:
                raise CheckError(f"no {group} {flavor} SS Liberty in {library}")
            libraries.append(str(found[0]))

    folder.mkdir(parents=True, exist_ok=True)
    raw = folder / "liberty_cells.v"
    script = f"read_liberty -ignore_miss_func {' '.join(libraries)}; write_verilog -noattr {raw}"
    run(["yosys", "-q", "-p", script], folder / "yosys.log", EXPORT_SECONDS)

    modules = re.split(r"(?m)^(?=module )", raw.read_text())
    kept = [module for module in modules if not module.startswith("module ICG")]
    models = folder / "cells.v"
    models.write_text("".join(kept))
    return models


# ----------------------------------------------------------------------------
# Netlists and chain reports
# ----------------------------------------------------------------------------

def export_netlist(level, layout, folder, edit, root):
    if not layout.exists():
        raise CheckError(f"no layout {layout}")
    folder.mkdir(parents=True, exist_ok=True)
    netlist = folder / "netlist.v"
    netlist.unlink(missing_ok=True)
    env = dict(os.environ, LEVEL=level, BUILD_DIR=f"{root}/{level}", SCAN_LAYOUT=str(layout),
               SCAN_NETLIST=str(netlist), SCAN_EDIT=str(edit or ""))
    env.setdefault("FLOW_HOME", "/opt/orfs/flow")
    command = [os.environ.get("PNR", "openroad"), "-no_init", "-no_splash", "-threads", "4",
               "-exit", "scripts/scan_shift.tcl"]
    run(command, folder / "export.log", EXPORT_SECONDS, env)
    if not netlist.exists():
        raise CheckError(f"the layout session wrote no {netlist}")
    return netlist


def chain_lengths(report):
    if not report.exists():
        raise CheckError(f"no chain report {report}")
    lines = [line for line in report.read_text().splitlines() if line.strip()]
    if not lines or lines[0].split()[:3] != ["chain", "clock", "flops"]:
        raise CheckError(f"{report}: no header line")
    lengths = {}
    for line in lines[1:]:
        fields = line.split()
        if len(fields) != 5 or not fields[0].isdigit() or not fields[2].isdigit():
            raise CheckError(f"{report}: unparsed line: {line}")
        lengths[int(fields[0])] = int(fields[2])
    if not lengths:
        raise CheckError(f"{report}: no chains")
    return lengths


def top_ports(netlist, module):
    text = netlist.read_text()
    found = re.search(rf"(?ms)^module {module} \(.*?\);(.*?)^endmodule", text)
    if not found:
        raise CheckError(f"{netlist}: no module {module}")
    ports = re.findall(r"(?m)^\s*(input|output)\s+(?:\[(\d+):0\]\s+)?(\w+);", found[1])
    return [(direction, int(high) + 1 if high else 1, name) for direction, high, name in ports]


def write_harness(path, module, ports):
    widths = {name: width for _, width, name in ports}
    if "scan_in" not in widths or widths.get("scan_out") != widths["scan_in"]:
        raise CheckError(f"{module} has no scan_in and scan_out of one width")
    chains = widths["scan_in"]

    connections = []
    for direction, width, name in ports:
        if name in CLOCK_PORTS:
            value = "clk"
        elif name in ("scan_en", "scan_in", "scan_out"):
            value = name
        elif direction == "input":
            value = HELD_PORTS.get(name, "'0")
        else:
            value = ""
        connections.append(f"    .{name} ({value})")

    rule = "// " + "-" * 76
    path.write_text(
        f"{rule}\n// scan_harness.sv : {module} with its scan ports alone\n{rule}\n\n"
        f"module scan_harness (\n"
        f"  input  logic clk,\n"
        f"  input  logic scan_en,\n"
        f"  input  logic [{chains - 1}:0] scan_in,\n"
        f"  output logic [{chains - 1}:0] scan_out\n"
        f");\n\n"
        f"  {module} u_level (\n" + ",\n".join(connections) + "\n  );\n\nendmodule\n")
    return chains


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

def simulate(level, netlists, lengths, models, folder):
    ports = top_ports(netlists[0], level)
    harness = folder / "scan_harness.sv"
    chains = write_harness(harness, level, ports)
    if sorted(lengths) != list(range(chains)):
        raise CheckError(f"{chains} scan ports, but the reports give chains {sorted(lengths)}")

    sources = [models, GATE_MODEL, *MACRO_MODELS, *netlists, harness, BENCH]
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal",
               "-Wno-lint", "-Wno-style", "-j", "4", "--top-module", "scan_shift_tb",
               f"-GCHAINS={chains}", "-Mdir", str(folder / "obj"), *map(str, sources)]
    run(command, folder / "build.log", BUILD_SECONDS)

    log = folder / "run.log"
    arguments = [f"+length{chain}={length}" for chain, length in sorted(lengths.items())]
    status = None
    try:
        run([str(folder / "obj/Vscan_shift_tb"), *arguments], log, RUN_SECONDS)
    except CheckError as error:
        status = error
    text = log.read_text(errors="replace") if log.exists() else ""

    results = re.findall(r"(?m)^chain \d+: .*$", text)
    failed = [result for result in results if "FAIL" in result]
    passed = re.findall(rf"(?m)^SCAN PASS: {chains} chains$", text)
    if status or failed or len(results) != chains or len(passed) != 1:
        for result in failed:
            print(f"  {result}")
        raise CheckError(f"{len(failed)} of {chains} chains failed, {len(results)} reported"
                         f" (see {log})")
    return chains


# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", choices=LEVELS,
                        help="level to simulate (default: all); rowan_dm links both partitions")
    parser.add_argument("--layout", action="append", default=[], metavar="LEVEL=FILE",
                        help="odb or DEF of a level (default: ROOT/LEVEL/3_place.odb)")
    parser.add_argument("--edit", type=Path, help="Tcl sourced on every database before export")
    parser.add_argument("--build", type=Path, default=Path("build/checks/scan"))
    parser.add_argument("--root", default="build", help="build folder of the layouts")
    args = parser.parse_args()

    levels = args.level or LEVELS
    layouts = {level: ROOT / f"{args.root}/{level}/3_place.odb" for level in LEVELS}
    for entry in args.layout:
        level, _, path = entry.partition("=")
        layouts[level] = Path(path).resolve()
    build = (ROOT / args.build).resolve()

    needed = set(levels)
    if "rowan_dm" in needed:
        needed |= {"dm_cluster", "dm_hub"}

    failures = 0
    summary = []
    try:
        models = cell_models(build / "models")
        netlists = {}
        lengths = {}
        for level in LEVELS:
            if level in needed:
                netlists[level] = export_netlist(level, layouts[level], build / level,
                                                 args.edit and args.edit.resolve(), args.root)
                lengths[level] = chain_lengths(ROOT / f"{args.root}/{level}/reports/3_place.scan.rpt")
    except CheckError as error:
        print(f"scan: FAIL, {error}")
        return 1

    for level in levels:
        expected = dict(lengths[level])
        files = [netlists[level]]
        if level == "rowan_dm":
            for partition, first in PARTITIONS:
                for chain, length in lengths[partition].items():
                    expected[first + chain] = length
                files.append(netlists[partition])
            files = list(dict.fromkeys(files))
        try:
            chains = simulate(level, files, expected, models, build / level)
            line = (f"{level:<12} {chains:>3} chains  {min(expected.values())} to "
                    f"{max(expected.values())} flops  PASS")
        except CheckError as error:
            failures += 1
            line = f"{level:<12} FAIL, {error}"
        print(line)
        summary.append(line)

    (build / "summary.txt").write_text("\n".join(summary) + "\n")
    if failures:
        print(f"scan: FAIL, {failures} of {len(levels)} levels")
        return 1
    print(f"scan: passed, {len(levels)} levels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
