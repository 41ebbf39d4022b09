#!/usr/bin/env python3
# ============================================================================
# damage_cells.py : damaged copy of a final DEF for check-cells-selftest
# ============================================================================

import re
import sys

EXPECTED = ["decap share", "decap windows", "spare count", "spare groups", "spare reach"]
# the group whose spares are all taken by functional nets
USED_GROUP = "8_4"
# the group that loses a tie cell, its net left in place
TIE_GROUP = "0_1"

if sys.argv[1] == "--expect":
    with open(sys.argv[2]) as handle:
        lines = {line.split(":")[0][5:]: line for line in handle if line.startswith("FAIL ")}
    missed = [item for item in EXPECTED if item not in lines]
    # The untied input fails the groups item too, so the used group must be
    # named there, and its spares in the count.
    used = re.compile(r"\d+ used: .*_" + USED_GROUP + r"_\d+ ")
    if not used.search(lines.get("spare count", "")):
        missed.append(f"the spares of group {USED_GROUP} as used")
    if any(f"group {USED_GROUP} has no free {kind}" not in lines.get("spare groups", "") for kind in ("gate", "flip-flop")):
        missed.append(f"group {USED_GROUP} without free gates and flip-flops")
    if not re.search(r"_" + TIE_GROUP + r"_low\d+ without its tie cell", lines.get("spare groups", "")):
        missed.append(f"the tie net of group {TIE_GROUP} without its tie cell")
    if missed:
        sys.exit("check-cells-selftest: the check let these faults pass: " + ", ".join(missed))
    print("check-cells-selftest: every planted fault was found")
    sys.exit(0)

source, target, decap_prefix, spare_prefix = sys.argv[1:5]

# every input of the used group's spares, from its tie nets
tie_net = re.compile(r"\s*- " + re.escape(spare_prefix + USED_GROUP) + r"_low\d+ ")
spare_pin = re.compile(r"\( " + re.escape(spare_prefix + USED_GROUP) + r"_\d+ [A-Z_0-9]+ \)")
taken = []
with open(source) as handle:
    for line in handle:
        if tie_net.match(line):
            taken += spare_pin.findall(line)

planted = set()
decap = 0
dropped_groups = set()
untied = False
tie_dropped = None
functional = None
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
            if tie_dropped is None and re.fullmatch(re.escape(spare_prefix + TIE_GROUP) + r"_tie\d+", name):
                tie_dropped = name
                continue
            # a quarter of the spare groups away, three grid columns in the west
            match = re.match(re.escape(spare_prefix) + r"(\d+)_(\d+)_", name)
            if match and match.group(1) in ("1", "2", "3"):
                dropped_groups.add(match.groups())
                planted.update(("spare count", "spare reach"))
                continue
        # the used group's inputs off their tie nets and onto the first
        # functional net
        if section == "NETS" and tie_net.match(line):
            line = spare_pin.sub("", line)
        elif section == "NETS" and functional is None and taken and words[:1] == ["-"] \
                and not words[1].startswith(spare_prefix) and "SIGNAL" in words:
            functional = words[1]
            line = line.replace(f"- {functional} ", f"- {functional} {' '.join(taken)} ", 1)
            planted.update(("spare count", "spare groups"))
        if section == "NETS" and not untied and re.match(r"\s*- " + re.escape(spare_prefix) + r"\d+_\d+_low\d+ ", line) \
                and not tie_net.match(line):
            # one spare input off its tie cell
            cut = re.sub(r"\( " + re.escape(spare_prefix) + r"\d+_\d+_\d+ [A-Z_0-9]+ \)", "", line, count=1)
            if cut != line:
                line = cut
                untied = True
                planted.add("spare groups")
        out.write(line)

if not taken or functional is None or tie_dropped is None:
    sys.exit(f"damage_cells.py: group {USED_GROUP} has no tied inputs, group {TIE_GROUP} no tie cell or the DEF "
             "no functional net; the DEF's form has changed")
if planted != set(EXPECTED):
    sys.exit(f"damage_cells.py: planted {sorted(planted)} of {EXPECTED}; the DEF's form has changed")
print(f"damage_cells.py: {len(dropped_groups)} spare groups and half the decap taken out, one spare input untied, "
      f"{len(taken)} inputs of group {USED_GROUP} on net {functional}, tie cell {tie_dropped} taken out")
