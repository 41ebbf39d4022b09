#!/usr/bin/env python3
# ============================================================================
# route_summary.py : overflow of the global-route check
# ============================================================================

import re
import sys

folder = sys.argv[1]
with open(f"{folder}/log.txt") as handle:
    text = handle.read()

rows = re.findall(r"^(\S+)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$", text, re.M)
total = re.search(r"^Total\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$", text, re.M)
if not total:
    sys.exit("route_summary.py: no usage table in the global router's log")
layers = [(name, float(usage), int(overflow)) for name, _, _, usage, _, _, overflow in rows
          if name != "Total"]
overflow = int(total.group(6))
worst = max(layers, key=lambda layer: layer[1]) if layers else ("-", 0.0, 0)
with open(f"{folder}/summary.tsv", "w") as handle:
    handle.write("overflow\tusage_pct\tbusiest_layer\tbusiest_usage_pct\n")
    handle.write(f"{overflow}\t{total.group(3)}\t{worst[0]}\t{worst[1]}\n")
print(f"global route: overflow {overflow}, usage {total.group(3)}%, busiest {worst[0]} at {worst[1]}%")
