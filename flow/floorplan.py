#!/usr/bin/env python3
# ============================================================================
# floorplan.py : outline, macro strips and islands, pins by edge
# ============================================================================

import json
import math
import os
import re
import sys

SITE_W = 0.48
ROW_H = 3.78
TRACK_X = 0.48
TRACK_Y = 0.42


def setting(name, kind=float):
    return kind(os.environ[name])


def snap(value, grid, down=True):
    steps = value / grid
    steps = math.floor(steps + 1e-9) if down else math.ceil(steps - 1e-9)
    return round(steps * grid, 3)


# ----------------------------------------------------------------------------
# Inventory
# ----------------------------------------------------------------------------
def read_inventory(path):
    masters, macros, ports = {}, [], []
    scan_size = None
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "master":
                name, width, height, count, scan = fields[1:]
                masters[name] = (float(width), float(height), int(count), int(scan))
            elif fields[0] == "scan_cell":
                scan_size = (float(fields[2]), float(fields[3]))
            elif fields[0] == "macro":
                name, master, width, height = fields[1:]
                macros.append({"name": name, "master": master,
                               "width": float(width), "height": float(height)})
            elif fields[0] == "port":
                ports.append((fields[1], fields[2]))
    if scan_size is None:
        sys.exit("floorplan.py: the inventory has no scan cell size")
    return masters, macros, ports, scan_size


def cell_area(masters, scan_size):
    """Standard-cell area as placed: every instance at its LEF size, and each
    plain flip-flop of a scan domain at the size of its scan twin, since the
    swap follows right after this stage. Tie cells count; fill and decap do
    not exist yet."""
    total = 0.0
    for width, height, count, scan in masters.values():
        total += (count - scan) * width * height
        total += scan * scan_size[0] * scan_size[1]
    return total


# ----------------------------------------------------------------------------
# Macro roles, found by master and by the wrapper's hierarchy
# ----------------------------------------------------------------------------
ROLES = [
    # role prefix, master, unit, count
    ("llr", "RM_IHPSG13_2P_256x32_c2_bm_bist", "u_comb", 8),
    ("survivor", "RM_IHPSG13_1P_64x64_c2_bm_bist", "u_vit", 3),
    ("noise0", "RM_IHPSG13_1P_256x16_c2_bm_bist", "u_noise0", 1),
    ("noise1", "RM_IHPSG13_1P_256x16_c2_bm_bist", "u_noise1", 1),
    ("codeword", "RM_IHPSG13_1P_256x16_c2_bm_bist", "u_rs", 2),
]


def macro_index(name):
    """Bank index from the path below the unit: a bracketed index first, else
    a number that ends a path component; geometry tags such as g_256x16 do
    not count."""
    path = re.split(r"[./]", name.replace("\\", ""), maxsplit=1)[-1]
    found = re.findall(r"\[(\d+)\]", path)
    if found:
        return int(found[0])
    for part in re.split(r"[./]", path):
        if re.search(r"\d+x\d+", part):
            continue
        match = re.search(r"(\d+)$", part)
        if match:
            return int(match.group(1))
    return None


def assign_roles(macros):
    roles = {}
    errors = []
    for prefix, master, unit, count in ROLES:
        found = [m for m in macros
                 if m["master"] == master
                 and re.split(r"[./]", m["name"].replace("\\", ""))[0] == unit]
        if len(found) != count:
            errors.append(f"{unit}: {len(found)} of {count} {master}")
            continue
        if count == 1:
            roles[prefix] = found[0]
            continue
        indexed = [(macro_index(m["name"]), m) for m in found]
        indexes = sorted(index for index, _ in indexed if index is not None)
        if len(indexes) != count or len(set(indexes)) != count:
            errors.append(f"{unit}: bank indexes not found in "
                          + ", ".join(m["name"] for m in found))
            continue
        for rank, (_, macro) in enumerate(sorted(indexed, key=lambda item: item[0])):
            roles[f"{prefix}{rank}"] = macro
    placed = {id(m) for m in roles.values()}
    for macro in macros:
        if id(macro) not in placed:
            errors.append(f"{macro['name']} ({macro['master']}) has no place in the plan")
    if errors:
        sys.exit("floorplan.py: the macros do not match the plan:\n  " + "\n  ".join(errors))
    return roles


# ----------------------------------------------------------------------------
# Arrangement
# ----------------------------------------------------------------------------
class NoFit(Exception):
    pass


