#!/usr/bin/env python3
# ============================================================================
# check_em.py : supply grid current density against the LEF limits
# ============================================================================

import argparse
import csv
import hashlib
import json
import os
import re
import sys
from collections import defaultdict

from check_results import finish

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BUCKET = 5000
NEAR = 2
# The solver puts a via's nodes on its own grid, up to 1.6 um off the cuts
# of the DEF, so a via row goes to the nearest group of cuts within 3 um.
VIA_REACH = 3000
CELL_PIN = "cell pin "


def fail_input(message):
    print(f"ERROR {message}")
    sys.exit(2)


# ----------------------------------------------------------------------------
# Technology LEF
# ----------------------------------------------------------------------------
def lef_lines(path):
    """Words of each LEF line, comments and semicolons dropped."""
    if not os.path.isfile(path):
        fail_input(f"no LEF {path}")
    with open(path) as handle:
        for line in handle:
            words = line.split("#", 1)[0].replace(";", " ").split()
            if words:
                yield words


def read_tech(path):
    """Routing and cut layers in order, their current limits, fixed vias."""
    tech = {"order": [], "type": {}, "limit": {}, "spacing": {}, "vias": {}}
    block = name = None
    via_layer = None
    for words in lef_lines(path):
        head = words[0].upper()
        if block is None:
            if head in ("LAYER", "VIA", "VIARULE", "PROPERTYDEFINITIONS", "SITE", "UNITS", "MACRO"):
                block, name = head, words[1] if len(words) > 1 else head
                if head == "VIA":
                    tech["vias"][name] = []
            continue
        if head == "END" and (words[1:] == [name] or (len(words) == 1 and block == "UNITS")):
            block = None
            continue
        if block == "LAYER":
            if head == "TYPE":
                tech["type"][name] = words[1]
                if words[1] in ("ROUTING", "CUT"):
                    tech["order"].append(name)
            elif head == "DCCURRENTDENSITY":
                if words[1] != "AVERAGE" or len(words) != 3:
                    fail_input(f"{path}: DCCURRENTDENSITY of {name} is not one AVERAGE value")
                tech["limit"][name] = float(words[2])
            elif head == "SPACING" and name not in tech["spacing"] and len(words) == 2:
                tech["spacing"][name] = float(words[1])
        elif block == "VIA":
            if head == "LAYER":
                via_layer = words[1]
            elif head == "RECT":
                x0, y0, x1, y1 = (round(float(v) * 1000) for v in words[-4:])
                tech["vias"][name].append((via_layer, x0, y0, x1, y1))
            elif head == "POLYGON":
                fail_input(f"{path}: via {name} has a polygon")
    tech["routing"] = [layer for layer in tech["order"] if tech["type"][layer] == "ROUTING"]
    tech["cut_between"] = {}
    for below, cut, above in zip(tech["order"], tech["order"][1:], tech["order"][2:]):
        if tech["type"][below] == "ROUTING" and tech["type"][cut] == "CUT" and tech["type"][above] == "ROUTING":
            tech["cut_between"][(below, above)] = cut
    if not tech["cut_between"]:
        fail_input(f"{path}: no routing and cut layers")
    return tech


# ----------------------------------------------------------------------------
# Cell and macro LEF
# ----------------------------------------------------------------------------
def read_macros(paths):
    """Size and supply pin rectangles of each cell or macro, in nm."""
    macros = {}
    for path in paths:
        macro = name = pin = layer = None
        for words in lef_lines(path):
            head = words[0]
            if head == "MACRO":
                name = words[1]
                macro = {"size": None, "pins": defaultdict(list), "use": {}}
                macros[name] = macro
            elif macro is None:
                continue
            elif head == "SIZE":
                macro["size"] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
            elif head == "PIN" and pin is None:
                pin = words[1]
            elif pin is not None:
                if head == "USE":
                    macro["use"][pin] = words[1]
                elif head == "LAYER":
                    layer = words[1]
                elif head == "RECT":
                    box = tuple(round(float(v) * 1000) for v in words[-4:])
                    macro["pins"][pin].append((layer, box))
                elif head == "POLYGON":
                    macro["pins"][pin].append((layer, None))
                elif head == "END" and words[1:] == [pin]:
                    pin = None
            elif head == "END" and words[1:] == [name]:
                macro = None
        for name, macro in macros.items():
            for pin, boxes in macro["pins"].items():
                if macro["use"].get(pin) in ("POWER", "GROUND") and any(box is None for _, box in boxes):
                    fail_input(f"{path}: supply pin {pin} of {name} has a polygon")
    return macros


