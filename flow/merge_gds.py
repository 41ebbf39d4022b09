# ============================================================================
# merge_gds.py : final DEF with the kit's cell and SRAM layouts
# ============================================================================

# Run as: klayout -zz -r flow/merge_gds.py -rd def=... -rd gds=... -rd out=...
# -rd top=... -rd lefs="..." -rd cells="..." -rd tech=... -rd map=...
import os
import sys

import pya


def fail(message):
    print(f"merge_gds.py: {message}")
    sys.exit(1)


for name in ("def", "out", "top", "lefs", "cells", "tech", "map"):
    if name not in globals():
        fail(f"missing -rd {name}")
for path in [globals()["def"], tech, map] + lefs.split() + cells.split():
    if not os.path.isfile(path):
        fail(f"no file {path}")

# ----------------------------------------------------------------------------
# DEF with the LEF views
# ----------------------------------------------------------------------------
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.map_file = map
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = False
options.lefdef_config.produce_placement_blockages = False
options.lefdef_config.produce_regions = False

layout = pya.Layout()
layout.read(globals()["def"], options)
top_cell = layout.cell(top)
if top_cell is None:
    fail(f"no cell {top} in the DEF")

# ----------------------------------------------------------------------------
# Cell layouts in place of the LEF views
# ----------------------------------------------------------------------------
# Every cell but the top and the vias is emptied, and the cell layouts are
# read over them, which fills each cell of the same name.
views = set()
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
        views.add(cell.name)

for path in cells.split():
    layout.read(path)

empty = sorted(c.name for c in layout.each_cell()
               if c.name in views and c.is_empty() and c.child_cells() == 0)
if empty:
    fail("no layout for " + " ".join(empty[:10]))

result = pya.Layout()
result.dbu = layout.dbu
merged = result.create_cell(top)
merged.copy_tree(top_cell)
result.write(out)
print(f"merge_gds.py: wrote {out} with {result.cells()} cells")
