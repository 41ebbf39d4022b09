# ============================================================================
# congestion_map.py : global-route congestion around the rake's tap selectors
# ============================================================================
"""Reads the routing-congestion map of the placed design (a CSV of gcell
boxes and their usage in percent of capacity), finds the registers of each
rake's tap selectors in the placed DEF, and reports the congestion inside
and around their area against the whole die. Writes a text report and a
PNG heat map with the selector areas and the SRAMs outlined.

Usage: congestion_map.py MAP.csv PLACED.def REPORT.txt PICTURE.png MACRO.lef...
"""
import re
import struct
import sys
import zlib

import numpy as np

# registers that bound a rake's tap selectors: the delay-line copies that
# the selectors read and the tap registers that they write
SELECTOR = re.compile(r"^u_rake([01])\.(line_copy_[01]|g_finger\\\[\d+\\\]\.u_finger\.tap_q)")
# ring of gcells around the selector area, in um
RING_UM = 100.0
LEVELS = (80.0, 90.0, 100.0)


def fail(message):
    print(f"ERROR {message}")
    sys.exit(2)


def read_map(path):
    boxes = []
    with open(path) as source:
        header = source.readline().strip()
        if not header.startswith("x0,y0,x1,y1"):
            fail(f"{path}: unexpected header {header!r}")
        for number, line in enumerate(source, start=2):
            fields = line.strip().split(",")
            if len(fields) != 5:
                fail(f"{path}:{number}: unparsed line {line.strip()!r}")
            boxes.append([float(field) for field in fields])
    if not boxes:
        fail(f"{path}: no gcell")
    return np.array(boxes)


def read_def(path):
    units, die, cells = None, None, []
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as source:
        inside = False
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(n) for n in re.findall(r"-?\d+", line)]
                die = numbers[:4]
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                inside = False
            elif inside:
                found = component.match(line)
                if found:
                    name, master, x, y, orient = found.groups()
                    cells.append((name, master, float(x), float(y), orient))
    if units is None or die is None or not cells:
        fail(f"{path}: no units, die area or placed component")
    return units, [value / units for value in die], [
        (name, master, x / units, y / units, orient) for name, master, x, y, orient in cells]


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as source:
            for line in source:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[name] = (float(words[1]), float(words[3].rstrip(";")))
    if not sizes:
        fail("no macro size in the LEF files")
    return sizes


def stats(values):
    if values.size == 0:
        fail("an area holds no gcell")
    shares = ", ".join(f"{np.mean(values >= level) * 100:.2f}% at {level:.0f}% or more"
                       for level in LEVELS)
    return (f"{values.size} gcells, mean {values.mean():.1f}%, 99th percentile "
            f"{np.percentile(values, 99):.1f}%, highest {values.max():.1f}%; {shares}")


def colour(value):
    """Blue through green and yellow to red over 0 to 100%, white above."""
    if value > 100.0:
        return (255, 255, 255)
    stops = [(0.0, (20, 30, 120)), (40.0, (30, 160, 60)), (70.0, (240, 220, 40)),
             (100.0, (220, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if value <= high:
            t = (value - low) / (high - low)
            return tuple(int(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, pixels):
    height, width, _ = pixels.shape
    raw = b"".join(b"\x00" + pixels[row].astype(np.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) < 6:
        fail("usage: congestion_map.py MAP.csv PLACED.def REPORT.txt PICTURE.png MACRO.lef...")
    map_path, def_path, report_path, picture_path = sys.argv[1:5]
    boxes = read_map(map_path)
    _, die, cells = read_def(def_path)
    sizes = read_sizes(sys.argv[5:])

    centres = np.column_stack(((boxes[:, 0] + boxes[:, 2]) / 2, (boxes[:, 1] + boxes[:, 3]) / 2))

    # gcells over an SRAM read full from its blockage and are left out
    macros = []
    for name, master, x, y, orient in cells:
        if master in sizes:
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            macros.append((x, y, x + width, y + height))
    if not macros:
        fail("no SRAM is placed in the DEF")
    over = np.zeros(len(boxes), dtype=bool)
    for x0, y0, x1, y1 in macros:
        over |= ((centres[:, 0] >= x0) & (centres[:, 0] <= x1) &
                 (centres[:, 1] >= y0) & (centres[:, 1] <= y1))
    values = boxes[:, 4]
    free = ~over

    areas = {}
    for name, _, x, y, _ in cells:
        found = SELECTOR.match(name)
        if found:
            areas.setdefault(found.group(1), []).append((x, y))
    if sorted(areas) != ["0", "1"]:
        fail(f"tap-selector registers found for rakes {sorted(areas)}, expected 0 and 1")

    lines = [f"map: {map_path}, {len(values)} gcells of {boxes[0, 2] - boxes[0, 0]:.1f} um, "
             f"{int(over.sum())} over the {len(macros)} SRAMs left out",
             f"die outside the SRAMs: {stats(values[free])}"]
    outlines = []
    for rake, points in sorted(areas.items()):
        points = np.array(points)
        low = np.percentile(points, 2, axis=0)
        high = np.percentile(points, 98, axis=0)
        inside = np.all((centres >= low) & (centres <= high), axis=1) & free
        ring = (np.all((centres >= low - RING_UM) & (centres <= high + RING_UM), axis=1)
                & free & ~inside)
        lines.append(f"u_rake{rake} selectors: {len(points)} registers, 96% of them in "
                     f"({low[0]:.0f}, {low[1]:.0f}) to ({high[0]:.0f}, {high[1]:.0f}) um")
        lines.append(f"u_rake{rake} inside: {stats(values[inside])}")
        lines.append(f"u_rake{rake} ring of {RING_UM:.0f} um: {stats(values[ring])}")
        outlines.append((low, high))
    worst = np.flatnonzero(free)[np.argmax(values[free])]
    lines.append(f"highest gcell outside the SRAMs: ({boxes[worst, 0]:.1f}, "
                 f"{boxes[worst, 1]:.1f}) um, {values[worst]:.1f}%")

    # heat map, one pixel a gcell, north up
    step = boxes[0, 2] - boxes[0, 0]
    columns = int(np.ceil(die[2] / step))
    rows = int(np.ceil(die[3] / step))
    scale = 2
    pixels = np.zeros((rows, columns, 3))
    for (x0, y0, _, _, value) in boxes:
        pixels[rows - 1 - int(round(y0 / step)), int(round(x0 / step))] = colour(value)
    pixels = pixels.repeat(scale, axis=0).repeat(scale, axis=1)

    def frame(x0, y0, x1, y1, rgb):
        left, right = int(x0 / step * scale), min(int(x1 / step * scale), columns * scale - 1)
        top = max(rows * scale - 1 - int(y1 / step * scale), 0)
        bottom = rows * scale - 1 - int(y0 / step * scale)
        pixels[top:bottom + 1, [left, right]] = rgb
        pixels[[top, bottom], left:right + 1] = rgb

    for x0, y0, x1, y1 in macros:
        frame(x0, y0, x1, y1, (160, 160, 160))
    for low, high in outlines:
        frame(low[0], low[1], high[0], high[1], (255, 255, 255))
    write_png(picture_path, pixels)

    with open(report_path, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))


main()
