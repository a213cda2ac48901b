# GDS merge of a routed level

import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file of the kit")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
parser.add_argument("--cells", nargs="+", required=True, help="GDS of the standard cells")
parser.add_argument("--blocks", nargs="*", default=[], help="GDS of hardened blocks placed in the level")
parser.add_argument("--allow-empty", default="^$", help="cells that may have no layout, as a pattern")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# read the routed DEF with the kit's layer map
# The LEF paths are made whole, since the reader takes them relative to the DEF's folder. A macro that it
# finds in no LEF becomes an empty cell that it places without regard to its orientation.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in args.lef]
config.macro_resolution_mode = 1
options.lefdef_config = config
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cells()[0]
print(f"merge: {args.def_file} read, top cell {top.name}")

# refuse a macro that no LEF describes
missing = sorted(
    layout.cell(index).name
    for index in top.called_cells()
    if layout.cell(index).is_empty() and not layout.cell(index).name.startswith("VIA")
)
if missing:
    print(f"merge: {len(missing)} macros are in no LEF: {' '.join(missing[:10])}", file=sys.stderr)
    sys.exit(1)

# clear every abstract cell, keeping the vias that the DEF defines
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
        cell.ghost_cell = True

# fill the cells from their layouts
for path in args.cells:
    layout.read(path)
    print(f"merge: cells from {path}")

# A block's own copies of the standard cells and vias are skipped, so only its top cell and what is new to
# this level come in.
block_options = db.LoadLayoutOptions()
block_options.cell_conflict_resolution = db.LoadLayoutOptions.SkipNewCell
for path in args.blocks:
    layout.read(path, block_options)
    print(f"merge: block from {path}")

# refuse a cell that is still empty
allowed = re.compile(args.allow_empty)
empty = sorted(
    layout.cell(index).name
    for index in top.called_cells()
    if layout.cell(index).is_empty() and not allowed.search(layout.cell(index).name)
)
if empty:
    print(f"merge: {len(empty)} cells have no layout: {' '.join(empty[:10])}", file=sys.stderr)
    sys.exit(1)

# write the top cell and all below it
result = db.Layout()
result.dbu = layout.dbu
result.create_cell(top.name).copy_tree(top)
# Leave out the time stamps, so that the same layout always gives the same file.
options = db.SaveLayoutOptions()
options.gds2_write_timestamps = False
result.write(args.out, options)
print(f"merge: wrote {args.out} with {result.cells()} cells")