def arrange(roles, core, die_width):
    """Places the macros in a core box (x0, y0, x1, y1). R0 puts a macro's
    pin edge south and MX north. Raises NoFit where the plan does not fit."""
    x0, y0, x1, y1 = core
    other = setting("KEEPOUT_OTHER")
    pin_keep = setting("KEEPOUT_PIN")
    front = setting("PIN_EDGE_ROWS")
    window = setting("PIN_WINDOW")
    placed = {}

    def put(role, x, y, orient):
        macro = roles[role]
        x = snap(x, TRACK_X)
        y = snap(y, TRACK_Y)
        box = (x, y, x + macro["width"], y + macro["height"])
        if box[0] < x0 - 1e-6 or box[2] > x1 + 1e-6 or box[1] < y0 - 1e-6 or box[3] > y1 + 1e-6:
            raise NoFit(role)
        placed[role] = {"name": macro["name"], "master": macro["master"], "orient": orient,
                        "box": box, "pin_edge": "south" if orient == "R0" else "north"}

    # north strip, west to east, pin edges facing south
    x = x0
    for role in ("noise0", "llr0", "llr1", "llr2"):
        put(role, x, y1 - roles[role]["height"] - TRACK_Y, "R0")
        x = placed[role]["box"][2] + 2 * other

    # south strip around the pin window in the middle of the edge
    middle = die_width / 2
    right = middle - window / 2 - other
    for role in ("llr3", "noise1"):
        put(role, right - roles[role]["width"], y0, "MX")
        right = placed[role]["box"][0] - 2 * other
    left = middle + window / 2 + other
    for role in ("llr4", "codeword0"):
        put(role, left, y0, "MX")
        left = placed[role]["box"][2] + 2 * other

    # east islands, bottom to top, backs together in pairs; every pin edge
    # faces a band of rows
    stack = [("llr5", "R0"), ("llr6", "MX"), ("llr7", "R0"), ("survivor0", "MX"),
             ("survivor1", "R0"), ("survivor2", "MX"), ("codeword1", "R0")]
    east = x1 - setting("EAST_BAND")
    south_top = max(placed[r]["box"][3] for r in ("llr4", "codeword0"))
    north_bottom = min(placed[r]["box"][1] for r in ("llr1", "llr2"))
    facing = front + 2 * pin_keep
    bands = [facing, facing, facing, facing, front + pin_keep + other]
    heights = sum(roles[role]["height"] for role, _ in stack) + 3 * 2 * other
    spare = (north_bottom - south_top) - heights - sum(bands)
    if spare < 0:
        raise NoFit("east islands")
    bands = [band + spare / len(bands) for band in bands]
    y = south_top + bands[0]
    for step, (role, orient) in enumerate(stack):
        put(role, east - roles[role]["width"], y, orient)
        y = placed[role]["box"][3]
        if orient == "R0" and step + 1 < len(stack):
            y += 2 * other
        elif step + 1 < len(stack):
            y += bands[(step + 1) // 2]
    return placed


def keepouts(placed, core):
    pin_keep = setting("KEEPOUT_PIN")
    other = setting("KEEPOUT_OTHER")
    x0, y0, x1, y1 = core
    boxes = {}
    for role, macro in placed.items():
        bx0, by0, bx1, by1 = macro["box"]
        south = pin_keep if macro["pin_edge"] == "south" else other
        north = pin_keep if macro["pin_edge"] == "north" else other
        boxes[role] = (max(x0, bx0 - other), max(y0, by0 - south),
                       min(x1, bx1 + other), min(y1, by1 + north))
    return boxes


def fronts_clear(placed, core):
    """Each pin edge has PIN_EDGE_ROWS of core in front of its keep-out,
    with no other macro in that band."""
    pin_keep = setting("KEEPOUT_PIN")
    depth = pin_keep + setting("PIN_EDGE_ROWS")
    problems = []
    for role, macro in placed.items():
        bx0, by0, bx1, by1 = macro["box"]
        if macro["pin_edge"] == "south":
            band = (bx0, by0 - depth, bx1, by0)
        else:
            band = (bx0, by1, bx1, by1 + depth)
        if band[1] < core[1] - 1e-6 or band[3] > core[3] + 1e-6:
            problems.append(f"{role}: pin edge faces the core edge")
        for other_role, other_macro in placed.items():
            if other_role == role:
                continue
            ox0, oy0, ox1, oy1 = other_macro["box"]
            if ox0 < band[2] and ox1 > band[0] and oy0 < band[3] and oy1 > band[1]:
                problems.append(f"{role}: pin edge faces {other_role}")
    return problems


# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
def outline(core_area, aspect, space_x, space_y):
    """Die width and height for a core area, with width = aspect * height on
    the die."""
    # (aspect h - 2 sx) (h - 2 sy) = area
    a = aspect
    b = -(2 * space_x + 2 * a * space_y)
    c = 4 * space_x * space_y - core_area
    height = (-b + math.sqrt(b * b - 4 * a * c)) / (2 * a)
    return a * height, height


def sized_core(die_width, die_height, space_x, space_y):
    sites = int(math.floor((die_width - 2 * space_x) / SITE_W + 1e-9))
    rows = int(math.floor((die_height - 2 * space_y) / ROW_H + 1e-9))
    core = (space_x, space_y, round(space_x + sites * SITE_W, 3), round(space_y + rows * ROW_H, 3))
    die = (0.0, 0.0, round(core[2] + space_x, 3), round(core[3] + space_y, 3))
    return die, core, rows, sites


# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
def port_sort_key(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def pin_sides(ports):
    """Ports by edge and group, in the order in which they are placed."""
    names = sorted((name for name, _ in ports), key=port_sort_key)
    taken = set()

    def grab(pattern):
        chosen = [n for n in names if re.fullmatch(pattern, n) and n not in taken]
        taken.update(chosen)
        return chosen

    def interleave(*groups):
        out = []
        for items in zip(*groups):
            out.extend(items)
        return out

    west = {
        "chain0": interleave(grab(r"rx0_i\[\d+\]"), grab(r"rx0_q\[\d+\]")),
        "control": grab(r"rx_valid|rx_start|ks_valid|ks_bits\[\d+\]"),
        "chain1": interleave(grab(r"rx1_i\[\d+\]"), grab(r"rx1_q\[\d+\]")),
    }
    east = {"bytes": grab(r"byte_.*")}
    south_west = grab(r"axi_.*") + grab(r"irq") + grab(r"rst_axi_n") + grab(r"clk_axi")
    centre = grab(r"clk_core")
    south_east = (grab(r"rst_core_n") + grab(r"test_mode") + grab(r"scan_en")
                  + interleave(grab(r"scan_in\[\d+\]"), grab(r"scan_out\[\d+\]"))
                  + grab(r"trst_n|tck|tms|tdi|tdo"))
    left = [n for n in names if n not in taken]
    if left:
        sys.exit("floorplan.py: ports without an edge: " + " ".join(left))
    return west, east, south_west, centre, south_east


def place_pins(ports, die, core):
    west, east, south_west, centre, south_east = pin_sides(ports)
    side_layer = os.environ["PIN_LAYER_SIDE"]
    south_layer = os.environ["PIN_LAYER_SOUTH"]
    pitch = setting("PIN_PITCH_SIDE")
    window = setting("PIN_WINDOW")
    length = 1.0
    width = 0.2
    pins = []
    core_height = core[3] - core[1]

    def column(names, x, centre_y):
        start = centre_y - pitch * (len(names) - 1) / 2
        for rank, name in enumerate(names):
            y = snap(start + rank * pitch, TRACK_Y)
            pins.append({"name": name, "edge": "west" if x < die[2] / 2 else "east",
                         "layer": side_layer, "x": x, "y": y, "size": (length, width)})

    column(west["chain0"], length / 2, core[1] + 0.75 * core_height)
    column(west["control"], length / 2, core[1] + 0.50 * core_height)
    column(west["chain1"], length / 2, core[1] + 0.25 * core_height)
    column(east["bytes"], die[2] - length / 2, core[1] + 0.50 * core_height)

    # south window, clk_core in the middle of the edge
    middle = snap(die[2] / 2, TRACK_X)
    for side, names in ((-1, list(reversed(south_west))), (1, south_east)):
        step = snap((window / 2) / (len(names) + 1), TRACK_X)
        if step < 2 * TRACK_X:
            sys.exit("floorplan.py: the pin window is too narrow for its ports")
        for rank, name in enumerate(names):
            pins.append({"name": name, "edge": "south", "layer": south_layer,
                         "x": round(middle + side * (rank + 1) * step, 3), "y": length / 2,
                         "size": (width, length)})
    for name in centre:
        pins.append({"name": name, "edge": "south", "layer": south_layer,
                     "x": middle, "y": length / 2, "size": (width, length)})
    return pins


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    inventory, out_dir = sys.argv[1:3]
    masters, macros, ports, scan_size = read_inventory(inventory)
    roles = assign_roles(macros)

    util = setting("CORE_UTILIZATION") / 100.0
    aspect = setting("DIE_ASPECT")
    space_x = setting("CORE_SPACE_X")
    space_y = setting("CORE_SPACE_Y")
    cells = cell_area(masters, scan_size)
    blocks = sum(m["width"] * m["height"] for m in macros)

    # Outline at the starting utilization, or as fixed at RTL freeze; grown
    # only where the macro plan needs more room, which the record then shows
    # as a lower utilization.
    fixed = os.environ.get("DIE_SIZE", "").split()
    if fixed:
        width, height = (float(value) for value in fixed)
    else:
        width, height = outline((cells + blocks) / util, aspect, space_x, space_y)
    grown = 0
    while True:
        die, core, rows, sites = sized_core(width, height, space_x, space_y)
        try:
            placed = arrange(roles, core, die[2])
            break
        except NoFit:
            width *= 1.005
            height *= 1.005
            grown += 1
            if grown > 400:
                sys.exit("floorplan.py: the macro plan does not fit")

    problems = fronts_clear(placed, core)
    if problems:
        sys.exit("floorplan.py: " + "; ".join(problems))
    boxes = keepouts(placed, core)
    pins = place_pins(ports, die, core)

    core_area = (core[2] - core[0]) * (core[3] - core[1])
    record = {
        "die": die, "core": core, "rows": rows, "sites": sites,
        "cell_area_um2": round(cells, 1), "macro_area_um2": round(blocks, 1),
        "utilization_pct": round(100 * (cells + blocks) / core_area, 2),
        "target_utilization_pct": setting("CORE_UTILIZATION"),
        "grown_for_macros": grown > 0,
        "aspect": round(die[2] / die[3], 4),
        "macros": placed, "keepouts": boxes,
        "pins": pins,
        "pin_window": [round(die[2] / 2 - setting("PIN_WINDOW") / 2, 3),
                       round(die[2] / 2 + setting("PIN_WINDOW") / 2, 3)],
        "west_band": [core[0], core[1], round(core[0] + setting("WEST_BAND_WIDTH") * (core[2] - core[0]), 3), core[3]],
    }
    with open(os.path.join(out_dir, "plan.json"), "w") as handle:
        json.dump(record, handle, indent=1)

    with open(os.path.join(out_dir, "outline.tcl"), "w") as handle:
        handle.write("# generated by flow/floorplan.py\n")
        handle.write("initialize_floorplan -site $::env(SITE) -die_area {%g %g %g %g} -core_area {%g %g %g %g}\n"
                     % (*die, *core))

    with open(os.path.join(out_dir, "macros.tcl"), "w") as handle:
        handle.write("# generated by flow/floorplan.py\n")
        for role, macro in placed.items():
            handle.write("# %s\n" % role)
            handle.write("place_macro -macro_name {%s} -location {%g %g} -orientation %s -exact\n"
                         % (macro["name"].replace("\\", ""), macro["box"][0], macro["box"][1], macro["orient"]))
        handle.write("\n# keep-outs, %g um on the pin edge and %g um elsewhere\n"
                     % (setting("KEEPOUT_PIN"), setting("KEEPOUT_OTHER")))
        for role, box in boxes.items():
            handle.write("create_blockage -region {%g %g %g %g}\n" % box)
        handle.write("\n# rake area\n")
        handle.write("create_blockage -region {%g %g %g %g} -max_density %d\n"
                     % (*record["west_band"], int(setting("WEST_BAND_DENSITY"))))

    with open(os.path.join(out_dir, "pins.tcl"), "w") as handle:
        handle.write("# generated by flow/floorplan.py\n")
        for pin in pins:
            handle.write("place_pin -pin_name {%s} -layer %s -location {%g %g} -pin_size {%g %g}\n"
                         % (pin["name"], pin["layer"], pin["x"], pin["y"], *pin["size"]))

    print("floorplan: die %.2f x %.2f um, core %.2f x %.2f um, utilization %.1f%% (target %.0f%%)%s"
          % (die[2], die[3], core[2] - core[0], core[3] - core[1], record["utilization_pct"],
             record["target_utilization_pct"], ", grown for the macro plan" if grown else ""))


if __name__ == "__main__":
    main()
