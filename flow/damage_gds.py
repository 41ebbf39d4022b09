# ============================================================================
# damage_gds.py : damaged copy of the final GDS for the density self-test
# ============================================================================

# Run as: klayout -zz -r flow/damage_gds.py -rd input=... -rd out=... -rd top=...
# The copy loses its Metal3 fill and gains a Metal2 fill sliver and one
# TopMetal2 shape.
import sys

import pya

layout = pya.Layout()
layout.read(input)
top_cell = layout.cell(top)
fill = layout.find_layer(30, 22)
if top_cell is None or fill is None:
    print("damage_gds.py: no top cell or no Metal3 fill to take out")
    sys.exit(1)
top_cell.shapes(fill).clear()
box = top_cell.bbox()
top_cell.shapes(layout.layer(134, 0)).insert(pya.Box(box.center().x, box.center().y,
                                                   box.center().x + 10000, box.center().y + 10000))
top_cell.shapes(layout.layer(10, 22)).insert(pya.Box(box.left + 5000, box.bottom + 5000,
                                                    box.left + 5300, box.bottom + 8000))
layout.write(out)
print(f"damage_gds.py: wrote {out}")
