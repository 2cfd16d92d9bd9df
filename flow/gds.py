# ============================================================================
# gds.py : merge a routed DEF with the cell and block layouts
# ============================================================================

import os
import sys

import klayout.db as db

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
def_file = os.environ["GDS_DEF"]
out_file = os.environ["GDS_OUT"]
block_lefs = os.environ.get("BLOCK_LEFS", "").split()
block_gds = os.environ.get("BLOCK_GDS", "").split()

# ----------------------------------------------------------------------------
# Technology and reader settings
# ----------------------------------------------------------------------------

technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config

lef_dir = os.path.join(platform, "lef")
lefdef.lef_files = [
    os.path.join(lef_dir, "asap7_tech_1x_201209.lef"),
    os.path.join(lef_dir, "asap7sc7p5t_28_R_1x_220121a.lef"),
    os.path.join(lef_dir, "asap7sc7p5t_28_L_1x_220121a.lef"),
    os.path.join(lef_dir, "asap7sc7p5t_28_SL_1x_220121a.lef"),
    os.path.join(lef_dir, "fakeram_256x128.lef"),
    os.path.join(lef_dir, "fakeram7_64x256.lef"),
] + block_lefs
lefdef.read_lef_with_def = False

# Cells and blocks come from their own layouts. The SRAMs have none in the
# kit, so they keep their LEF abstract.
cell_gds = [
    os.path.join(platform, "gds", "asap7sc7p5t_28_R_220121a.gds"),
    os.path.join(platform, "gds", "asap7sc7p5t_28_L_220121a.gds"),
    os.path.join(platform, "gds", "asap7sc7p5t_28_SL_220121a.gds"),
]
macro_layouts = []
for path in cell_gds + block_gds:
    if not os.path.exists(path):
        sys.exit(f"gds: missing layout {path}")
    layout = db.Layout()
    layout.read(path)
    macro_layouts.append(layout)
lefdef.macro_layouts = macro_layouts

# ----------------------------------------------------------------------------
# Merge
# ----------------------------------------------------------------------------

top = db.Layout()
top.read(def_file, options)

missing = []
for cell in top.each_cell():
    if cell.is_ghost_cell() and cell.name not in ("fakeram_256x128", "fakeram7_64x256"):
        missing.append(cell.name)
if missing:
    sys.exit(f"gds: no layout for {' '.join(sorted(missing))}")

# No time stamps, so that the same layout gives the same file.
save = db.SaveLayoutOptions()
save.gds2_write_timestamps = False
top.write(out_file, save)
print(f"gds: {out_file} with {top.cells()} cells")
