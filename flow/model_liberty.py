#!/usr/bin/env python3
# ============================================================================
# model_liberty.py : timing model with the die area and leakage
# ============================================================================

import argparse
import re
import sys

from liberty_groups import group_end

POWER_UNITS = {"W": 1.0, "mW": 1e-3, "uW": 1e-6, "nW": 1e-9, "pW": 1e-12, "fW": 1e-15}


def fail(message):
    sys.exit(f"model_liberty.py: {message}")


def die_area(path):
    """Area of the DEF's DIEAREA rectangle in um2."""
    scale = area = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                scale = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
                if len(numbers) != 4:
                    fail(f"{path}: the DIEAREA is no rectangle: {line.strip()}")
                area = numbers
            elif words[:1] == ["COMPONENTS"]:
                break
    if scale is None or area is None:
        fail(f"{path}: no UNITS or DIEAREA ahead of the components")
    x0, y0, x1, y1 = area
    return abs(x1 - x0) * abs(y1 - y0) / scale ** 2


def leakage_watts(path):
    """Total leakage of a power report, in W."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    header = [line.split() for line in lines if line.split()[:1] == ["Group"]]
    if not header or header[0][1:4] != ["Internal", "Switching", "Leakage"]:
        fail(f"{path}: no power table with an Internal, Switching and Leakage column")
    totals = [line.split() for line in lines if line.split()[:1] == ["Total"]]
    if len(totals) != 1 or len(totals[0]) < 5:
        fail(f"{path}: {len(totals)} Total rows, one expected")
    try:
        return float(totals[0][3])
    except ValueError:
        fail(f"{path}: the Total row's leakage '{totals[0][3]}' is no number")


def reset_insertion(path):
    """Early clock insertion to the one synchronizer behind each reset pin."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != ["port", "clock", "pin", "early_ns", "late_ns"] or lines[-1] != "end":
        fail(f"{path}: no header or no end record")
    found = {}
    for line in lines[1:-1]:
        words = line.split("\t")
        if len(words) != 5:
            fail(f"{path}: unparsed line {line!r}")
        port, clock, pin, early, _ = words
        if port in found:
            fail(f"{path}: {port} reaches more than one register clock pin, so no one insertion can be added")
        try:
            found[port] = (clock, pin, float(early))
        except ValueError:
            fail(f"{path}: no insertion number for {port}")
    if not found:
        fail(f"{path}: no reset pins")
    return found


def correct_reset(text, port, clock, insertion):
    """Every row of the pin's setup or recovery tables becomes its first row,
    taken at zero clock slew, with the insertion added back."""
    pin = re.search(r'^[ \t]*pin\s*\(\s*"' + re.escape(port) + r'"\s*\)\s*\{', text, re.M)
    if not pin:
        fail(f"no pin {port} in the model")
    start, end = pin.start(), group_end(text, pin.end() - 1)
    body = text[start:end]
    arcs = 0
    pieces = []
    at = 0
    for group in re.finditer(r"timing\s*\(\s*\)\s*\{", body):
        closing = group_end(body, group.end() - 1)
        arc = body[group.start():closing]
        kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", arc)
        related = re.search(r'related_pin\s*:\s*"([^"]*)"', arc)
        if not kind or not related or related.group(1) != clock:
            fail(f"pin {port}: an arc without a timing type or related to another clock than {clock}")
        if kind.group(1).startswith(("hold_", "removal_")):
            fail(f"pin {port}: a {kind.group(1)} arc, which this script does not correct")
        if not kind.group(1).startswith(("setup_", "recovery_")):
            continue

        def raised(table):
            template = re.search(r"lu_table_template\(\s*" + re.escape(table.group(2)) + r"\s*\)\s*\{([^}]*)\}",
                                 text)
            if not template or not re.search(r"variable_1\s*:\s*related_pin_transition", template.group(1)):
                fail(f"pin {port}: template {table.group(2)} has no related pin slew first")
            first = re.search(r'index_1\s*\(\s*"([^",]*)', template.group(1))
            if not first or float(first.group(1)) != 0.0:
                fail(f"pin {port}: template {table.group(2)} does not start at zero clock slew")
            rows = re.findall(r'"([^"]*)"', table.group(3))
            values = [float(value) + insertion for value in rows[0].split(",")]
            row = ",".join(f"{value:.5f}" for value in values)
            return table.group(1) + ",\\\n ".join(f'"{row}"' for _ in rows) + table.group(4)

        arc, count = re.subn(r"((?:rise|fall)_constraint\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\()(.*?)(\)\s*;)",
                             raised, arc, flags=re.S)
        if count == 0:
            fail(f"pin {port}: a {kind.group(1)} arc without constraint tables")
        pieces.append(body[at:group.start()] + arc)
        at = closing
        arcs += 1
    if arcs == 0:
        fail(f"pin {port}: no setup or recovery arc")
    return text[:start] + "".join(pieces) + body[at:] + text[end:], arcs


