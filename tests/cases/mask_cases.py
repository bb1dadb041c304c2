#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# mask_cases.py : mask comparison on a moved cell and an M2 edit
# ----------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys

import klayout.db as db

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
COMPARE = os.path.join(ROOT, "scripts", "compare_masks.py")

M2_WIDTH_UM = 0.018


class CaseError(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser(description="Edited copies of a GDS against compare_masks.py.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", help="placed DEF of the GDS, by default beside it")
    parser.add_argument("--top", required=True)
    parser.add_argument("--instance", required=True, help="standard cell of the top, by its DEF name")
    parser.add_argument("--layermap", required=True)
    parser.add_argument("--allow-empty", default="")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


# ----------------------------------------------------------------------------
# DEF placement
# ----------------------------------------------------------------------------

def read_placement(path, name):
    if not os.path.isfile(path):
        raise CaseError(f"no DEF {path}")
    with open(path) as text:
        content = text.read()

    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", content, re.MULTILINE)
    row = re.search(r"^ROW\s+\S+\s+\S+\s+-?\d+\s+-?\d+\s+\S+\s+DO\s+\d+\s+BY\s+1\s+STEP\s+(\d+)\s+0\s*;",
                    content, re.MULTILINE)
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", content, re.MULTILINE | re.DOTALL)
    if not units or not row or not section:
        raise CaseError(f"{path}: no units, horizontal row or components")

    for statement in section.group(1).split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-" or words[1] != name:
            continue
        placed = re.search(r"\+\s*(PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
        if not placed:
            raise CaseError(f"{path}: {name} is not placed")
        scale = float(units.group(1))
        return {
            "master": words[2],
            "x": int(placed.group(2)) / scale,
            "y": int(placed.group(3)) / scale,
            "orient": placed.group(4),
            "site": int(row.group(1)) / scale,
        }
    raise CaseError(f"{path}: no component {name}")


# ----------------------------------------------------------------------------
# Edited copies
# ----------------------------------------------------------------------------

def layer_of(path, name, purpose):
    with open(path) as text:
        for line in text:
            words = line.split()
            if len(words) == 4 and words[0] == name and words[1] == purpose:
                return int(words[2]), int(words[3])
    raise CaseError(f"{path}: no {name} {purpose}")


# The GDS has no instance names, so the instance is the one of its master
# whose cell boundary starts at the DEF location.
def find_instance(layout, top, placement, boundary):
    if not layout.has_cell(placement["master"]):
        raise CaseError(f"the GDS holds no cell {placement['master']}")
    master = layout.cell(placement["master"])
    outline = master.bbox_per_layer(layout.layer(*boundary))
    if outline.empty():
        raise CaseError(f"{master.name} has no boundary shape")
    corner = db.Point(round(placement["x"] / layout.dbu), round(placement["y"] / layout.dbu))
    probe = db.Box(corner, corner + db.Vector(1, 1))
    found = [instance for instance in top.each_touching_inst(probe)
             if instance.cell_index == master.cell_index()
             and outline.transformed(instance.trans).p1 == corner]
    if len(found) != 1:
        raise CaseError(f"{len(found)} instances of {master.name} start at {corner} in the GDS")
    return found[0], outline.transformed(found[0].trans)


def write(layout, path):
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    layout.write(path, options)


def write_copies(arguments, placement):
    layout = db.Layout()
    layout.read(arguments.gds)
    if not layout.has_cell(arguments.top):
        raise CaseError(f"{arguments.gds} holds no cell {arguments.top}")
    top = layout.cell(arguments.top)
    boundary = layer_of(arguments.layermap, "BOUNDARY", "drawing")
    instance, outline = find_instance(layout, top, placement, boundary)
    print(f"mask cases: {arguments.instance} ({placement['master']}, {placement['orient']}) at {outline}")

    copies = {name: os.path.join(arguments.out, f"{name}.gds") for name in ("unchanged", "moved", "m2")}
    write(layout, copies["unchanged"])

    # Moved cell
    shift = db.Trans(round(placement["site"] / layout.dbu), 0)
    instance.transform(shift)
    write(layout, copies["moved"])
    instance.transform(shift.inverted())

    # M2 wire
    half_width = round(M2_WIDTH_UM / 2 / layout.dbu)
    centre = outline.center().y
    wire = db.Box(outline.left, centre - half_width, outline.right, centre + half_width)
    top.shapes(layout.layer(*layer_of(arguments.layermap, "M2", "drawing"))).insert(wire)
    write(layout, copies["m2"])
    return copies


# ----------------------------------------------------------------------------
# Comparisons
# ----------------------------------------------------------------------------

def run_compare(arguments, name, copy):
    report = os.path.join(arguments.out, f"{name}.rpt")
    command = [sys.executable, COMPARE, arguments.gds, copy, "--top", arguments.top,
               "--layermap", arguments.layermap, "--allow-empty", arguments.allow_empty, "--report", report]
    result = subprocess.run(command, capture_output=True, text=True)
    lines = result.stdout.strip().splitlines()
    last = lines[-1] if lines else result.stderr.strip()
    usage = next((line for line in lines if line.startswith("run time ")), "run time unknown")
    return result.returncode, last, usage[len("run time "):]


def main():
    arguments = parse_arguments()
    os.makedirs(arguments.out, exist_ok=True)
    def_file = arguments.def_file or os.path.splitext(arguments.gds)[0] + ".def"
    try:
        placement = read_placement(def_file, arguments.instance)
        copies = write_copies(arguments, placement)
    except (CaseError, RuntimeError, OSError) as error:
        print(f"MASK CASES FAIL: {error}")
        sys.exit(1)

    expected = {"unchanged": "pass", "moved": "XOR", "m2": "pass"}
    failures = 0
    print(f"{'case':<10} {'expected':<9} {'exit':>4}  {'run':<30} last line")
    for name, copy in copies.items():
        code, last, usage = run_compare(arguments, name, copy)
        if expected[name] == "pass":
            good = code == 0 and last.startswith("MASKS PASS")
        else:
            good = code == 1 and last.startswith("MASKS FAIL") and "XOR shapes on" in last
        failures += not good
        print(f"{name:<10} {expected[name]:<9} {code:>4}  {usage:<30} {last}")

    if failures:
        print(f"MASK CASES FAIL: {failures} of {len(copies)} cases ended otherwise")
        sys.exit(1)
    print(f"MASK CASES PASS: {len(copies)} cases as expected")


if __name__ == "__main__":
    main()
