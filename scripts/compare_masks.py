#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare_masks.py : front-end GDS layers of two layouts by XOR
# ----------------------------------------------------------------------------

import argparse
import fnmatch
import os
import re
import resource
import sys
import time

import klayout.db as db

THREADS = 4

# A layer of the map lies below M1 unless it is a metal, a via from V1 up or
# a marker without a mask. Every purpose of such a layer is compared, and a
# layer that a later map adds is compared unless it is named here.
BACK_END = re.compile(r"^(M\d+|V[1-9]\d*)$", re.IGNORECASE)
MARKERS = {"SRAMDRC", "BOUNDARY", "TEXT"}


class MaskError(Exception):
    pass


class LayerPair:
    def __init__(self, name, purpose, layer, datatype):
        self.name = name
        self.purpose = purpose
        self.layer = layer
        self.datatype = datatype

    @property
    def gds(self):
        return f"{self.layer}/{self.datatype}"

    @property
    def label(self):
        return f"{self.name} {self.purpose} {self.gds}"


def parse_arguments():
    parser = argparse.ArgumentParser(description="XOR the layers below M1 of two GDS files.")
    parser.add_argument("base")
    parser.add_argument("eco")
    parser.add_argument("--top", required=True)
    parser.add_argument("--layermap", required=True, help="the kit's layer map")
    parser.add_argument("--allow-empty", default="",
                        help="layers that may be empty in both files, as NAME or NAME.purpose, wildcards allowed")
    parser.add_argument("--report")
    return parser.parse_args()


# ----------------------------------------------------------------------------
# Layer map
# ----------------------------------------------------------------------------

def read_layer_map(path):
    if not os.path.isfile(path):
        raise MaskError(f"no layer map {path}")
    pairs = []
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 4 or not words[2].isdigit() or not words[3].isdigit():
                raise MaskError(f"{path}:{number}: unread line: {line.strip()}")
            pairs.append(LayerPair(words[0], words[1], int(words[2]), int(words[3])))
    if not pairs:
        raise MaskError(f"{path} holds no layer")
    return pairs


def front_end(pairs, path):
    selected = {}
    for pair in pairs:
        if BACK_END.match(pair.name) or pair.name.upper() in MARKERS:
            continue
        selected.setdefault((pair.layer, pair.datatype), pair)
    if not selected:
        raise MaskError(f"{path} lists no layer below M1")
    return [selected[key] for key in sorted(selected)]


def allowed_empty(selected, patterns):
    allowed = set()
    for pattern in patterns.replace(",", " ").split():
        full = pattern if "." in pattern else pattern + ".*"
        matched = {pair.gds for pair in selected if fnmatch.fnmatchcase(f"{pair.name}.{pair.purpose}", full)}
        if not matched:
            raise MaskError(f"--allow-empty {pattern} matches no front-end layer")
        allowed |= matched
    return allowed


# ----------------------------------------------------------------------------
# Layouts
# ----------------------------------------------------------------------------

