#!/usr/bin/env python3
# ============================================================================
# check_views.py : hand-off views against the final database
# ============================================================================

import argparse
import functools
import hashlib
import itertools
import math
import os
import re
import sys

import numpy

from check_results import finish

CORNERS = {"slow": "SLOW_LIB", "typ": "TYP_LIB", "fast": "FAST_LIB"}
# LEF against DEF, in um: one step of the manufacturing grid
TOLERANCE = 0.005
# five TopMetal1 taps a rail, as the power grid places them
SUPPLY_TAPS = 5
# DEF orientations as (a, b, c, d): x' = a x + b y, y' = c x + d y
ORIENT = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
          "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0)}

results = []


class Unreadable(Exception):
    pass


def record(ok, item, detail):
    results.append((ok, item, detail))


def setting(name):
    if name not in os.environ:
        print(f"ERROR setting {name} is not in the environment")
        sys.exit(2)
    return os.environ[name]


def guarded(items, check, *arguments):
    """Runs a check; a view it cannot read fails every item it holds."""
    try:
        check(*arguments)
    except Unreadable as error:
        for item in items:
            record(False, item, str(error))


def text_of(path):
    if not os.path.isfile(path):
        raise Unreadable(f"no file {path}")
    with open(path) as handle:
        return handle.read()


def close(a, b):
    return all(abs(p - q) <= TOLERANCE for p, q in zip(a, b))


def sample(names, count=4):
    names = sorted(names)
    return ", ".join(names[:count]) + (f" and {len(names) - count} more" if len(names) > count else "")


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_routing_layers(path):
    layers = []
    layer = None
    for line in text_of(path).splitlines():
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
        elif words[:1] == ["TYPE"] and layer and words[1].rstrip(";") == "ROUTING":
            layers.append(layer)
            layer = None
    if not layers:
        raise Unreadable(f"{path}: no routing layers")
    return layers


@functools.lru_cache(maxsize=None)
def read_abstract(path):
    """Macro, pins with their ports, and obstructions of a block LEF."""
    state = {"scope": "library", "macro": None}
    for number, line in enumerate(text_of(path).splitlines(), 1):
        words = line.split("#")[0].split()
        if not words:
            continue
        try:
            known = abstract_line(state, words)
        except (ValueError, IndexError):
            known = False
        if not known:
            raise Unreadable(f"{path} line {number}: cannot read '{line.strip()}'")
    if state["macro"] is None or state["scope"] != "done":
        raise Unreadable(f"{path}: no complete MACRO and END LIBRARY")
    return state["macro"]


def abstract_line(state, words):
    """Takes one LEF line into the macro; False for a line it does not know."""
    keyword = words[0]
    ended = words[-1] == ";"
    fields = [w for w in words[1:] if w != ";"]
    scope, macro = state["scope"], state["macro"]

    if scope == "library":
        if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") and ended:
            return True
        if keyword == "UNITS" and len(words) == 1:
            state["scope"] = "units"
        elif keyword == "MACRO" and len(words) == 2 and macro is None:
            state["macro"] = {"name": words[1], "class": None, "size": None, "origin": (0.0, 0.0),
                              "foreign": None, "pins": {}, "obstructions": {}}
            state["scope"] = "macro"
        elif words == ["END", "LIBRARY"]:
            state["scope"] = "done"
        else:
            return False
    elif scope == "units":
        if words == ["END", "UNITS"]:
            state["scope"] = "library"
        elif not (keyword == "DATABASE" and ended):
            return False
    elif scope == "macro":
        if keyword == "CLASS" and ended:
            macro["class"] = " ".join(fields)
        elif keyword == "SIZE" and ended and len(fields) == 3 and fields[1] == "BY":
            macro["size"] = (float(fields[0]), float(fields[2]))
        elif keyword == "ORIGIN" and ended and len(fields) == 2:
            macro["origin"] = (float(fields[0]), float(fields[1]))
        elif keyword == "FOREIGN" and ended:
            macro["foreign"] = fields
        elif keyword in ("SYMMETRY", "SITE") and ended:
            pass
        elif keyword == "PIN" and len(words) == 2:
            state["pin"] = words[1]
            macro["pins"][words[1]] = {"direction": None, "use": "SIGNAL", "ports": []}
            state["scope"] = "pin"
        elif keyword == "OBS" and len(words) == 1:
            state["layer"] = None
            state["scope"] = "obs"
        elif words == ["END", macro["name"]]:
            state["scope"] = "library"
        else:
            return False
    elif scope == "pin":
        pin = macro["pins"][state["pin"]]
        if keyword in ("DIRECTION", "USE") and ended and len(fields) == 1:
            pin[keyword.lower()] = fields[0]
        elif keyword in ("SHAPE", "MUSTJOIN") or keyword.startswith("ANTENNA"):
            return ended
        elif keyword == "PORT" and len(words) == 1:
            pin["ports"].append([])
            state["layer"] = None
            state["scope"] = "port"
        elif words == ["END", state["pin"]]:
            state["scope"] = "macro"
        else:
            return False
    elif scope in ("port", "obs"):
        if keyword == "LAYER" and ended:
            state["layer"] = fields[0]
        elif keyword == "RECT" and ended and state["layer"] and len(fields) in (4, 6):
            x0, y0, x1, y1 = (float(v) for v in fields[-4:])
            box = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
            if scope == "port":
                macro["pins"][state["pin"]]["ports"][-1].append((state["layer"], box))
            else:
                macro["obstructions"].setdefault(state["layer"], []).append(box)
        elif keyword == "CLASS" and scope == "port" and ended:
            pass
        elif words == ["END"]:
            state["scope"] = "pin" if scope == "port" else "macro"
        else:
            return False
    else:
        return False
    return True


