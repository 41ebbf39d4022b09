# ============================================================================
# eco_timing_table.py : slack per scene and changed net, base and ECO
# ============================================================================

"""Prints worst setup and hold slack of every scene of the base and the
ECO, and the worst paths through the changed nets, from the folders of
eco_timing.tcl (each with a typ folder of its own)."""

import csv
import os
import sys

if len(sys.argv) != 3:
    sys.exit("usage: eco_timing_table.py BASE_DIR ECO_DIR")


def rows(folder, name):
    found = []
    for part in (folder, os.path.join(folder, "typ")):
        path = os.path.join(part, name)
        if not os.path.isfile(path):
            sys.exit(f"eco_timing_table.py: no file {path}")
        with open(path) as file:
            found += list(csv.DictReader(file, delimiter="\t"))
    return found


base_dir, eco_dir = sys.argv[1:]
base = {row["scene"]: row for row in rows(base_dir, "timing.tsv")}
eco = {row["scene"]: row for row in rows(eco_dir, "timing.tsv")}
if set(base) != set(eco):
    sys.exit("eco_timing_table.py: the base and the ECO have different scenes")

print(f"{'scene':12s} {'setup base':>10s} {'setup eco':>10s} {'hold base':>10s} {'hold eco':>10s} "
      f"{'setup tns eco':>13s} {'hold tns eco':>12s}")
for scene in base:
    b, e = base[scene], eco[scene]
    print(f"{scene:12s} {b['setup_wns_ns']:>10s} {e['setup_wns_ns']:>10s} {b['hold_wns_ns']:>10s} "
          f"{e['hold_wns_ns']:>10s} {e['setup_tns_ns']:>13s} {e['hold_tns_ns']:>12s}")

print()
print("Worst paths through the changed nets")
for label, folder in (("base", base_dir), ("eco", eco_dir)):
    for row in rows(folder, "changed_paths.tsv"):
        if row["slack_ns"] != "-":
            print(f"{label:4s} {row['net']:30s} {row['scene']:11s} {row['check']:5s} {row['slack_ns']:>7s} "
                  f"{row['startpoint']} -> {row['endpoint']}")
