# ============================================================================
# check_density.py : metal density of the final GDS, layer by layer
# ============================================================================

# Run as: klayout -zz -r flow/check_density.py -rd gds=... -rd top=...
# -rd rules="LAYER:GDS:GLOBAL_MIN:GLOBAL_MAX:LOCAL_MIN:LOCAL_MAX ..."
# -rd window=UM -rd step=UM -rd empty="LAYER:GDS ..." -rd report=...
# -rd fill="LAYER:GDS:WIDTH:SPACE ..."
import os
import sys

import pya

results = []


def record(ok, item, detail):
    results.append((ok, item, detail))


def fail_input(message):
    print(f"ERROR {message}")
    sys.exit(2)


for name in ("gds", "top", "rules", "window", "step", "empty", "report", "fill"):
    if name not in globals():
        fail_input(f"missing -rd {name}")
if not os.path.isfile(gds):
    fail_input(f"no GDS {gds}")

layout = pya.Layout()
layout.read(gds)
top_cell = layout.cell(top)
if top_cell is None:
    fail_input(f"no cell {top} in {gds}")
dbu = layout.dbu
die = top_cell.bbox()
size = int(round(float(window) / dbu))
pitch = int(round(float(step) / dbu))


def region_of(layer, datatypes):
    region = pya.Region()
    for datatype in datatypes:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            region += pya.Region(top_cell.begin_shapes_rec(index))
    return region.merged()


def starts(low, high):
    """Window origins from low, step by step, with the last one flush
    against high."""
    if high - low <= size:
        return [low]
    found = list(range(low, high - size + 1, pitch))
    if found[-1] != high - size:
        found.append(high - size)
    return found


# ----------------------------------------------------------------------------
# Density of each block layer, drawing and fill together
# ----------------------------------------------------------------------------
for rule in rules.split():
    name, layer, global_min, global_max, local_min, local_max = rule.split(":")
    layer = int(layer)
    metal = region_of(layer, (0, 22))
    ratio = metal.area() / die.area()
    low, high = float(global_min) / 100, float(global_max) / 100
    record(low <= ratio <= high, f"{name} global",
           f"{100 * ratio:.1f}% of the die, allowed {global_min} to {global_max}%")

    worst_low = (2.0, None)
    worst_high = (-1.0, None)
    for x in starts(die.left, die.right):
        for y in starts(die.bottom, die.top):
            box = pya.Box(x, y, min(x + size, die.right), min(y + size, die.top))
            share = (metal & pya.Region(box)).area() / box.area()
            worst_low = min(worst_low, (share, box), key=lambda item: item[0])
            worst_high = max(worst_high, (share, box), key=lambda item: item[0])
    low, high = float(local_min) / 100, float(local_max) / 100
    lowest, highest = worst_low[0], worst_high[0]
    record(lowest >= low and highest <= high, f"{name} windows",
           f"{window} um windows from {100 * lowest:.1f}% to {100 * highest:.1f}%, "
           f"allowed {local_min} to {local_max}%"
           + (f"; lowest at ({worst_low[1].left * dbu:.0f}, {worst_low[1].bottom * dbu:.0f}) um"
              if lowest < low else ""))

# ----------------------------------------------------------------------------
# Fill shapes
# ----------------------------------------------------------------------------
# Each layer's fill (datatype 22) against the PDK's least fill width and
# space.
for item in fill.split():
    name, layer, width, space = item.split(":")
    shapes = region_of(int(layer), (22,))
    narrow = shapes.width_check(int(round(float(width) / dbu))).count()
    close = shapes.space_check(int(round(float(space) / dbu))).count()
    record(shapes.count() > 0 and narrow == 0 and close == 0, f"{name} fill",
           f"{shapes.count()} shapes, {narrow} narrower than {width} um, {close} closer than {space} um")

# ----------------------------------------------------------------------------
# Layers the block must leave empty
# ----------------------------------------------------------------------------
for item in empty.split():
    name, layer = item.split(":")
    count = 0
    for index in layout.layer_indexes():
        if layout.get_info(index).layer == int(layer):
            count += pya.Region(top_cell.begin_shapes_rec(index)).count()
    record(count == 0, f"{name} empty", f"{count} shapes")

lines = [f"{'PASS' if ok else 'FAIL'} {item}: {detail}" for ok, item, detail in results]
misses = sum(not ok for ok, _, _ in results)
lines.append(f"{len(results) - misses} passed, {misses} failed")
with open(report, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if misses else 0)