def def_statements(path, section):
    """Statements of one DEF section, and the header statements ahead of it."""
    if not os.path.isfile(path):
        raise Unreadable(f"no file {path}")
    header = []
    inside = False
    current = []
    statements = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[0] == section:
                    inside = True
                    header.append(words)
                elif words[0] in ("UNITS", "DIEAREA", "DESIGN", "ROW"):
                    header.append(words)
                continue
            if words[:2] == ["END", section]:
                if header[-1][1:] != [str(len(statements)), ";"]:
                    raise Unreadable(f"{path}: {section} gives {' '.join(header[-1][1:2])} statements, "
                                     f"and holds {len(statements)}")
                return header, statements
            current.extend(words)
            if current[-1] == ";":
                statements.append(current)
                current = []
    raise Unreadable(f"{path}: no complete {section} section")


@functools.lru_cache(maxsize=None)
def read_def_pins(path):
    """Die, rows' span in y, and each pin's direction, use and shapes, in um."""
    header, statements = def_statements(path, "PINS")
    design = {"pins": {}}
    rows = sorted({int(words[4]) for words in header if words[0] == "ROW" and len(words) > 4})
    if len(rows) < 2:
        raise Unreadable(f"{path}: fewer than two rows")
    for words in header:
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            design["scale"] = float(words[3])
        elif words[0] == "DIEAREA" and len(words) == 10:
            design["die"] = tuple(int(words[k]) for k in (2, 3, 6, 7))
        elif words[0] == "DESIGN":
            design["name"] = words[1]
    if "scale" not in design or "die" not in design:
        raise Unreadable(f"{path}: no UNITS or rectangular DIEAREA")
    scale = design["scale"]
    design["die"] = tuple(v / scale for v in design["die"])
    pitch = min(b - a for a, b in zip(rows, rows[1:]))
    design["rows"] = (rows[0] / scale, (rows[-1] + pitch) / scale)

    for words in statements:
        try:
            name, pin = def_pin(path, words, scale)
        except (ValueError, IndexError):
            raise Unreadable(f"{path}: cannot read the pin statement '{' '.join(words[:8])}'")
        design["pins"][name] = pin
    return design


