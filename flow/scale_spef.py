#!/usr/bin/env python3
# ============================================================================
# scale_spef.py : SPEF with resistance and capacitance scaled
# ============================================================================

import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: scale_spef.py IN.spef OUT.spef FACTOR")
source, target, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])

number = re.compile(r"^(\S+(?:\s+\S+)*?\s+)([-+0-9.eE]+)\s*$")
section = None
scaled = 0
with open(source) as handle, open(target, "w") as out:
    for line in handle:
        word = line.split(maxsplit=1)[0] if line.strip() else ""
        if word.startswith("*"):
            section = word
            if word == "*D_NET":
                name, total = line.split()[1:3]
                line = f"*D_NET {name} {float(total) * factor:.6g}\n"
                scaled += 1
        elif section in ("*CAP", "*RES") and word:
            match = number.match(line.rstrip("\n"))
            if not match:
                sys.exit(f"scale_spef.py: cannot read the line {line.strip()}")
            line = f"{match.group(1)}{float(match.group(2)) * factor:.6g}\n"
            scaled += 1
        out.write(line)
if not scaled:
    sys.exit(f"scale_spef.py: nothing to scale in {source}")
print(f"scale_spef.py: {target}, {scaled} values times {factor}")
