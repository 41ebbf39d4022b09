# ============================================================================
# damage_nets.py : ECO DEF with one held net's wire moved
# ============================================================================

"""Copies a DEF and shifts the first wire segment of the first routed net
by one track pitch (480 database units), for the net comparison's
self-test."""

import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: damage_nets.py IN.def OUT.def")

done = False
inside = False
with open(sys.argv[1]) as source, open(sys.argv[2], "w") as target:
    for line in source:
        if re.match(r"^NETS \d+ ;", line):
            inside = True
        match = re.match(r"^(\s+\+ ROUTED \S+ \( )(\d+)( .*)$", line) if inside and not done else None
        if match:
            line = f"{match.group(1)}{int(match.group(2)) + 480}{match.group(3)}\n"
            done = True
        target.write(line)
if not done:
    sys.exit("damage_nets.py: no routed net found")
print(f"damage_nets.py: wrote {sys.argv[2]}")