def def_pin(path, words, scale):
    """One DEF pin statement: direction, use and its shapes in um."""
    if words[0] != "-":
        raise Unreadable(f"{path}: cannot read the pin statement '{' '.join(words[:8])}'")
    name = words[1]
    pin = {"direction": None, "use": "SIGNAL", "shapes": []}
    pending = []

    def place(x, y, orient):
        if orient not in ORIENT:
            raise Unreadable(f"{path}: pin {name} has the orientation {orient}")
        a, b, c, d = ORIENT[orient]
        for layer, (x0, y0, x1, y1) in pending:
            corners = [(a * u + b * v, c * u + d * v) for u, v in ((x0, y0), (x1, y1))]
            xs, ys = [p[0] for p in corners], [p[1] for p in corners]
            pin["shapes"].append((layer, ((x + min(xs)) / scale, (y + min(ys)) / scale,
                                          (x + max(xs)) / scale, (y + max(ys)) / scale)))
        pending.clear()

    at = 2
    while at < len(words) and words[at] != ";":
        if words[at] != "+":
            raise Unreadable(f"{path}: pin {name}, cannot read '{words[at]}'")
        keyword = words[at + 1]
        if keyword in ("NET", "DIRECTION", "USE"):
            if keyword != "NET":
                pin[keyword.lower()] = words[at + 2]
            at += 3
        elif keyword in ("SPECIAL", "PORT"):
            at += 2
        elif keyword == "LAYER":
            layer = words[at + 2]
            at += 3
            while words[at] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                at += 2
            if words[at] != "(" or words[at + 3:at + 5] != [")", "("] or words[at + 7] != ")":
                raise Unreadable(f"{path}: pin {name}, cannot read its LAYER shape")
            pending.append((layer, (int(words[at + 1]), int(words[at + 2]),
                                    int(words[at + 5]), int(words[at + 6]))))
            at += 8
        elif keyword in ("FIXED", "PLACED", "COVER"):
            if words[at + 2] != "(" or words[at + 5] != ")":
                raise Unreadable(f"{path}: pin {name}, cannot read its placement")
            place(int(words[at + 3]), int(words[at + 4]), words[at + 6])
            at += 7
        else:
            raise Unreadable(f"{path}: pin {name}, cannot read '+ {keyword}'")
    if pending:
        raise Unreadable(f"{path}: pin {name} has a shape without a placement")
    return name, pin


def read_netlist(path, design):
    """Ports of the top module: direction, and the bus range or None."""
    text = text_of(path)
    header = re.search(r"^\s*module\s+" + re.escape(design) + r"\s*\(([^;]*)\)\s*;", text, re.M)
    if not header:
        raise Unreadable(f"{path}: no module {design}")
    body_end = text.find("endmodule", header.end())
    if body_end < 0:
        raise Unreadable(f"{path}: module {design} has no endmodule")
    listed = [name.strip() for name in header.group(1).split(",")]
    if any(not re.fullmatch(r"[A-Za-z_][\w$]*", name) for name in listed):
        raise Unreadable(f"{path}: cannot read the port list of {design}")
    ports = {}
    declaration = re.compile(r"^\s*(input|output|inout)\b([^;]*);", re.M)
    for match in declaration.finditer(text, header.end(), body_end):
        parts = re.fullmatch(r"\s*(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([\w$,\s]+)", match.group(2))
        if not parts:
            raise Unreadable(f"{path}: cannot read '{match.group(0).strip()}'")
        bits = (int(parts.group(1)), int(parts.group(2))) if parts.group(1) else None
        for name in parts.group(3).split(","):
            ports[name.strip()] = (match.group(1), bits)
    if set(ports) != set(listed):
        raise Unreadable(f"{path}: listed and declared ports of {design} differ: "
                         + sample(set(ports) ^ set(listed)))
    return ports


LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|\\[ \t]*\r?\n|\s+|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def read_liberty(path):
    """Groups of a Liberty file as nested dictionaries."""
    text = text_of(path)
    tokens = []
    position = 0
    for match in LIBERTY_TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        token = match.group(0)
        if not (token.isspace() or token.startswith("/*") or token.startswith("\\")):
            tokens.append((token, match.start()))
    if position != len(text):
        raise Unreadable(f"{path} line {text.count(chr(10), 0, position) + 1}: cannot read the text")

    def fail(at, what):
        offset = tokens[min(at, len(tokens) - 1)][1]
        raise Unreadable(f"{path} line {text.count(chr(10), 0, offset) + 1}: {what}")

    def word(at):
        return tokens[at][0] if at < len(tokens) else ""

    def arguments(at):
        values = []
        at += 1
        while word(at) != ")":
            if word(at) in ("", "(", "{", "}", ";"):
                fail(at, "an unclosed argument list")
            if word(at) != ",":
                values.append(word(at).strip('"'))
            at += 1
        return values, at + 1

    def group(at, kind, args):
        node = {"kind": kind, "args": args, "attributes": {}, "complex": {}, "groups": []}
        while word(at) != "}":
            name = word(at)
            if not re.fullmatch(r"[A-Za-z_][\w.]*", name):
                fail(at, f"'{name}' where a statement should start")
            if word(at + 1) == ":":
                at += 2
                value = []
                while word(at) not in (";", ""):
                    if word(at) in ("{", "}", ":"):
                        fail(at, f"the attribute {name} has no ';'")
                    value.append(word(at).strip('"'))
                    at += 1
                if not value or not word(at):
                    fail(at, f"the attribute {name} has no value")
                node["attributes"][name] = " ".join(value)
                at += 1
            elif word(at + 1) == "(":
                values, at = arguments(at + 1)
                if word(at) == "{":
                    child, at = group(at + 1, name, values)
                    node["groups"].append(child)
                elif word(at) == ";":
                    node["complex"].setdefault(name, []).append(values)
                    at += 1
                else:
                    fail(at, f"{name} (...) is followed by neither ';' nor a group")
            else:
                fail(at, f"cannot read the statement {name}")
        return node, at + 1

    if word(0) != "library" or word(1) != "(":
        fail(0, "no library group")
    values, at = arguments(1)
    if word(at) != "{":
        fail(at, "no library group")
    library, at = group(at + 1, "library", values)
    if at != len(tokens):
        fail(at, "text after the library group")
    return library


