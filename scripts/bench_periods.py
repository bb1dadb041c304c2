#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# bench_periods.py : bench runs of a design file at other clk periods
# ----------------------------------------------------------------------------

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys

VERILATOR_FLAGS = [
    "--binary", "--timing", "--timescale", "1ns/1ps",
    "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
    "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
    "--x-initial", "unique", "--x-assign", "unique",
]

RUN_SECONDS = 900


def bench_sources(design, root):
    models = sorted(
        os.path.join(root, "rtl", "models", name)
        for name in os.listdir(os.path.join(root, "rtl", "models"))
        if name.endswith(".sv"))
    models.append(os.path.join(root, "tests", "unit", "models", "ICGx1_ASAP7_75t_L.sv"))
    sources = []
    for path in design["files"] + design["bench"]["files"]:
        path = path if os.path.isabs(path) else os.path.join(root, path)
        if path not in sources:
            sources.append(path)
    return models + sources


def build(design, root, out, jobs):
    bench = design["bench"]
    command = ["verilator", *VERILATOR_FLAGS, "-j", str(jobs),
               "--Mdir", os.path.join(out, "obj"), "-o", "bench",
               "--top-module", bench["top"],
               f"-I{root}", f"-I{root}/tb", f"-I{root}/rtl"]
    command += [f"-D{name}" for name in bench.get("defines") or []]
    command += bench_sources(design, root)
    with open(os.path.join(out, "build.log"), "w") as log:
        result = subprocess.run(command, cwd=root, stdout=log, stderr=subprocess.STDOUT)
    return result.returncode == 0


# Each list entry with its own period plusarg replaced
def runs(design, periods, test):
    for plusargs in design["bench"]["plusargs"]:
        words = [word for word in plusargs.split() if not word.startswith("+period_ns=")]
        if test and f"+test={test}" not in words:
            continue
        for period in periods:
            yield " ".join(words), period


def run_one(binary, root, out, plusargs, period):
    name = re.sub(r"[^A-Za-z0-9=.]+", "_", f"{plusargs} {period}").strip("_")
    log_path = os.path.join(out, "runs", f"{name}.log")
    command = [binary, "+verilator+seed+1", *plusargs.split(), f"+period_ns={period}"]
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, cwd=root, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=RUN_SECONDS)
        code = result.returncode
    except subprocess.TimeoutExpired:
        code = "time-out"
    text = open(log_path, errors="replace").read()
    passed = code == 0 and "BENCH PASS" in text and "BENCH FAIL" not in text
    first_fail = ""
    for line in text.splitlines():
        if "FAIL" in line or "%Error" in line:
            first_fail = line.strip()
            break
    if not passed and not first_fail:
        first_fail = f"exit {code}, no BENCH PASS line"
    return plusargs, period, passed, first_fail


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("out")
    parser.add_argument("periods", nargs="+")
    parser.add_argument("--root", default=os.getcwd())
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--test", help="only the runs of this test")
    args = parser.parse_args()

    root = os.path.abspath(args.root)
    out = os.path.abspath(args.out)
    os.makedirs(os.path.join(out, "runs"), exist_ok=True)
    design = json.load(open(args.design))

    if not build(design, root, out, args.jobs):
        sys.exit(f"{args.design}: bench build failed, see {out}/build.log")
    binary = os.path.join(out, "obj", "bench")

    # Runs
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(lambda item: run_one(binary, root, out, *item),
                                runs(design, args.periods, args.test)))

    # Summary
    if not results:
        sys.exit(f"{args.design}: no bench run matches")
    failed = 0
    lines = [f"{'plusargs':36} {'period_ns':>9}  result"]
    for plusargs, period, passed, first_fail in results:
        failed += not passed
        lines.append(f"{plusargs:36} {period:>9}  {'pass' if passed else 'FAIL ' + first_fail}")
    lines.append(f"{len(results) - failed} of {len(results)} runs passed")
    summary = "\n".join(lines) + "\n"
    open(os.path.join(out, "summary.txt"), "w").write(summary)
    print(summary, end="")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
