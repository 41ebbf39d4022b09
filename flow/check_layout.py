#!/usr/bin/env python3
# ============================================================================
# check_layout.py : placed design against the floorplan and scan targets
# ============================================================================

import argparse
import fnmatch
import json
import os
import re
import sys
from collections import defaultdict

from check_results import finish

ORIENT = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY"}
results = []


def record(ok, item, detail):
    results.append((ok, item, detail))


def fail_input(message):
    print(f"ERROR {message}")
    sys.exit(2)


# ----------------------------------------------------------------------------
# LEF and DEF readers
# ----------------------------------------------------------------------------
def read_lef(paths):
    """Size, pin directions and the bounding box of signal pins per macro."""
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
                    cell = {"size": None, "pins": {}, "signal_box": None}
                    cells[words[1]] = cell
                elif cell is not None and words[0] == "SIZE":
                    cell["size"] = (float(words[1]), float(words[3]))
                elif cell is not None and words[0] == "PIN":
                    pin = {"direction": "INPUT", "use": "SIGNAL"}
                    cell["pins"][words[1]] = pin
                elif pin is not None and words[0] == "DIRECTION":
                    pin["direction"] = words[1]
                elif pin is not None and words[0] == "USE":
                    pin["use"] = words[1].rstrip(";")
                elif pin is not None and words[0] == "RECT" and pin["use"] == "SIGNAL":
                    x0, y0, x1, y1 = map(float, words[1:5])
                    box = cell["signal_box"]
                    cell["signal_box"] = (x0, y0, x1, y1) if box is None else (
                        min(box[0], x0), min(box[1], y0), max(box[2], x1), max(box[3], y1))
                elif words[0] == "END" and len(words) > 1 and pin is not None and words[1] in cell["pins"]:
                    pin = None
    return cells


def statements(path, section):
    """The statements of one DEF section, each as a list of words."""
    if not os.path.isfile(path):
        fail_input(f"no DEF {path}")
    inside = False
    current = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[0] == section:
                    inside = True
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                break
            current.extend(words)
            if current and current[-1] == ";":
                yield current
                current = []


def read_def(path):
    design = {"components": {}, "pins": [], "blockages": [], "nets": {}, "text_layers": set()}
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        fail_input(f"{path}: no UNITS or DIEAREA")
    scale = float(units.group(1))
    design["scale"] = scale
    design["die"] = tuple(int(v) / scale for v in die.groups())
    # layers that shapes use; rule definitions ahead of the components, such
    # as the tree's non-default rule, name every layer
    design["text_layers"] = set(re.findall(r"\b(Metal[1-5]|TopMetal[12])\b", text[text.find("\nCOMPONENTS"):]))

    for words in statements(path, "COMPONENTS"):
        name, master = words[1], words[2]
        place = None
        for status in ("PLACED", "FIXED", "FIRM", "COVER"):
            if status in words:
                at = words.index(status)
                place = (int(words[at + 2]) / scale, int(words[at + 3]) / scale, words[at + 5])
        design["components"][name.replace("\\", "")] = {"master": master, "place": place}

    for words in statements(path, "PINS"):
        name = words[1]
        net = words[words.index("NET") + 1] if "NET" in words else name
        ports = []
        port = {}
        for at, word in enumerate(words):
            if word == "PORT" and port:
                ports.append(port)
                port = {}
            if word == "LAYER":
                port["layer"] = words[at + 1]
                port["rect"] = tuple(int(words[at + k]) / scale for k in (3, 4, 7, 8))
            if word in ("FIXED", "PLACED", "FIRM"):
                port["at"] = (int(words[at + 2]) / scale, int(words[at + 3]) / scale)
        if port:
            ports.append(port)
        for port in ports:
            if "rect" in port and "at" in port:
                x0, y0, x1, y1 = port["rect"]
                px, py = port["at"]
                design["pins"].append({"name": name, "net": net, "layer": port["layer"],
                                       "box": (px + x0, py + y0, px + x1, py + y1)})

    for words in statements(path, "BLOCKAGES"):
        if "PLACEMENT" not in words:
            continue
        at = words.index("RECT")
        box = tuple(int(words[at + k]) / scale for k in (2, 3, 6, 7))
        partial = "PARTIAL" in words
        design["blockages"].append({"box": box, "partial": partial})

    for words in statements(path, "NETS"):
        name = words[1].replace("\\", "")
        pins = []
        at = 2
        while at < len(words) and words[at] == "(":
            pins.append((words[at + 1].replace("\\", ""), words[at + 2]))
            at += 4
        design["nets"][name] = pins
    return design


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
def placed_box(component, cells):
    x, y, orient = component["place"]
    width, height = cells[component["master"]]["size"]
    if ORIENT.get(orient, orient) in ("R90", "R270"):
        width, height = height, width
    return (x, y, x + width, y + height)


