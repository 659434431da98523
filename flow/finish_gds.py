# Stream a routed DEF to GDS with the cells' own layouts merged in.
# Variables (klayout -rd): def_file, gds_file, lyt, lefs, cell_gds, allow_empty
import re
import sys

import pya

technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split()
# Cells come in empty and take their content from the GDS files below.
lefdef.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Later files overwrite the empty cells of the same name. A block's own GDS
# brings its copy of the standard cells, which are the same.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for path in cell_gds.split():
    layout.read(path, merge)

# cells still without a layout
missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or not cell.bbox().empty():
        continue
    if re.fullmatch(allow_empty, cell.name):
        continue
    if cell.parent_cells() == 0:
        continue
    missing.append(cell.name)
if missing:
    print("finish_gds: no layout for " + " ".join(sorted(missing)))
    sys.exit(1)

# stray top cells left by the cell libraries
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# No time stamp, so that the same layout gives the same file, and a level's
# GDS keeps the identity that its own sign-off run recorded.
options = pya.SaveLayoutOptions()
options.write_context_info = False
options.gds2_write_timestamps = False
layout.write(gds_file, options)
print("finish_gds: wrote %s, top cell %s, %d cells" % (gds_file, top.name, layout.cells()))