def orient_box(box, orient, width, height):
    x0, y0, x1, y1 = box
    if orient == "N":
        return x0, y0, x1, y1
    if orient == "FS":
        return x0, height - y1, x1, height - y0
    if orient == "FN":
        return width - x1, y0, width - x0, y1
    if orient == "S":
        return width - x1, height - y1, width - x0, height - y0
    fail_input(f"orientation {orient} is not handled")


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
def def_sections(path):
    """Statements of the VIAS, COMPONENTS, PINS and SPECIALNETS sections."""
    if not os.path.isfile(path):
        fail_input(f"no DEF {path}")
    found = defaultdict(list)
    wanted = ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS")
    scale = None
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    scale = float(words[3])
                elif words[0] in wanted:
                    section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                if statement:
                    fail_input(f"{path}: {section} ends inside a statement")
                section = None
                continue
            statement.extend(words)
            if statement[-1] == ";":
                found[section].append(statement[:-1])
                statement = []
    if scale != 1000:
        fail_input(f"{path}: UNITS DISTANCE MICRONS {scale}, expected 1000")
    for section in wanted:
        if section not in found:
            fail_input(f"{path}: no {section} section")
    return found


def options(words):
    """The DEF statement's '+ KEY values' parts, in order."""
    parts = []
    for word in words:
        if word == "+":
            parts.append([])
        elif parts:
            parts[-1].append(word)
    return parts


def read_def_vias(found, tech):
    """Cut and metal rectangles of each via, relative to its origin."""
    vias = {name: rects for name, rects in tech["vias"].items() if rects}
    for words in found["VIAS"]:
        name = words[1]
        keys = {part[0]: part[1:] for part in options(words)}
        if "VIARULE" in keys:
            if "PATTERN" in keys or "OFFSET" in keys:
                fail_input(f"DEF via {name} has a PATTERN or OFFSET")
            below, cut_layer, above = keys["LAYERS"][:3]
            cut_x, cut_y = (int(v) for v in keys["CUTSIZE"][:2])
            space_x, space_y = (int(v) for v in keys["CUTSPACING"][:2])
            rows, columns = (int(v) for v in keys["ROWCOL"][:2])
            origin_x, origin_y = (int(v) for v in keys.get("ORIGIN", [0, 0])[:2])
            below_x, below_y, above_x, above_y = (int(v) for v in keys["ENCLOSURE"][:4])
            span_x = columns * cut_x + (columns - 1) * space_x
            span_y = rows * cut_y + (rows - 1) * space_y
            left, low = origin_x - span_x // 2, origin_y - span_y // 2
            rects = [(below, left - below_x, low - below_y, left + span_x + below_x, low + span_y + below_y),
                     (above, left - above_x, low - above_y, left + span_x + above_x, low + span_y + above_y)]
            for row in range(rows):
                for column in range(columns):
                    x0 = left + column * (cut_x + space_x)
                    y0 = low + row * (cut_y + space_y)
                    rects.append((cut_layer, x0, y0, x0 + cut_x, y0 + cut_y))
            vias[name] = rects
        else:
            rects = []
            for part in options(words):
                if part[0] == "RECT":
                    numbers = [int(v) for v in part if re.fullmatch(r"-?\d+", v)]
                    rects.append((part[1], *numbers[-4:]))
                elif part[0] == "POLYGON":
                    fail_input(f"DEF via {name} has a polygon")
            vias[name] = rects
    return vias