def read_layout(path, top_name):
    if not os.path.isfile(path):
        raise MaskError(f"no file {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise MaskError(f"{path} cannot be read: {error}")
    if not layout.has_cell(top_name):
        raise MaskError(f"{path} holds no cell {top_name}")
    return layout


def placements(layout, top):
    counts = {top.cell_index(): 1}
    for cell_index in layout.each_cell_top_down():
        multiple = counts.get(cell_index)
        if not multiple:
            continue
        for instance in layout.cell(cell_index).each_inst():
            child = instance.cell_inst.cell_index
            counts[child] = counts.get(child, 0) + multiple * instance.size()
    return counts


class Side:
    """One file's shapes of one layer, counted flat and kept hierarchical."""

    def __init__(self, layout, top, counts, pair, store):
        index = layout.layer(pair.layer, pair.datatype)
        self.shapes = db.RecursiveShapeIterator(layout, top, index)
        self.store = store
        self.count = 0
        self.strings = set()
        for cell_index, multiple in counts.items():
            cell_shapes = layout.cell(cell_index).shapes(index)
            self.count += cell_shapes.size() * multiple
            for shape in cell_shapes.each(db.Shapes.STexts):
                self.strings.add(shape.text_string)

    def load(self, with_texts):
        self.region = db.Region(self.shapes, self.store)
        self.texts = db.Texts(self.shapes, self.store) if with_texts else None


# Texts carry no area, so each string is turned into small boxes at its
# positions for the XOR. A text that only changes its string shows as two.
def xor_shapes(base, eco, with_texts):
    results = [base.region ^ eco.region]
    if with_texts:
        for string in sorted(base.strings | eco.strings):
            base_marks = base.texts.with_text(string, False).polygons(1)
            eco_marks = eco.texts.with_text(string, False).polygons(1)
            results.append(base_marks ^ eco_marks)
    # The deep XOR splits a shape where it crosses into another cell, so it is
    # merged before it is counted.
    count = 0
    extent = db.Box()
    for result in results:
        if not result.is_empty():
            count += result.merged().count()
            extent += result.bbox()
    return count, extent


def compare_pair(base_side, eco_side):
    if base_side.count == 0 and eco_side.count == 0:
        return 0, db.Box()
    with_texts = bool(base_side.strings or eco_side.strings)
    base_side.load(with_texts)
    eco_side.load(with_texts)
    return xor_shapes(base_side, eco_side, with_texts)


def unmapped_layers(layouts, pairs):
    mapped = {(pair.layer, pair.datatype) for pair in pairs}
    found = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if (info.layer, info.datatype) not in mapped:
                found.add((info.layer, info.datatype))
    return [f"{layer}/{datatype}" for layer, datatype in sorted(found)]


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def compare(arguments, say):
    pairs = read_layer_map(arguments.layermap)
    selected = front_end(pairs, arguments.layermap)
    allowed = allowed_empty(selected, arguments.allow_empty)

    say("front-end layers: every pair of the layer map but metals, vias from V1 up and markers")
    for pair in selected:
        say(f"  {pair.name:<10} {pair.purpose:<10} {pair.gds}")

    base = read_layout(arguments.base, arguments.top)
    eco = read_layout(arguments.eco, arguments.top)
    if abs(base.dbu - eco.dbu) > 1e-12:
        raise MaskError(f"database units differ: {base.dbu} um in the base, {eco.dbu} um in the ECO")
    base_top = base.cell(arguments.top)
    eco_top = eco.cell(arguments.top)

    store = db.DeepShapeStore()
    store.threads = THREADS

    say("")
    say(f"{'layer':<10} {'purpose':<10} {'gds':<7} {'base':>10} {'eco':>10} {'xor':>8}")
    base_counts = placements(base, base_top)
    eco_counts = placements(eco, eco_top)
    rows = []
    extents = []
    for pair in selected:
        base_side = Side(base, base_top, base_counts, pair, store)
        eco_side = Side(eco, eco_top, eco_counts, pair, store)
        base_count, eco_count = base_side.count, eco_side.count
        differences, extent = compare_pair(base_side, eco_side)
        empty = base_count == 0 and eco_count == 0
        note = ("empty, allowed" if pair.gds in allowed else "empty") if empty else ""
        say(f"{pair.name:<10} {pair.purpose:<10} {pair.gds:<7} {base_count:>10} "
            f"{eco_count:>10} {differences:>8}  {note}".rstrip())
        rows.append((pair, base_count, differences, empty))
        if differences:
            extents.append(f"{pair.label}: XOR within {extent.to_dtype(base.dbu)} um")

    say("")
    for line in extents:
        say(line)
    not_compared = unmapped_layers([base, eco], pairs)
    if not_compared:
        say(f"not in the layer map, not compared: {', '.join(not_compared)}")

    # Verdict
    problems = []
    if sum(row[1] for row in rows) == 0:
        problems.append("the base holds no shape on any front-end layer")
    differing = [f"{pair.name} {pair.gds} ({differences})" for pair, _, differences, _ in rows if differences]
    if differing:
        problems.append("XOR shapes on " + ", ".join(differing))
    # A layer empty in both files fails unless --allow-empty names it, so that
    # a map whose numbers do not fit the files cannot pass by comparing nothing.
    empty = [pair.label for pair, _, _, is_empty in rows if is_empty and pair.gds not in allowed]
    if empty:
        problems.append("empty in both files: " + ", ".join(empty))
    return problems, len(rows)


def main():
    arguments = parse_arguments()
    start = time.time()
    report = open(arguments.report, "w") if arguments.report else None

    def say(line):
        print(line, flush=True)
        if report:
            report.write(line + "\n")

    say(f"base      {arguments.base}")
    say(f"eco       {arguments.eco}")
    say(f"top       {arguments.top}")
    say(f"layer map {arguments.layermap}")
    try:
        problems, compared = compare(arguments, say)
    except MaskError as error:
        problems, compared = [str(error)], 0
    except Exception as error:
        problems, compared = [f"{type(error).__name__}: {error}"], 0

    peak = resource.getrusage(resource.RUSAGE_SELF).ru_maxrss / 1024 / 1024
    say(f"run time {time.time() - start:.0f} s, peak memory {peak:.2f} GB")
    if problems:
        say(f"MASKS FAIL {arguments.top}: " + "; ".join(problems))
    else:
        say(f"MASKS PASS {arguments.top}: {compared} front-end layers without XOR shapes")
    if report:
        report.close()
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
