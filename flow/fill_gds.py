# ============================================================================
# fill_gds.py : fill shapes of one layer for the final GDS
# ============================================================================

# Run as: klayout -zz -r flow/fill_gds.py -rd input=MERGED.gds -rd out=FILL.gds
# -rd top=... -rd rule=LAYER:GDS:SQUARE:GAP:KEEP:WIDTH:OVER -rd macros="..."
# -rd margin=UM; OUT then holds the top cell with the fill alone.
import os
import sys

import pya


def fail(message):
    print(f"fill_gds.py: {message}")
    sys.exit(1)


for name in ("input", "out", "top", "rule", "macros", "margin"):
    if name not in globals():
        fail(f"missing -rd {name}")
if not os.path.isfile(input):
    fail(f"no file {input}")

layout = pya.Layout()
layout.read(input)
top_cell = layout.cell(top)
if top_cell is None:
    fail(f"no cell {top}")
dbu = layout.dbu


def um(value):
    return int(round(float(value) / dbu))


name, gds, square, gap, keep, least, over_macros = rule.split(":")
layer, datatype = (int(v) for v in gds.split("/"))

# ----------------------------------------------------------------------------
# Open area
# ----------------------------------------------------------------------------
# Fill keeps the margin inside the die and KEEP from the layer's own
# shapes (drawing and pins). OVER says where else it may go: yes over
# everything, no out of every SRAM, none out of every cell, which a device
# layer needs.
die = top_cell.bbox()
drawn = pya.Region()
for kind in (0, 2):
    index = layout.find_layer(layer, kind)
    if index is not None:
        drawn += pya.Region(top_cell.begin_shapes_rec(index))
drawn.merge()
open_area = pya.Region(die).sized(-um(margin)) - drawn.sized(um(keep))
if over_macros != "yes":
    masters = set(macros.split())
    boxes = pya.Region()
    for instance in top_cell.each_inst():
        name_of = instance.cell.name
        if name_of in masters or (over_macros == "none" and not name_of.startswith("VIA_")):
            boxes.insert(instance.bbox())
    if boxes.is_empty():
        fail("no cell to keep out of found in the top cell")
    open_area -= boxes.sized(um(keep))

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Squares on a grid, cut to the open area. A cut square can leave a piece
# with notches and jogs that break the fill width and space rules, so each
# piece is replaced by the largest rectangle inside it, and kept only if
# that is at least the least fill width both ways. The gap between squares
# keeps their pieces apart.
squares = pya.Region()
squares.merged_semantics = False
pitch = um(square) + um(gap)
for x in range(die.left, die.right, pitch):
    for y in range(die.bottom, die.top, pitch):
        squares.insert(pya.Box(x, y, x + um(square), y + um(square)))


def slabs(polygon):
    """Rectangles inside the horizontal trapezoids of a polygon."""
    found = []
    for part in polygon.decompose_trapezoids():
        points = list(part.each_point())
        bottom = min(point.y for point in points)
        top = max(point.y for point in points)
        left = max(min(point.x for point in points if point.y == level) for level in (bottom, top))
        right = min(max(point.x for point in points if point.y == level) for level in (bottom, top))
        if right > left and top > bottom:
            found.append(pya.Box(left, bottom, right, top))
    return found


turn = pya.Trans(pya.Trans.R90)
back = turn.inverted()
fill = pya.Region()
for piece in (open_area & squares).each():
    if piece.is_box():
        candidates = [piece.bbox()]
    else:
        candidates = slabs(piece) + [box.transformed(back) for box in slabs(piece.transformed(turn))]
    best = max(candidates, key=lambda box: box.area(), default=None)
    if best is not None and best.width() >= um(least) and best.height() >= um(least):
        fill.insert(best)

# Two pieces of one square can face each other across the corner of a
# drawn shape closer than the keep distance. The smaller one goes.
dropped = pya.Region()
for pair in fill.space_check(um(keep)).each():
    sides = [fill.interacting(pya.Region(edge.bbox().enlarged(1))) for edge in (pair.first, pair.second)]
    dropped += min(sides, key=lambda side: side.area())
fill -= dropped

result = pya.Layout()
result.dbu = dbu
result.create_cell(top).shapes(result.layer(layer, datatype)).insert(fill)
result.write(out)
chip = die.area()
print(f"fill_gds.py: {name}: {fill.count()} fill shapes, density "
      f"{100 * drawn.area() / chip:.1f}% drawn, {100 * (drawn.area() + fill.area()) / chip:.1f}% with fill")