def liberty_ports(path, design):
    """Ports of the block's cell, its pg pins and the library's conditions."""
    library = read_liberty(path)
    types = {}
    for node in library["groups"]:
        if node["kind"] == "type":
            try:
                types[node["args"][0]] = (int(node["attributes"]["bit_from"]), int(node["attributes"]["bit_to"]))
            except (KeyError, ValueError, IndexError):
                raise Unreadable(f"{path}: bus type {node['args']} lacks bit_from or bit_to")
    cells = [node for node in library["groups"] if node["kind"] == "cell"]
    if [cell["args"] for cell in cells] != [[design]]:
        raise Unreadable(f"{path}: cells {[cell['args'] for cell in cells]}, not {design} alone")
    ports = {}
    supplies = {}
    for node in cells[0]["groups"]:
        name = node["args"][0] if node["args"] else ""
        if node["kind"] == "pg_pin":
            supplies[name] = node["attributes"].get("pg_type")
        elif node["kind"] == "pin":
            ports[name] = (node["attributes"].get("direction"), None)
        elif node["kind"] == "bus":
            bus_type = node["attributes"].get("bus_type")
            if bus_type not in types:
                raise Unreadable(f"{path}: bus {name} has no known bus_type")
            low, high = sorted(types[bus_type])
            for member in node["groups"]:
                if member["kind"] != "pin":
                    continue
                index = re.fullmatch(re.escape(name) + r"\[(\d+)\]", member["args"][0])
                if not index or not low <= int(index.group(1)) <= high:
                    raise Unreadable(f"{path}: bus {name} holds the pin {member['args'][0]}")
            ports[name] = (node["attributes"].get("direction"), types[bus_type])
        elif node["kind"] == "bundle":
            raise Unreadable(f"{path}: bundle {name} is not read")
    return library, ports, supplies


def kit_conditions(path):
    """Nominal process, voltage and temperature of a kit library."""
    if not os.path.isfile(path):
        raise Unreadable(f"no file {path}")
    with open(path) as handle:
        head = handle.read(1 << 16)
    values = {}
    for name in ("nom_process", "nom_voltage", "nom_temperature"):
        match = re.search(r"^\s*" + name + r"\s*:\s*([-+0-9.eE]+)\s*;", head, re.M)
        if not match:
            raise Unreadable(f"{path}: no {name}")
        values[name] = float(match.group(1))
    return values


# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
def uncovered(outline, rects, holes):
    """Area of the outline that neither obstructions nor holes cover."""
    shapes = rects + holes
    if any(r[0] <= outline[0] and r[1] <= outline[1] and r[2] >= outline[2] and r[3] >= outline[3] for r in rects):
        return 0.0
    xs = numpy.unique([outline[0], outline[2]] + [v for r in shapes for v in (r[0], r[2])])
    ys = numpy.unique([outline[1], outline[3]] + [v for r in shapes for v in (r[1], r[3])])
    xs = xs[(xs >= outline[0]) & (xs <= outline[2])]
    ys = ys[(ys >= outline[1]) & (ys <= outline[3])]
    covered = numpy.zeros((len(ys) - 1, len(xs) - 1), dtype=bool)
    for x0, y0, x1, y1 in shapes:
        columns = numpy.searchsorted(xs, [x0, x1])
        lines = numpy.searchsorted(ys, [y0, y1])
        covered[lines[0]:lines[1], columns[0]:columns[1]] = True
    area = numpy.outer(numpy.diff(ys), numpy.diff(xs))
    return float(area[~covered].sum())


