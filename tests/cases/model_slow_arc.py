#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# model_slow_arc.py : one output arc of a bank model made slow
# ----------------------------------------------------------------------------
"""Copy a Liberty model with the late clock-to-output tables of one pin
raised by a fixed delay."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pin", required=True)
    parser.add_argument("--delay", type=float, required=True)
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    text = open(args.source).read()
    start = text.find(f'pin("{args.pin}") {{')
    if start < 0:
        print(f"model_slow_arc: no pin {args.pin} in {args.source}", file=sys.stderr)
        return 1
    end = text.find("\n    pin(", start + 1)
    end = len(text) if end < 0 else end
    block = text[start:end]

    # The late arc is the timing group without an sdf_cond.
    groups = [match for match in re.finditer(r"timing\(\) \{(.*?)\n      \}", block, re.S)
              if "rising_edge" in match.group(1) and "sdf_cond" not in match.group(1)]
    if len(groups) != 1:
        print(f"model_slow_arc: {len(groups)} late arcs on {args.pin}, not one", file=sys.stderr)
        return 1
    group = groups[0]

    def shift_table(table):
        values = re.sub(r"-?\d+(\.\d+)?", lambda number: f"{float(number.group(0)) + args.delay:g}",
                        table.group(2))
        return table.group(1) + values + table.group(3)

    slow = re.sub(r"(cell_(?:rise|fall)\(\w+\) \{\s*values\()(.*?)(\);)", shift_table, group.group(0), flags=re.S)
    block = block[:group.start()] + slow + block[group.end():]
    with open(args.target, "w") as out:
        out.write(text[:start] + block + text[end:])
    print(f"model_slow_arc: late arc of {args.pin} {args.delay:g} ps slow in {args.target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
