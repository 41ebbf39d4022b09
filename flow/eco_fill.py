# ============================================================================
# eco_fill.py : base fill kept, cleared where new wire needs room
# ============================================================================

# Run as: klayout -zz -r flow/eco_fill.py -rd base=BASE_MERGED.gds -rd new=NEW_MERGED.gds
# -rd fill_dir=DIR -rd out_dir=DIR -rd top=... -rd rules="FILL_RULES"
# -rd density="DENSITY_RULES" -rd window=UM -rd step=UM
# For each rule, fill_LAYER.gds of fill_dir is copied to out_dir. Where the
# new merged layout has drawing that the base has not, fill shapes closer
# than the rule's KEEP to it are left out. No fill is added: each density
# window that lost fill is checked against the density rules instead, and
# the script fails if one falls short.
import os
import shutil
import sys

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_diff  # noqa: E402


def fail(message):
    print(f"eco_fill.py: {message}")
    sys.exit(1)


for name in ("base", "new", "fill_dir", "out_dir", "top", "rules", "density", "window", "step"):
    if name not in globals():
        fail(f"missing -rd {name}")

layouts = []
for path in (base, new):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    layout = pya.Layout()
    layout.read(path)
    layouts.append(layout)
dbu = layouts[0].dbu
found, base_keys, new_keys = layout_diff.compare(layouts[0], layouts[1], top)
die = layouts[1].cell(top).bbox()

limits = {}
for rule in density.split():
    name, gds, global_min, global_max, window_min, window_max = rule.split(":")
    limits[name] = (float(window_min), float(window_max))


def um(value):
    return int(round(float(value) / dbu))


def drawn_near(layout, keys, number, box):
    region = pya.Region()
    for kind in (0, 2):
        region += layout_diff.flat(layout, top, keys.get((number, kind)), box)
    return region.merged()


for rule in rules.split():
    name, gds, square, gap, keep, least, over = rule.split(":")
    number, datatype = (int(v) for v in gds.split("/"))
    source = os.path.join(fill_dir, f"fill_{name}.gds")
    target = os.path.join(out_dir, f"fill_{name}.gds")
    if not os.path.isfile(source):
        fail(f"no file {source}")

    # new drawing of this layer, inside the places that changed
    windows = pya.Region()
    for kind in (0, 2):
        key = (number, kind)
        if key in found.whole:
            fail(f"{name} differs inside a cell; the fill must be made anew")
        for box in found.boxes.get(key, []):
            windows.insert(box.enlarged(um(keep) + 1000, um(keep) + 1000))
    windows.merge()
    added = pya.Region()
    for polygon in windows.each():
        box = polygon.bbox()
        added += drawn_near(layouts[1], new_keys, number, box) - drawn_near(layouts[0], base_keys, number, box)
    added.merge()
    if added.is_empty():
        shutil.copyfile(source, target)
        print(f"eco_fill.py: {name}: no new drawing, fill copied")
        continue

    # fill that comes closer than KEEP to the new drawing goes
    fill_layout = pya.Layout()
    fill_layout.read(source)
    fill_cell = fill_layout.cell(top)
    index = fill_layout.find_layer(number, datatype)
    if fill_cell is None or index is None:
        fail(f"no fill of {name} in {source}")
    fill = pya.Region(fill_cell.shapes(index))
    fill.merged_semantics = False
    near = added.sized(um(keep))
    dropped = fill.overlapping(near)
    kept = fill.not_overlapping(near)
    result = pya.Layout()
    result.dbu = fill_layout.dbu
    result.create_cell(top).shapes(result.layer(number, datatype)).insert(kept)
    result.write(target)
    print(f"eco_fill.py: {name}: {added.area() * dbu * dbu:.2f} um2 of new drawing, "
          f"{dropped.count()} of {fill.count()} fill shapes out ({dropped.area() * dbu * dbu:.2f} um2)")

    # density of each window that lost fill
    if name not in limits or dropped.is_empty():
        continue
    low, high = limits[name]
    size, pitch = um(window), um(step)
    reach = dropped.bbox()
    for x in range(die.left, max(die.left + 1, die.right - size + 1), pitch):
        for y in range(die.bottom, max(die.bottom + 1, die.top - size + 1), pitch):
            box = pya.Box(x, y, min(x + size, die.right), min(y + size, die.top))
            if not box.overlaps(reach):
                continue
            total = drawn_near(layouts[1], new_keys, number, box) + (kept & pya.Region(box))
            share = 100.0 * total.merged().area() / box.area()
            verdict = "ok" if low <= share <= high else "FAIL"
            print(f"eco_fill.py: {name} window at ({x * dbu:.0f}, {y * dbu:.0f}) um: {share:.2f}% "
                  f"of drawing and fill, limits {low:g} to {high:g}%: {verdict}")
            if verdict == "FAIL":
                fail(f"{name} needs refill near ({x * dbu:.0f}, {y * dbu:.0f}) um")