def check_abstract(lef_path, def_path, design):
    macro = read_abstract(lef_path)
    layout = read_def_pins(def_path)
    die = layout["die"]
    width, height = die[2] - die[0], die[3] - die[1]

    problems = []
    if macro["name"] != design or layout.get("name") != design:
        problems.append(f"macro {macro['name']} and DEF design {layout.get('name')}, not {design}")
    if macro["class"] != "BLOCK":
        problems.append(f"CLASS {macro['class']}")
    if macro["size"] is None or not close(macro["size"], (width, height)):
        problems.append(f"SIZE {macro['size']}")
    if macro["origin"] != (0.0, 0.0):
        problems.append(f"ORIGIN {macro['origin']}")
    if macro["foreign"] and macro["foreign"][0] != design:
        problems.append(f"FOREIGN {' '.join(macro['foreign'])}")
    record(not problems, "lef macro",
           f"{macro['name']} CLASS {macro['class']} SIZE {' BY '.join(f'{v:g}' for v in macro['size'] or ())}, "
           f"the DEF's die {width:g} by {height:g} um"
           + ("; " + "; ".join(problems) if problems else ""))

    # die origin to the macro's lower left
    def shifted(box):
        return (box[0] - die[0], box[1] - die[1], box[2] - die[0], box[3] - die[1])

    abstract, placed = macro["pins"], layout["pins"]
    missing = set(placed) - set(abstract)
    extra = set(abstract) - set(placed)
    record(not missing and not extra, "lef pins",
           f"{len(abstract)} pins in the abstract, {len(placed)} in the DEF"
           + (f"; missing {sample(missing)}" if missing else "") + (f"; extra {sample(extra)}" if extra else ""))

    common = sorted(set(placed) & set(abstract))
    kinds = [name for name in common if (abstract[name]["direction"], abstract[name]["use"])
             != (placed[name]["direction"], placed[name]["use"])]
    record(bool(common) and not kinds, "lef pin kinds",
           f"direction and use of {len(common)} pins against the DEF's"
           + "".join(f"; {name} {abstract[name]['direction']} {abstract[name]['use']} against "
                     f"{placed[name]['direction']} {placed[name]['use']}" for name in kinds[:4]))

    moved = []
    for name in common:
        shapes = [s for port in abstract[name]["ports"] for s in port]
        wanted = [(layer, shifted(box)) for layer, box in placed[name]["shapes"]]
        left = list(shapes)
        for layer, box in wanted:
            match = next((s for s in left if s[0] == layer and close(s[1], box)), None)
            if match is None:
                near = min(left or shapes, default=None,
                           key=lambda s: sum(abs(p - q) for p, q in zip(s[1], box)))
                moved.append(f"{name} {layer} ({', '.join(f'{v:g}' for v in box)}) in the DEF"
                             + (f", {near[0]} ({', '.join(f'{v:g}' for v in near[1])}) in the LEF" if near else ""))
                break
            left.remove(match)
        else:
            if left or not wanted:
                moved.append(f"{name}: {len(shapes)} shapes in the LEF, {len(wanted)} in the DEF")
    record(bool(common) and not moved, "lef pin shapes",
           f"layer and rectangle of {len(common)} pins against the DEF's, within {TOLERANCE:g} um"
           + (f"; {len(moved)} differ: " + "; ".join(moved[:3]) if moved else ""))

    # each port on the ring, between the rows and the die's north or south edge
    problems = []
    rails = [n for n, p in abstract.items() if p["use"] in ("POWER", "GROUND")]
    for use in ("POWER", "GROUND"):
        if not any(abstract[n]["use"] == use for n in rails):
            problems.append(f"no {use} pin")
    found = []
    for name in sorted(rails):
        ports = abstract[name]["ports"]
        layers = sorted({layer for port in ports for layer, _ in port})
        edges = []
        for port in ports:
            low, high = min(b[1] for _, b in port), max(b[3] for _, b in port)
            edges.append("north" if low >= layout["rows"][1] - die[1] else
                         "south" if high <= layout["rows"][0] - die[1] else "inside")
        found.append(f"{name} {len(ports)} ports on {' '.join(layers)}, "
                     + " ".join(f"{edges.count(e)} {e}" for e in ("north", "south", "inside") if e in edges))
        if len(ports) != SUPPLY_TAPS or layers != ["TopMetal1"] or set(edges) != {"north", "south"}:
            problems.append(name)
    record(not problems, "lef supply pins",
           "; ".join(found) + f"; each rail {SUPPLY_TAPS} on TopMetal1, north and south"
           + (f"; wrong: {' '.join(problems)}" if problems else ""))

    routing = read_routing_layers(setting("TECH_LEF"))
    top = setting("ROUTE_SIGNAL").split("-")[-1]
    if top not in routing:
        raise Unreadable(f"the routing top {top} is not a routing layer of the technology LEF")
    block = routing[:routing.index(top) + 1]
    grid = [rule.split(":")[0] for rule in setting("EMPTY_LAYERS").split()]
    outline = (0.0, 0.0, width, height)
    gaps = {}
    for layer in block:
        holes = [box for pin in abstract.values() for port in pin["ports"] for lay, box in port if lay == layer]
        gaps[layer] = uncovered(outline, macro["obstructions"].get(layer, []), holes)
    taken = {layer: len(macro["obstructions"].get(layer, []))
             + sum(lay == layer for pin in abstract.values() for port in pin["ports"] for lay, _ in port)
             for layer in grid}
    record(not any(gaps.values()) and not any(taken.values()), "lef obstructions",
           "die area open outside pin shapes " + ", ".join(f"{layer} {gap:.1f}" for layer, gap in gaps.items())
           + " um2; " + ", ".join(f"{layer} {count} obstructions and pin shapes" for layer, count in taken.items())
           + ", none wanted")


