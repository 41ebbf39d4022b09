# ============================================================================
# join_gds.py : merged GDS and its fill parts into the final GDS
# ============================================================================

# Run as: klayout -zz -r flow/join_gds.py -rd input=MERGED.gds -rd parts="FILL.gds ..."
# -rd top=... -rd out=...
import os
import sys

import pya

for name in ("input", "parts", "top", "out"):
    if name not in globals():
        print(f"join_gds.py: missing -rd {name}")
        sys.exit(1)
for path in [input] + parts.split():
    if not os.path.isfile(path):
        print(f"join_gds.py: no file {path}")
        sys.exit(1)

# A part's top cell has the design's name, so reading it over the merged
# layout adds its shapes to the top cell.
layout = pya.Layout()
layout.read(input)
for path in parts.split():
    layout.read(path)
if len(layout.top_cells()) != 1 or layout.top_cell().name != top:
    print(f"join_gds.py: the joined layout has top cells {[c.name for c in layout.top_cells()]}")
    sys.exit(1)
layout.write(out)
print(f"join_gds.py: wrote {out}")