WIRING = ("ROUTED", "FIXED", "COVER")
IGNORED = ("SOURCE", "ORIGINAL", "PATTERN", "WEIGHT", "ESTCAP", "VOLTAGE", "PROPERTY", "FIXEDBUMP")
WIRE_OPTIONS = ("SHAPE", "STYLE", "MASK")


def read_special_nets(found, vias, tech):
    """Wires and via cuts of each special net, and its pin patterns."""
    nets = {}
    for words in found["SPECIALNETS"]:
        name = words[1]
        net = {"wires": [], "cuts": [], "connections": [], "use": None}
        nets[name] = net
        at = 2
        while at < len(words) and words[at] == "(":
            net["connections"].append((words[at + 1], words[at + 2]))
            at += 4
        parts = []
        for k in range(at, len(words)):
            if words[k] == "+" and not (parts and parts[-1][0] in WIRING and words[k + 1] in WIRE_OPTIONS):
                parts.append([])
            elif parts:
                parts[-1].append(words[k])
            else:
                fail_input(f"special net {name}: unreadable {' '.join(words[k:k + 5])}")
        for part in parts:
            key = part[0]
            if key == "USE":
                net["use"] = part[1]
            elif key in WIRING:
                read_routing(name, part[1:], net, vias, tech)
            elif key == "RECT":
                layer = part[1]
                numbers = [int(v) for v in part if re.fullmatch(r"-?\d+", v)]
                x0, y0, x1, y1 = numbers[-4:]
                box = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
                net["wires"].append((layer, box, min(box[2] - box[0], box[3] - box[1]), "RECT"))
            elif key not in IGNORED:
                fail_input(f"special net {name}: {key} is not read")
    return nets


def read_routing(name, words, net, vias, tech):
    """One ROUTED statement, its NEW parts included."""
    pieces = [[]]
    for word in words:
        if word == "NEW":
            pieces.append([])
        else:
            pieces[-1].append(word)
    for piece in pieces:
        if len(piece) < 3:
            fail_input(f"special net {name}: unreadable wiring {' '.join(piece)}")
        layer, width = piece[0], int(piece[1])
        shape = ""
        at = 2
        while at < len(piece) and piece[at] == "+":
            if piece[at + 1] == "SHAPE":
                shape = piece[at + 2]
                at += 3
            elif piece[at + 1] in ("STYLE", "MASK"):
                at += 3
            else:
                fail_input(f"special net {name}: wiring option {piece[at + 1]}")
        last = None
        while at < len(piece):
            if piece[at] == "(":
                close = piece.index(")", at)
                values = piece[at + 1:close]
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else 0
                point = (x, y)
                if last is not None:
                    net["wires"].append((layer, segment_box(last, point, width, extension), width, shape))
                last = point
                at = close + 1
            else:
                via = piece[at]
                if via not in vias:
                    fail_input(f"special net {name}: via {via} is defined neither in the DEF nor the technology LEF")
                columns = rows = 1
                step_x = step_y = 0
                if at + 1 < len(piece) and piece[at + 1] == "DO":
                    columns, rows = int(piece[at + 2]), int(piece[at + 4])
                    step_x, step_y = int(piece[at + 6]), int(piece[at + 7])
                    at += 7
                for column in range(columns):
                    for row in range(rows):
                        dx = last[0] + column * step_x
                        dy = last[1] + row * step_y
                        cuts = []
                        for rect_layer, x0, y0, x1, y1 in vias[via]:
                            box = (x0 + dx, y0 + dy, x1 + dx, y1 + dy)
                            if tech["type"].get(rect_layer) == "CUT":
                                cuts.append((rect_layer, *box))
                            else:
                                net["wires"].append((rect_layer, box, min(x1 - x0, y1 - y0), f"{via} pad"))
                        net["cuts"].append((via, cuts))
                at += 1


