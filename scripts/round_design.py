#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# round_design.py : metal revision 1 design file from the base one
# ----------------------------------------------------------------------------

import argparse
import json
import sys

COPIED = ("rtl/", "tb/", "tests/")


def patched(path, copy):
    if path.startswith(COPIED):
        return f"{copy}/{path}"
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("copy", help="root of the patched rtl, tb and tests")
    parser.add_argument("out")
    parser.add_argument("--revision-b", action="store_true", help="bench model in revision B")
    parser.add_argument("--run", action="append", default=[], help="bench run to add, as plusargs")
    parser.add_argument("--runs-only", action="store_true", help="the bench runs only the added runs")
    args = parser.parse_args()
    design = json.load(open(args.base))

    # RTL, bench and test cases from the patched copy
    design["files"] = [patched(path, args.copy) for path in design["files"]]
    bench = design["bench"]
    bench["files"] = [patched(path, args.copy) for path in bench["files"]]
    bench["inc"] = [args.copy] + [patched(path, args.copy) for path in bench.get("inc") or []]
    design["inc"] = [args.copy] + [patched(path, args.copy) for path in design.get("inc") or []]
    defines = bench.get("defines") or []
    if args.revision_b:
        if "DM_REVISION_B" in defines:
            sys.exit(f"{args.base}: the bench already names revision B")
        defines = defines + ["DM_REVISION_B"]
    if defines:
        bench["defines"] = defines
    if args.runs_only:
        bench["plusargs"] = []
    for run in args.run:
        if run in bench["plusargs"]:
            sys.exit(f"{args.base}: the bench already runs {run}")
        bench["plusargs"].append(run)

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
