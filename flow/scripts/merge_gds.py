import os
import re
import sys

import pya

level_dir = os.environ["LEVEL_DIR"]
platform = os.environ["PLATFORM_DIR"]
lefs = os.environ["GDS_LEFS"].split()
cell_gds = os.environ["GDS_CELLS"].split()
allowed_empty = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_\w+")

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.path.join(platform, "sg13g2.map")
config.lef_files = lefs
config.read_lef_with_def = True
config.macro_resolution_mode = 2
config.produce_cell_outlines = False
layout = pya.Layout()
layout.read(os.path.join(level_dir, "finish.def"), options)
top = layout.top_cell()

# cell views from their own layouts, read into the empty cells of the DEF
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.AddToCell
for path in cell_gds:
    layout.read(path, merge)

# cells of the libraries that the design does not use
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.delete_cell_rec(cell.cell_index())

empty = []
for cell in layout.each_cell():
    if cell.is_empty() and not allowed_empty.fullmatch(cell.name):
        empty.append(cell.name)
if empty:
    print("gds: cells without a layout: " + " ".join(sorted(empty)[:20]))
    sys.exit(1)

tops = [cell.name for cell in layout.top_cells()]
if tops != [top.name]:
    print("gds: more than one top cell: " + " ".join(tops))
    sys.exit(1)

out = os.path.join(level_dir, "final.gds")
layout.write(out)
print("gds: wrote %s, top cell %s, %d cells" % (out, top.name, layout.cells()))