# ----------------------------------------------------------------------------
# Netlist, Liberty, constraints, parasitics
# ----------------------------------------------------------------------------
def bit_names(ports):
    names = {}
    for name, (direction, bits) in ports.items():
        if bits is None:
            names[name] = direction
        else:
            for index in range(min(bits), max(bits) + 1):
                names[f"{name}[{index}]"] = direction
    return names


def check_netlist(ports, def_path, design):
    layout = read_def_pins(def_path)
    signals = {n: (p["direction"] or "").lower() for n, p in layout["pins"].items()
               if p["use"] not in ("POWER", "GROUND")}
    bits = bit_names(ports)
    differ = [n for n in set(bits) | set(signals) if bits.get(n) != signals.get(n)]
    record(not differ, "netlist ports",
           f"module {design}, {len(ports)} ports of {len(bits)} bits, against the final DEF's "
           f"{len(signals)} signal pins" + (f"; {len(differ)} differ, such as {sample(differ)}" if differ else ""))


def check_liberty(views, design, netlist_ports, lef_path, modes, def_path):
    try:
        abstract = read_abstract(lef_path)
        rails = {n: {"POWER": "primary_power", "GROUND": "primary_ground"}[p["use"]]
                 for n, p in abstract["pins"].items() if p["use"] in ("POWER", "GROUND")}
    except Unreadable:
        rails = None
    try:
        die = read_def_pins(def_path)["die"]
        outline = (die[2] - die[0]) * (die[3] - die[1])
    except Unreadable:
        outline = None
    found = {}
    for mode in modes:
        conditions = {}
        for corner, variable in CORNERS.items():
            name = f"{mode} {corner}"
            try:
                library, ports, supplies = liberty_ports(os.path.join(views, f"{design}.{mode}.{corner}.lib"), design)
            except Unreadable as error:
                for item in ("pins", "conditions", "area and leakage"):
                    record(False, f"liberty {name} {item}", str(error))
                continue
            found[name] = ports
            problems = []
            if netlist_ports is None:
                problems.append("no netlist ports to compare")
            else:
                for port in sorted(set(ports) | set(netlist_ports)):
                    if ports.get(port) != netlist_ports.get(port):
                        problems.append(f"{port} {port_text(ports.get(port))}, "
                                        f"in the netlist {port_text(netlist_ports.get(port))}")
            if rails is None:
                problems.append("no abstract to compare the pg pins")
            elif supplies != rails:
                problems.append(f"pg pins {supplies} against the abstract's {rails}")
            record(not problems, f"liberty {name} pins",
                   f"{len(ports)} ports and the pg pins {' '.join(sorted(supplies))}, against the netlist's ports "
                   f"and the abstract's supply pins"
                   + ("; " + "; ".join(problems[:3]) if problems else ""))
            check_area(name, library, design, outline)
            try:
                conditions[corner] = check_conditions(name, corner, library, design, mode,
                                                      kit_conditions(setting(variable)))
            except Unreadable as error:
                record(False, f"liberty {name} conditions", str(error))

        problems = [f"{c} unread" for c in CORNERS if c not in conditions]
        for corner, other in zip(list(conditions), list(conditions)[1:]):
            if conditions[corner][0] >= conditions[other][0]:
                problems.append(f"the supply does not rise from {corner} to {other}")
        for corner, other in itertools.combinations(conditions, 2):
            if conditions[corner] == conditions[other]:
                problems.append(f"{corner} and {other} share their conditions")
        record(not problems, f"liberty {mode} corners distinct",
               ", ".join(f"{c} {v:g} V {t:g} C" for c, (v, t) in conditions.items())
               + ("; " + "; ".join(problems) if problems else ""))

    names = [f"{mode} {corner}" for mode in modes for corner in CORNERS]
    problems = [f"{n} unread" for n in names if n not in found]
    if found:
        first = next(iter(found))
        for name, ports in found.items():
            differ = {port for port, _ in set(ports.items()) ^ set(found[first].items())}
            if differ:
                problems.append(f"{name} against {first}: {sample(differ)}")
    record(not problems, "liberty models agree",
           f"ports of the {len(names)} models against each other" + ("; " + "; ".join(problems) if problems else ""))


