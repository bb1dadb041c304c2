#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_picture.py : spare fields of a routed DEF as a picture
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

KIT_LEFS = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
            "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_128x64.lef"]

# Drawing order, last on top: layer, fill, frame
STYLES = [
    ("cell",   0xdcdcdc, 0xc4c4c4),
    ("macro",  0x9fb4c8, 0x506a84),
    ("table",  0x2e9e4f, 0x1b6e34),
    ("even",   0x1f5fd0, 0x0c3a8c),
    ("mapper", 0xe0641b, 0xa03c00),
    ("group",  None,     0x202020),
    ("die",    None,     0x000000),
]
FIELDS = ("even", "mapper")
TABLE_FLOPS = re.compile(r"^u_mapper\.level_table\[\d+\]\[\d+\]")

# A group is a thin strip one row high, so its frame is drawn this far out
# from its cells to stay visible at the picture's scale.
GROUP_MARGIN_UM = 0.8


def fail(message):
    print(f"spare_picture: {message}", file=sys.stderr)
    sys.exit(1)


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"{path}: {error.strerror}")
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)), kind.group(1) if kind else "CORE")
    return sizes


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not units or not die or not section:
        fail(f"{path}: no UNITS, DIEAREA or COMPONENTS section")
    scale = float(units.group(1))
    components = []
    place = re.compile(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)[^;]*;")
    for match in place.finditer(section.group(1)):
        name, master, x, y, orient = match.groups()
        components.append((name.replace("\\", ""), master, int(x) / scale, int(y) / scale, orient))
    if not components:
        fail(f"{path}: no placed component")
    return [int(value) / scale for value in die.groups()], components


def classify(name, master, kind):
    if master.startswith("FILLER"):
        return None
    if kind == "BLOCK":
        return "macro"
    spare = re.match(r"^spare_([a-z]+)_\d+_", name)
    if spare:
        if spare.group(1) not in FIELDS:
            fail(f"{name}: no colour for field {spare.group(1)}")
        return spare.group(1)
    if TABLE_FLOPS.match(name) and master.startswith(("SDF", "DFF")):
        return "table"
    return "cell"


def main():
    parser = argparse.ArgumentParser(description="Draw a level's spare fields from its DEF.")
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("--lef", nargs="+", help="LEF files, by default the kit's from $FLOW_HOME")
    parser.add_argument("--width", type=int, default=800)
    arguments = parser.parse_args()

    lefs = arguments.lef
    if not lefs:
        flow_home = os.environ.get("FLOW_HOME")
        if not flow_home:
            fail("no --lef and no FLOW_HOME")
        lefs = [os.path.join(flow_home, "platforms", "asap7", "lef", name) for name in KIT_LEFS]
    sizes = read_lef_sizes(lefs)
    die, components = read_def(arguments.def_file)

    # Boxes by layer
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {name: layout.layer(index + 1, 0) for index, (name, _, _) in enumerate(STYLES)}
    regions = {name: db.Region() for name in layers}
    groups = {}
    counts = dict.fromkeys(layers, 0)
    for name, master, x, y, orient in components:
        if master not in sizes:
            fail(f"{name}: master {master} is in no LEF")
        width, height, kind = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        layer = classify(name, master, kind)
        if layer is None:
            continue
        box = db.DBox(x, y, x + width, y + height).to_itype(layout.dbu)
        regions[layer].insert(box)
        counts[layer] += 1
        if layer in FIELDS:
            group = name.split("_")[2]
            key = (layer, group)
            groups[key] = groups.get(key, db.Box()) + box
    if not groups:
        fail(f"{arguments.def_file}: no spare cell")

    margin = int(GROUP_MARGIN_UM / layout.dbu)
    for box in groups.values():
        regions["group"].insert(box.enlarged(margin, margin))
    regions["group"] = regions["group"].merged()
    regions["group"] -= regions["group"].sized(-20)
    frame = db.DBox(*die).to_itype(layout.dbu)
    regions["die"].insert(db.Region(frame) - db.Region(frame).sized(-60))
    for name, region in regions.items():
        top.shapes(layers[name]).insert(region)

    # Rendering
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, False)
    for index, (_, fill, frame_colour) in enumerate(STYLES):
        node = lay.LayerPropertiesNode()
        node.source = f"{index + 1}/0@1"
        node.frame_color = frame_colour
        node.fill_color = frame_colour if fill is None else fill
        node.dither_pattern = 0
        node.width = 1
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    height = int(round(arguments.width * (die[3] - die[1]) / (die[2] - die[0])))
    target = db.DBox(*die).enlarged(1.0, 1.0)
    if os.path.exists(arguments.out):
        os.remove(arguments.out)
    view.save_image_with_options(arguments.out, arguments.width, height, 0, 1, 0, target, False)
    if not os.path.isfile(arguments.out):
        fail(f"{arguments.out} not written")

    fields = ", ".join(f"{field} {sum(1 for layer, _ in groups if layer == field)} groups" for field in FIELDS)
    print(f"spare_picture: {arguments.out}, {counts['cell']} cells, {counts['macro']} macros, "
          f"{counts['table']} table flops, {fields}")


if __name__ == "__main__":
    main()