def pin_edge(component, cells):
    """Edge of a macro that holds its signal pins, after orientation."""
    master = cells[component["master"]]
    width, height = master["size"]
    x0, y0, x1, y1 = master["signal_box"]
    orient = ORIENT.get(component["place"][2], component["place"][2])
    low, high = y0 < 1.0, y1 > height - 1.0
    if low == high:
        return None
    south = low
    if orient in ("MX", "R180"):
        south = not south
    return "south" if south else "north"


def overlap(a, b, slack=1e-3):
    """Boxes that share area; abutting edges, within a nanometre, do not."""
    return (a[0] < b[2] - slack and b[0] < a[2] - slack
            and a[1] < b[3] - slack and b[1] < a[3] - slack)


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def area_of(design, cells):
    cell_area = macro_area = 0.0
    for component in design["components"].values():
        width, height = cells[component["master"]]["size"]
        if component["master"] in env_list("MACROS"):
            macro_area += width * height
        else:
            cell_area += width * height
    return cell_area, macro_area


def env(name):
    if name not in os.environ:
        fail_input(f"setting {name} is not in the environment")
    return os.environ[name]


def env_list(name):
    return env(name).split()


def check_outline(design, start, cells, core):
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    target = float(env("CORE_UTILIZATION"))
    cell_area, macro_area = area_of(start, cells)
    start_util = 100 * (cell_area + macro_area) / core_area
    record(abs(start_util - target) <= 1.0, "starting utilization",
           f"{start_util:.1f}% of the core after the scan swap (cells {cell_area:.0f} um2, "
           f"macros {macro_area:.0f} um2), target {target:.0f}% +- 1")
    cell_area, macro_area = area_of(design, cells)
    record(True, "placed utilization", f"{100 * (cell_area + macro_area) / core_area:.1f}% (information)")
    die = design["die"]
    aspect = (die[2] - die[0]) / (die[3] - die[1])
    wanted = float(env("DIE_ASPECT"))
    record(abs(aspect / wanted - 1) <= 0.01, "aspect", f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um, "
           f"width over height {aspect:.4f}, target {wanted} +- 1%")