def check_area(name, library, design, outline):
    """The model's area is the die's, and it carries a leakage figure."""
    cell = next(node for node in library["groups"] if node["kind"] == "cell")
    problems = []
    values = {}
    for key in ("area", "cell_leakage_power"):
        try:
            values[key] = float(cell["attributes"][key])
        except (KeyError, ValueError):
            problems.append(f"no number for {key}")
    if outline is None:
        problems.append("no die area from the DEF to compare")
    elif "area" in values and abs(values["area"] - outline) > 0.01:
        problems.append(f"area {values['area']:.3f} um2, the DEF's die {outline:.3f} um2")
    if "cell_leakage_power" in values and values["cell_leakage_power"] <= 0:
        problems.append(f"cell_leakage_power {values['cell_leakage_power']:g}")
    record(not problems, f"liberty {name} area and leakage",
           f"area {values.get('area', math.nan):.3f} um2, cell_leakage_power {values.get('cell_leakage_power', math.nan):g} "
           f"{library['attributes'].get('leakage_power_unit', 'in no unit')}" + ("; " + "; ".join(problems) if problems else ""))


def port_text(port):
    if port is None:
        return "missing"
    direction, bits = port
    return f"{direction}" + (f" [{bits[0]}:{bits[1]}]" if bits else "")


def check_conditions(scene, corner, library, design, mode, kit):
    def number(text, what):
        try:
            return float(text)
        except (TypeError, ValueError):
            raise Unreadable(f"library {library['args']}: no number for {what}")

    attributes = library["attributes"]
    problems = []
    if library["args"] != [f"{design}_{mode}_{corner}"]:
        problems.append(f"library {library['args']}")
    values = {}
    for name, wanted in kit.items():
        values[name] = number(attributes.get(name), name)
        if abs(values[name] - wanted) > 1e-6:
            problems.append(f"{name} {values[name]:g}, the kit's {corner} library {wanted:g}")
    maps = {args[0]: number(args[1], "voltage_map")
            for args in library["complex"].get("voltage_map", []) if len(args) == 2}
    supplies = [v for v in maps.values() if v != 0.0]
    if not supplies or any(abs(v - values["nom_voltage"]) > 1e-6 for v in supplies):
        problems.append(f"voltage_map {maps}")
    for node in library["groups"]:
        if node["kind"] == "operating_conditions":
            for name, key in (("nom_voltage", "voltage"), ("nom_temperature", "temperature"),
                              ("nom_process", "process")):
                if key in node["attributes"] and abs(number(node["attributes"][key], key) - values[name]) > 1e-6:
                    problems.append(f"operating_conditions {node['args']} {key} {node['attributes'][key]}")
    record(not problems, f"liberty {scene} conditions",
           f"{library['args'][0]}, {values['nom_voltage']:g} V, {values['nom_temperature']:g} C, "
           f"process {values['nom_process']:g}, against the kit's {corner} library"
           + ("; " + "; ".join(problems) if problems else ""))
    return values["nom_voltage"], values["nom_temperature"]


