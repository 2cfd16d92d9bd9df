#!/usr/bin/env python3
# ============================================================================
# gds_xor.py : layer by layer XOR of two GDS files
# ============================================================================

import argparse
import hashlib
import os
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path

import klayout.db as db

METAL_FILE = Path(__file__).with_name("metal_layers.txt")

# A layer whose windows would hold more boxes than this is compared whole,
# in tiles of this size.
WINDOW_LIMIT = 100000
TILE_UM      = 50.0

# Cells are paired by content, so that a cell renamed in a merge (INVx1$1)
# still meets its original.
DIFF_FLAGS = (db.LayoutDiff.Verbose | db.LayoutDiff.SmartCellMapping | db.LayoutDiff.NoTextOrientation
              | db.LayoutDiff.NoProperties | db.LayoutDiff.NoLayerNames | db.LayoutDiff.BoxesAsPolygons
              | db.LayoutDiff.PathsAsPolygons | db.LayoutDiff.DontSummarizeMissingLayers)


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Kit layers
# ----------------------------------------------------------------------------

def kit_folder():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckError("FLOW_HOME is not set, so the kit's layers are unknown")
    return Path(flow_home) / "platforms" / "asap7"


def read_layer_names(path):
    names = {}
    for entry in ElementTree.parse(path).iter("properties"):
        source = re.match(r"\s*(\d+)/(\d+)", entry.findtext("source") or "")
        if source:
            name = re.sub(r"^\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "").strip()
            names[(int(source[1]), int(source[2]))] = name or "-"
    if not names:
        raise CheckError(f"{path}: no layers")
    return names


# Layer numbers that the standard cells draw on, in any datatype
def read_cell_layers(paths):
    if not paths:
        raise CheckError("no standard-cell GDS in the kit")
    layers = set()
    for path in paths:
        layout = db.Layout()
        layout.read(str(path))
        layers |= {info.layer for info in layout.layer_infos()}
    return layers


# Names are looked up by the first word of the kit's layer names and cover
# every datatype of the layer. L/D names one datatype, a bare L all of them.
def read_metal_layers(value, names):
    path = Path(value)
    if path.is_file():
        words = [word for line in path.read_text().splitlines() for word in line.split("#")[0].split()]
    else:
        words = value.replace(",", " ").split()
    numbers = {name.split()[0]: layer for (layer, datatype), name in names.items() if name != "-"}
    layers = set()
    pairs = set()
    for word in words:
        number = re.fullmatch(r"(\d+)(?:/(\d+))?", word)
        if number and number[2] is not None:
            pairs.add((int(number[1]), int(number[2])))
        elif number:
            layers.add(int(number[1]))
        elif word in numbers:
            layers.add(numbers[word])
        else:
            raise CheckError(f"{value}: no layer named {word} in the kit")
    if not words:
        raise CheckError(f"{value}: no layers listed")
    return (lambda pair: pair[0] in layers or pair in pairs), " ".join(words)


# ----------------------------------------------------------------------------
# Layouts
# ----------------------------------------------------------------------------

def md5(path):
    digest = hashlib.md5()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_gds(path, top_name):
    if not Path(path).is_file():
        raise CheckError(f"{path}: no such file")
    layout = db.Layout()
    layout.read(str(path))
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise CheckError(f"{path}: no cell {top_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            listed = " ".join(cell.name for cell in tops[:5])
            raise CheckError(f"{path}: {len(tops)} top cells ({listed}), name one with --top")
        top = tops[0]
    return layout, top


# Flat number of placements of every cell under the top
def placement_counts(layout, top):
    counts = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        count = counts.get(index)
        if not count:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            counts[child] = counts.get(child, 0) + count * instance.size()
    return counts


def shape_counts(layout, counts, indexes):
    return {pair: sum(count * layout.cell(cell).shapes(index).size() for cell, count in counts.items())
            for pair, index in indexes.items()}


def empty_cells(layout, top, counts):
    return {layout.cell(index).name: count for index, count in counts.items()
            if index != top.cell_index() and layout.cell(index).bbox().empty()}


# ----------------------------------------------------------------------------
# Differences cell by cell
# ----------------------------------------------------------------------------

class Differences:
    """Boxes around every shape or instance that one file holds alone."""

    def __init__(self, layouts, tops, indexes):
        self.layouts = layouts
        self.indexes = indexes
        self.boxes = {}
        self.moved_empty = 0
        self.renamed = 0
        self.unlocated = 0
        self.cells = None
        self.layer = None

        diff = db.LayoutDiff()
        diff.on_begin_cell.add(self.begin_cell)
        diff.on_begin_layer.add(self.begin_layer)
        for kind in ("polygon", "path", "box", "text", "edge", "edge_pair"):
            getattr(diff, f"on_{kind}_in_a_only").add(self.shape_in_base)
            getattr(diff, f"on_{kind}_in_b_only").add(self.shape_in_new)
        diff.on_instance_in_a_only.add(self.instance_in_base)
        diff.on_instance_in_b_only.add(self.instance_in_new)
        diff.on_cell_name_differs.add(self.cell_renamed)
        for kind in ("bbox_differs", "per_layer_bbox_differs", "cell_in_a_only", "cell_in_b_only",
                     "layer_in_a_only", "layer_in_b_only"):
            getattr(diff, f"on_{kind}").add(self.other)
        same = diff.compare(tops[0], tops[1], DIFF_FLAGS, 0)

        # Cells paired under other names leave the shapes as they are.
        self.located = bool(self.boxes) or self.moved_empty > 0
        self.same = same or not (self.located or self.unlocated)

    def begin_cell(self, base_cell, new_cell):
        self.cells = (base_cell.cell_index(), new_cell.cell_index())

    def cell_renamed(self, base_cell, new_cell):
        self.renamed += 1

    def other(self, *details):
        self.unlocated += 1

    def begin_layer(self, info, base_index, new_index):
        self.layer = (info.layer, info.datatype)

    def add(self, side, layer, box):
        cell_boxes = self.boxes.setdefault((side, self.cells[side]), {})
        cell_boxes.setdefault(layer, []).append(box.enlarged(1, 1))

    def shape_in_base(self, shape, property_id):
        self.add(0, self.layer, shape.bbox())

    def shape_in_new(self, shape, property_id):
        self.add(1, self.layer, shape.bbox())

    def add_instance(self, side, instance):
        layout = self.layouts[side]
        if layout.cell(instance.cell_index).bbox().empty():
            self.moved_empty += instance.size()
            return
        for layer, index in self.indexes[side].items():
            box = instance.bbox(layout, index)
            if not box.empty():
                self.add(side, layer, box)

    def instance_in_base(self, instance, property_id):
        self.add_instance(0, instance)

    def instance_in_new(self, instance, property_id):
        self.add_instance(1, instance)


def placements_of(layout, top, cell_index):
    if cell_index == top.cell_index():
        return [db.ICplxTrans()]
    found = []
    walk = top.begin_instances_rec()
    walk.targets = [cell_index]
    while not walk.at_end():
        found.append(walk.trans() * walk.inst_trans())
        walk.next()
    return found


# Windows in the top's coordinates, by layer. None stands for the whole
# layer.
def windows(differences, layouts, tops, counts):
    found = {}
    for (side, cell_index), layers in sorted(differences.boxes.items()):
        placed = counts[side].get(cell_index, 0)
        transforms = None
        for layer, boxes in layers.items():
            known = found.setdefault(layer, [])
            if known is None:
                continue
            if placed * len(boxes) + len(known) > WINDOW_LIMIT:
                found[layer] = None
                continue
            if transforms is None:
                transforms = placements_of(layouts[side], tops[side], cell_index)
            known.extend(box.transformed(transform) for transform in transforms for box in boxes)
    return found


# ----------------------------------------------------------------------------
# XOR
# ----------------------------------------------------------------------------

def window_xor(sides, window):
    regions = []
    for layout, top, index in sides:
        shapes = db.RecursiveShapeIterator(layout, top, index, window, False)
        regions.append(db.Region(shapes) & window)
    return regions[0] ^ regions[1]


def tiled_xor(sides, threads):
    result = db.Region()
    tiles = db.TilingProcessor()
    tiles.threads = threads
    tiles.dbu = sides[0][0].dbu
    tiles.tile_size(TILE_UM, TILE_UM)
    tiles.input("a", sides[0][1].begin_shapes_rec(sides[0][2]))
    tiles.input("b", sides[1][1].begin_shapes_rec(sides[1][2]))
    tiles.output("x", result)
    tiles.queue("_output(x, a ^ b)")
    tiles.execute("gds xor")
    return result


def labels(layout, top, index, window):
    if window is None:
        shapes = top.begin_shapes_rec(index)
    else:
        shapes = db.RecursiveShapeIterator(layout, top, index, window, False)
    shapes.shape_flags = db.Shapes.STexts
    found = Counter()
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found[(text.string, text.x, text.y)] += 1
        shapes.next()
    return found


def compare_layer(sides, window, threads):
    if window is None:
        area = tiled_xor(sides, threads).area()
    else:
        area = window_xor(sides, window).area()
    base_labels, new_labels = (labels(*side, window) for side in sides)
    moved_labels = sum(((base_labels - new_labels) + (new_labels - base_labels)).values())
    return area, moved_labels


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def number(pair):
    return f"{pair[0]}/{pair[1]}"


def describe(pair, names):
    return f"{number(pair)} {names.get(pair, '-')}"


def run(args, say):
    kit = kit_folder()
    names = read_layer_names(kit / "KLayout" / "asap7.lyp")
    cell_layers = read_cell_layers(sorted((kit / "gds").glob("*.gds")))
    may_change, metal_text = read_metal_layers(args.allowed, names)

    def rule(pair):
        if may_change(pair):
            return "metal list"
        return "kit cells" if pair[0] in cell_layers else "unlisted"

    paths = [args.base] + ([args.new] if args.new else [])
    layouts = []
    tops = []
    for path in paths:
        layout, top = read_gds(path, args.top)
        layouts.append(layout)
        tops.append(top)
    if len(layouts) == 2:
        if layouts[0].dbu != layouts[1].dbu:
            raise CheckError(f"database units differ ({layouts[0].dbu:g} and {layouts[1].dbu:g} um)")
        if tops[0].name != tops[1].name:
            raise CheckError(f"top cells differ ({tops[0].name} and {tops[1].name}), name one with --top")

    pairs = sorted({(info.layer, info.datatype) for layout in layouts for info in layout.layer_infos()})
    indexes = [{pair: layout.layer(*pair) for pair in pairs} for layout in layouts]
    counts = [placement_counts(layout, top) for layout, top in zip(layouts, tops)]
    shapes = [shape_counts(layout, count, index) for layout, count, index in zip(layouts, counts, indexes)]
    empties = [empty_cells(layout, top, count) for layout, top, count in zip(layouts, tops, counts)]

    for label, path, top in zip(("base", "new"), paths, tops):
        say(f"{label:<6} {path}  top {top.name}  md5 {md5(path)}")
    listed = os.path.relpath(args.allowed) if Path(args.allowed).is_file() else "--allowed"
    say(f"metal  {metal_text}  ({listed})")
    say("rules  metal list: may change; kit cells: layer of the kit's cells, base; unlisted: base")
    shared = sorted({pair[0] for pair in pairs if may_change(pair) and pair[0] in cell_layers})
    if shared:
        shared_names = " ".join(f"{layer} ({names.get((layer, 0), '-').split()[0]})" for layer in shared)
        say(f"note   the kit's cells draw on layers {shared_names} too, which may change all the same")
    empty_names = sorted(set().union(*empties))
    if empty_names:
        say(f"note   cells without shapes ({' '.join(empty_names)}) are compared by placement")

    # Record of one file
    if len(layouts) == 1:
        say()
        say(f"{'layer':<8} {'name':<16} {'shapes':>10}  {'metal':<5} rule")
        for pair in pairs:
            say(f"{number(pair):<8} {names.get(pair, '-'):<16} {shapes[0][pair]:>10}  "
                f"{'yes' if may_change(pair) else 'no':<5} {rule(pair)}")
        say(f"{'-':<8} {'empty cells':<16} {sum(empties[0].values()):>10}  {'no':<5} placements")
        say(f"may change: {' '.join(number(pair) for pair in pairs if may_change(pair))}")
        return 0

    # Comparison of two files
    differences = Differences(layouts, tops, indexes)
    if args.flat or (not differences.same and not differences.located):
        if not args.flat:
            say("note   the differences were not located, so every layer is compared whole")
        found = {pair: None for pair in pairs}
    elif differences.same:
        found = {}
    else:
        found = windows(differences, layouts, tops, counts)
    if differences.renamed:
        say(f"note   {differences.renamed} cells are paired by content under other names")
    whole = sum(1 for window in found.values() if window is None)
    say(f"method cell by cell, then {len(found) - whole} layers in windows and {whole} whole")

    dbu_area = layouts[0].dbu ** 2
    differing = []
    say()
    say(f"{'layer':<8} {'name':<16} {'base':>10} {'new':>10} {'xor um2':>12} {'labels':>7}  {'metal':<5} rule")
    for pair in pairs:
        area, moved_labels = 0, 0
        if pair in found:
            window = found[pair]
            if window is not None:
                window = db.Region(window).merged()
            sides = [(layout, top, index[pair]) for layout, top, index in zip(layouts, tops, indexes)]
            area, moved_labels = compare_layer(sides, window, args.threads)
        if area or moved_labels:
            differing.append(pair)
        xor_text = f"{area * dbu_area:.6f}" if area else "same"
        label_text = str(moved_labels) if moved_labels else "same"
        say(f"{number(pair):<8} {names.get(pair, '-'):<16} "
            f"{shapes[0][pair]:>10} {shapes[1][pair]:>10} {xor_text:>12} {label_text:>7}  "
            f"{'yes' if may_change(pair) else 'no':<5} {rule(pair)}")
    placed = [sum(empty.values()) for empty in empties]
    moved = differences.moved_empty
    say(f"{'-':<8} {'empty cells':<16} {placed[0]:>10} {placed[1]:>10} "
        f"{f'{moved} inst' if moved else 'same':>12} {'-':>7}  {'no':<5} placements")

    base_differs = [describe(pair, names) for pair in differing if not may_change(pair)]
    if moved:
        base_differs.append("placements of cells without shapes")
    say()
    if base_differs:
        say(f"FAIL base layers differ: {', '.join(base_differs)}")
        return 1
    if differing:
        say(f"PASS only metal layers differ: {', '.join(describe(pair, names) for pair in differing)}")
        return 0
    say("PASS no layer differs")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Layer by layer XOR of two GDS files")
    parser.add_argument("--base", required=True, help="GDS as released")
    parser.add_argument("--new", help="GDS after the change; without it the base is recorded")
    parser.add_argument("--top", help="top cell, if a file has more than one")
    parser.add_argument("--allowed", default=str(METAL_FILE), help="layers a metal-only change may alter, or a file of them")
    parser.add_argument("--report", help="copy of the output")
    parser.add_argument("--threads", type=int, default=4, help="threads for a layer compared whole")
    parser.add_argument("--flat", action="store_true", help="compare every layer whole, in tiles")
    args = parser.parse_args()

    lines = []

    def say(text=""):
        print(text, flush=True)
        lines.append(text)

    # Any failure to read or compare ends the run as unable to check.
    try:
        if args.threads < 1:
            raise CheckError("--threads must be at least 1")
        status = run(args, say)
    except Exception as error:
        say(f"ERROR {error}")
        status = 2
    if args.report:
        try:
            Path(args.report).parent.mkdir(parents=True, exist_ok=True)
            Path(args.report).write_text("\n".join(lines) + "\n")
        except OSError as error:
            print(f"ERROR {args.report}: {error.strerror}")
            status = 2
    return status


if __name__ == "__main__":
    sys.exit(main())
