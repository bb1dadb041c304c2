#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare_models.py : port slack on the bank's model against flat
# ----------------------------------------------------------------------------
"""Join the port lines of the model and the flat summaries of one corner.

Every line of either summary must be read, and a port with a slack on one
side must have one on the other. The model's constraints carry the flat
bank's common clock path credit, so the two slacks are compared as they
stand. The credit column is shown and not judged.
"""

import argparse
import re
import sys

# The model holds each pin's load as one capacitance and each arc at its
# table points, and the driving cell meets that capacitance in place of the
# routed net. Together these stay within a few picoseconds.
TOLERANCE_PS = 3.0

HEADER = re.compile(r"^check\s+port\s+slack\s+crpr\s+path$")
ROW = re.compile(r"^(setup|hold)\s+(\S+)\s+(-?\d+\.\d|-)\s+(-?\d+\.\d|-)\s+(.*)$")
OTHER = re.compile(r"^((model|flat) timing at |compare_models: )")

GROUPS = [
    ("fec_data, fec_valid", re.compile(r"^(fec_data\[\d+\]|fec_valid)$")),
    ("fec_ready", re.compile(r"^fec_ready$")),
    ("syn_*", re.compile(r"^syn_")),
    ("reg_* inputs", re.compile(r"^(reg_req|reg_write|reg_addr\[\d+\]|reg_wdata\[\d+\])$")),
    ("reg_* outputs", re.compile(r"^(reg_ack|reg_error|reg_rdata\[\d+\])$")),
    ("rst_n, reg_rst_n", re.compile(r"^(rst_n|reg_rst_n)$")),
    ("scan_in", re.compile(r"^scan_in\[\d+\]$")),
    ("scan_out", re.compile(r"^scan_out\[\d+\]$")),
]


def group_of(port):
    for name, pattern in GROUPS:
        if pattern.match(port):
            return name
    raise ValueError(f"port {port} is in no group")


def read_rows(path):
    rows = {}
    seen_header = False
    done = False
    with open(path) as summary:
        for number, line in enumerate(summary, 1):
            line = line.rstrip("\n")
            if HEADER.match(line):
                seen_header = True
                continue
            match = ROW.match(line)
            if match and seen_header:
                check, port, slack, crpr, route = match.groups()
                if (slack == "-") != (crpr == "-"):
                    raise ValueError(f"{path}:{number}: unread line: {line}")
                rows[(check, port)] = None if slack == "-" else (float(slack), float(crpr), route)
                continue
            if OTHER.match(line):
                done = done or line.startswith("compare_models: ")
                continue
            raise ValueError(f"{path}:{number}: unread line: {line}")
    if not rows:
        raise ValueError(f"{path}: no port rows")
    if not done:
        raise ValueError(f"{path}: the session ended before its last line")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", required=True)
    parser.add_argument("--model", required=True)
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    try:
        flat = read_rows(args.flat)
        model = read_rows(args.model)
        groups = {key: group_of(key[1]) for key in flat}
    except (OSError, ValueError) as error:
        print(f"compare_models: {error}", file=sys.stderr)
        return 1

    failures = []
    for key in sorted(set(flat) ^ set(model)):
        failures.append(f"{' '.join(key)} stands in one summary only")

    # Worst of each group and side, and the port furthest from flat
    table = {}
    for key in sorted(set(flat) & set(model)):
        check, port = key
        if (flat[key] is None) != (model[key] is None):
            side = "flat" if flat[key] is not None else "model"
            failures.append(f"{check} {port} has a slack on the {side} side only")
            continue
        if flat[key] is None:
            continue
        flat_slack, crpr, _ = flat[key]
        crpr = abs(crpr)
        model_slack = model[key][0]
        difference = model_slack - flat_slack
        if abs(difference) > TOLERANCE_PS:
            failures.append(f"{check} {port} model {model_slack:.1f} ps, flat {flat_slack:.1f} ps: "
                            f"{difference:+.1f} ps")
        entry = table.setdefault((groups[key], check), {"flat": None, "model": None, "crpr": 0.0,
                                                        "difference": 0.0, "port": port})
        if entry["flat"] is None or flat_slack < entry["flat"]:
            entry["flat"] = flat_slack
        if entry["model"] is None or model_slack < entry["model"]:
            entry["model"] = model_slack
        entry["crpr"] = max(entry["crpr"], crpr)
        if abs(difference) >= abs(entry["difference"]):
            entry["difference"] = difference
            entry["port"] = port

    if args.title:
        print(args.title)
    print(f"{'group':<18} {'check':<6} {'flat':>8} {'model':>8} {'crpr':>6} {'largest':>8}  at port")
    order = [name for name, _ in GROUPS]
    for (group, check), entry in sorted(table.items(), key=lambda item: (order.index(item[0][0]), item[0][1] != "setup")):
        print(f"{group:<18} {check:<6} {entry['flat']:8.1f} {entry['model']:8.1f} {entry['crpr']:6.1f} "
              f"{entry['difference']:+8.1f}  {entry['port']}")
    for failure in failures:
        print(f"compare_models: {failure}")
    if failures:
        print(f"compare_models: FAILED, {len(failures)} ports outside {TOLERANCE_PS:.0f} ps or unmatched")
        return 1
    print(f"compare_models: passed, every port within {TOLERANCE_PS:.0f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
