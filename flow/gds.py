"""Stream a routed level to GDS, with the layouts of its cells and blocks merged in."""
import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the level")
parser.add_argument("--top", required=True, help="name of the level's top cell")
parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cells and blocks")
parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells and blocks")
parser.add_argument("--allow-empty", default="", help="cells that have no layout, as a regular expression")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# The DEF with the platform's layer map. LEF paths are made absolute, since
# relative ones would count from the DEF's folder and vias would go missing.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds: no cell {args.top} in {args.def_file}")

# Cells keep only what the layouts below give them; vias stay as the DEF made them
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# A block's own copy of a standard cell replaces the library's, which is the same
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in args.gds:
    layout.read(path, merge)

# The top cell and what it uses, nothing else
result = db.Layout()
result.dbu = layout.dbu
result.create_cell(args.top).copy_tree(top)

allowed = re.compile(args.allow_empty) if args.allow_empty else None
errors = 0
for cell in result.each_cell():
    if not cell.is_empty():
        continue
    if allowed is not None and allowed.fullmatch(cell.name):
        print(f"gds: {cell.name} has no layout, as allowed")
    else:
        print(f"gds: ERROR {cell.name} has no layout")
        errors += 1
if errors:
    sys.exit(f"gds: {errors} cells without a layout")

# Zero dates in BGNLIB and BGNSTR. The writer stamps both with the time of
# writing by default, so two builds of one commit gave different bytes.
save = db.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
result.write(args.out, save)
print(f"gds: wrote {args.out}, {result.cells()} cells")