# A word that starts with '/', '~/' or '../' is a path; a hierarchical name
# holds '/' only after a name, and a division has a space after it.
OUTSIDE_PATH = re.compile(r"""(?:^|[\s{}\[\]"'=(])((?:/[\w.$]|~[\w-]*/|\.\./)[\w.$~/-]*)""")


def check_constraints(views, design, modes):
    for mode in modes:
        item = f"sdc {mode}"
        path = os.path.join(views, f"{design}.{mode}.sdc")
        try:
            text = text_of(path)
        except Unreadable as error:
            record(False, item, str(error))
            continue
        paths = [(number, match.group(1)) for number, line in enumerate(text.splitlines(), 1)
                 for match in OUTSIDE_PATH.finditer(line)]
        current = re.findall(r"^\s*current_design\s+(\S+)", text, re.M)
        record(current == [design] and not paths, item,
               f"{path}, {text.count(chr(10))} lines, current_design {' '.join(current) or 'missing'}, "
               f"{len(paths)} absolute, home or parent paths"
               + "".join(f"; line {number} names {word}" for number, word in paths[:3]))


def check_parasitics(views, design):
    counts = {}
    for corner in CORNERS:
        item = f"spef {corner}"
        path = os.path.join(views, f"{design}.{corner}.spef")
        if not os.path.isfile(path):
            record(False, item, f"no file {path}")
            continue
        with open(path, "rb") as handle:
            head = handle.read(4096).decode(errors="replace")
            handle.seek(max(0, os.path.getsize(path) - 4096))
            tail = handle.read().decode(errors="replace").split()
            handle.seek(0)
            count = 0
            carry = b""
            for block in iter(lambda: handle.read(1 << 24), b""):
                block = carry + block
                count += block.count(b"\n*D_NET ")
                carry = block[-7:]
        named = re.search(r'^\*DESIGN\s+"([^"]*)"', head, re.M)
        named = named.group(1) if named else "missing"
        counts[corner] = count
        record(head.startswith("*SPEF") and named == design and tail[-1:] == ["*END"] and count > 0, item,
               f"*DESIGN {named}, {count} nets, last word {tail[-1] if tail else 'none'}"
               + ("" if head.startswith("*SPEF") else "; no *SPEF header"))
    record(len(counts) == len(CORNERS) and len(set(counts.values())) == 1, "spef corners agree",
           "nets per corner " + " ".join(f"{c} {n}" for c, n in counts.items()))


def check_gds(views, design, final_gds):
    digests = []
    for path in (os.path.join(views, f"{design}.gds"), final_gds):
        if not os.path.isfile(path):
            record(False, "gds", f"no file {path}")
            return
        digest = hashlib.sha256()
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 24), b""):
                digest.update(block)
        digests.append(digest.hexdigest())
    record(digests[0] == digests[1], "gds",
           f"the view {'equals' if digests[0] == digests[1] else 'differs from'} {final_gds}, "
           f"sha256 {digests[0][:12]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--model-modes", required=True)
    arguments = parser.parse_args()
    design = setting("DESIGN")
    modes = setting("REPORT_MODES").split()
    lef = os.path.join(arguments.views, f"{design}.lef")

    guarded(["lef macro", "lef pins", "lef pin kinds", "lef pin shapes", "lef supply pins", "lef obstructions"],
            check_abstract, lef, arguments.layout, design)

    try:
        ports = read_netlist(os.path.join(arguments.views, f"{design}.v"), design)
    except Unreadable as error:
        record(False, "netlist ports", str(error))
        ports = None
    if ports is not None:
        guarded(["netlist ports"], check_netlist, ports, arguments.layout, design)
    check_liberty(arguments.views, design, ports, lef, arguments.model_modes.split(), arguments.layout)

    check_constraints(arguments.views, design, modes)
    check_parasitics(arguments.views, design)
    check_gds(arguments.views, design, arguments.gds)

    finish(results)


if __name__ == "__main__":
    main()
