import re
import sys

import pya

# READ THE ROUTED DEF
# The platform's technology file carries the layer map. Its LEF list is
# replaced by the flow's own, with absolute paths, so that the vias and cells
# resolve wherever the DEF lies.
technology = pya.Technology()
technology.load(technology_file)
options = technology.load_layout_options
with open(definition + ".lefs") as listing:
    options.lefdef_config.lef_files = listing.read().split()

# Wires are read as joined paths. Read segment by segment, a wire that ends in
# a segment shorter than half its width lost that segment in the GDS.
options.lefdef_config.joined_paths = True

layout = pya.Layout()
layout.read(definition, options)
top = layout.cell(design)

# MERGE THE CELL LAYOUTS
# Cells from the LEFs are emptied and filled again from the GDS files. Vias
# and fill that the DEF itself defines keep their shapes.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in layouts.split():
    layout.read(path)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(design).copy_tree(layout.cell(design))

# CHECKS
# The fakeram macros have no layout in the kit and stay empty, as black boxes.
errors = 0
allowed = re.compile(allow_empty)
for cell in merged.each_cell():
    if cell.is_empty() and not allowed.match(cell.name):
        print(f"error: cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"error: cell {cell.name} is not placed")
        errors += 1
if errors:
    sys.exit(1)

# WRITE
# Without timestamps, the same layout gives the same bytes, so that a
# level's GDS that is streamed again still matches its sign-off.
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
merged.write(output, save)
print(f"wrote {output}: {merged.cells()} cells")
