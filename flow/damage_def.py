#!/usr/bin/env python3
# ============================================================================
# damage_def.py : damaged copy of a placed DEF for check-selftest
# ============================================================================

import re
import sys

EXPECTED = ["macro orientation", "supply taps", "routing layers", "scan chains"]

if sys.argv[1] == "--expect":
    with open(sys.argv[2]) as handle:
        failed = {line.split(":")[0][5:] for line in handle if line.startswith("FAIL ")}
    missed = [item for item in EXPECTED if item not in failed]
    if missed:
        sys.exit("check-selftest: the check let these faults pass: " + ", ".join(missed))
    print("check-selftest: every planted fault was found")
    sys.exit(0)

source, target = sys.argv[1:3]
with open(source) as handle:
    text = handle.read()
planted = 0

# a north-strip macro turned upside down
text, count = re.subn(r"(- u_comb\S*g_bank\\\[0\\\]\S* RM_IHPSG13_2P_256x32_c2_bm_bist \+ \w+ \( -?\d+ -?\d+ \) )N ",
                      r"\1S ", text, count=1)
planted += count

# one VDD tap fewer
text, count = re.subn(r"(- VDD \+ NET VDD[^;]*?)\+ PORT\s+\+ LAYER TopMetal1 \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \)\s+\+ FIXED \( -?\d+ -?\d+ \) N\s+",
                      r"\1", text, count=1, flags=re.S)
planted += count

# a signal pin on TopMetal2
text, count = re.subn(r"(- tdo \+ NET tdo.*?\+ LAYER )Metal4", r"\1TopMetal2", text, count=1, flags=re.S)
planted += count

# scan_out[0] cut off its chain
text, count = re.subn(r"\( PIN scan_out\[0\] \)", "", text, count=1)
planted += count

if planted != len(EXPECTED):
    sys.exit(f"damage_def.py: planted {planted} of {len(EXPECTED)} faults; the DEF's form has changed")
with open(target, "w") as handle:
    handle.write(text)
