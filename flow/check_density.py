# ============================================================================
# check_density.py : density, fill and slits of the final GDS
# ============================================================================

# Run as: klayout -zz -r flow/check_density.py -rd gds=... -rd top=...
# -rd rules="LAYER:GDS:GLOBAL_MIN:GLOBAL_MAX:LOCAL_MIN:LOCAL_MAX ..."
# -rd window=UM -rd step=UM -rd empty="LAYER:GDS ..." -rd report=...
# -rd fill="LAYER:GDS:WIDTH:SPACE ..." -rd slits="LAYER:GDS ..."
# -rd plate=UM -rd slit_share=PERCENT
import os
import sys

import pya

DRAWN, MASK, FILL, SLIT = 0, 20, 22, 24
ACTIV = 1

results = []
place = None


def record(ok, item, detail):
    results.append((place, ok, item, detail))


def fail_input(message):
    print(f"ERROR {message}")
    sys.exit(2)


for name in ("gds", "top", "rules", "window", "step", "empty", "report", "fill", "slits", "plate",
             "slit_share"):
    if name not in globals():
        fail_input(f"missing -rd {name}")
if not os.path.isfile(gds):
    fail_input(f"no GDS {gds}")


def items(setting, text, numbers):
    """Each item of a setting split at colons: a name, then numbers."""
    found = []
    for item in text.split():
        parts = item.split(":")
        try:
            if len(parts) != numbers + 1:
                raise ValueError
            found.append([parts[0]] + [float(part) for part in parts[1:]])
        except ValueError:
            fail_input(f"bad {setting} item {item}")
    if not found:
        fail_input(f"no {setting} item")
    return found


try:
    window_um, step_um, plate_um, least_share = (float(value) for value in (window, step, plate, slit_share))
except ValueError:
    fail_input("window, step, plate and slit_share must be numbers")
density_rules = items("rules", rules, 5)
fill_rules = items("fill", fill, 3)
slit_rules = items("slits", slits, 1)
empty_rules = items("empty", empty, 1)

layout = pya.Layout()
layout.read(gds)
top_cell = layout.cell(top)
if top_cell is None:
    fail_input(f"no cell {top} in {gds}")
dbu = layout.dbu
die = top_cell.bbox()
size = int(round(window_um / dbu))
pitch = int(round(step_um / dbu))


# Flattening and merging a layer is the slow step, so each region is kept
# until the next layer is read.
cache = {}


def region_of(layer, datatypes):
    key = (layer, datatypes)
    if key not in cache:
        if cache and next(iter(cache))[0] != layer:
            cache.clear()
        region = pya.Region()
        for datatype in datatypes:
            index = layout.find_layer(layer, datatype)
            if index is not None:
                region += pya.Region(top_cell.begin_shapes_rec(index))
        cache[key] = region.merged()
    return cache[key]


def material(layer):
    """Drawing and fill less slits, as the kit's density deck counts them;
    on Activ the mask datatype counts too."""
    kinds = (DRAWN, MASK) if layer == ACTIV else (DRAWN,)
    return (region_of(layer, kinds) + region_of(layer, (FILL,))).merged() - region_of(layer, (SLIT,))


def starts(low, high):
    """Window origins from low, step by step, with the last one flush
    against high."""
    if high - low <= size:
        return [low]
    found = list(range(low, high - size + 1, pitch))
    if found[-1] != high - size:
        found.append(high - size)
    return found


def at(box):
    return f"({box.left * dbu:.0f}, {box.bottom * dbu:.0f}) um"


# ----------------------------------------------------------------------------
# Density of each layer, drawing and fill together
# ----------------------------------------------------------------------------
def density(name, layer, global_min, global_max, local_min, local_max):
    metal = material(int(layer))
    ratio = metal.area() / die.area()
    low, high = global_min / 100, global_max / 100
    record(low <= ratio <= high, f"{name} global",
           f"{100 * ratio:.1f}% of the die, allowed {global_min:g} to {global_max:g}%")

    worst_low = (2.0, None)
    worst_high = (-1.0, None)
    for x in starts(die.left, die.right):
        for y in starts(die.bottom, die.top):
            box = pya.Box(x, y, min(x + size, die.right), min(y + size, die.top))
            share = metal.area(box) / box.area()
            worst_low = min(worst_low, (share, box), key=lambda item: item[0])
            worst_high = max(worst_high, (share, box), key=lambda item: item[0])
    low, high = local_min / 100, local_max / 100
    lowest, highest = worst_low[0], worst_high[0]
    record(lowest >= low and highest <= high, f"{name} windows",
           f"{window_um:g} um windows from {100 * lowest:.1f}% to {100 * highest:.1f}%, "
           f"allowed {local_min:g} to {local_max:g}%"
           + (f"; lowest at {at(worst_low[1])}" if lowest < low else "")
           + (f"; highest at {at(worst_high[1])}" if highest > high else ""))


