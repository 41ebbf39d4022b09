# ============================================================================
# eco_splice.py : routed ECO wiring into the edited DEF
# ============================================================================

"""Writes the ECO's DEF: the edited DEF, in which each changed net gets
the statements that the trim step kept, then the router's statements for
the net itself and for its leg. Every other line is copied as it stands.
"""

import argparse
import re
import sys

from eco_trim import read_nets, split_entry, join_entry, write_replaced


def fail(message):
    print(f"eco_splice.py: {message}")
    sys.exit(1)


def statements_of(lines, nets, name):
    if name not in nets:
        fail(f"no net {name}")
    return split_entry(lines, *nets[name])


def point_of(statement, previous=None):
    """Points of a routing statement; '*' repeats the coordinate before."""
    points = []
    for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", statement.split(" RECT ")[0]):
        last = points[-1] if points else (None, None)
        points.append((int(last[0] if x == "*" else x), int(last[1] if y == "*" else y)))
    return points


def landing(statements, layer, box):
    """Points where a leg's statements reach a start box on its layer."""
    number = int(layer.replace("Metal", "")) if layer.startswith("Metal") else None
    found = []
    for statement in statements:
        words = statement.split()
        points = point_of(statement)
        via = words[-1] if len(points) == 1 and "RECT" not in statement else None
        on_layer = words[0] == layer
        if via is not None and number is not None and re.match(rf"Via{number - 1}_|Via{number}_", via):
            on_layer = True
        if not on_layer:
            continue
        for x, y in points:
            if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                found.append((x, y))
    return found


def shorten(statement, side, point):
    """The kept start wire ends at the leg's landing on its cut side."""
    layer, rest = statement.split(" ", 1)
    points = point_of(statement)
    if len(points) != 2 or " RECT " in statement:
        fail(f"start statement is no plain wire: {statement}")
    (x1, y1), (x2, y2) = points
    across = y1 == y2
    low_first = (x1 <= x2) if across else (y1 <= y2)
    index = 0 if (side == "low") == low_first else 1
    ends = [[x1, y1], [x2, y2]]
    ends[index][0 if across else 1] = point[0] if across else point[1]
    (x1, y1), (x2, y2) = ends
    second = f"( {x2} * )" if across else f"( * {y2} )"
    return f"{layer} ( {x1} {y1} ) {second}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--edited", required=True, help="DEF of the edit step")
    parser.add_argument("--trimmed", required=True, help="DEF of the trim step")
    parser.add_argument("--routed", required=True, help="DEF of the routing step")
    parser.add_argument("--changes", required=True)
    parser.add_argument("--legs", required=True, help="leg net of each changed net, from the routing step")
    parser.add_argument("--starts", required=True, help="start boxes of the legs, from the trim step")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    texts = {}
    for key in ("edited", "trimmed", "routed"):
        with open(getattr(args, key)) as file:
            lines = file.readlines()
        texts[key] = (lines, read_nets(lines))
    with open(args.changes) as file:
        changed = [line.split("\t")[0] for line in file.read().splitlines()[1:] if line]
    legs = {}
    with open(args.legs) as file:
        for line in file.read().splitlines():
            net, leg = line.split("\t")
            legs[net] = leg
    starts = {}
    with open(args.starts) as file:
        for line in file.read().splitlines():
            fields = line.split("\t")
            if fields[0] == "start" and fields[-1] != "-":
                starts.setdefault(fields[1], []).append(
                    (int(fields[2]), fields[3], tuple(int(v) for v in fields[4:8]), fields[8]))

    lines, nets = texts["edited"]
    replaced = {}
    for net in changed:
        header, _ = statements_of(lines, nets, net)
        _, kept = statements_of(*texts["trimmed"], net)
        _, own = statements_of(*texts["routed"], net)
        added = statements_of(*texts["routed"], legs[net])[1] if net in legs else []
        if kept and own:
            fail(f"{net} has kept wire and was routed as a whole")
        for index, layer, box, side in starts.get(net, []):
            points = landing(added, layer, box)
            if not points:
                fail(f"the leg of {net} does not reach its start box")
            middle = min(points, key=lambda p: p[0] if side == "low" else -p[0]) if box[2] - box[0] >= box[3] - box[1] \
                else min(points, key=lambda p: p[1] if side == "low" else -p[1])
            kept[index] = shorten(kept[index], side, middle)
            print(f"eco_splice.py: {net}: start wire ends at the leg, {kept[index]}")
        statements = kept + own + added
        first, last = nets[net]
        replaced[first] = (last, join_entry(header, statements))
        print(f"eco_splice.py: {net}: {len(kept)} kept, {len(own) + len(added)} routed statements")

    write_replaced(args.out, lines, replaced)
    print(f"eco_splice.py: wrote {args.out}")


if __name__ == "__main__":
    main()
