# ============================================================================
# eco_trim.py : cut changed nets back to the wire that still serves
# ============================================================================

"""Trims the routing of each changed net in an edited DEF.

Wire that touches a pin that has left the net is taken out, and so is
every statement that no longer joins the net's remaining pins. Statements
with a shape on a held layer stay, so that those masks keep their shapes.
The kept statements are copied from the DEF as they stand.

Where a net has gained pins, or its kept wire falls apart, the routing
step routes a leg: a net of the new pins and of start pins on the kept
wire. The legs file lists them, one row a start (net, number of the
statement among the kept ones, layer, box, cut side) or a pin (net,
INSTANCE/PIN).
"""

import argparse
import collections
import re
import sys

# wire patches up to this far past the statement they sit on stay with it
PATCH_REACH = 500
# unheld wire of the pin layers this close to a pin that left the net goes
GONE_CLEARANCE = 2000
PIN_LAYERS = {"Metal1", "Via1", "Metal2"}
# a new pin starts from the cut if that costs at most three times the
# closest start and this much more
CUT_DETOUR = 50000
# length of a start pin at a cut
CUT_PIN = 1000


def fail(message):
    print(f"eco_trim.py: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# DEF nets
# ----------------------------------------------------------------------------
def read_nets(lines):
    """Index of each net's lines in the NETS section: name -> (first, last)."""
    start = next((i for i, line in enumerate(lines) if re.match(r"^NETS \d+ ;", line)), None)
    end = next((i for i, line in enumerate(lines) if line.startswith("END NETS")), None)
    if start is None or end is None:
        fail("no NETS section")
    nets = {}
    name = None
    for index in range(start + 1, end):
        match = re.match(r"^\s+- (\S+)", lines[index])
        if match:
            name = match.group(1)
            nets[name] = [index, index]
        elif name is not None:
            nets[name][1] = index
    return nets


def split_entry(lines, first, last):
    """Header lines and routing statements of one net entry."""
    header, statements = [], []
    for line in lines[first:last + 1]:
        text = line.rstrip("\n").rstrip()
        if text.endswith(";"):
            text = text[:-1].rstrip()
        stripped = text.strip()
        if stripped.startswith("+ ROUTED "):
            statements.append(stripped[len("+ ROUTED "):])
        elif stripped.startswith("NEW "):
            statements.append(stripped[len("NEW "):])
        elif statements:
            fail(f"unexpected line in the routing of {lines[first].split()[1]}: {stripped}")
        elif text:
            header.append(text)
    return header, statements


def write_replaced(path, lines, replaced):
    """The DEF's lines with each replaced net entry written anew."""
    with open(path, "w") as file:
        index = 0
        while index < len(lines):
            if index in replaced:
                last, text = replaced[index]
                file.writelines(text)
                index = last + 1
            else:
                file.write(lines[index])
                index += 1


def join_entry(header, statements):
    lines = [line.rstrip() for line in header]
    for number, statement in enumerate(statements):
        lines.append(("      + ROUTED " if number == 0 else "      NEW ") + statement)
    lines[-1] += " ;"
    return [line + "\n" for line in lines]


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def distance(a, b):
    dx = max(a[0] - b[2], b[0] - a[2], 0)
    dy = max(a[1] - b[3], b[1] - a[3], 0)
    return dx + dy


def inside(a, b, reach):
    return (a[0] >= b[0] - reach and a[1] >= b[1] - reach and
            a[2] <= b[2] + reach and a[3] <= b[3] + reach)


def bbox(boxes):
    return (min(b[0] for b in boxes), min(b[1] for b in boxes),
            max(b[2] for b in boxes), max(b[3] for b in boxes))


def read_shapes(path):
    wires = collections.defaultdict(lambda: collections.defaultdict(list))
    names = collections.defaultdict(dict)
    pins = collections.defaultdict(lambda: collections.defaultdict(list))
    kinds = collections.defaultdict(dict)
    with open(path) as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "wire":
                _, net, index, via, layer, *box = fields
                wires[net][int(index)].append((layer, tuple(int(v) for v in box)))
                names[net][int(index)] = layer if via == "-" else via
            elif fields[0] == "pin":
                _, net, kind, pin, layer, *box = fields
                pins[net][pin].append((layer, tuple(int(v) for v in box)))
                kinds[net][pin] = kind
            else:
                fail(f"unparsed line in {path}: {line.strip()}")
    return wires, names, pins, kinds


def shared(shapes_a, shapes_b):
    return any(la == lb and touches(a, b) for la, a in shapes_a for lb, b in shapes_b)


# ----------------------------------------------------------------------------
# Trim
# ----------------------------------------------------------------------------
def trim(net, shapes, pins, kinds, held):
    """Statements that stay, notes on the cut, start statements of a leg
    and the pins that the leg takes."""
    nodes = sorted(shapes)
    kept_pins = [p for p in pins if kinds[p] == "kept"]
    new_pins = [p for p in pins if kinds[p] == "new"]
    gone_pins = [p for p in pins if kinds[p] == "gone"]
    notes = []

    held_all = {n for n in nodes if any(layer in held for layer, _ in shapes[n])}
    kept_boxes = [(layer, box) for p in kept_pins for layer, box in pins[p]]
    gone_boxes = [box for p in gone_pins for _, box in pins[p]]

    # Wire on a pin that left the net goes, and so does unheld wire of the
    # pin layers close to it, where the new net's own access will lie.
    removed = {n for n in nodes if any(shared(shapes[n], pins[p]) for p in gone_pins)}
    for n in nodes:
        if n in held_all or shared(shapes[n], kept_boxes):
            continue
        if any(layer in PIN_LAYERS and distance(box, gone) < GONE_CLEARANCE
               for layer, box in shapes[n] for gone in gone_boxes):
            removed.add(n)
    live = [n for n in nodes if n not in removed]
    links = {n: {m for m in live if m != n and shared(shapes[n], shapes[m])} for n in live}
    every_link = {n: {m for m in nodes if m != n and shared(shapes[n], shapes[m])} for n in nodes}

    held_nodes = held_all - removed
    pin_nodes = {p: {n for n in live if shared(shapes[n], pins[p])} for p in kept_pins}
    if len(kept_pins) + len(new_pins) < 2:
        if held_nodes:
            fail(f"{net} keeps wire on a held layer but has fewer than two pins")
        return set(), ["fewer than two pins, all wire out"], [], []

    def component(start, alive):
        seen, stack = set(start), list(start)
        while stack:
            for m in links[stack.pop()] & alive:
                if m not in seen:
                    seen.add(m)
                    stack.append(m)
        return seen

    # A new pin is reached from the cut that the old pin left, where that
    # is not far out of the way, so that the old branch keeps serving and
    # no held wire is left hanging; otherwise from the closest wire.
    alive = set(live)
    reached = component(set().union(*pin_nodes.values()) if pin_nodes else set(), alive)
    cut = {n for n in reached if every_link[n] & removed}
    cut |= {m for n in cut if len(shapes[n]) > 1 for m in links[n] & reached}
    anchors = set()
    for pin in new_pins:
        pin_box = bbox([box for _, box in pins[pin]])

        def reach(n):
            return min(distance(box, pin_box) for _, box in shapes[n])

        choices = [n for n in reached if n not in held_nodes and len(shapes[n]) == 1]
        if not choices:
            continue
        best = min(choices, key=reach)
        cut_choices = [n for n in choices if n in cut]
        if cut_choices:
            nearest_cut = min(cut_choices, key=reach)
            if reach(nearest_cut) <= 3 * reach(best) + CUT_DETOUR:
                best = nearest_cut
        anchors.add(best)
        notes.append(f"{pin} starts from statement {best}{' at the cut' if best in cut else ''}, "
                     f"{reach(best) / 1000:.2f} um away")

    # Terminals are the kept pins, held wire and start points. A statement
    # goes if the terminals stay as joined without it, farthest first.
    terminals = [frozenset(nodes_of) for nodes_of in pin_nodes.values()]
    terminals += [frozenset([n]) for n in held_nodes | anchors]
    fixed = set().union(*terminals)

    def groups(alive_nodes):
        parent = {n: n for n in alive_nodes}

        def find(n):
            while parent[n] != n:
                parent[n] = parent[parent[n]]
                n = parent[n]
            return n

        for n in alive_nodes:
            for m in links[n] & alive_nodes:
                parent[find(n)] = find(m)
        roots = set()
        lost = 0
        for terminal in terminals:
            present = [n for n in terminal if n in alive_nodes]
            if not present:
                lost += 1
                continue
            for n in present:
                roots.add(find(n))
        return len(roots) + lost

    depth = {n: 0 for n in fixed}
    queue = collections.deque(fixed)
    while queue:
        n = queue.popleft()
        for m in links[n]:
            if m not in depth:
                depth[m] = depth[n] + 1
                queue.append(m)
    baseline = groups(alive)
    for n in sorted(alive - fixed, key=lambda n: -depth.get(n, 10 ** 6)):
        if groups(alive - {n}) <= baseline:
            alive.discard(n)

    # patches and short jogs on wire that stays come back
    for n in sorted(set(live) - alive):
        if len(shapes[n]) > 1:
            continue
        box = bbox([b for _, b in shapes[n]])
        if any(inside(box, bbox([b for _, b in shapes[m]]), PATCH_REACH) for m in links[n] & alive):
            alive.add(n)

    # Parts of the kept wire, each with a start point for the router. A kept
    # pin that lost all its wire is routed afresh.
    alive_links = {n: links[n] & alive for n in alive}
    parts, seen = [], set()
    for n in sorted(alive):
        if n not in seen:
            part = {n}
            stack = [n]
            while stack:
                for m in alive_links[stack.pop()]:
                    if m not in part:
                        part.add(m)
                        stack.append(m)
            seen |= part
            parts.append(part)
    loose = [p for p in kept_pins if not (pin_nodes[p] & alive)]
    starts = []
    if new_pins or loose or len(parts) > 1:
        targets = [box for p in new_pins + loose for _, box in pins[p]]
        for part in parts:
            choices = sorted((part & anchors) or (part - held_nodes))
            # a via start hands over to a wire beside it
            choices = [m for n in choices for m in ([n] if len(shapes[n]) == 1 else
                       sorted(m for m in links[n] & part if len(shapes[m]) == 1 and m not in held_nodes))]
            if not choices:
                choices = sorted(part - held_nodes)
            if not choices:
                fail(f"{net}: a part of its kept wire has no unheld statement to start from")
            others = targets + [box for m in alive - part for _, box in shapes[m]]
            best = min(choices, key=lambda n: min((distance(box, other) for _, box in shapes[n]
                                                   for other in others), default=0))
            starts.append(best)
        if len(parts) > 1:
            notes.append(f"kept wire falls into {len(parts)} parts")
    if loose:
        notes.append(f"routed afresh: {' '.join(loose)}")
    return alive, notes, starts, new_pins + loose



def start_box(shapes, node, alive, route_layers):
    """Start pin of a leg: the wire of a start statement where no other
    kept shape of the net covers it, the longest such stretch. At a cut
    it is the end of the stretch at the cut (side low or high), which the
    splice step moves to where the leg lands."""
    if len(shapes[node]) != 1 or shapes[node][0][0] not in route_layers:
        fail(f"statement {node} is no wire on {' '.join(route_layers)}")
    layer, box = shapes[node][0]
    across = box[2] - box[0] >= box[3] - box[1]
    low, high = (box[0], box[2]) if across else (box[1], box[3])
    covered = sorted((other[0], other[2]) if across else (other[1], other[3])
                     for n in alive if n != node for other_layer, other in shapes[n]
                     if other_layer == layer and touches(other, box))
    free, position = [], low
    for start, end in covered:
        if start > position:
            free.append((position, start))
        position = max(position, end)
    if position < high:
        free.append((position, high))
    if not free:
        fail(f"statement {node} is covered by other wire of its net")
    start, end = max(free, key=lambda span: span[1] - span[0])
    side = "-"
    gone = [other for n in shapes if n not in alive for other_layer, other in shapes[n]
            if touches(other, box)]
    if gone:
        middle = sum((g[0] + g[2]) if across else (g[1] + g[3]) for g in gone) / (2 * len(gone))
        start, end = min(free, key=lambda span: min(abs(span[0] - middle), abs(span[1] - middle)))
        if abs(start - middle) <= abs(end - middle):
            end = min(end, start + CUT_PIN)
            side = "low"
        else:
            start = max(start, end - CUT_PIN)
            side = "high"
    return layer, ((start, box[1], end, box[3]) if across else (box[0], start, box[2], end)), side


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_in", required=True)
    parser.add_argument("--shapes", required=True)
    parser.add_argument("--held", required=True, help="layers whose shapes stay, space-separated")
    parser.add_argument("--route-layers", required=True, help="layers of new wire, space-separated")
    parser.add_argument("--out", required=True)
    parser.add_argument("--legs", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    with open(args.def_in) as file:
        lines = file.readlines()
    nets = read_nets(lines)
    wires, names, pins, kinds = read_shapes(args.shapes)
    held = set(args.held.split())
    route_layers = args.route_layers.split()

    replaced = {}
    legs = []
    report = ["net\tstatements\tkept\tremoved_by_layer\tnotes"]
    for net in sorted(set(wires) | set(pins)):
        if net not in nets:
            fail(f"no net {net} in the DEF")
        first, last = nets[net]
        header, statements = split_entry(lines, first, last)
        shapes = wires.get(net, {})
        if len(statements) != len(shapes):
            fail(f"{net} has {len(statements)} routing statements and {len(shapes)} wire shapes")
        for index, statement in enumerate(statements):
            word = statement.split()[0]
            name = names[net][index]
            if word != name and not statement.endswith(" " + name):
                fail(f"{net} statement {index} ({statement}) is not the shape {name}")
        if not shapes:
            report.append(f"{net}\t0\t0\t-\tno wire")
            continue
        alive, notes, starts, leg_pins = trim(net, shapes, pins[net], kinds[net], held)
        # starts go by their number among the kept statements
        order = sorted(alive)
        for node in starts:
            layer, box, side = start_box(shapes, node, alive, route_layers)
            legs.append(f"start\t{net}\t{order.index(node)}\t{layer}\t" + "\t".join(str(v) for v in box)
                        + f"\t{side}")
        legs += [f"pin\t{net}\t{pin}" for pin in leg_pins]
        removed = collections.Counter(names[net][n] for n in shapes if n not in alive)
        kept = [statements[n] for n in sorted(shapes) if n in alive]
        replaced[first] = (last, join_entry(header, kept))
        report.append(f"{net}\t{len(statements)}\t{len(kept)}\t"
                      f"{' '.join(f'{k}:{v}' for k, v in sorted(removed.items())) or '-'}\t{'; '.join(notes) or '-'}")

    write_replaced(args.out, lines, replaced)
    with open(args.legs, "w") as file:
        file.write("".join(line + "\n" for line in legs))
    with open(args.report, "w") as file:
        file.write("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
