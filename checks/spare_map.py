#!/usr/bin/env python3
# ============================================================================
# spare_map.py : placement picture with the spare groups marked
# ============================================================================

import argparse
import os
import sys

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from spare_check import CheckError, cell_sizes, components, plan  # noqa: E402

# Layer, fill colour and frame colour of each kind of cell: the named
# logic's registers in blue, the spare groups in red
KINDS = {
    "cell":  (1, 0x9aa5b1, 0x9aa5b1),
    "macro": (2, 0x3b4a5a, 0x1c2630),
    "logic": (3, 0x1f5fbf, 0x1f5fbf),
    "spare": (4, 0xe8291c, 0xe8291c),
}


def main():
    parser = argparse.ArgumentParser(description="placement picture with the spare groups marked")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF of macros and partitions")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1600)
    args = parser.parse_args()

    try:
        spec = plan(args.settings, args.level)
        sizes = cell_sizes(spec["lefs"] + args.lef)
        cells = components(args.def_file)
    except (CheckError, OSError) as error:
        print(f"spare-map {args.level}: ERROR {error}")
        return 2

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(args.level)
    layers = {kind: layout.layer(number, 0) for kind, (number, _, _) in KINDS.items()}
    groups = {}
    for cell in cells:
        if cell["master"] not in sizes:
            print(f"spare-map {args.level}: ERROR no size for {cell['master']}")
            return 2
        width, height = sizes[cell["master"]]
        box = db.DBox(cell["x"], cell["y"], cell["x"] + width, cell["y"] + height)
        if cell["name"].startswith(spec["prefix"]):
            group = cell["name"][len(spec["prefix"]):].split("_")[0]
            groups[group] = groups.get(group, db.DBox()) + box
        elif height > 1.0:
            top.shapes(layers["macro"]).insert(box)
        elif cell["master"].startswith(("DFF", "SDF")) and any(
                pattern.search(cell["name"]) for pattern in spec["logic"]):
            top.shapes(layers["logic"]).insert(box)
        else:
            top.shapes(layers["cell"]).insert(box)

    # A group is drawn larger than its row, so that it shows at full size.
    for box in groups.values():
        top.shapes(layers["spare"]).insert(box.enlarged(1.5, 1.5))

    # The view reads the picture's shapes from a file beside it.
    shapes_file = os.path.splitext(args.out)[0] + ".oas"
    layout.write(shapes_file)
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.load_layout(shapes_file, False)
    view.clear_layers()
    for kind, (number, fill, frame) in KINDS.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0@{index + 1}"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    box = top.dbbox()
    height = int(args.width * box.height() / box.width())
    view.save_image(args.out, args.width, height)
    print(f"spare-map {args.level}: {len(groups)} groups marked in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
