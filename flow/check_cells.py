#!/usr/bin/env python3
# ============================================================================
# check_cells.py : decap share and spread, spare count and reach
# ============================================================================

import argparse
import os
import re
import sys
from collections import defaultdict

import numpy

from check_results import finish

results = []


def record(ok, item, detail):
    results.append((ok, item, detail))


def fail_input(message):
    print(f"ERROR {message}")
    sys.exit(2)


def setting(name):
    if name not in os.environ:
        fail_input(f"setting {name} is not in the environment")
    return os.environ[name]


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_lef(paths):
    """Size, class and input pins of each cell."""
    cells = {}
    for path in paths:
        if not os.path.isfile(path):
            fail_input(f"no LEF {path}")
        cell = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    cell = {"size": None, "class": "", "inputs": set()}
                    cells[words[1]] = cell
                    pin = None
                elif cell is not None and words[0] == "CLASS" and pin is None:
                    cell["class"] = " ".join(w.rstrip(";") for w in words[1:]).strip()
                elif cell is not None and words[0] == "SIZE":
                    cell["size"] = (float(words[1]), float(words[3]))
                elif cell is not None and words[0] == "PIN":
                    pin = words[1]
                elif pin is not None and words[0] == "DIRECTION" and words[1] == "INPUT":
                    cell["inputs"].add(pin)
                elif pin is not None and words[0] == "USE" and words[1].rstrip(";") in ("POWER", "GROUND"):
                    cell["inputs"].discard(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return cells


def read_def(path):
    """Die, rows, placed components and the nets named in `wanted`."""
    if not os.path.isfile(path):
        fail_input(f"no DEF {path}")
    design = {"rows": [], "components": {}, "nets": {}}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["scale"] = float(words[3])
                elif words[0] == "DIEAREA":
                    design["die"] = [int(words[k]) for k in (2, 3, 6, 7)]
                elif words[0] == "ROW":
                    x, y = int(words[3]), int(words[4])
                    count, step = int(words[7]), int(words[11])
                    design["rows"].append((x, y, x + count * step))
                elif words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if section == "COMPONENTS":
                name, master = statement[1].replace("\\", ""), statement[2]
                for status in ("PLACED", "FIXED", "FIRM"):
                    if status in statement:
                        at = statement.index(status)
                        design["components"][name] = (master, int(statement[at + 2]), int(statement[at + 3]))
            elif section == "NETS" and statement[1].startswith(setting("SPARE_PREFIX")):
                pins = []
                at = 2
                while at + 3 < len(statement) and statement[at] == "(":
                    pins.append((statement[at + 1].replace("\\", ""), statement[at + 2]))
                    at += 4
                design["nets"][statement[1]] = pins
            statement = []
    if "scale" not in design or "die" not in design or not design["rows"]:
        fail_input(f"{path}: no UNITS, DIEAREA or ROW")
    return design


# ----------------------------------------------------------------------------
# Decap
# ----------------------------------------------------------------------------
def check_decap(design, cells):
    scale = design["scale"]
    row_height = None
    decap = []
    for name, (master, x, y) in design["components"].items():
        if name.startswith(setting("DECAP_PREFIX")):
            width, height = cells[master]["size"]
            decap.append((x / scale, y / scale, width, height))
            row_height = height
    if row_height is None:
        row_height = next(c["size"][1] for c in cells.values() if c["class"] == "CORE" and c["size"])
    row_area = sum((x1 - x0) / scale * row_height for x0, _, x1 in design["rows"])
    decap_area = sum(w * h for _, _, w, h in decap)
    minimum = float(setting("DECAP_MINIMUM"))
    share = 100 * decap_area / row_area
    record(share >= minimum, "decap share",
           f"{len(decap)} cells, {decap_area:.0f} um2 over {row_area:.0f} um2 of rows, {share:.2f}%, "
           f"at least {minimum:g}%")

    # Rows and decap on a grid of bins; every window of the rule's size that
    # is at least half rows must hold a decap cell.
    window = float(setting("DECAP_WINDOW"))
    step = 10.0
    x0, y0, x1, y1 = (v / scale for v in design["die"])
    columns = int((x1 - x0) / step) + 1
    lines = int((y1 - y0) / step) + 1
    rows = numpy.zeros((lines, columns))
    found = numpy.zeros((lines, columns))
    for rx0, ry, rx1 in design["rows"]:
        line = int((ry / scale - y0) / step)
        for column in range(int((rx0 / scale - x0) / step), int((rx1 / scale - x0) / step) + 1):
            left = max(rx0 / scale, x0 + column * step)
            right = min(rx1 / scale, x0 + (column + 1) * step)
            if right > left and column < columns:
                rows[line, column] += (right - left) * row_height
    for x, y, width, height in decap:
        found[int((y + height / 2 - y0) / step), int((x + width / 2 - x0) / step)] += 1

    def window_sums(grid, size):
        total = numpy.zeros((grid.shape[0] + 1, grid.shape[1] + 1))
        total[1:, 1:] = grid.cumsum(0).cumsum(1)
        return total[size:, size:] - total[:-size, size:] - total[size:, :-size] + total[:-size, :-size]

    size = int(window / step)
    row_sums = window_sums(rows, size)
    decap_sums = window_sums(found, size)
    covered = row_sums >= 0.5 * window * window
    empty = covered & (decap_sums == 0)
    detail = f"{int(covered.sum())} windows of {window:g} um, each at least half rows, on a {step:g} um grid"
    if empty.any():
        line, column = numpy.argwhere(empty)[0]
        detail += (f": {int(empty.sum())} without decap, such as the one at "
                   f"({x0 + column * step:.0f}, {y0 + line * step:.0f}) um")
    record(bool(covered.any()) and not empty.any(), "decap windows", detail)


# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------
def check_spares(design, cells):
    scale = design["scale"]
    prefix = setting("SPARE_PREFIX")
    physical = re.compile(setting("PHYSICAL_CELLS"))
    groups = defaultdict(list)
    logic = []
    for name, (master, x, y) in design["components"].items():
        cell = cells[master]
        if cell["class"] != "CORE" and not cell["class"].startswith("CORE "):
            continue
        width, height = cell["size"]
        centre = (x / scale + width / 2, y / scale + height / 2)
        if name.startswith(prefix):
            match = re.match(re.escape(prefix) + r"(\d+_\d+)_", name)
            if not match:
                fail_input(f"spare {name} names no group")
            groups[match.group(1)].append((name, master, centre))
        elif not physical.fullmatch(master) and not name.startswith(setting("DECAP_PREFIX")):
            logic.append(centre)

    tie = setting("SPARE_TIE")
    spare_logic = [(n, m) for members in groups.values() for n, m, _ in members if m != tie]
    share = 100 * len(spare_logic) / max(1, len(logic))
    minimum = float(setting("SPARE_MINIMUM"))
    record(share >= minimum, "spare count",
           f"{len(spare_logic)} spare gates and flip-flops in {len(groups)} groups, "
           f"{share:.2f}% of {len(logic)} logic instances, at least {minimum:g}%")

    # each group holds gates and flip-flops, every input on a tie cell
    problems = []
    ties = {}
    for net, pins in design["nets"].items():
        drivers = [inst for inst, _ in pins if design["components"].get(inst, ("",))[0] == tie]
        for inst, pin in pins:
            ties[(inst, pin)] = bool(drivers)
    for group, members in sorted(groups.items()):
        masters = [m for _, m, _ in members if m != tie]
        flops = [m for m in masters if re.fullmatch(setting("SPARE_FLOPS"), m)]
        if not flops or len(flops) == len(masters):
            problems.append(f"group {group} lacks gates or flip-flops")
        for name, master, _ in members:
            for pin in cells[master]["inputs"] - {setting("SPARE_CLOCK_PIN")}:
                if not ties.get((name, pin)):
                    problems.append(f"{name}/{pin} is not tied")
    record(bool(groups) and not problems, "spare groups",
           f"{len(groups)} groups of gates and flip-flops, inputs tied" + ("; " + "; ".join(problems[:4]) if problems else ""))

    if not groups or not logic:
        record(False, "spare reach", "no groups or no cells")
        return
    centres = numpy.array([numpy.mean([c for _, _, c in members], axis=0) for members in groups.values()])
    points = numpy.array(logic)
    nearest = numpy.full(len(points), numpy.inf)
    for start in range(0, len(centres), 16):
        chunk = centres[start:start + 16]
        distance = numpy.sqrt(((points[:, None, :] - chunk[None, :, :]) ** 2).sum(axis=2))
        nearest = numpy.minimum(nearest, distance.min(axis=1))
    limit = float(setting("SPARE_DISTANCE"))
    worst = int(nearest.argmax())
    far = int((nearest > limit).sum())
    record(far == 0, "spare reach",
           f"worst distance from a cell to its nearest group {nearest[worst]:.1f} um at "
           f"({points[worst][0]:.0f}, {points[worst][1]:.0f}) um, limit {limit:g} um"
           + (f"; {far} cells beyond it" if far else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    arguments = parser.parse_args()

    cells = read_lef([setting("TECH_LEF"), setting("CELL_LEF")] + setting("MACRO_LEFS").split())
    design = read_def(arguments.layout)
    unknown = {m for m, _, _ in design["components"].values()} - set(cells)
    if unknown:
        fail_input("masters without LEF: " + " ".join(sorted(unknown)))

    check_decap(design, cells)
    check_spares(design, cells)

    finish(results)


if __name__ == "__main__":
    main()
