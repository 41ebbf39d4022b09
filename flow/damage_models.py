#!/usr/bin/env python3
# ============================================================================
# damage_models.py : damaged timing model for check-models-selftest
# ============================================================================

import argparse
import csv
import re
import sys

from liberty_groups import group_end

# the raised pin's capacitance over its own
CAPACITANCE_FACTOR = 10.0


def fail(message):
    sys.exit(f"damage_models.py: {message}")


def pin_span(text, name):
    match = re.search(r'^[ \t]*pin\s*\(\s*"' + re.escape(name) + r'"\s*\)\s*\{', text, re.M)
    if not match:
        fail(f"no pin {name} in the model")
    return match.start(), group_end(text, match.end() - 1)


def setup_arc(text, start, end):
    """Span of the pin's setup_rising timing group, from its line start."""
    for match in re.finditer(r"^[ \t]*timing\s*\(\s*\)\s*\{", text[start:end], re.M):
        opening = start + match.end() - 1
        closing = group_end(text, opening)
        if re.search(r"timing_type\s*:\s*setup_rising\s*;", text[opening:closing]):
            return start + match.start(), closing + (1 if text[closing:closing + 1] == "\n" else 0)
    return None


# ----------------------------------------------------------------------------
# Expected findings in the check's output
# ----------------------------------------------------------------------------
parser = argparse.ArgumentParser()
parser.add_argument("--expect")
parser.add_argument("--faults", required=True)
parser.add_argument("--model")
parser.add_argument("--table")
parser.add_argument("--out")
arguments = parser.parse_args()

if arguments.expect:
    with open(arguments.faults) as handle:
        faults = [line.rstrip("\n").split("\t") for line in handle if line.strip()]
    with open(arguments.expect) as handle:
        lines = handle.read().splitlines()
    flagged = {line.split()[0] for line in lines if line.startswith("   ") and line.split()[-1] in ("setup", "hold")}
    missed = [f"{fault} ({', '.join(ports)})" for fault, *ports in faults if not flagged & set(ports)]
    if not any(line.startswith("FAIL ports ") for line in lines):
        missed.append("no failed ports item")
    if missed:
        sys.exit("check-models-selftest: the check let these faults pass: " + "; ".join(missed))
    print(f"check-models-selftest: every planted fault was found ({', '.join(f[0] for f in faults)}), "
          f"{sum(line.startswith('FAIL ') for line in lines)} items failed")
    sys.exit(0)

# ----------------------------------------------------------------------------
# Ports that the undamaged model meets within the tolerance
# ----------------------------------------------------------------------------
with open(arguments.model) as handle:
    text = handle.read()
with open(arguments.table) as handle:
    rows = list(csv.DictReader(handle, delimiter="\t"))
candidates = []
for row in rows:
    if row["direction"] != "input" or row["over"] or "none" in (row["model_setup_ns"], row["model_hold_ns"]):
        continue
    start, end = pin_span(text, row["port"])
    if setup_arc(text, start, end):
        candidates.append(row["port"])
if len(candidates) < 3:
    fail(f"{len(candidates)} inputs meet the flat timing with a setup arc, three are needed")
source, target, loaded = candidates[:3]

# setup arc of one input moved to another
start, end = pin_span(text, source)
arc_start, arc_end = setup_arc(text, start, end)
arc = text[arc_start:arc_end]
text = text[:arc_start] + text[arc_end:]
start, end = pin_span(text, target)
closing = text.rfind("}", start, end)
line_start = text.rfind("\n", start, closing) + 1
text = text[:line_start] + arc + text[line_start:]

# capacitance of a third input raised
start, end = pin_span(text, loaded)
head_end = re.compile(r"^[ \t]*timing\s*\(", re.M).search(text, start, end)
head_end = head_end.start() if head_end else end
head = text[start:head_end]


def scaled(match):
    return match.group(1) + ", ".join(f"{float(v) * CAPACITANCE_FACTOR:.6f}" for v in match.group(2).split(",")) \
        + match.group(3)


head, count = re.subn(r"(\b(?:rise_|fall_)?capacitance(?:_range)?\s*[:(]\s*)([-+0-9.eE, ]+?)(\s*[;)])", scaled, head)
if count == 0:
    fail(f"pin {loaded} has no capacitance to change")
text = text[:start] + head + text[head_end:]

with open(arguments.out, "w") as out:
    out.write(text)
with open(arguments.faults, "w") as out:
    out.write(f"moved setup arc\t{source}\t{target}\n")
    out.write(f"capacitance times {CAPACITANCE_FACTOR:g}\t{loaded}\n")
print(f"damage_models.py: {arguments.out}, setup arc of {source} moved to {target}, "
      f"capacitance of {loaded} times {CAPACITANCE_FACTOR:g} ({count} values)")