def check_macros(design, cells, core):
    macros = {name: c for name, c in design["components"].items() if c["master"] in env_list("MACROS")}
    record(len(macros) == 15, "macro count", f"{len(macros)} macros")
    pin_keep = float(env("KEEPOUT_PIN"))
    other_keep = float(env("KEEPOUT_OTHER"))
    rows = float(env("PIN_EDGE_ROWS"))
    window = float(env("PIN_WINDOW"))
    middle = (design["die"][0] + design["die"][2]) / 2
    boxes = {name: placed_box(c, cells) for name, c in macros.items()}
    north = sorted((n for n, b in boxes.items() if b[3] >= core[3] - 1.0), key=lambda n: boxes[n][0])
    south = sorted((n for n, b in boxes.items() if b[1] <= core[1] + 1.0), key=lambda n: boxes[n][0])

    def unit(name):
        return re.split(r"[./]", name)[0]

    wrong = [n for n in north if ORIENT.get(macros[n]["place"][2]) != "R0"]
    wrong += [n for n in south if ORIENT.get(macros[n]["place"][2]) != "MX"]
    record(not wrong, "macro orientation", "north strip R0, south strip MX"
           + (": wrong " + ", ".join(wrong) if wrong else ""))
    record([unit(n) for n in north] == ["u_noise0", "u_comb", "u_comb", "u_comb"], "north strip",
           " ".join(unit(n) for n in north) + " (west to east)")
    south_units = [unit(n) for n in south]
    record(south_units == ["u_noise1", "u_comb", "u_comb", "u_rs"], "south strip",
           " ".join(south_units) + " (west to east)")
    in_window = [n for n in south if boxes[n][0] < middle + window / 2 and boxes[n][2] > middle - window / 2]
    record(not in_window, "pin window", f"{window:.0f} um in the middle of the south edge"
           + (": blocked by " + ", ".join(in_window) if in_window else " kept free"))

    problems = []
    for name, box in boxes.items():
        edge = pin_edge(macros[name], cells)
        if edge is None:
            problems.append(f"{name} has pins on both edges")
            continue
        depth = pin_keep + rows
        band = (box[0], box[1] - depth, box[2], box[1]) if edge == "south" else (box[0], box[3], box[2], box[3] + depth)
        if band[1] < core[1] - 1e-6 or band[3] > core[3] + 1e-6:
            problems.append(f"{name} pin edge faces the core edge")
        for other, other_box in boxes.items():
            if other != name and overlap(band, other_box):
                problems.append(f"{name} pin edge faces {other}")
    record(not problems, "pin edges", f"every pin edge faces {rows:.0f} um of rows beyond its keep-out"
           + (": " + "; ".join(problems) if problems else ""))

    cells_in = []
    uncovered = []
    hard = [b["box"] for b in design["blockages"] if not b["partial"]]
    std = [(n, placed_box(c, cells)) for n, c in design["components"].items()
           if c["master"] not in env_list("MACROS") and c["place"]]
    for name, box in boxes.items():
        edge = pin_edge(macros[name], cells)
        south_keep = pin_keep if edge == "south" else other_keep
        north_keep = pin_keep if edge == "north" else other_keep
        keep = (max(core[0], box[0] - other_keep), max(core[1], box[1] - south_keep),
                min(core[2], box[2] + other_keep), min(core[3], box[3] + north_keep))
        if not any(b[0] <= keep[0] + 1e-3 and b[1] <= keep[1] + 1e-3 and b[2] >= keep[2] - 1e-3
                   and b[3] >= keep[3] - 1e-3 for b in hard):
            uncovered.append(name)
        for cell, cell_box in std:
            if overlap(keep, cell_box):
                cells_in.append(f"{cell} in the keep-out of {name}")
    record(not uncovered and not cells_in, "keep-outs",
           f"{pin_keep:.0f} um on the pin edge, {other_keep:.0f} um elsewhere"
           + (": no blockage for " + ", ".join(uncovered) if uncovered else "")
           + ("; " + "; ".join(cells_in[:5]) if cells_in else ""))


def check_pins(design):
    die = design["die"]
    window = float(env("PIN_WINDOW"))
    middle = (die[0] + die[2]) / 2
    wrong = []
    taps = defaultdict(list)
    for pin in design["pins"]:
        x0, y0, x1, y1 = pin["box"]
        name = pin["name"]
        if pin["net"] in ("VDD", "VSS"):
            edge = "north" if y1 > (die[1] + die[3]) / 2 else "south"
            taps[pin["net"]].append((edge, (x0 + x1) / 2, pin["layer"]))
            continue
        if re.match(r"rx|ks_", name):
            ok = x0 <= die[0] + 1e-3
        elif name.startswith("byte_"):
            ok = x1 >= die[2] - 1e-3
        else:
            ok = y0 <= die[1] + 1e-3 and middle - window / 2 <= x0 and x1 <= middle + window / 2
            if name == "clk_core":
                ok = ok and abs((x0 + x1) / 2 - middle) <= 1.0
        if not ok:
            wrong.append(name)
    record(not wrong, "pin sides", "chips and keystream west, bytes east, the rest in the south window"
           + (": wrong " + ", ".join(wrong[:10]) if wrong else ""))

    layers_ok = all(layer == "TopMetal1" for taps_of in taps.values() for _, _, layer in taps_of)
    counts = {net: (sum(e == "north" for e, _, _ in taps[net]), sum(e == "south" for e, _, _ in taps[net]))
              for net in ("VDD", "VSS")}
    alternate = True
    for edge in ("north", "south"):
        order = [net for net, found in taps.items() for e, x, _ in found if e == edge]
        xs = sorted((x, net) for net, found in taps.items() for e, x, _ in found if e == edge)
        order = [net for _, net in xs]
        alternate &= all(a != b for a, b in zip(order, order[1:]))
    record(layers_ok and counts == {"VDD": (3, 2), "VSS": (2, 3)} and alternate, "supply taps",
           f"VDD {counts['VDD'][0]} north {counts['VDD'][1]} south, VSS {counts['VSS'][0]} north "
           f"{counts['VSS'][1]} south, TopMetal1 {'yes' if layers_ok else 'no'}, "
           f"alternating {'yes' if alternate else 'no'}")


