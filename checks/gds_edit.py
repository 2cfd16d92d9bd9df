#!/usr/bin/env python3
# ============================================================================
# gds_edit.py : test copies of a GDS for the XOR check
# ============================================================================

import argparse
import re
import sys

import klayout.db as db


def read_gds(path, top_name):
    layout = db.Layout()
    layout.read(path)
    if top_name:
        top = layout.cell(top_name)
    else:
        tops = layout.top_cells()
        top = tops[0] if len(tops) == 1 else None
    if top is None:
        sys.exit(f"gds_edit: {path} has no single top cell, name one with --top")
    return layout, top


# The lowest, then leftmost, placement of a matching cell is moved, so the
# choice does not depend on the order of the file.
def move_cell(layout, top, pattern, distance):
    match = re.compile(pattern)
    chosen = None
    for instance in top.each_inst():
        if instance.is_regular_array() or not match.search(instance.cell.name):
            continue
        place = instance.trans.disp
        key = (place.y, place.x, instance.cell.name)
        if chosen is None or key < chosen[0]:
            chosen = (key, instance)
    if chosen is None:
        sys.exit(f"gds_edit: no placement of a cell matching {pattern} in {top.name}")
    instance = chosen[1]
    place = instance.dcplx_trans.disp
    instance.transform(db.Trans(round(distance / layout.dbu), 0))
    return f"moved {instance.cell.name} at ({place.x:.3f}, {place.y:.3f}) by {distance:.3f} um in x"


# The lowest, then leftmost, wire of the top cell on the layer that is at
# least a stub long, and whose end is mostly free, is made a stub longer.
def metal_edit(layout, top, pair, length):
    index = layout.layer(*pair)
    step = round(length / layout.dbu)
    wires = sorted((shape.bbox() for shape in top.shapes(index).each() if not shape.is_text()),
                   key=lambda box: (box.bottom, box.left, box.top, box.right))
    wires = [wire for wire in wires if max(wire.width(), wire.height()) >= step]
    for wire in wires:
        if wire.width() >= wire.height():
            stub = db.Box(wire.right, wire.bottom, wire.right + step, wire.top)
        else:
            stub = db.Box(wire.left, wire.top, wire.right, wire.top + step)
        area = db.Region(stub)
        covered = db.Region(db.RecursiveShapeIterator(layout, top, index, area, False)) & area
        if covered.area() * 4 <= stub.area():
            top.shapes(index).insert(stub)
            box = stub.to_dtype(layout.dbu)
            return f"added a {length:.3f} um stub on {pair[0]}/{pair[1]} at {box}"
    sys.exit(f"gds_edit: no free wire end on {pair[0]}/{pair[1]} in {top.name}")


def main():
    parser = argparse.ArgumentParser(description="Test copies of a GDS for the XOR check")
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--top")
    edit = parser.add_mutually_exclusive_group(required=True)
    edit.add_argument("--move-cell", action="store_true", help="move one inverter of the top cell")
    edit.add_argument("--metal-edit", action="store_true", help="add one short wire on a routing metal")
    parser.add_argument("--cell", default=r"^INV", help="pattern of the cell names to move")
    parser.add_argument("--distance", type=float, default=2.16, help="move in um")
    parser.add_argument("--layer", default="30/0", help="layer/datatype of the wire")
    parser.add_argument("--length", type=float, default=0.5, help="wire length in um")
    args = parser.parse_args()

    layout, top = read_gds(args.input, args.top)
    if args.move_cell:
        done = move_cell(layout, top, args.cell, args.distance)
    else:
        pair = tuple(int(number) for number in args.layer.split("/"))
        done = metal_edit(layout, top, pair, args.length)

    # No time stamps, so that the same edit gives the same file.
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.output, options)
    print(f"gds_edit: {done}, written to {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
