#!/usr/bin/env python3
# ============================================================================
# drc_summary.py : router violations and antenna count of a stage
# ============================================================================

import re
import sys
from collections import Counter

folder = sys.argv[1]
try:
    with open(f"{folder}/drc.rpt") as handle:
        kinds = Counter(re.findall(r"^violation type: (.*)$", handle.read(), re.M))
    with open(f"{folder}/log.txt") as handle:
        log = handle.read()
except OSError as error:
    sys.exit(f"drc_summary.py: {error}")

antennas = re.findall(r"ANT-0002\] Found (\d+) net violations", log)
if not antennas:
    sys.exit("drc_summary.py: no antenna count in the stage log")
total = sum(kinds.values())
with open(f"{folder}/summary.tsv", "w") as handle:
    handle.write("router_violations\tantenna_nets\tkinds\n")
    handle.write(f"{total}\t{antennas[-1]}\t{' '.join(f'{k}:{n}' for k, n in sorted(kinds.items()))}\n")
detail = ", ".join(f"{n} {k}" for k, n in sorted(kinds.items()))
print(f"detailed route: {total} router violations{' (' + detail + ')' if detail else ''}, "
      f"{antennas[-1]} antenna nets")