def check_layers(design):
    used = sorted(design["text_layers"])
    top = {env("ROUTE_SIGNAL").split("-")[-1], env("ROUTE_CLOCK").split("-")[-1]}
    record("TopMetal2" not in used and top <= {"Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"},
           "routing layers", f"layers in the layout {' '.join(used)}; routing up to {' '.join(sorted(top))}")


def check_chains(design, cells):
    comps = design["components"]
    nets_of = defaultdict(dict)
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            if inst != "PIN":
                nets_of[inst][pin] = net

    def direction(inst, pin):
        return cells[comps[inst]["master"]]["pins"].get(pin, {}).get("direction", "INPUT")

    def driver(net):
        for inst, pin in design["nets"].get(net, []):
            if inst == "PIN":
                return ("PIN", pin)
            if direction(inst, pin) == "OUTPUT":
                return (inst, pin)
        return None

    passing = {"sg13g2_buf_*": "A", "sg13g2_inv_*": "A", "sg13g2_slgcp_1": "CLK", "sg13g2_lgcp_1": "CLK"}

    def domain(inst):
        net, inverted = nets_of[inst].get("CLK"), False
        for _ in range(200):
            if net is None:
                return None
            found = driver(net)
            if found is None:
                return None
            if found[0] == "PIN":
                return ("~" if inverted else "") + found[1]
            master = comps[found[0]]["master"]
            pin = next((p for pattern, p in passing.items() if fnmatch.fnmatch(master, pattern)), None)
            if pin is None:
                return None
            inverted ^= fnmatch.fnmatch(master, "sg13g2_inv_*")
            net = nets_of[found[0]].get(pin)
        return None

    repeaters = {"sg13g2_buf_*": "X", "sg13g2_inv_*": "Y", "sg13g2_dlygate4sd*": "X"}

    def loads(net, inverted=False, depth=0):
        """Sinks of a net with their polarity, through the buffers, inverter
        pairs and delay cells that repair put on it."""
        found = []
        for inst, pin in design["nets"].get(net, []):
            if inst == "PIN":
                found.append(("PIN", pin, inverted))
                continue
            if direction(inst, pin) != "INPUT":
                continue
            master = comps[inst]["master"]
            out = next((o for pattern, o in repeaters.items() if fnmatch.fnmatch(master, pattern)), None)
            if out and pin == "A" and depth < 64:
                flip = inverted ^ fnmatch.fnmatch(master, "sg13g2_inv_*")
                found.extend(loads(nets_of[inst].get(out), flip, depth + 1))
            else:
                found.append((inst, pin, inverted))
        return found

    scan_cells = env("SCAN_CELLS")
    registers = {n for n, c in comps.items() if fnmatch.fnmatch(c["master"], scan_cells)}
    sync_first = env("SCAN_SYNC_FIRST")
    longest = int(env("SCAN_CHAIN_MAX"))
    ports = sorted((p["name"] for p in design["pins"] if p["name"].startswith("scan_in")),
                   key=lambda n: int(re.search(r"\d+", n).group()))
    chains, problems, seen = [], [], set()
    inverting = 0
    for port in ports:
        index = port[port.index("[") + 1:-1]
        net = next((n for n, pins in design["nets"].items() if ("PIN", port) in pins), None)
        chain = []
        ended = False
        inversions = 0
        for _ in range(len(registers) + 1):
            if net is None:
                break
            sinks = loads(net)
            out = [inverted for inst, pin, inverted in sinks if (inst, pin) == ("PIN", f"scan_out[{index}]")]
            if out:
                inversions += out[0]
                ended = True
                break
            nexts = [(inst, inverted) for inst, pin, inverted in sinks if pin == "SCD" and inst in registers]
            if len(nexts) != 1:
                break
            chain.append(nexts[0][0])
            inversions += nexts[0][1]
            net = nets_of[nexts[0][0]].get("Q")
        if not chain and not ended:
            continue
        if not ended:
            problems.append(f"chain {index} does not reach scan_out[{index}]")
        domains = {domain(inst) for inst in chain}
        if len(domains) != 1:
            problems.append(f"chain {index} spans {sorted(map(str, domains))}")
        if len(chain) > longest:
            problems.append(f"chain {index} holds {len(chain)} registers")
        if chain and fnmatch.fnmatchcase(chain[-1], sync_first):
            problems.append(f"chain {index} ends on the synchronizer stage {chain[-1]}")
        seen.update(chain)
        chains.append((index, len(chain), domains.pop() if len(domains) == 1 else "mixed"))
        inverting += inversions % 2

    off = [n for n in registers if n not in seen]
    if off:
        problems.append(f"{len(off)} scan registers on no chain, such as {off[0]}")
    # spare flip-flops hang on clk_core with their inputs tied, off the chains
    spare = env("SPARE_PREFIX")
    plain = [n for n, c in comps.items() if c["master"] == env("SCAN_PLAIN_CELL")
             and domain(n) in env_list("SCAN_DOMAINS") and not n.startswith(spare)]
    if plain:
        problems.append(f"{len(plain)} plain registers in scan domains, such as {plain[0]}")
    on_chain_tck = [n for n in seen if domain(n) not in env_list("SCAN_DOMAINS")]
    if on_chain_tck:
        problems.append(f"{len(on_chain_tck)} registers of other clocks on chains")
    for name in registers:
        if fnmatch.fnmatchcase(name, sync_first):
            q = nets_of[name].get("Q")
            readers = {inst for inst, pin in design["nets"].get(q, []) if inst != "PIN" and inst != name}
            if len(readers) != 1:
                problems.append(f"synchronizer stage {name} feeds {len(readers)} cells")
    by_domain = defaultdict(list)
    for index, length, found in chains:
        by_domain[found].append(length)
    summary = ", ".join(f"{d} {len(l)} chains of {min(l)} to {max(l)}" for d, l in sorted(by_domain.items()))
    record(bool(chains) and not problems, "scan chains",
           f"{len(chains)} of {len(ports)} ports used; {summary}; {inverting} chains invert" + ("; " + "; ".join(problems[:6]) if problems else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="placed", required=True)
    parser.add_argument("--start", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--pending", help="open-item list whose rows turn a listed miss into OPEN")
    arguments = parser.parse_args()

    lefs = [env("TECH_LEF"), env("CELL_LEF")] + env_list("MACRO_LEFS")
    cells = read_lef(lefs)
    if not os.path.isfile(arguments.plan):
        fail_input(f"no plan {arguments.plan}")
    with open(arguments.plan) as handle:
        core = tuple(json.load(handle)["core"])
    design = read_def(arguments.placed)
    start = read_def(arguments.start)
    unknown = {c["master"] for c in design["components"].values()} - set(cells)
    if unknown:
        fail_input("masters without LEF: " + " ".join(sorted(unknown)))

    check_outline(design, start, cells, core)
    check_macros(design, cells, core)
    check_pins(design)
    check_layers(design)
    check_chains(design, cells)

    finish(results, arguments.pending)


if __name__ == "__main__":
    main()