def segment_box(start, end, width, extension):
    (x0, y0), (x1, y1) = start, end
    half = width // 2
    if y0 == y1:
        return min(x0, x1) - extension, y0 - half, max(x0, x1) + extension, y0 + half
    if x0 == x1:
        return x0 - half, min(y0, y1) - extension, x0 + half, max(y0, y1) + extension
    fail_input(f"diagonal special wire from {start} to {end}")


def read_supply_pins(found):
    """TopMetal1 and other shapes of each block pin on a special net."""
    pins = defaultdict(list)
    for words in found["PINS"]:
        net = None
        port = []
        ports = [port]
        for part in options(words):
            if part[0] == "NET":
                net = part[1]
            elif part[0] == "PORT":
                port = []
                ports.append(port)
            elif part[0] in ("LAYER", "FIXED", "PLACED", "COVER"):
                port.append(part)
        for port in ports:
            layers = [part for part in port if part[0] == "LAYER"]
            places = [part for part in port if part[0] in ("FIXED", "PLACED", "COVER")]
            if not layers:
                continue
            if len(places) != 1:
                fail_input(f"block pin {words[1]} has a port without one placement")
            place = places[0]
            x, y, orient = int(place[2]), int(place[3]), place[5]
            for part in layers:
                numbers = [int(v) for v in part[2:] if re.fullmatch(r"-?\d+", v)]
                x0, y0, x1, y1 = numbers[-4:]
                if orient in ("N", "S", "FN", "FS"):
                    sign_x = -1 if orient in ("S", "FN") else 1
                    sign_y = -1 if orient in ("S", "FS") else 1
                    xs = sorted((x + sign_x * x0, x + sign_x * x1))
                    ys = sorted((y + sign_y * y0, y + sign_y * y1))
                else:
                    fail_input(f"block pin {words[1]}: orientation {orient} is not handled")
                pins[net].append((part[1], (xs[0], ys[0], xs[1], ys[1])))
    return pins


