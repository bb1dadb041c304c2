#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_targets.py : SLVT share, utilization and outline against targets
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

LEVELS = ["dm_cluster", "dm_hub", "rowan_dm"]
PARTITIONS = ["dm_cluster", "dm_hub"]
INSTANCES = [
    ("u_cluster0", "dm_cluster"),
    ("u_cluster1", "dm_cluster"),
    ("u_cluster2", "dm_cluster"),
    ("u_cluster3", "dm_cluster"),
    ("u_hub", "dm_hub"),
]
SLVT_LIMIT = 25.0


class CheckError(Exception):
    pass


def read_summary(path):
    if not path.exists():
        raise CheckError(f"no summary {path}")
    values = {}
    for line in path.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        found = re.fullmatch(r"(\w+)\s+(-?[\d.]+|none.*)(?:\s+(?:ps|%|um2))?", line.strip())
        if not found:
            raise CheckError(f"{path}: unparsed line: {line}")
        values[found[1]] = found[2]
    for key in ("cells", "utilization", "slvt_share"):
        if key not in values:
            raise CheckError(f"{path}: no {key}")
    return int(values["cells"]), float(values["utilization"]), float(values["slvt_share"])


# Verdict lines of the floorplan check, by check name
def read_floorplan_log(path, level):
    if not path.exists():
        raise CheckError(f"no floorplan check log {path}")
    text = path.read_text(errors="replace")
    if not re.search(rf"(?m)^check_floorplan: {level} (passed|FAILED)", text):
        raise CheckError(f"{path}: the floorplan check did not finish")
    lines = {}
    for verdict, name, detail in re.findall(r"(?m)^(PASS|FAIL)\s+(\S+)\s+(.*)$", text):
        lines.setdefault(name, []).append((verdict, detail.strip()))
    return lines


def die_size(path):
    if not path.exists():
        raise CheckError(f"no area report {path}")
    found = re.search(r"(?m)^die\s+([\d.]+) x ([\d.]+) um", path.read_text())
    if not found:
        raise CheckError(f"{path}: no die line")
    return float(found[1]), float(found[2])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", default="3_place", help="layout stage of the flow's summary")
    parser.add_argument("--root", default="build", help="build folder of the layouts")
    parser.add_argument("--floorplan-logs", type=Path, required=True,
                        help="folder of LEVEL.floorplan.log, the floorplan check's output")
    parser.add_argument("--summary", action="append", default=[], metavar="LEVEL=FILE",
                        help="another summary for a level")
    args = parser.parse_args()

    summaries = {level: ROOT / f"{args.root}/{level}/reports/{args.stage}.summary.rpt" for level in LEVELS}
    for entry in args.summary:
        level, _, path = entry.partition("=")
        summaries[level] = Path(path).resolve()

    rows = []
    failures = 0

    # A row without a verdict is a figure only.
    def row(target, scope, figure, limit, ok):
        nonlocal failures
        failures += ok is False
        rows.append((target, scope, figure, limit, "-" if ok is None else "PASS" if ok else "FAIL"))

    try:
        counts = {level: read_summary(summaries[level]) for level in LEVELS}
        floorplan = {level: read_floorplan_log(args.floorplan_logs / f"{level}.floorplan.log", level)
                     for level in LEVELS}
        width, height = die_size(ROOT / args.root / "rowan_dm/reports/2_floorplan.area.rpt")
    except CheckError as error:
        print(f"check_targets: FAIL, {error}")
        return 1

    # SLVT share by level, by instance and over the bank
    limit = f"at most {SLVT_LIMIT:.0f} %"
    for level in LEVELS:
        cells, _, share = counts[level]
        scope = "rowan_dm own" if level == "rowan_dm" else level
        row("SLVT share", scope, f"{share:.2f} % of {cells:,} cells", limit, share <= SLVT_LIMIT)
    for instance, level in INSTANCES:
        cells, _, share = counts[level]
        row("SLVT share", instance, f"{share:.2f} % of {cells:,} cells ({level})", limit,
            share <= SLVT_LIMIT)
    bank_cells = counts["rowan_dm"][0] + sum(counts[level][0] for _, level in INSTANCES)
    bank_slvt = counts["rowan_dm"][0] * counts["rowan_dm"][2] / 100 + sum(
        counts[level][0] * counts[level][2] / 100 for _, level in INSTANCES)
    bank_share = 100 * bank_slvt / bank_cells
    row("SLVT share", "bank", f"{bank_share:.2f} % of {bank_cells:,} cells", "", None)

    # Utilization after the swap with taps, as the floorplan check judged it
    for level in PARTITIONS:
        checked = floorplan[level].get("utilization")
        if not checked:
            row("Utilization", level, "not in the floorplan check's log", "", False)
            continue
        verdict, detail = checked[0]
        found = re.match(r"([\d.]+) % after the swap with taps, target (\d+) %", detail)
        if not found:
            row("Utilization", level, f"unparsed: {detail}", "", False)
            continue
        placed = counts[level][1]
        row("Utilization", level, f"{found[1]} % floorplan, {placed:.2f} % {args.stage}",
            f"{found[2]} % within 0.5", verdict == "PASS")

    # Top outline and channels, as the floorplan check judged them
    checked = floorplan["rowan_dm"].get("aspect")
    if checked:
        verdict, detail = checked[0]
        ratio = re.match(r"([\d.]+) wide to high", detail)
        figure = f"{width:.3f} x {height:.3f} um, {ratio[1] if ratio else '?'} to 1"
        row("Top outline", "rowan_dm", figure, "3 to 1, long side east-west",
            verdict == "PASS" and ratio is not None and width > height)
    else:
        row("Top outline", "rowan_dm", "not in the floorplan check's log", "", False)
    channels = floorplan["rowan_dm"].get("channel", [])
    gaps = [float(found[1]) for _, detail in channels
            for found in [re.search(r", ([\d.]+) um,", detail)] if found]
    row("Channels", "rowan_dm",
        f"{len(gaps)} channels, {min(gaps):.2f} to {max(gaps):.2f} um" if gaps else "none found",
        "at most 12 um", len(gaps) == 4 and len(gaps) == len(channels)
        and all(verdict == "PASS" for verdict, _ in channels))

    # Table
    widths = [max(len(str(entry[column])) for entry in rows + [("Target", "Scope", "Figure", "Limit", "")])
              for column in range(4)]
    print(f"{'Target':<{widths[0]}}  {'Scope':<{widths[1]}}  {'Figure':<{widths[2]}}  "
          f"{'Limit':<{widths[3]}}  Verdict")
    for target, scope, figure, limit, verdict in rows:
        print(f"{target:<{widths[0]}}  {scope:<{widths[1]}}  {figure:<{widths[2]}}  "
              f"{limit:<{widths[3]}}  {verdict}")
    if failures:
        print(f"check_targets: FAIL, {failures} of {len(rows)} rows")
        return 1
    print(f"check_targets: passed, {len(rows)} rows")
    return 0


if __name__ == "__main__":
    sys.exit(main())
