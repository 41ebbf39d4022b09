#!/usr/bin/env python3
# ============================================================================
# scale_spef.py : SPEF with its capacitance scaled to a corner
# ============================================================================

import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: scale_spef.py IN.spef OUT.spef FACTOR")
source, target, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])

# The factor goes into the capacitance unit, so that every value stays as
# extracted and resistance is left alone.
unit = re.compile(r"^\*C_UNIT\s+([-+0-9.eE]+)\s+(\S+)\s*$")
scaled = 0
with open(source) as handle, open(target, "w") as out:
    for line in handle:
        match = unit.match(line)
        if match:
            line = f"*C_UNIT {float(match.group(1)) * factor:.6g} {match.group(2)}\n"
            scaled += 1
        out.write(line)
if scaled != 1:
    sys.exit(f"scale_spef.py: {source} holds {scaled} capacitance units, one expected")
print(f"scale_spef.py: {target}, capacitance unit times {factor}")
