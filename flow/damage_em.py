#!/usr/bin/env python3
# ============================================================================
# damage_em.py : damaged copies of a layout and IR run for check-em-selftest
# ============================================================================

import csv
import os
import re
import shutil
import sys

FAULTS = ["tap", "current", "row"]


def place(x, y):
    return f"({x / 1000:.2f}, {y / 1000:.2f})"


def expect(folder):
    """Each damaged copy failed, and named its planted place."""
    missed = []
    for fault in FAULTS:
        with open(os.path.join(folder, fault, "planted.txt")) as handle:
            item, where = handle.read().strip().split("\t")
        with open(os.path.join(folder, fault, "check.txt")) as handle:
            failed = [line for line in handle if line.startswith(f"FAIL {item}:")]
        if not any(where in line for line in failed):
            missed.append(f"{fault} ({item} at {where})")
        else:
            print(f"check-em-selftest: {fault}: FAIL {item} names {where}")
    if missed:
        sys.exit("check-em-selftest: the check let these faults pass: " + ", ".join(missed))
    print("check-em-selftest: every planted fault was found")


def copy_run(run, target):
    os.makedirs(os.path.join(target, "ir"), exist_ok=True)
    shutil.copy(os.path.join(run, "report.json"), target)
    for name in os.listdir(os.path.join(run, "ir")):
        if name.endswith(".current.csv"):
            shutil.copy(os.path.join(run, "ir", name), os.path.join(target, "ir"))


def plant(layout, run, folder):
    # Tap: the first TopMetal1 port of the power pin narrowed to a twentieth
    # of its width about its centre, in a copy of the DEF.
    target = os.path.join(folder, "tap")
    os.makedirs(target, exist_ok=True)
    with open(layout) as handle:
        lines = handle.readlines()
    section = None
    power = None
    where = None
    for k, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["PINS"]:
            section = "PINS"
        elif words[:2] == ["END", "PINS"]:
            section = None
        elif section == "PINS" and words[:1] == ["-"]:
            match = re.search(r"\+ NET (\S+) .*\+ USE POWER", line)
            power = match.group(1) if match else None
        if section == "PINS" and power and where is None and "LAYER" in words and "TopMetal1" in words:
            match = re.search(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            x0, y0, x1, y1 = (int(v) for v in match.groups())
            half = (x1 - x0) // 40
            middle = (x0 + x1) // 2
            lines[k] = line[:match.start()] + f"( {middle - half} {y0} ) ( {middle + half} {y1} )" + line[match.end():]
            placed = re.search(r"\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \)", lines[k + 1])
            if not placed:
                sys.exit("damage_em.py: the power pin's port has no placement on the next line; the DEF's form has changed")
            x, y = int(placed.group(2)) + middle, int(placed.group(3)) + (y0 + y1) // 2
            where = place(x, y)
            power_net = power
    if where is None:
        sys.exit("damage_em.py: no TopMetal1 port of a power pin; the DEF's form has changed")
    with open(os.path.join(target, "layout.def"), "w") as handle:
        handle.writelines(lines)
    copy_run(run, os.path.join(target, "run"))
    with open(os.path.join(target, "planted.txt"), "w") as handle:
        handle.write(f"taps\t{where}\n")
    print(f"damage_em.py: tap at {where} narrowed from {(x1 - x0) / 1000:g} to {2 * half / 1000:g} um")

    # Current: the Metal1 segment of the power net with the highest current
    # doubled, in a copy of the current file.
    for fault in ("current", "row"):
        copy_run(run, os.path.join(folder, fault, "run"))
    source = os.path.join(run, "ir", f"{power_net}.current.csv")
    with open(source, newline="") as handle:
        rows = list(csv.reader(handle))
    rail = [k for k in range(1, len(rows)) if rows[k][0] == rows[k][3] == "Metal1"]
    if not rail:
        sys.exit(f"damage_em.py: {source} has no Metal1 segment")
    top = max(rail, key=lambda k: abs(float(rows[k][6])))
    row = rows[top]
    doubled = [*row[:6], f"{2 * float(row[6]):.4e}"]
    x = (round(float(row[1]) * 1000) + round(float(row[4]) * 1000)) // 2
    y = (round(float(row[2]) * 1000) + round(float(row[5]) * 1000)) // 2
    write_rows(os.path.join(folder, "current", "run", "ir", f"{power_net}.current.csv"), rows, {top: doubled})
    with open(os.path.join(folder, "current", "planted.txt"), "w") as handle:
        handle.write(f"Metal1 wires\t{place(x, y)}\n")
    print(f"damage_em.py: current of the Metal1 segment at {place(x, y)} doubled to {doubled[6]} A")

    # Row: the same segment moved 5 mm north, beyond the die, so that no
    # wire of the net lies under it. Moved 1 um, a short pin-stub segment
    # still met a wire of the net on one layout (run signoff-1.1c).
    moved = [row[0], row[1], f"{float(row[2]) + 5000:.4f}", row[3], row[4], f"{float(row[5]) + 5000:.4f}", row[6]]
    write_rows(os.path.join(folder, "row", "run", "ir", f"{power_net}.current.csv"), rows, {top: moved})
    with open(os.path.join(folder, "row", "planted.txt"), "w") as handle:
        handle.write(f"rows matched\tline {top + 1},\n")
    print(f"damage_em.py: line {top + 1} of {power_net}.current.csv moved 5 mm north")


def write_rows(path, rows, changed):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle, lineterminator="\n")
        for k, row in enumerate(rows):
            writer.writerow(changed.get(k, row))


if sys.argv[1] == "--expect":
    expect(sys.argv[2])
else:
    plant(*sys.argv[1:4])
