#!/usr/bin/env python3
# ============================================================================
# check_cells.py : decap share and spread, free spares and reach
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
    """Size, class, input and output pins of each cell."""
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
                    cell = {"size": None, "class": "", "inputs": set(), "outputs": set()}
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
                elif pin is not None and words[0] == "DIRECTION" and words[1].startswith("OUTPUT"):
                    cell["outputs"].add(pin)
                elif pin is not None and words[0] == "USE" and words[1].rstrip(";") in ("POWER", "GROUND"):
                    cell["inputs"].discard(pin)
                    cell["outputs"].discard(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return cells


def read_def(path):
    """Die, rows, placed components, and the nets that reach a spare."""
    if not os.path.isfile(path):
        fail_input(f"no DEF {path}")
    design = {"rows": [], "components": {}, "nets": {}, "spare_pins": {}}
    prefix = setting("SPARE_PREFIX")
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
            elif section == "NETS":
                pins = []
                at = 2
                while at + 3 < len(statement) and statement[at] == "(":
                    pins.append((statement[at + 1].replace("\\", ""), statement[at + 2]))
                    at += 4
                spare_pins = [(inst, pin) for inst, pin in pins if inst.startswith(prefix)]
                if spare_pins:
                    design["nets"][statement[1]] = pins
                    for inst_pin in spare_pins:
                        design["spare_pins"][inst_pin] = statement[1]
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
def natural(name):
    """Sort key that orders the numbers in a name by value."""
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def check_spares(design, cells):
    scale = design["scale"]
    prefix = setting("SPARE_PREFIX")
    tie = setting("SPARE_TIE")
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

    def tie_net(group, net):
        """Whether the net is named as one of the group's tie nets."""
        return re.fullmatch(re.escape(prefix + group) + r"_low\d+", net) is not None

    def tie_driven(group, net):
        """Whether one of the group's tie cells drives the net."""
        return any(re.match(re.escape(prefix + group) + "_", inst) and design["components"].get(inst, ("",))[0] == tie
                   and pin in cells[tie]["outputs"] for inst, pin in design["nets"][net])

    # A spare is free while every input but a flip-flop's clock is on a tie
    # net of its own group and no output drives a net. An ECO that takes it
    # moves an input or an output onto a functional net; an input on no net
    # is a fault of the layout.
    free = defaultdict(list)
    used = []
    loose = []
    for group, members in groups.items():
        for name, master, centre in members:
            if master == tie:
                continue
            inputs = cells[master]["inputs"] - {setting("SPARE_CLOCK_PIN")}
            nets = {pin: design["spare_pins"].get((name, pin)) for pin in inputs}
            faults = []
            taken = [pin for pin in cells[master]["outputs"] if (name, pin) in design["spare_pins"]]
            for pin, net in sorted(nets.items()):
                if net is None:
                    faults.append(f"{name}/{pin} is on no net")
                elif not tie_net(group, net):
                    taken.append(pin)
                elif not tie_driven(group, net):
                    faults.append(f"{name}/{pin} is on {net} without its tie cell")
            loose += faults
            if taken:
                used.append((name, master))
            elif not faults:
                free[group].append((name, master, centre))

    # spare cells left by type
    placed = defaultdict(int)
    left = defaultdict(int)
    for group, members in groups.items():
        for _, master, _ in members:
            if master != tie:
                placed[master] += 1
        for _, master, _ in free[group]:
            left[master] += 1
    print("spare cells left by type")
    print(f"  {'cell':<20} {'free':>6} {'placed':>7}")
    for master in sorted(placed):
        print(f"  {master:<20} {left[master]:>6} {placed[master]:>7}")

    count = sum(placed.values())
    spare_free = sum(left.values())
    share = 100 * spare_free / max(1, len(logic))
    minimum = float(setting("SPARE_MINIMUM"))
    names = [f"{name} ({master})" for name, master in sorted(used, key=lambda item: natural(item[0]))]
    detail = (f"{spare_free} free spare gates and flip-flops of {count} in {len(groups)} groups, "
              f"{share:.2f}% of {len(logic)} logic instances, at least {minimum:g}%; ")
    if names:
        detail += f"{len(names)} used: " + ", ".join(names[:12]) + (f" and {len(names) - 12} more" if len(names) > 12 else "")
    else:
        detail += "none used"
    record(share >= minimum, "spare count", detail)

    # each group keeps free gates and flip-flops
    problems = []
    for group in sorted(groups, key=natural):
        masters = [master for _, master, _ in free[group]]
        flops = [master for master in masters if re.fullmatch(setting("SPARE_FLOPS"), master)]
        if not flops:
            problems.append(f"group {group} has no free flip-flop")
        if len(flops) == len(masters):
            problems.append(f"group {group} has no free gate")
    problems += loose
    detail = f"{len(groups)} groups, each to keep a free gate and a free flip-flop, and every spare input on a net"
    if problems:
        detail += "; " + "; ".join(problems[:8]) + (f" and {len(problems) - 8} more" if len(problems) > 8 else "")
    record(bool(groups) and not problems, "spare groups", detail)

    # reach of the groups that still hold free spares, each at the centre of
    # its free spares and tie cells
    reaching = [free[group] + [member for member in members if member[1] == tie]
                for group, members in groups.items() if free[group]]
    if not reaching or not logic:
        record(False, "spare reach", "no group with free spares, or no cells")
        return
    centres = numpy.array([numpy.mean([c for _, _, c in members], axis=0) for members in reaching])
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
           f"worst distance from a cell to its nearest group with free spares {nearest[worst]:.1f} um at "
           f"({points[worst][0]:.0f}, {points[worst][1]:.0f}) um, {len(reaching)} groups, limit {limit:g} um"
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