def read_cell_pins(found, macros, nets):
    """Supply pin rectangles of every placed cell and macro, by net."""
    shapes = defaultdict(list)
    for words in found["COMPONENTS"]:
        instance, master = words[1].replace("\\", ""), words[2]
        if master not in macros:
            continue
        macro = macros[master]
        place = [part for part in options(words) if part[0] in ("FIXED", "PLACED")]
        if not place:
            fail_input(f"{instance} is not placed")
        x, y, orient = int(place[0][2]), int(place[0][3]), place[0][5]
        width, height = macro["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        for pin, boxes in macro["pins"].items():
            if macro["use"].get(pin) not in ("POWER", "GROUND"):
                continue
            owner = [name for name, net in nets.items()
                     if (instance, pin) in net["connections"] or ("*", pin) in net["connections"]]
            if len(owner) != 1:
                fail_input(f"supply pin {instance}/{pin} is on {len(owner)} special nets")
            for layer, box in boxes:
                x0, y0, x1, y1 = orient_box(box, orient, width, height)
                shapes[owner[0]].append((layer, (x + x0, y + y0, x + x1, y + y1), f"{instance}/{pin}"))
    return shapes


# ----------------------------------------------------------------------------
# Spatial lookup
# ----------------------------------------------------------------------------
class Grid:
    def __init__(self):
        self.cells = defaultdict(list)

    def add(self, box, item):
        for gx in range(box[0] // BUCKET, box[2] // BUCKET + 1):
            for gy in range(box[1] // BUCKET, box[3] // BUCKET + 1):
                self.cells[(gx, gy)].append((box, item))

    def at(self, x, y):
        for box, item in self.cells.get((x // BUCKET, y // BUCKET), ()):
            if box[0] - NEAR <= x <= box[2] + NEAR and box[1] - NEAR <= y <= box[3] + NEAR:
                yield box, item

    def nearest(self, x, y, reach):
        """The item whose box is nearest to the point, within reach."""
        best = None
        for gx in range((x - reach) // BUCKET, (x + reach) // BUCKET + 1):
            for gy in range((y - reach) // BUCKET, (y + reach) // BUCKET + 1):
                for box, item in self.cells.get((gx, gy), ()):
                    distance = max(box[0] - x, 0, x - box[2]) + max(box[1] - y, 0, y - box[3])
                    if distance <= reach and (best is None or distance < best[0]):
                        best = (distance, id(item), item)
        return best


def cluster_cuts(placed, spacing):
    """Vias of one cut layer in groups. Vias whose cuts lie at most the
    layer's spacing apart, such as a jumper's column of single cuts, form
    one array and share its current evenly over all their cuts."""
    parent = list(range(len(placed)))

    def root(k):
        while parent[k] != k:
            parent[k] = parent[parent[k]]
            k = parent[k]
        return k

    grid = defaultdict(list)
    reach = spacing + NEAR
    for k, (_, box, _) in enumerate(placed):
        for gx in range((box[0] - reach) // BUCKET, (box[2] + reach) // BUCKET + 1):
            for gy in range((box[1] - reach) // BUCKET, (box[3] + reach) // BUCKET + 1):
                for other in grid[(gx, gy)]:
                    near = placed[other][1]
                    if (box[0] - reach <= near[2] and near[0] <= box[2] + reach and
                            box[1] - reach <= near[3] and near[1] <= box[3] + reach):
                        parent[root(k)] = root(other)
                grid[(gx, gy)].append(k)
    groups = defaultdict(list)
    for k in range(len(placed)):
        groups[root(k)].append(k)
    found = []
    for members in groups.values():
        boxes = [placed[k][1] for k in members]
        box = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
        found.append({"box": box, "cuts": sum(placed[k][2] for k in members), "via": placed[members[0]][0],
                      "vias": len(members), "current": 0.0, "rows": 0})
    return found


# ----------------------------------------------------------------------------
# Currents
# ----------------------------------------------------------------------------
def read_currents(path):
    if not os.path.isfile(path):
        fail_input(f"no current file {path}")
    rows = []
    misses = []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != HEADER:
            fail_input(f"{path}: header {header}, expected {HEADER}")
        for number, row in enumerate(reader, start=2):
            try:
                if len(row) != 7:
                    raise ValueError(f"{len(row)} fields")
                start = (row[0], round(float(row[1]) * 1000), round(float(row[2]) * 1000))
                end = (row[3], round(float(row[4]) * 1000), round(float(row[5]) * 1000))
                current = float(row[6])
                if current != current or abs(current) == float("inf"):
                    raise ValueError("current is not a number")
            except ValueError as error:
                misses.append(f"line {number} does not parse ({error})")
                continue
            rows.append((number, start, end, current))
    return rows, misses


def micro(value):
    return f"{value / 1000:.2f}"


def check_net(net, path, tech, wires, taps, cuts, scale, worst, report, misses):
    """Every row of one net's current file against its wire or via."""
    rows, parse_misses = read_currents(path)
    misses.extend(f"{net} {text}" for text in parse_misses)
    if not rows:
        misses.append(f"{net} {path} holds no segment")
        return

    shapes = defaultdict(Grid)
    for layer, box, width, what in wires:
        shapes[layer].add(box, (width, what))

    clusters = defaultdict(Grid)
    groups = defaultdict(list)
    by_layer = defaultdict(list)
    for via, boxes in cuts:
        for layer in {box[0] for box in boxes}:
            own = [box[1:] for box in boxes if box[0] == layer]
            bound = (min(b[0] for b in own), min(b[1] for b in own), max(b[2] for b in own), max(b[3] for b in own))
            by_layer[layer].append((via, bound, len(own)))
    for layer, placed in by_layer.items():
        for group in cluster_cuts(placed, round(tech["spacing"].get(layer, 0) * 1000)):
            groups[layer].append(group)
            clusters[layer].add(group["box"], group)

    reach_seen = defaultdict(int)
    tap_flow = [0.0] * len(taps)
    tap_rows = [0] * len(taps)

    def inside(box, point):
        return box[0] - NEAR <= point[1] <= box[2] + NEAR and box[1] - NEAR <= point[2] <= box[3] + NEAR

    def where(number, start, end):
        return (f"line {number}, {start[0]} ({micro(start[1])}, {micro(start[2])}) to "
                f"{end[0]} ({micro(end[1])}, {micro(end[2])})")

    tap_layers = {layer for layer, _ in taps}
    for number, start, end, current in rows:
        amps = abs(current) * scale

        # a tap's current is all that crosses the edge of its shape
        if start[0] in tap_layers or end[0] in tap_layers:
            for k, (layer, box) in enumerate(taps):
                inner = [point[0] == layer and inside(box, point) for point in (start, end)]
                if inner[0] != inner[1]:
                    tap_flow[k] += amps
                    tap_rows[k] += 1

        if start[0] == end[0]:
            layer = start[0]
            if layer not in tech["limit"]:
                misses.append(f"{net} {where(number, start, end)}: layer {layer} has no current limit")
                continue
            first = {item for box, item in shapes[layer].at(start[1], start[2])}
            second = {item for box, item in shapes[layer].at(end[1], end[2])}
            both = first & second
            grid_first = [shape for shape in first if not shape[1].startswith(CELL_PIN)]
            grid_second = [shape for shape in second if not shape[1].startswith(CELL_PIN)]
            grid_both = [shape for shape in grid_first if shape in second]
            if grid_both:
                width, what = max(grid_both, key=drawn_first)
            elif grid_first and grid_second:
                width, what = min(max(grid_first, key=drawn_first), max(grid_second, key=drawn_first))
                what = f"{what} joint"
            elif first and second and (grid_first or grid_second or grid_middle(shapes[layer], start, end)):
                # The solver's mesh can pass a rail's current through nodes
                # in the cells' pin stubs. A stub is a dead end for all but
                # its cell's own current, so such a row is held to the grid
                # wire at its other end or under its middle.
                width, what = max(grid_first or grid_second or grid_middle(shapes[layer], start, end), key=drawn_first)
                what = f"{what} through a cell pin"
            elif both:
                width, what = max(both, key=drawn_first)
            elif first and second:
                width, what = min(max(first, key=drawn_first), max(second, key=drawn_first))
                what = f"{what} joint"
            else:
                misses.append(f"{net} {where(number, start, end)}: on no {layer} shape of the net")
                continue
            limit = tech["limit"][layer] * width / 1000 / 1000
            ratio = amps / limit
            x, y = (start[1] + end[1]) // 2, (start[2] + end[2]) // 2
            record(worst, report, layer, "wire", net, ratio, x, y, amps, limit, f"{what} {width / 1000:g} um")
            continue

        pair = (start[0], end[0]) if (start[0], end[0]) in tech["cut_between"] else (end[0], start[0])
        if pair not in tech["cut_between"]:
            misses.append(f"{net} {where(number, start, end)}: no cut layer joins {start[0]} and {end[0]}")
            continue
        cut_layer = tech["cut_between"][pair]
        low = start if start[0] == pair[0] else end
        high = end if low is start else start
        found = [clusters[cut_layer].nearest(point[1], point[2], VIA_REACH) for point in (low, high)]
        found = [item for item in found if item is not None]
        if not found:
            misses.append(f"{net} {where(number, start, end)}: on no {cut_layer} cut of the net")
            continue
        distance, _, group = min(found)
        reach_seen[cut_layer] = max(reach_seen[cut_layer], distance)
        group["current"] += amps
        group["rows"] += 1

    print(f"note: {net} via rows lie at most " + ", ".join(f"{micro(v)} um from {k}" for k, v in sorted(reach_seen.items())))
    for layer, layer_groups in groups.items():
        if layer not in tech["limit"]:
            if any(group["rows"] for group in layer_groups):
                misses.append(f"{net} cut layer {layer} has no current limit")
            continue
        for group in layer_groups:
            if not group["rows"]:
                continue
            limit = tech["limit"][layer] * group["cuts"] / 1000
            box = group["box"]
            x, y = (box[0] + box[2]) // 2, (box[1] + box[3]) // 2
            ratio = group["current"] / group["cuts"] / (tech["limit"][layer] / 1000)
            what = f"{group['via']}, {group['cuts']} cuts" if group["vias"] == 1 else \
                f"{group['vias']} of {group['via']}, {group['cuts']} cuts"
            record(worst, report, layer, "via", net, ratio, x, y, group["current"], limit, what)

    for k, (layer, box) in enumerate(taps):
        x, y = (box[0] + box[2]) // 2, (box[1] + box[3]) // 2
        width = min(box[2] - box[0], box[3] - box[1])
        if not tap_rows[k]:
            misses.append(f"{net} tap at ({micro(x)}, {micro(y)}) joins no segment of the current file")
            continue
        limit = tech["limit"][layer] * width / 1000 / 1000
        record(worst, report, "tap", "tap", net, tap_flow[k] / limit, x, y, tap_flow[k], limit,
               f"{layer} {width / 1000:g} x {max(box[2] - box[0], box[3] - box[1]) / 1000:g} um")


def grid_middle(shapes, start, end):
    x, y = (start[1] + end[1]) // 2, (start[2] + end[2]) // 2
    return [item for box, item in shapes.at(x, y) if not item[1].startswith(CELL_PIN)]


def drawn_first(shape):
    """Widest shape first, and a grid wire ahead of a via pad or a pin as wide."""
    width, what = shape
    return width, not what.endswith(" pad") and not what.startswith(("pin ", CELL_PIN)), what


def record(worst, report, layer, kind, net, ratio, x, y, amps, limit, what):
    entry = worst[(layer, kind)]
    entry["count"] += 1
    if ratio > 1:
        entry["over"] += 1
    if entry["worst"] is None or ratio > entry["worst"][0]:
        entry["worst"] = (ratio, x, y, net, amps, limit, what)
    if ratio > 1:
        report.append((layer, kind, net, ratio, x, y, amps, limit, what))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="output folder of a sign-off run with power and ir")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--macro-lefs", default="")
    parser.add_argument("--scale", type=float, required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    summary = os.path.join(args.run, "report.json")
    if not os.path.isfile(summary):
        fail_input(f"no sign-off report {summary}")
    with open(summary) as handle:
        run = json.load(handle)
    checks = run.get("checks", {})
    for name in ("power", "ir"):
        status = checks.get(name, {}).get("status", "missing")
        if status not in ("pass", "fail", "open"):
            fail_input(f"the run's {name} check is {status}")
    power = run.get("figures", {}).get("power_mw")
    if not isinstance(power, (int, float)):
        fail_input("the run gives no power_mw")
    window = [note for note in checks["power"].get("notes", []) if "activity is counted from" in note]
    if not window:
        fail_input("the run's power check names no window")

    with open(args.layout, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()
    read = {path: value for path, value in run.get("inputs", {}).items() if path.endswith(".def")}
    same_layout = digest in read.values()
    layout_detail = (f"{args.layout} is the layout that the run read ({', '.join(read) or 'no DEF'})" if same_layout else
                     f"{args.layout} differs from the layout that the run read ({', '.join(read) or 'no DEF'})")

    tech = read_tech(args.tech_lef)
    for layer in tech["routing"] + [tech["cut_between"][pair] for pair in tech["cut_between"]]:
        if layer not in tech["limit"]:
            print(f"note: {layer} has no DCCURRENTDENSITY")
    cells = read_macros([args.cell_lef])
    macros = dict(cells, **read_macros(args.macro_lefs.split()))
    found = def_sections(args.layout)
    vias = read_def_vias(found, tech)
    nets = read_special_nets(found, vias, tech)
    pins = read_supply_pins(found)
    cell_pins = read_cell_pins(found, macros, nets)
    standard = {words[1].replace("\\", "") for words in found["COMPONENTS"] if words[2] in cells}

    print(f"run {args.run}: {power:g} mW, {window[0]}; currents scaled by {args.scale:g}")
    worst = defaultdict(lambda: {"count": 0, "over": 0, "worst": None})
    over = []
    misses = []
    supplies = [name for name, net in nets.items() if net["use"] in ("POWER", "GROUND")]
    if not supplies:
        fail_input(f"{args.layout} has no power or ground special net")
    for name in supplies:
        net = nets[name]
        wires = list(net["wires"])
        wires += [(layer, box, min(box[2] - box[0], box[3] - box[1]),
                   f"{CELL_PIN if owner.split('/')[0] in standard else 'pin '}{owner}")
                  for layer, box, owner in cell_pins[name]]
        taps = [(layer, box) for layer, box in pins[name]]
        if not taps:
            misses.append(f"{name} has no block pin")
        wires += [(layer, box, min(box[2] - box[0], box[3] - box[1]), "tap") for layer, box in taps]
        path = os.path.join(args.run, "ir", re.sub(r"[^\w.!-]", "_", name) + ".current.csv")
        check_net(name, path, tech, wires, taps, net["cuts"], args.scale, worst, over, misses)

    with open(args.report, "w") as handle:
        handle.write("layer\tkind\tsegments\tover\tworst_pct\tx_um\ty_um\tnet\tcurrent_ma\tlimit_ma\tshape\n")
        for (layer, kind), entry in sorted(worst.items(), key=lambda item: order(tech, item[0])):
            ratio, x, y, net, amps, limit, what = entry["worst"]
            handle.write(f"{layer}\t{kind}\t{entry['count']}\t{entry['over']}\t{100 * ratio:.1f}\t{micro(x)}\t"
                         f"{micro(y)}\t{net}\t{amps * 1000:.4g}\t{limit * 1000:.4g}\t{what}\n")
        for layer, kind, net, ratio, x, y, amps, limit, what in sorted(over, key=lambda item: -item[3]):
            handle.write(f"{layer}\t{kind}-over\t1\t1\t{100 * ratio:.1f}\t{micro(x)}\t{micro(y)}\t{net}\t"
                         f"{amps * 1000:.4g}\t{limit * 1000:.4g}\t{what}\n")

    results = [(same_layout, "layout", layout_detail)]
    for (layer, kind), entry in sorted(worst.items(), key=lambda item: order(tech, item[0])):
        ratio, x, y, net, amps, limit, what = entry["worst"]
        label = {"wire": f"{layer} wires", "via": f"{layer} vias", "tap": "taps"}[kind]
        results.append((entry["over"] == 0, label,
                        f"worst {100 * ratio:.1f}% at ({micro(x)}, {micro(y)}) {net}, {amps * 1000:.4g} of "
                        f"{limit * 1000:.4g} mA ({what}); {entry['over']} of {entry['count']} over 100%"))
    for layer in tech["limit"]:
        kind = "wire" if tech["type"][layer] == "ROUTING" else "via"
        if (layer, kind) not in worst and layer != tech["routing"][-1]:
            print(f"note: the grid has no {kind} on {layer}")
    results.append((not misses, "rows matched",
                    f"{len(misses)} rows not matched to a wire, via or tap" +
                    (": " + "; ".join(misses[:5]) if misses else "")))
    finish(results)


def order(tech, key):
    layer, kind = key
    if layer in tech["order"]:
        return tech["order"].index(layer), kind
    return len(tech["order"]), kind


if __name__ == "__main__":
    main()
