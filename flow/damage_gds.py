# ============================================================================
# damage_gds.py : damaged copy of the final GDS for the density self-test
# ============================================================================

# Run as: klayout -zz -r flow/damage_gds.py -rd input=... -rd out=... -rd top=...
# The copy loses its Metal3 fill and every Activ and GatPoly shape, and
# gains a Metal2 fill sliver, one TopMetal2 shape, an Activ block that
# crowds the lower left window, a Metal4 plate without slits and an LBE
# opening over a quarter of the die.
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


def um(value):
    return int(round(value / layout.dbu))


def add(layer, datatype, left, bottom, width, height):
    top_cell.shapes(layout.layer(layer, datatype)).insert(
        pya.Box(left, bottom, left + um(width), bottom + um(height)))


add(134, 0, box.center().x, box.center().y, 10, 10)
add(10, 22, box.left + um(5), box.bottom + um(5), 0.3, 3)

# device layers out of every cell
cleared = 0
for index in layout.layer_indexes():
    if layout.get_info(index).layer in (1, 5):
        cleared += sum(cell.shapes(index).size() for cell in layout.each_cell())
        layout.clear_layer(index)
if cleared == 0:
    print("damage_gds.py: no Activ or GatPoly to take out")
    sys.exit(1)

# 700 um of Activ fill 77% of the lower left 800 um window and 9% of the die
add(1, 22, box.left, box.bottom, 700, 700)
add(50, 0, box.center().x - um(300), box.center().y - um(300), 50, 50)
side = (0.25 * box.area()) ** 0.5 * layout.dbu + 1
add(157, 0, box.center().x - um(side / 2), box.center().y - um(side / 2), side, side)
layout.write(out)
print(f"damage_gds.py: wrote {out}")