def port_drive(path):
    """Lumped and net delay of the driving cell at each input, by side and edge."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    if not lines or lines[0].split("\t") != ["port", "side", "edge", "lumped_ns", "net_ns"] or lines[-1] != "end":
        fail(f"{path}: no header or no end record")
    found = {}
    for line in lines[1:-1]:
        words = line.split("\t")
        if len(words) != 5 or words[1] not in ("max", "min") or words[2] not in ("rise", "fall"):
            fail(f"{path}: unparsed line {line!r}")
        try:
            found[(words[0], words[1], words[2])] = float(words[3]) - float(words[4])
        except ValueError:
            fail(f"{path}: no delay numbers in {line!r}")
    return found


def correct_drive(text, drive):
    """Each input's checks less the extra delay that a driving cell gets
    from the lumped pin capacitance: setup and recovery values come down,
    hold and removal values go up."""
    ports = sorted({port for port, _, _ in drive})
    arcs = 0
    for port in ports:
        pin = re.search(r'^[ \t]*pin\s*\(\s*"' + re.escape(port) + r'"\s*\)\s*\{', text, re.M)
        if not pin:
            fail(f"no pin {port} in the model")
        start, end = pin.start(), group_end(text, pin.end() - 1)
        body = text[start:end]
        pieces = []
        at = 0
        for group in re.finditer(r"timing\s*\(\s*\)\s*\{", body):
            closing = group_end(body, group.end() - 1)
            arc = body[group.start():closing]
            kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", arc)
            if not kind:
                fail(f"pin {port}: an arc without a timing type")
            if kind.group(1).startswith(("setup_", "recovery_")):
                side, sign = "max", -1.0
            elif kind.group(1).startswith(("hold_", "removal_")):
                side, sign = "min", 1.0
            else:
                fail(f"pin {port}: a {kind.group(1)} arc, which this script does not correct")

            def shifted(table):
                edge = table.group(2)
                if (port, side, edge) not in drive:
                    fail(f"pin {port}: a {kind.group(1)} arc without a {side} {edge} drive")
                change = sign * drive[(port, side, edge)]
                rows = [",".join(f"{float(value) + change:.5f}" for value in row.split(","))
                        for row in re.findall(r'"([^"]*)"', table.group(3))]
                return table.group(1) + ",\\\n ".join(f'"{row}"' for row in rows) + table.group(4)

            arc, count = re.subn(r"((rise|fall)_constraint\s*\(\s*\w+\s*\)\s*\{\s*values\s*\()(.*?)(\)\s*;)",
                                 shifted, arc, flags=re.S)
            if count == 0:
                fail(f"pin {port}: a {kind.group(1)} arc without constraint tables")
            pieces.append(body[at:group.start()] + arc)
            at = closing
            arcs += 1
        text = text[:start] + "".join(pieces) + body[at:] + text[end:]
    return text, len(ports), arcs


parser = argparse.ArgumentParser()
parser.add_argument("--raw", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--def", dest="layout", required=True)
parser.add_argument("--power", required=True)
parser.add_argument("--design", required=True)
parser.add_argument("--reset-insertion")
arguments = parser.parse_args()

with open(arguments.raw) as handle:
    text = handle.read()

unit = re.search(r"^\s*leakage_power_unit\s*:\s*\"?(\d+(?:\.\d+)?)\s*([a-zA-Z]+)\"?\s*;", text, re.M)
if not unit or unit.group(2) not in POWER_UNITS:
    fail(f"{arguments.raw}: no leakage_power_unit that this script knows")
unit_watts = float(unit.group(1)) * POWER_UNITS[unit.group(2)]

# the block's cell and its one area attribute
cell = re.search(r'^(\s*)cell\s*\(\s*"?' + re.escape(arguments.design) + r'"?\s*\)\s*\{\n', text, re.M)
if not cell:
    fail(f"{arguments.raw}: no cell {arguments.design}")
area = re.compile(r"^(\s*)area\s*:\s*[-+0-9.eE]+\s*;\n", re.M)
found = area.search(text, cell.end())
if not found or found.start() != cell.end() or len(area.findall(text)) != 1:
    fail(f"{arguments.raw}: the cell's area is not the one area attribute right after its opening line")
if re.search(r"^\s*cell_leakage_power\s*:", text, re.M):
    fail(f"{arguments.raw}: the model already carries a cell_leakage_power")

outline = die_area(arguments.layout)
leakage = leakage_watts(arguments.power) / unit_watts
indent = found.group(1)
text = (text[:found.start()] + f"{indent}area : {outline:.3f};\n{indent}cell_leakage_power : {leakage:.6g};\n"
        + text[found.end():])

# The reset pins are bounded by set_max_delay -ignore_clock_latency, which
# leaves out the clock insertion that the model takes off their checks, so
# the insertion is added back.
corrected = []
if arguments.reset_insertion:
    for port, (clock, pin, insertion) in reset_insertion(arguments.reset_insertion).items():
        text, arcs = correct_reset(text, port, clock, insertion)
        corrected.append(f"{port} +{insertion:.4f} ns ({arcs} arcs, {pin})")

# The driving cell that the chip puts on an input sees the model's pin
# capacitance lumped, so each input's checks give back what the
# extracted net's shielding saves that driver.
drive_path = re.sub(r"\.lib$", ".drive.tsv", arguments.raw)
if drive_path == arguments.raw:
    fail(f"{arguments.raw}: no .lib name, so no drive table beside it")
drive = port_drive(drive_path)
text, drive_ports, drive_arcs = correct_drive(text, drive)
worst_drive = max(drive.items(), key=lambda item: abs(item[1]))

# a note that the file is generated, and from what
comment = re.compile(r'^(\s*)comment\s*:\s*"[^"\n]*"\s*;', re.M)
note = (f"generated by flow/model_liberty.py from the timing model {arguments.raw.split('/')[-1]}, "
        f"with the die area of the final DEF and the leakage of {arguments.power.split('/')[-1]}")
if corrected:
    note += f", and the reset checks without the clock insertion of {arguments.reset_insertion.split('/')[-1]}"
note += f", with each input's checks corrected for the lumped drive of {drive_path.split('/')[-1]}"
if not comment.search(text):
    fail(f"{arguments.raw}: no library comment attribute")
text = comment.sub(lambda match: f'{match.group(1)}comment : "{note}";', text, count=1)
text = f"/* {note} */\n" + text

with open(arguments.out, "w") as out:
    out.write(text)
print(f"model_liberty.py: {arguments.out}, area {outline:.3f} um2, leakage {leakage:.6g} x {unit.group(1)}{unit.group(2)}"
      + "".join(f", {item}" for item in corrected)
      + f", drive of {drive_ports} inputs ({drive_arcs} arcs, largest {worst_drive[1] * 1000:+.1f} ps at "
        f"{' '.join(worst_drive[0])})")
