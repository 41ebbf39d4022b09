# ============================================================================
# damage_masks.py : copy of a GDS with one planted shape
# ============================================================================

# Run as: klayout -zz -r flow/damage_masks.py -rd input=... -rd out=... -rd top=...
# -rd layer=LAYER/DATATYPE; the copy gains a 10 um square at the die's centre.
import sys

import pya

for name in ("input", "out", "top", "layer"):
    if name not in globals():
        print(f"damage_masks.py: missing -rd {name}")
        sys.exit(1)

layout = pya.Layout()
layout.read(input)
top_cell = layout.cell(top)
if top_cell is None:
    print(f"damage_masks.py: no cell {top}")
    sys.exit(1)
number, datatype = (int(value) for value in layer.split("/"))
center = top_cell.bbox().center()
size = int(round(10.0 / layout.dbu))
top_cell.shapes(layout.layer(number, datatype)).insert(pya.Box(center.x, center.y, center.x + size, center.y + size))
layout.write(out)
print(f"damage_masks.py: wrote {out} with a square on {layer}")
