# ============================================================================
# compare_masks.py : GDS layers of a metal ECO against its base
# ============================================================================

# Run as: klayout -zz -r flow/compare_masks.py -rd base=BASE.gds -rd new=NEW.gds
# -rd top=... -rd map=LAYER.map -rd allow="Metal1 Via1 ..." -rd report=OUT.tsv
# Every layer and datatype is compared. A layer that differs fails unless
# the map gives it one of the allowed names.
import os
import sys

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import layout_diff  # noqa: E402


def fail(message):
    print(f"compare_masks.py: {message}")
    sys.exit(1)


for name in ("base", "new", "top", "map", "allow", "report"):
    if name not in globals():
        fail(f"missing -rd {name}")
for path in (base, new, map):
    if not os.path.isfile(path):
        fail(f"no file {path}")

# ----------------------------------------------------------------------------
# Layer names
# ----------------------------------------------------------------------------
names = {}
with open(map) as file:
    for line in file:
        fields = line.split()
        if len(fields) == 4 and not line.startswith("#") and fields[0] != "NAME":
            names.setdefault(int(fields[2]), fields[0])
allowed = set()
for word in allow.split():
    numbers = [number for number, name in names.items() if name == word]
    if not numbers:
        fail(f"no layer {word} in {map}")
    allowed.update(numbers)

# ----------------------------------------------------------------------------
# Differences
# ----------------------------------------------------------------------------
layouts = []
for path in (base, new):
    layout = pya.Layout()
    layout.read(path)
    layouts.append(layout)
if layouts[0].dbu != layouts[1].dbu:
    fail("the layouts have different database units")
dbu = layouts[0].dbu
found, base_keys, new_keys = layout_diff.compare(layouts[0], layouts[1], top)

rows = []
failed = []
for key in sorted(set(base_keys) | set(new_keys)):
    name = names.get(key[0], "unnamed")
    if not found.count[key] and key not in found.whole:
        rows.append((name, key, 0, 0.0, "same"))
        continue
    # Shapes can differ in form alone, as a via's pad inside a pin; the
    # mask differs only where the merged shapes do.
    region = layout_diff.xor_area(layouts[0], layouts[1], top, key, found, base_keys, new_keys)
    area = region.area() * dbu * dbu
    if region.is_empty():
        rows.append((name, key, found.count[key], 0.0, "same"))
        continue
    verdict = "allowed" if key[0] in allowed else "FAIL"
    if verdict == "FAIL":
        failed.append(f"{name} {key[0]}/{key[1]}")
    rows.append((name, key, found.count[key], area, verdict))

with open(report, "w") as file:
    file.write("layer\tgds\tshapes_differing\txor_area_um2\tverdict\n")
    for name, key, count, area, verdict in rows:
        file.write(f"{name}\t{key[0]}/{key[1]}\t{count}\t{area:.4f}\t{verdict}\n")
for name, key, count, area, verdict in rows:
    if verdict == "same" and count:
        print(f"same {name} {key[0]}/{key[1]}: {count} shapes differ in form, XOR empty")
    if verdict != "same":
        tag = "FAIL" if verdict == "FAIL" else "ok  "
        cells = " in cells " + " ".join(sorted(found.cells[key])[:5]) if found.cells[key] else ""
        print(f"{tag} {name} {key[0]}/{key[1]}: {count} shapes differ, XOR {area:.3f} um2{cells}")
changed = sorted({row[0] for row in rows if row[4] != "same"})
print(f"compare_masks.py: {len(rows)} layers compared, {len(changed)} masks differ: {' '.join(changed) or 'none'}")
if failed:
    print(f"compare_masks.py: layers outside the allowed masks differ: {', '.join(failed)}")
    sys.exit(1)
