#!/usr/bin/env python3
# ============================================================================
# damage_cells.py : damaged copy of a final DEF for check-cells-selftest
# ============================================================================

import re
import sys

EXPECTED = ["decap share", "decap windows", "spare count", "spare groups", "spare reach"]

if sys.argv[1] == "--expect":
    with open(sys.argv[2]) as handle:
        failed = {line.split(":")[0][5:] for line in handle if line.startswith("FAIL ")}
    missed = [item for item in EXPECTED if item not in failed]
    if missed:
        sys.exit("check-cells-selftest: the check let these faults pass: " + ", ".join(missed))
    print("check-cells-selftest: every planted fault was found")
    sys.exit(0)

source, target, decap_prefix, spare_prefix = sys.argv[1:5]
planted = set()
decap = 0
dropped_groups = set()
untied = False
section = None
with open(source) as handle, open(target, "w") as out:
    for line in handle:
        words = line.split()
        if words and words[0] in ("COMPONENTS", "NETS"):
            section = words[0]
        elif words[:1] == ["END"]:
            section = None
        if section == "COMPONENTS" and words[:1] == ["-"]:
            name = words[1]
            # every other decap cell away, and all of them in a box in the
            # middle of the west band
            if name.startswith(decap_prefix):
                decap += 1
                at = re.search(r"\( (\d+) (\d+) \)", line)
                x, y = int(at.group(1)), int(at.group(2))
                if decap % 2 or (400000 < x < 800000 and 600000 < y < 1000000):
                    planted.update(("decap share", "decap windows"))
                    continue
            # a quarter of the spare groups away, three grid columns in the west
            match = re.match(re.escape(spare_prefix) + r"(\d+)_(\d+)_", name)
            if match and match.group(1) in ("1", "2", "3"):
                dropped_groups.add(match.groups())
                planted.update(("spare count", "spare reach"))
                continue
        if section == "NETS" and not untied and re.match(r"\s*- " + re.escape(spare_prefix) + r"\d+_\d+_low\d+ ", line):
            # one spare input off its tie cell
            cut = re.sub(r"\( " + re.escape(spare_prefix) + r"\d+_\d+_\d+ [A-Z_0-9]+ \)", "", line, count=1)
            if cut != line:
                line = cut
                untied = True
                planted.add("spare groups")
        out.write(line)

if planted != set(EXPECTED):
    sys.exit(f"damage_cells.py: planted {sorted(planted)} of {EXPECTED}; the DEF's form has changed")
print(f"damage_cells.py: {len(dropped_groups)} spare groups and half the decap taken out, one spare input untied")
