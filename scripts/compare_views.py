#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare_views.py : boundary slack on partition views against flat
# ----------------------------------------------------------------------------
"""Join the boundary lines of the flat and the view summaries of a corner.

Every line of either summary must be read, and every boundary row must stand
in both, or the comparison fails.
"""

import argparse
import re
import sys

HEADER = re.compile(r"^check\s+partition\s+pins\s+slack\s+path$")
ROW = re.compile(r"^(setup|hold)\s+(\S+)\s+(inp|out)\s+(-?\d+\.\d|-)\s+(.*)$")
OTHER = {
    "flat": re.compile(r"^(flat timing at |clocks |(setup|hold)\s+bank\s|flat_timing: )"),
    "view": re.compile(r"^(view timing at |view_timing: )"),
}


def read_rows(path, kind):
    rows = {}
    seen_header = False
    with open(path) as summary:
        for number, line in enumerate(summary, 1):
            line = line.rstrip("\n")
            if HEADER.match(line):
                seen_header = True
                continue
            match = ROW.match(line)
            if match and seen_header:
                check, partition, pins, slack, route = match.groups()
                if slack == "-":
                    raise ValueError(f"{path}:{number}: no constrained path")
                rows[(check, partition, pins)] = (float(slack), route)
                continue
            if OTHER[kind].match(line):
                continue
            raise ValueError(f"{path}:{number}: unread line: {line}")
    if not rows:
        raise ValueError(f"{path}: no boundary rows")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", required=True)
    parser.add_argument("--view", required=True)
    args = parser.parse_args()

    try:
        flat = read_rows(args.flat, "flat")
        view = read_rows(args.view, "view")
    except (OSError, ValueError) as error:
        print(f"compare_views: {error}", file=sys.stderr)
        return 1

    missing = sorted(set(flat) ^ set(view))
    if missing:
        for key in missing:
            print(f"compare_views: {' '.join(key)} stands in one summary only", file=sys.stderr)
        return 1

    print(f"{'check':<6} {'partition':<12} {'pins':<4} {'flat':>8} {'view':>8} {'view-flat':>10}  view path")
    for key in sorted(flat, key=lambda key: (key[1], key[2], key[0])):
        difference = view[key][0] - flat[key][0]
        print(f"{key[0]:<6} {key[1]:<12} {key[2]:<4} {flat[key][0]:8.1f} {view[key][0]:8.1f} {difference:10.1f}  {view[key][1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