# ----------------------------------------------------------------------------
# Fill shapes
# ----------------------------------------------------------------------------
# Each layer's fill (datatype 22) against the PDK's least fill width and
# space.
def fill_shapes(name, layer, width, space):
    shapes = region_of(int(layer), (FILL,))
    narrow = shapes.width_check(int(round(width / dbu))).count()
    close = shapes.space_check(int(round(space / dbu))).count()
    record(shapes.count() > 0 and narrow == 0 and close == 0, f"{name} fill",
           f"{shapes.count()} shapes, {narrow} narrower than {width:g} um, {close} closer than {space:g} um")


# ----------------------------------------------------------------------------
# Slits in wide metal plates
# ----------------------------------------------------------------------------
# A plate is what stays of the drawing when it is shrunk by half the plate
# width and grown back, as the kit's deck finds it. A plate without any
# slit fails here, though the deck's ratio check only looks at plates that
# hold one.
half = int(round(plate_um / dbu / 2))


def widest(region):
    """Side of the largest square inside the region. The widest rectangle
    gives a first figure, and only polygons whose bounding box is wider
    are searched further. Shrinking a Manhattan region by a and then b
    equals shrinking it by a + b, so their depth is found by doubling
    steps and then halving them."""
    first, others = 0, []
    for polygon in region.each():
        box = polygon.bbox()
        short = min(box.width(), box.height())
        if polygon.is_box():
            first = max(first, short)
        else:
            others.append((short, polygon))
    rest = pya.Region([polygon for short, polygon in others if short > first])
    if rest.is_empty():
        return first
    depth, step, left = 0, 64, rest
    while True:
        shrunk = left.sized(-step)
        if shrunk.is_empty():
            break
        depth, step, left = depth + step, 2 * step, shrunk
    while step > 1:
        step //= 2
        shrunk = left.sized(-step)
        if not shrunk.is_empty():
            depth, left = depth + step, shrunk
    return max(first, 2 * (depth + 1))


def plate_slits(name, layer):
    drawn = region_of(int(layer), (DRAWN,))
    cuts = region_of(int(layer), (SLIT,))
    span = widest(drawn) * dbu
    plates = drawn.sized(-half).sized(half)
    worst = None
    for polygon in plates.each():
        share = (cuts & pya.Region(polygon)).area() / polygon.area()
        if worst is None or share < worst[0]:
            worst = (share, polygon.bbox())
    if worst is None:
        record(True, f"{name} slits", f"widest plate {span:.2f} um, none over {plate_um:g} um")
    else:
        record(100 * worst[0] >= least_share, f"{name} slits",
               f"widest plate {span:.2f} um, {plates.count()} over {plate_um:g} um, least slit share "
               f"{100 * worst[0]:.1f}% at {at(worst[1])}, allowed from {least_share:g}%")


# ----------------------------------------------------------------------------
# Layers the block must leave empty
# ----------------------------------------------------------------------------
def left_empty(name, layer):
    count = 0
    for index in layout.layer_indexes():
        if layout.get_info(index).layer == int(layer):
            count += pya.Region(top_cell.begin_shapes_rec(index)).count()
    record(count == 0, f"{name} empty", f"{count} shapes")


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
# The items run layer by layer, so that each layer is read once, and are
# reported section by section.
tasks = []
for section, (check, rules_of) in enumerate(((density, density_rules), (fill_shapes, fill_rules),
                                             (plate_slits, slit_rules), (left_empty, empty_rules))):
    for order, rule in enumerate(rules_of):
        tasks.append((rule[1], section, order, check, rule))
layers = list(dict.fromkeys(task[0] for task in tasks))
for layer_number, section, order, check, rule in sorted(tasks, key=lambda task: layers.index(task[0])):
    place = (section, order)
    check(*rule)

results.sort(key=lambda result: result[0])
lines = [f"{'PASS' if ok else 'FAIL'} {item}: {detail}" for _, ok, item, detail in results]
misses = sum(not ok for _, ok, _, _ in results)
lines.append(f"{len(results) - misses} passed, {misses} failed")
with open(report, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if misses else 0)
