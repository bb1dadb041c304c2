#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pin_groups.py : pin groups and supply straps of a routed DEF
# ----------------------------------------------------------------------------

import argparse
import re
import sys

GROUPS = [
    ("fec_data", r"fec_data\["),
    ("fec_valid, fec_ready", r"fec_(valid|ready)$"),
    ("syn_data", r"syn_data\["),
    ("syn_valid, syn_frame, syn_subcarrier", r"syn_(valid|frame|subcarrier)"),
    ("clk, rst_n", r"(clk|rst_n)$"),
    ("reg_clk, reg_rst_n", r"reg_(clk|rst_n)$"),
    ("reg_* requests and answers", r"reg_"),
    ("scan_en", r"scan_en$"),
    ("scan_in", r"scan_in\["),
    ("scan_out", r"scan_out\["),
]


def fail(message):
    print(f"pin_groups: {message}", file=sys.stderr)
    sys.exit(1)


def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if not units or not die or not pins:
        fail(f"{path}: no UNITS, DIEAREA or PINS section")
    scale = float(units.group(1))
    box = [int(value) / scale for value in die.groups()]
    return scale, box, pins.group(1)


def parse_pins(section, scale):
    signals = []
    supplies = {}
    for entry in section.split(";\n"):
        name = re.search(r"^\s*- (\S+)", entry)
        if not name:
            continue
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not shapes or not place:
            fail(f"pin {name.group(1)} has no shape or location")
        x0, y0 = int(place.group(1)), int(place.group(2))
        boxes = [(layer, (x0 + int(a)) / scale, (y0 + int(b)) / scale, (x0 + int(c)) / scale, (y0 + int(d)) / scale)
                 for layer, a, b, c, d in shapes]
        if "+ SPECIAL" in entry or "USE POWER" in entry or "USE GROUND" in entry:
            supplies[name.group(1)] = boxes
        else:
            signals.append((name.group(1), boxes[0]))
    return signals, supplies


def edge_of(box, die):
    _, x0, y0, x1, y1 = box
    xc, yc = (x0 + x1) / 2, (y0 + y1) / 2
    distances = {"west": xc - die[0], "east": die[2] - xc, "south": yc - die[1], "north": die[3] - yc}
    return min(distances, key=distances.get)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    arguments = parser.parse_args()

    scale, die, section = read_def(arguments.def_file)
    signals, supplies = parse_pins(section, scale)
    if not signals or not supplies:
        fail("no signal or no supply pins")

    # Signal groups
    taken = set()
    rows = []
    for label, pattern in GROUPS:
        members = [(name, box) for name, box in signals if name not in taken and re.match(pattern, name)]
        if not members:
            fail(f"group {label} has no pin")
        taken.update(name for name, _ in members)
        edges = sorted({edge_of(box, die) for _, box in members})
        layers = sorted({box[0] for _, box in members})
        if len(edges) != 1:
            fail(f"group {label} lies on edges {edges}")
        along = [((box[1] + box[3]) / 2) if edges[0] in ("north", "south") else ((box[2] + box[4]) / 2)
                 for _, box in members]
        axis = "x" if edges[0] in ("north", "south") else "y"
        rows.append((label, len(members), edges[0], " ".join(layers), f"{axis} {min(along):.3f} to {max(along):.3f}"))
    left = [name for name, _ in signals if name not in taken]
    if left:
        fail(f"pins in no group: {' '.join(left[:8])}")

    print(f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um")
    print(f"{'group':38s} {'pins':>5s}  {'edge':6s} {'layer':6s} span (um)")
    for label, count, edge, layers, span in rows:
        print(f"{label:38s} {count:5d}  {edge:6s} {layers:6s} {span}")

    # Supply straps
    for net, boxes in sorted(supplies.items()):
        layers = sorted({box[0] for box in boxes})
        centres = sorted((box[1] + box[3]) / 2 for box in boxes)
        widths = sorted({round(box[3] - box[1], 3) for box in boxes})
        pitches = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
        print(f"{net}: {len(boxes)} straps on {' '.join(layers)}, width {widths}, pitch {pitches}, "
              f"first centre x {centres[0]:.3f}, last {centres[-1]:.3f}")


if __name__ == "__main__":
    main()
