#!/usr/bin/env python3
# ============================================================================
# eco_patch.py : spare-cell patch found from two netlists
# ============================================================================

import argparse
import fnmatch
import hashlib
import itertools
import re
import sys
import time
from collections import defaultdict

import numpy as np

WORDS = 64
ONES = np.uint64(0xFFFFFFFFFFFFFFFF)


class PatchError(Exception):
    pass


def fail(text):
    raise PatchError(text)


def log(text):
    print(text, flush=True)


# ----------------------------------------------------------------------------
# Liberty functions
# ----------------------------------------------------------------------------
EXPRESSION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]\.]*)|([01])|(.))")


def parse_expression(text):
    """Liberty Boolean expression as nested tuples: ('var', name),
    ('const', 0|1), ('not', x), ('and'|'or'|'xor', x, y)."""
    tokens = []
    for name, constant, symbol in EXPRESSION_TOKEN.findall(text):
        if name:
            tokens.append(("name", name))
        elif constant:
            tokens.append(("const", int(constant)))
        elif symbol.strip():
            tokens.append(("symbol", symbol))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else (None, None)

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        kind, value = take()
        if kind == "name":
            node = ("var", value)
        elif kind == "const":
            node = ("const", value)
        elif value == "!":
            return ("not", primary())
        elif value == "(":
            node = disjunction()
            if take() != ("symbol", ")"):
                raise ValueError(text)
        else:
            raise ValueError(text)
        while peek() == ("symbol", "'"):
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == ("symbol", "^"):
            take()
            node = ("xor", node, primary())
        return node

    def conjunction():
        node = exclusive()
        while True:
            kind, value = peek()
            if value in ("*", "&"):
                take()
            elif not (kind in ("name", "const") or value in ("!", "(")):
                return node
            node = ("and", node, exclusive())

    def disjunction():
        node = conjunction()
        while peek()[1] in ("+", "|"):
            take()
            node = ("or", node, conjunction())
        return node

    tree = disjunction()
    if position != len(tokens):
        raise ValueError(text)
    return tree


def variables(tree, found=None):
    found = [] if found is None else found
    if tree[0] == "var":
        if tree[1] not in found:
            found.append(tree[1])
    elif tree[0] != "const":
        for part in tree[1:]:
            variables(part, found)
    return found


def evaluate(tree, values, invert, one):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return one if tree[1] else one ^ one
    if kind == "not":
        return invert(evaluate(tree[1], values, invert, one))
    left = evaluate(tree[1], values, invert, one)
    right = evaluate(tree[2], values, invert, one)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def truth_table(tree, inputs):
    """Bit r of the result is the function at row r, input k being bit k of r."""
    rows = 1 << len(inputs)
    mask = (1 << rows) - 1
    values = {}
    for index, name in enumerate(inputs):
        values[name] = sum(1 << row for row in range(rows) if row >> index & 1)
    return evaluate(tree, values, lambda value: value ^ mask, mask)


# ----------------------------------------------------------------------------
# Liberty reader
# ----------------------------------------------------------------------------
LIBERTY_ITEM = re.compile(
    r'\s*(?:(\w+)\s*\(([^)]*)\)\s*\{'
    r'|(\w+)\s*:\s*("(?:[^"\\]|\\.)*"|[^;{}\n]*?)[ \t]*(?:;|\n)'
    r'|(\w+)\s*\(((?:[^();"]|"(?:[^"\\]|\\.)*")*)\)\s*;?'
    r'|(\}))', re.S)


class Cell:
    def __init__(self, name, macro):
        self.name = name
        self.macro = macro
        self.inputs = []
        self.outputs = {}
        self.buses = {}
        self.flop = None
        self.latch = False
        self.clock_gate = False
        self.enable_pins = []
        self.clock_pins = []

    @property
    def kind(self):
        if self.macro:
            return "macro"
        if self.flop:
            return "flop"
        if self.clock_gate:
            return "gate"
        if self.latch:
            return "latch"
        return "logic"


def read_liberty(path, cells, macro):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    stack = []
    stack_pin = []
    cell = None
    pin = None
    position = 0
    while True:
        found = LIBERTY_ITEM.match(text, position)
        if not found:
            if text[position:].strip():
                fail(f"{path}: cannot read the Liberty text at {text[position:position + 60]!r}")
            break
        position = found.end()
        group, argument, attribute, value, _, _, close = found.groups()
        if close:
            if not stack:
                fail(f"{path}: unbalanced braces")
            left = stack.pop()
            if left == "cell" and "cell" not in stack:
                cell = None
            elif left in ("pin+", "bus+"):
                pin = stack_pin.pop()
            continue
        if group:
            argument = argument.strip().strip('"')
            if group == "cell" and not [entry for entry in stack if entry == "cell"]:
                cell = Cell(argument, macro)
                cells[argument] = cell
                stack_pin = []
                pin = None
            elif group in ("pin", "bus") and cell is not None and "test_cell" not in stack:
                stack_pin.append(pin)
                group += "+"
                if pin is None or group == "bus":
                    pin = {"name": argument, "bus": group == "bus"}
                    if group == "bus":
                        cell.buses[argument] = pin
                    else:
                        cell.__dict__.setdefault("pins", {})[argument] = pin
                else:
                    pin = {"name": argument, "bus": False, "parent": pin}
            elif group == "ff" and cell is not None and "test_cell" not in stack:
                cell.flop = {"names": [part.strip().strip('"') for part in argument.split(",")]}
            elif group == "latch" and cell is not None and "test_cell" not in stack:
                cell.latch = True
            stack.append(group)
            continue
        if attribute and cell is not None and "test_cell" not in stack:
            value = value.strip().strip('"')
            if stack and stack[-1] in ("pin+", "bus+") and pin is not None:
                pin[attribute] = value
            elif stack and stack[-1] == "ff" and cell.flop is not None:
                cell.flop[attribute] = value
            elif stack and stack[-1] == "cell" and attribute == "clock_gating_integrated_cell":
                cell.clock_gate = True

    for cell in list(cells.values()):
        if getattr(cell, "done", False):
            continue
        cell.done = True
        for name, pin in getattr(cell, "pins", {}).items():
            direction = pin.get("direction")
            if direction == "input":
                cell.inputs.append(name)
                if pin.get("clock_gate_enable_pin") == "true" or pin.get("clock_gate_test_pin") == "true":
                    cell.enable_pins.append(name)
                if pin.get("clock_gate_clock_pin") == "true" or pin.get("clock") == "true":
                    cell.clock_pins.append(name)
            elif direction == "output":
                function = pin.get("function") or pin.get("state_function")
                cell.outputs[name] = parse_expression(function) if function else None
        for name, bus in cell.buses.items():
            if bus.get("direction") == "input":
                cell.inputs.append(name)
            elif bus.get("direction") == "output":
                cell.outputs[name] = None
        if cell.flop:
            for key in ("next_state", "clear", "preset", "clocked_on"):
                if key in cell.flop:
                    cell.flop[key] = parse_expression(cell.flop[key])


# ----------------------------------------------------------------------------
# Verilog reader
# ----------------------------------------------------------------------------
VERILOG_TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][\w$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)|(\S)")


class Instance:
    def __init__(self, name, cell, pins, span):
        self.name = name
        self.cell = cell
        self.pins = pins
        self.span = span


class Netlist:
    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.text = handle.read()
        self.inputs = []
        self.outputs = []
        self.buses = {}
        self.spelling = {}
        self.instances = {}
        self.aliases = []
        self.first_instance = None
        self.parse()

    def parse(self):
        text = re.sub(r"/\*.*?\*/", lambda found: " " * len(found.group(0)), self.text, flags=re.S)
        text = re.sub(r"//[^\n]*", lambda found: " " * len(found.group(0)), text)
        tokens = [(found.start(), found.group(1) or found.group(2) or found.group(3) or found.group(4),
                   found.group(1) is not None)
                  for found in VERILOG_TOKEN.finditer(text)]
        self.tokens = tokens
        position = 0
        while tokens[position][1] != "module":
            position += 1
        while tokens[position][1] != ";":
            position += 1
        position += 1
        while position < len(tokens):
            start, word, escaped = tokens[position]
            if word == "endmodule" and not escaped:
                break
            if word in ("input", "output", "wire", "inout") and not escaped:
                position = self.declaration(position)
            elif word == "assign" and not escaped:
                position = self.assignment(position)
            else:
                position = self.instance(position)

    def bit_range(self, position):
        tokens = self.tokens
        if tokens[position][1] != "[":
            return None, position
        high = int(tokens[position + 1][1])
        low = int(tokens[position + 3][1])
        return (high, low), position + 5

    def declaration(self, position):
        kind = self.tokens[position][1]
        span, position = self.bit_range(position + 1)
        while True:
            start, word, escaped = self.tokens[position]
            if span:
                self.buses[word] = span
                step = -1 if span[0] >= span[1] else 1
                bits = [f"{word}[{bit}]" for bit in range(span[0], span[1] + step, step)]
            else:
                bits = [word]
            for bit in bits:
                self.spelling.setdefault(bit, bit if not escaped or span else "\\" + word + " ")
            if kind == "input":
                self.inputs.extend(bits)
            elif kind == "output":
                self.outputs.extend(bits)
            elif kind == "inout":
                fail(f"{self.path}: inout port {word} is not supported")
            position += 1
            if self.tokens[position][1] == ";":
                return position + 1
            position += 1

    def expression(self, position):
        """Bits of a connection, most significant first."""
        tokens = self.tokens
        start, word, escaped = tokens[position]
        if word == "{" and not escaped:
            bits = []
            position += 1
            while True:
                part, position = self.expression(position)
                bits.extend(part)
                if tokens[position][1] == "}":
                    return bits, position + 1
                position += 1
        if word == ")" and not escaped:
            return [], position
        if "'" in word:
            count, value = word.split("'")
            base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
            number = int(value[1:].replace("_", ""), base)
            width = int(count)
            return [f"1'b{number >> bit & 1}" for bit in reversed(range(width))], position + 1
        if not escaped and tokens[position + 1][1] == "[":
            index = int(tokens[position + 2][1])
            if tokens[position + 3][1] == ":":
                fail(f"{self.path}: part selects are not supported ({word})")
            bit = f"{word}[{index}]"
            self.spelling.setdefault(bit, bit)
            return [bit], position + 4
        if not escaped and word in self.buses:
            high, low = self.buses[word]
            step = -1 if high >= low else 1
            return [f"{word}[{bit}]" for bit in range(high, low + step, step)], position + 1
        if escaped:
            self.spelling.setdefault(word, "\\" + word + " ")
        else:
            self.spelling.setdefault(word, word)
        return [word], position + 1

    def assignment(self, position):
        left, position = self.expression(position + 1)
        if self.tokens[position][1] != "=":
            fail(f"{self.path}: cannot read an assign statement")
        right, position = self.expression(position + 1)
        if len(left) != len(right):
            fail(f"{self.path}: an assign statement of unequal widths")
        self.aliases.extend(zip(left, right))
        return position + 1

    def instance(self, position):
        tokens = self.tokens
        start = tokens[position][0]
        cell = tokens[position][1]
        name = tokens[position + 1][1]
        position += 2
        if tokens[position][1] != "(":
            fail(f"{self.path}: cannot read the statement of {cell} {name}")
        position += 1
        pins = {}
        while tokens[position][1] != ")":
            if tokens[position][1] == ",":
                position += 1
                continue
            if tokens[position][1] != ".":
                fail(f"{self.path}: {name} is not connected by pin names")
            pin = tokens[position + 1][1]
            bits, position = self.expression(position + 3)
            if tokens[position][1] != ")":
                fail(f"{self.path}: cannot read pin {pin} of {name}")
            position += 1
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for offset, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
        position += 1
        if tokens[position][1] != ";":
            fail(f"{self.path}: no ';' after {name}")
        if self.first_instance is None:
            self.first_instance = start
        if name in self.instances:
            fail(f"{self.path}: instance {name} is written twice")
        self.instances[name] = Instance(name, cell, pins, (start, tokens[position][0] + 1))
        return position + 1

    def write(self, path, created):
        """The netlist text with new wires and edited instances rewritten."""
        edited = sorted((instance for instance in self.instances.values() if instance.edited),
                        key=lambda instance: instance.span[0])
        line_start = self.text.rindex("\n", 0, self.first_instance) + 1
        pieces = [self.text[:line_start]]
        pieces.extend(f"  wire {net};\n" for net in created)
        last = line_start
        for instance in edited:
            pieces.append(self.text[last:instance.span[0]])
            pieces.append(self.statement(instance))
            last = instance.span[1]
        pieces.append(self.text[last:])
        with open(path, "w") as handle:
            handle.write("".join(pieces))

    def statement(self, instance):
        buses = defaultdict(dict)
        single = {}
        for pin, net in instance.pins.items():
            found = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
            if found:
                buses[found.group(1)][int(found.group(2))] = net
            else:
                single[pin] = net
        parts = [f".{pin}({self.spelling.get(net, net)})" for pin, net in single.items()]
        for pin, bits in buses.items():
            nets = [self.spelling.get(bits[index], bits[index]) for index in sorted(bits, reverse=True)]
            parts.append(f".{pin}({{{', '.join(nets)}}})")
        name = instance.name if re.fullmatch(r"[A-Za-z_]\w*", instance.name) else f"\\{instance.name} "
        return f"{instance.cell} {name} ({', '.join(parts)});"


# ----------------------------------------------------------------------------
# Signatures
# ----------------------------------------------------------------------------
def random_words(key):
    digest = hashlib.shake_256(key.encode()).digest(8 * WORDS)
    return np.frombuffer(digest, dtype=np.uint64).copy()


ZERO = np.zeros(WORDS, dtype=np.uint64)
FULL = np.full(WORDS, ONES, dtype=np.uint64)


class Design:
    """A netlist with its cells' functions and every net's signature."""

    def __init__(self, netlist, cells, hold, spare_prefix, label):
        self.netlist = netlist
        self.cells = cells
        self.hold = hold
        self.spare = re.compile(rf"^{re.escape(spare_prefix)}\d+_\d+_")
        self.label = label
        for port in hold:
            if port not in netlist.inputs:
                fail(f"{label}: the held port {port} is no input")
        for instance in netlist.instances.values():
            if instance.cell not in cells:
                fail(f"{label}: cell {instance.cell} of {instance.name} is in no Liberty file")
        self.connect()

    def connect(self):
        self.driver = {}
        self.sinks = defaultdict(list)
        for net in self.netlist.inputs:
            self.driver[net] = ("port", net)
        for left, right in self.netlist.aliases:
            fail(f"{self.label}: assign {left} = {right} is not supported")
        for instance in self.netlist.instances.values():
            cell = self.cells[instance.cell]
            for pin, net in instance.pins.items():
                base = pin.split("[")[0]
                if pin in cell.outputs or base in cell.outputs:
                    if net in self.driver:
                        fail(f"{self.label}: net {net} has two drivers, {self.driver[net]} and "
                             f"{instance.name}/{pin}")
                    self.driver[net] = (instance.name, pin)
                else:
                    self.sinks[net].append((instance.name, pin))
        for net in self.netlist.outputs:
            self.sinks[net].append(("port", net))

    def is_spare(self, name):
        return bool(self.spare.match(name))

    def simulate(self):
        started = time.time()
        signature = {}
        for net in self.netlist.inputs:
            signature[net] = FULL if self.hold.get(net) == 1 else ZERO if net in self.hold else random_words(
                "port:" + net)
        signature["1'b0"] = ZERO
        signature["1'b1"] = FULL
        waiting = {}
        ready = []
        readers = defaultdict(list)
        for instance in self.netlist.instances.values():
            cell = self.cells[instance.cell]
            if cell.kind == "logic":
                inputs = [instance.pins[pin] for pin in cell.inputs if pin in instance.pins]
                missing = {net for net in inputs if net not in signature}
                for net in missing:
                    readers[net].append(instance)
                waiting[instance.name] = len(missing)
                if not missing:
                    ready.append(instance)
            elif cell.kind == "latch":
                fail(f"{self.label}: latch {instance.name} ({instance.cell}) is not supported")
            else:
                for pin, net in instance.pins.items():
                    if pin in cell.outputs or pin.split("[")[0] in cell.outputs:
                        signature[net] = self.source(instance, cell, pin)
        for net in list(signature):
            for instance in readers.pop(net, []):
                waiting[instance.name] -= 1
                if not waiting[instance.name]:
                    ready.append(instance)
        done = 0
        while ready:
            instance = ready.pop()
            done += 1
            cell = self.cells[instance.cell]
            values = {pin: signature[net] for pin, net in instance.pins.items() if pin in cell.inputs}
            for pin, tree in cell.outputs.items():
                net = instance.pins.get(pin)
                if net is None:
                    continue
                if tree is None:
                    fail(f"{self.label}: output {pin} of {instance.cell} ({instance.name}) has no function")
                try:
                    signature[net] = evaluate(tree, values, np.invert, FULL)
                except KeyError as missing:
                    fail(f"{self.label}: pin {missing} of {instance.name} is unconnected")
                for reader in readers.pop(net, []):
                    waiting[reader.name] -= 1
                    if not waiting[reader.name]:
                        ready.append(reader)
        stuck = [name for name, count in waiting.items() if count]
        if stuck:
            undriven = sorted({net for net in readers if net not in self.driver})
            if undriven:
                fail(f"{self.label}: {len(undriven)} undriven nets read by logic, such as {undriven[:5]}")
            fail(f"{self.label}: a combinational loop holds {len(stuck)} cells, such as {sorted(stuck)[:5]}")
        self.signature = signature
        log(f"{self.label}: {done} logic cells simulated on {64 * WORDS} vectors in "
            f"{time.time() - started:.1f} s")

    def source(self, instance, cell, pin):
        # Keyed by instance name, so that a register, clock gate or macro
        # holds the same random values in both netlists.
        if cell.kind == "flop":
            state = random_words("register:" + instance.name)
            names = cell.flop["names"]
            values = {names[0]: state, names[1]: np.invert(state)}
            return evaluate(cell.outputs[pin], values, np.invert, FULL)
        return random_words(f"{cell.kind}:{instance.name}/{pin}")

    def value(self, net, reader):
        if net not in self.signature:
            fail(f"{self.label}: net {net} at {reader} has no driver")
        return self.signature[net]

    def pin_function(self, instance, tree):
        values = {}
        for name in variables(tree):
            if name not in instance.pins:
                fail(f"{self.label}: pin {name} of {instance.name} is unconnected")
            values[name] = self.value(instance.pins[name], f"{instance.name}/{name}")
        return evaluate(tree, values, np.invert, FULL)

    def any_of(self, pins):
        tree = None
        for pin in pins:
            tree = ("var", pin) if tree is None else ("or", tree, ("var", pin))
        return tree

    def compare_points(self, unchecked):
        """Compare points by key, with the pins that feed each."""
        points = {}
        for instance in self.netlist.instances.values():
            if self.is_spare(instance.name):
                continue
            cell = self.cells[instance.cell]
            if cell.kind == "flop":
                for part in ("next_state", "clear", "preset", "clocked_on"):
                    if part in cell.flop:
                        tree = cell.flop[part]
                        key = f"register {instance.name}" + ("" if part == "next_state" else f" {part}")
                        points[key] = (self.pin_function(instance, tree), instance.name, variables(tree))
            elif cell.kind == "gate":
                points[f"clock gate {instance.name}"] = (self.pin_function(instance, self.any_of(cell.enable_pins)),
                                                         instance.name, cell.enable_pins)
                points[f"clock gate {instance.name} clock"] = (
                    self.pin_function(instance, self.any_of(cell.clock_pins)), instance.name, cell.clock_pins)
            elif cell.kind == "macro":
                for pin, net in instance.pins.items():
                    if pin in cell.inputs or pin.split("[")[0] in cell.inputs:
                        points[f"macro {instance.name}/{pin}"] = (self.value(net, f"{instance.name}/{pin}"),
                                                                 instance.name, [pin])
        for net in self.netlist.outputs:
            if any(fnmatch.fnmatchcase(net, pattern) for pattern in unchecked):
                continue
            points[f"port {net}"] = (self.value(net, "an output"), "port", [net])
        return points

    def registers(self):
        return {name for name, instance in self.netlist.instances.items()
                if self.cells[instance.cell].kind == "flop" and not self.is_spare(name)}


def compare(base, new, unchecked):
    only_base = base.registers() - new.registers()
    only_new = new.registers() - base.registers()
    if only_base or only_new:
        fail(f"registers in one netlist only: {len(only_base)} in {base.label} (such as "
             f"{sorted(only_base)[:3]}), {len(only_new)} in {new.label} (such as {sorted(only_new)[:3]})")
    base_points = base.compare_points(unchecked)
    new_points = new.compare_points(unchecked)
    missing = sorted(set(base_points) ^ set(new_points))
    if missing:
        fail(f"{len(missing)} compare points in one netlist only, such as {missing[:5]}")
    changed = sorted(key for key in new_points
                     if not np.array_equal(base_points[key][0], new_points[key][0]))
    return changed, base_points, new_points


# ----------------------------------------------------------------------------
# Layout: places, spare groups
# ----------------------------------------------------------------------------
def read_places(path):
    places = {}
    ports = {}
    section = None
    scale = 1000.0
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                scale = float(words[3])
            elif words[0] in ("COMPONENTS", "PINS"):
                section = words[0]
                pending = None
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS":
                if words[0] == "-":
                    pending = words[1].replace("\\", "")
                found = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if found and pending:
                    places[pending] = (int(found.group(1)) / scale, int(found.group(2)) / scale)
                    pending = None
            elif section == "PINS":
                if words[0] == "-":
                    pending = words[1].replace("\\", "")
                found = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if found and pending:
                    ports[pending] = (int(found.group(1)) / scale, int(found.group(2)) / scale)
                    pending = None
    return places, ports


def distance(one, other):
    return abs(one[0] - other[0]) + abs(one[1] - other[1])


class Spares:
    def __init__(self, design, places, prefix, types):
        self.design = design
        self.places = places
        self.types = types
        pattern = re.compile(rf"^{re.escape(prefix)}(\d+)_(\d+)_(\d+)$")
        self.free = defaultdict(list)
        self.group_of = {}
        members = defaultdict(list)
        for name, instance in design.netlist.instances.items():
            found = pattern.match(name)
            if not found:
                continue
            if name not in places:
                fail(f"spare {name} has no place in the layout")
            group = (int(found.group(1)), int(found.group(2)))
            self.group_of[name] = group
            members[group].append(places[name])
            if instance.cell in types and self.unused(instance):
                self.free[instance.cell].append(name)
        for cell in self.free:
            self.free[cell].sort(key=lambda name: (self.group_of[name], int(name.rsplit("_", 1)[1])))
        log(f"spares: {len(members)} groups, free by type: "
            + ", ".join(f"{cell} {len(self.free.get(cell, []))}" for cell in dict.fromkeys(types)))

    def unused(self, instance):
        """Every input on a spare tie cell, and no output read."""
        cell = self.design.cells[instance.cell]
        clocks = set(cell.clock_pins) | set(variables(cell.flop["clocked_on"]) if cell.flop else [])
        for pin in cell.inputs:
            net = instance.pins.get(pin)
            if net is None or pin in clocks:
                continue
            driver = self.design.driver.get(net)
            if driver is None or driver[0] == "port" or not self.design.is_spare(driver[0]):
                return False
            tie = self.design.cells[self.design.netlist.instances[driver[0]].cell]
            if tie.outputs.get(driver[1]) not in (("const", 0), ("const", 1)):
                return False
        for pin in cell.outputs:
            net = instance.pins.get(pin)
            if net is not None and self.design.sinks.get(net):
                return False
        return True

    def take(self, cell, near):
        """The free spare of this type nearest a place, so its group is the
        nearest that still has one."""
        choices = self.free.get(cell)
        if not choices:
            fail(f"no free spare {cell} is left")
        name = min(choices, key=lambda name: (distance(self.places[name], near), self.group_of[name]))
        choices.remove(name)
        return name


# ----------------------------------------------------------------------------
# Patch search
# ----------------------------------------------------------------------------
def readable(net):
    return re.sub(r"_+", "_", re.sub(r"[^A-Za-z0-9]", "_", net)).strip("_")


def anonymous(net):
    return bool(re.fullmatch(r"_\d+_|net\d+|n\d+|\d'b[01]", net))


class Patch:
    def __init__(self, base, new, spares, places, ports, far):
        self.base = base
        self.new = new
        self.spares = spares
        self.places = places
        self.ports = ports
        self.far = far
        self.index = defaultdict(list)
        for net, value in base.signature.items():
            if net in base.driver:
                self.index[value.tobytes()].append(net)
        self.gates = {}
        self.cuts = {}
        self.rewired = []
        self.root_place = {}
        self.used = []
        self.nets = []
        self.edits = []
        self.spare_types = spares.types

    # cut search
    def base_match(self, value):
        for words, polarity in ((value.tobytes(), True), (np.invert(value).tobytes(), False)):
            if words in self.index:
                return self.index[words], polarity
        return None, None

    def constant(self, net):
        value = self.new.signature[net]
        return not value.any() or not np.invert(value).any()

    def held_or_tied(self, net):
        driver = self.new.driver.get(net)
        if net.startswith("1'b"):
            return True
        if driver is None:
            return False
        if driver[0] == "port":
            return net in self.new.hold
        cell = self.new.cells[self.new.netlist.instances[driver[0]].cell]
        return cell.outputs.get(driver[1]) in (("const", 0), ("const", 1))

    def walk(self, net, sink_place):
        """Marks the new netlist's logic between a net and the base's nets."""
        if net in self.gates or net in self.cuts:
            return
        driver = self.new.driver.get(net)
        if driver and driver[0] == "port":
            if self.base.driver.get(net) != driver:
                fail(f"input {net} of the new netlist is no input of the base")
            self.cuts[net] = (net, True)
            return
        # A net that reads constant on every vector but is neither tied nor
        # held is walked through, since a rare function can look constant.
        candidates, polarity = self.base_match(self.new.signature[net])
        if candidates and (not self.constant(net) or self.held_or_tied(net)):
            if self.constant(net):
                self.cuts[net] = (None, polarity)
            else:
                self.cuts[net] = (self.choose(candidates, sink_place), polarity)
            return
        if driver is None:
            fail(f"net {net} of the new netlist has no driver")
        instance = self.new.netlist.instances[driver[0]]
        cell = self.new.cells[instance.cell]
        if cell.kind != "logic":
            fail(f"{cell.kind} {instance.name} of the new netlist has no counterpart in the base")
        self.gates[net] = instance
        for pin in cell.inputs:
            self.walk(instance.pins[pin], sink_place)

    def driver_place(self, net):
        driver = self.base.driver.get(net)
        if driver is None:
            return None
        if driver[0] == "port":
            return self.ports.get(driver[1])
        return self.places.get(driver[0])

    def sink_place(self, sink):
        if sink[0] == "port":
            return self.ports.get(sink[1])
        return self.places.get(sink[0])

    def rank(self, net, sink_place):
        driver = self.base.driver[net]
        register = driver[0] != "port" and \
            self.base.cells[self.base.netlist.instances[driver[0]].cell].kind == "flop"
        place = self.driver_place(net)
        return (not register, distance(place, sink_place) if place else 1e9, net)

    def inverted_output(self, net):
        """True for an inverting driver, such as a register's Q_N."""
        driver = self.base.driver[net]
        if driver[0] == "port":
            return False
        cell = self.base.cells[self.base.netlist.instances[driver[0]].cell]
        tree = cell.outputs.get(driver[1])
        if cell.kind == "flop":
            return tree == ("var", cell.flop["names"][1])
        return bool(tree) and tree[0] == "not"

    def choose(self, candidates, sink_place):
        """A register's output first, then the net whose driver is nearest."""
        return min(candidates, key=lambda net: self.rank(net, sink_place))

    def search(self, changed, base_points, new_points):
        for key in changed:
            _, name, pins = new_points[key]
            base_name = base_points[key][1]
            if name == "port":
                roots = [(pins[0], ("port", pins[0]))]
            else:
                new_instance = self.new.netlist.instances[name]
                base_instance = self.base.netlist.instances[base_name]
                roots = []
                for pin in pins:
                    new_net = new_instance.pins.get(pin)
                    base_net = base_instance.pins.get(pin)
                    if new_net is None or base_net is None:
                        continue
                    if not np.array_equal(self.new.signature[new_net], self.base.signature[base_net]):
                        roots.append((new_net, (name, pin)))
                if not roots:
                    fail(f"{key} changed, but no pin that both netlists share differs")
            for net, sink in roots:
                place = self.ports.get(sink[1]) if sink[0] == "port" else self.places.get(sink[0])
                if place is None:
                    fail(f"{sink[0]} has no place in the layout")
                self.walk(net, place)
                self.rewired.append((net, sink, place))
                self.root_place[net] = place
        log(f"patch: {len(self.gates)} cells of the new netlist, cut at {len(self.cuts)} nets")
        for net, (base_net, polarity) in sorted(self.cuts.items()):
            log(f"  cut {net:40s} = {'' if polarity else '!'}{base_net or 'constant 0'}")

    # mapping onto spare types
    def spare_functions(self):
        table = {}
        for cell in dict.fromkeys(self.spare_types):
            library = self.new.cells[cell]
            if library.kind != "logic" or len(library.outputs) != 1:
                continue
            (output, tree), = library.outputs.items()
            table[cell] = (output, library.inputs, tree)
        return table

    def map_cell(self, instance, functions):
        """Spare cells for one cell: a list of (spare type, {pin: net}, output net)."""
        cell = self.new.cells[instance.cell]
        (output, tree), = cell.outputs.items()
        used_inputs = [pin for pin in cell.inputs if pin in variables(tree)]
        width = len(used_inputs)
        out_net = instance.pins[output]
        for spare, (_, spare_inputs, spare_tree) in functions.items():
            if len(spare_inputs) != width:
                continue
            target = truth_table(spare_tree, spare_inputs)
            for order in itertools.permutations(used_inputs):
                if truth_table(tree, list(order)) == target:
                    pins = {spare_pin: instance.pins[pin] for spare_pin, pin in zip(spare_inputs, order)}
                    return [(spare, pins, out_net)]
        return self.decompose(tree, instance, out_net, functions)

    def decompose(self, tree, instance, out_net, functions):
        """Two-input gates and inverters for a function that no spare type has."""
        targets = {"not": ("not", ("var", "a")), "and": ("and", ("var", "a"), ("var", "b")),
                   "nand": ("not", ("and", ("var", "a"), ("var", "b"))),
                   "nor": ("not", ("or", ("var", "a"), ("var", "b"))),
                   "xor": ("xor", ("var", "a"), ("var", "b"))}
        kinds = {}
        for spare, (_, spare_inputs, spare_tree) in functions.items():
            if len(spare_inputs) > 2:
                continue
            table = truth_table(spare_tree, spare_inputs)
            for kind, target in targets.items():
                names = variables(target)
                if len(names) == len(spare_inputs) and truth_table(target, names) == table:
                    kinds.setdefault(kind, (spare, spare_inputs))
        if "not" not in kinds or "nand" not in kinds and "nor" not in kinds:
            fail(f"the spare types cannot build {instance.cell}")
        parts = []
        counter = itertools.count()

        def gate(kind, inputs, name=None):
            name = name or f"{out_net}__{next(counter)}"
            spare, spare_inputs = kinds[kind]
            parts.append((spare, dict(zip(spare_inputs, inputs)), name))
            return name

        def inverted(node, name=None):
            kind = node[0]
            if kind == "not":
                return net_of(node[1], name)
            if kind == "and" and "nand" in kinds:
                return gate("nand", [net_of(node[1]), net_of(node[2])], name)
            if kind == "or" and "nor" in kinds:
                return gate("nor", [net_of(node[1]), net_of(node[2])], name)
            if kind == "and":
                return net_of(("or", ("not", node[1]), ("not", node[2])), name)
            if kind == "or":
                return net_of(("and", ("not", node[1]), ("not", node[2])), name)
            return gate("not", [net_of(node)], name)

        def net_of(node, name=None):
            kind = node[0]
            if kind == "var":
                return instance.pins[node[1]]
            if kind == "const":
                fail(f"a constant inside {instance.name} is not supported")
            if kind == "not":
                return inverted(node[1], name)
            if kind == "and" and "and" in kinds:
                return gate("and", [net_of(node[1]), net_of(node[2])], name)
            if kind in ("and", "or"):
                return gate("not", [inverted(node)], name)
            if "xor" in kinds:
                return gate("xor", [net_of(node[1]), net_of(node[2])], name)
            return net_of(("or", ("and", node[1], ("not", node[2])), ("and", ("not", node[1]), node[2])), name)

        result = net_of(tree, out_net)
        if result != out_net:
            fail(f"{instance.name} only passes a pin on")
        return parts

    # one spare for a whole cone
    def cone(self, root):
        cells, cuts = [], []
        stack = [root]
        while stack:
            net = stack.pop()
            if net in self.cuts:
                if net not in cuts:
                    cuts.append(net)
            elif net not in cells:
                cells.append(net)
                instance = self.gates[net]
                stack.extend(instance.pins[pin] for pin in self.new.cells[instance.cell].inputs)
        return cells, cuts

    def cone_table(self, root, values):
        memo = dict(values)

        def value(net):
            if net not in memo:
                instance = self.gates[net]
                cell = self.new.cells[instance.cell]
                (output, tree), = cell.outputs.items()
                pins = {pin: value(instance.pins[pin]) for pin in cell.inputs if pin in variables(tree)}
                memo[net] = evaluate(tree, pins, lambda bits: bits ^ mask, mask)
            return memo[net]

        mask = (1 << (1 << len(values))) - 1
        return value(root)

    def resynthesize(self, root, functions):
        """A single spare cell for the cone of a root, on base nets of either
        polarity, so that the new netlist's inverted forms need no inverter."""
        cells, cuts = self.cone(root)
        if len(cuts) > 3 or any(self.cuts[cut][0] is None for cut in cuts):
            return None
        sink_place = self.root_place[root]
        options = []
        for cut in cuts:
            value = self.new.signature[cut]
            choices = []
            for words, polarity in ((value.tobytes(), True), (np.invert(value).tobytes(), False)):
                if words in self.index:
                    net = self.choose(self.index[words], sink_place)
                    choices.append((self.rank(net, sink_place)[0], self.inverted_output(net), net, polarity))
            options.append(sorted(choices))
        best = None
        rows = 1 << len(cuts)
        for picks in itertools.product(*options):
            values = {}
            for index, (cut, pick) in enumerate(zip(cuts, picks)):
                bits = sum(1 << row for row in range(rows) if row >> index & 1)
                values[cut] = bits if pick[3] else bits ^ ((1 << rows) - 1)
            wanted = self.cone_table(root, values)
            for order_index, (spare, (_, spare_inputs, spare_tree)) in enumerate(functions.items()):
                if len(spare_inputs) != len(cuts):
                    continue
                for order in itertools.permutations(range(len(cuts))):
                    if truth_table(spare_tree, [spare_inputs[order.index(index)] for index in range(len(cuts))]) \
                            != wanted:
                        continue
                    score = (sum(pick[0] for pick in picks), sum(pick[1] for pick in picks), order_index)
                    if best is None or score < best[0]:
                        pins = {spare_inputs[order.index(index)]: "@" + picks[index][2]
                                for index in range(len(cuts))}
                        best = (score, spare, pins)
        if best is None:
            return None
        _, spare, pins = best
        for net in pins.values():
            self.cuts[net] = (net[1:], True)
        return [(spare, pins, root)]

    # spares and the edit list
    def build(self, buffer_cell, inverter_cell):
        functions = self.spare_functions()
        parts = []
        structural = set()
        # an output taken straight from a base net needs a driver of its own
        for index, (net, sink, place) in enumerate(self.rewired):
            if sink[0] == "port" and net in self.cuts:
                parts.append((buffer_cell, {self.input_pin(buffer_cell): net}, sink[1] + "__port"))
                self.rewired[index] = (sink[1] + "__port", sink, place)

        for root in dict.fromkeys(net for net, _, _ in self.rewired):
            single = self.resynthesize(root, functions) if root in self.gates else None
            if single:
                parts.extend(single)
                log(f"  cone of {root} taken by one {single[0][0]}")
            else:
                structural.update(self.cone(root)[0] if root in self.gates else [])
        for net, instance in self.gates.items():
            cell = self.new.cells[instance.cell]
            (output, tree), = cell.outputs.items()
            if tree[0] == "var" or net not in structural:
                continue
            parts.extend(self.map_cell(instance, functions))

        # buffers of the new netlist are left out: their nets join
        alias = {}
        for net, instance in self.gates.items():
            (output, tree), = self.new.cells[instance.cell].outputs.items()
            if tree[0] == "var":
                alias[net] = instance.pins[tree[1]]

        def resolve(net):
            while net in alias:
                net = alias[net]
            return net

        names = {}
        taken = set(self.base.driver) | set(self.base.sinks)

        def new_name(text):
            name = "eco_" + readable(text)
            while name in taken:
                name += "_x"
            taken.add(name)
            self.nets.append(name)
            return name

        label = {}
        for net, sink, _ in self.rewired:
            root = resolve(net)
            if sink[0] == "port":
                names[root] = sink[1]
            elif anonymous(root):
                label.setdefault(root, f"{sink[0]}_{sink[1]}")
            else:
                label.setdefault(root, root)
        for _, _, out_net in parts:
            if out_net in names:
                continue
            stem, _, step = out_net.partition("__")
            text = label.get(stem, stem if not anonymous(stem) else f"{stem.strip('_')}")
            names[out_net] = new_name(f"{text}_{step}" if step else text)

        # sinks of every patch net, places from the outputs back
        readers = defaultdict(list)
        for index, (spare, pins, out_net) in enumerate(parts):
            for pin, net in pins.items():
                readers[resolve(net)].append((index, pin))
        placed = {}
        order = self.order(parts, resolve)
        sink_places = defaultdict(list)
        for net, sink, place in self.rewired:
            sink_places[resolve(net)].append(place)
        for index in order:
            spare, pins, out_net = parts[index]
            spots = sink_places[out_net]
            if not spots:
                fail(f"patch net {out_net} has no sink")
            near = (sum(x for x, _ in spots) / len(spots), sum(y for _, y in spots) / len(spots))
            name = self.spares.take(spare, near)
            placed[index] = name
            for pin, net in pins.items():
                sink_places[resolve(net)].append(self.places[name])

        # cut nets by base net: one buffer near a far driver, one inverter
        branches = defaultdict(list)
        for cut, (base_net, polarity) in self.cuts.items():
            users = readers.get(cut, [])
            direct = [sink for net, sink, _ in self.rewired if resolve(net) == cut]
            if not users and not direct:
                continue
            if any(sink[0] == "port" for sink in direct):
                fail(f"output {direct[0][1]} would only be renamed to {base_net}")
            spots = [self.places[placed[index]] for index, _ in users] + \
                [place for net, sink, place in self.rewired if resolve(net) == cut]
            if base_net is None:
                group = self.spares.group_of[placed[users[0][0]]] if users else None
                base_net = self.tie_net(group)
            branches[base_net].append((cut, polarity, spots))
        for base_net, branch in branches.items():
            spots = [spot for _, _, cut_spots in branch for spot in cut_spots]
            source = base_net
            place = self.driver_place(base_net)
            # The net's wire already runs to its present pins, so a new sink
            # beside one of them, such as the pin it takes over, adds no
            # long wire and needs no buffer.
            reached = [self.sink_place(sink) for sink in self.base.sinks.get(base_net, [])]
            reached = [spot for spot in reached + [place] if spot]
            if place and min(distance(near, spot) for near in reached for spot in spots) > self.far:
                buffer = self.spares.take(buffer_cell, place)
                buffered = new_name(f"{self.label(base_net)}_buffered")
                self.spare_edit(buffer, buffer_cell, {self.input_pin(buffer_cell): source},
                                buffered, f"{buffered} = {source}")
                source = buffered
            inverted = None
            for cut, polarity, cut_spots in branch:
                if polarity:
                    names[cut] = source
                    continue
                if inverted is None:
                    near = [spot for _, positive, some in branch if not positive for spot in some]
                    near = (sum(x for x, _ in near) / len(near), sum(y for _, y in near) / len(near))
                    inverter = self.spares.take(inverter_cell, near)
                    inverted = new_name(f"{self.label(base_net)}_n")
                    self.spare_edit(inverter, inverter_cell, {self.input_pin(inverter_cell): source},
                                    inverted, f"{inverted} = !{source}")
                names[cut] = inverted

        for index in order[::-1]:
            spare, pins, out_net = parts[index]
            connections = {pin: names[resolve(net)] for pin, net in pins.items()}
            tree = self.new.cells[spare].outputs[self.output_pin(spare)]
            self.spare_edit(placed[index], spare, connections, names[out_net],
                            f"{names[out_net]} = " + self.describe(tree, connections))
        for net, sink, _ in self.rewired:
            if sink[0] == "port":
                driver = self.base.driver.get(sink[1])
                if driver and driver[0] != "port":
                    self.edits.insert(0, ("disconnect", driver[0], driver[1], ""))
                continue
            self.edits.append(("disconnect", sink[0], sink[1], ""))
            self.edits.append(("connect", sink[0], sink[1], names[resolve(net)]))
        self.edits[:0] = [("net_create", "", "", net) for net in self.nets]

    def order(self, parts, resolve):
        """Cells from the compare points back to the cut."""
        producer = {out_net: index for index, (_, _, out_net) in enumerate(parts)}
        order = []
        seen = set()

        def visit(index):
            if index in seen:
                return
            seen.add(index)
            for net in parts[index][1].values():
                if resolve(net) in producer:
                    visit(producer[resolve(net)])
            order.append(index)

        for index in range(len(parts)):
            visit(index)
        return order[::-1]

    def tie_net(self, group):
        """A spare tie cell's net in the group, for a constant."""
        for name, instance in self.base.netlist.instances.items():
            if group is None or self.spares.group_of.get(name) == group:
                for pin, net in instance.pins.items():
                    driver = self.base.driver.get(net)
                    if driver and driver[0] != "port" and self.base.is_spare(driver[0]):
                        return net
        fail("no spare tie net for a constant")

    def label(self, net):
        driver = self.base.driver.get(net)
        if anonymous(net) and driver and driver[0] != "port":
            return f"{driver[0]}_{driver[1]}"
        return net

    def input_pin(self, cell):
        return self.new.cells[cell].inputs[0]

    def output_pin(self, cell):
        return next(iter(self.new.cells[cell].outputs))

    def describe(self, tree, connections):
        kind = tree[0]
        if kind == "var":
            return connections.get(tree[1], tree[1])
        if kind == "const":
            return str(tree[1])
        if kind == "not":
            return "!" + self.describe(tree[1], connections)
        symbol = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
        return f"({self.describe(tree[1], connections)}{symbol}{self.describe(tree[2], connections)})"

    def spare_edit(self, name, cell, connections, output, function):
        instance = self.base.netlist.instances[name]
        for pin in self.new.cells[cell].inputs:
            if pin in instance.pins:
                self.edits.append(("disconnect", name, pin, ""))
        for pin, net in connections.items():
            self.edits.append(("connect", name, pin, net))
        self.edits.append(("connect", name, self.output_pin(cell), output))
        self.used.append((name, cell, self.places[name], function))


# ----------------------------------------------------------------------------
# Edit lists
# ----------------------------------------------------------------------------
def write_edits(path, edits):
    with open(path, "w") as handle:
        handle.write("action\tinstance\tpin\tnet\n")
        for edit in edits:
            handle.write("\t".join(edit) + "\n")


def read_edits(path):
    edits = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = [field.strip() for field in line.rstrip("\n").split("\t")]
            if not any(fields) or fields[0] == "action":
                continue
            fields += [""] * (4 - len(fields))
            action, instance, pin, net = fields[:4]
            if action == "net_create":
                net = net or instance
                instance = ""
            if action not in ("net_create", "disconnect", "connect"):
                fail(f"{path}:{number}: unknown action {action}")
            if action == "net_create" and not net or action == "disconnect" and not (instance and pin) \
                    or action == "connect" and not (instance and pin and net):
                fail(f"{path}:{number}: missing field in {line.strip()!r}")
            edits.append((action, instance, pin, net))
    return edits


def apply_edits(design, edits):
    netlist = design.netlist
    nets = set(design.driver) | set(design.sinks)
    created = []
    for action, name, pin, net in edits:
        if action == "net_create":
            if net in nets:
                fail(f"edit: net {net} exists")
            nets.add(net)
            created.append(net)
            continue
        instance = netlist.instances.get(name)
        if instance is None:
            fail(f"edit: no instance {name}")
        cell = design.cells[instance.cell]
        if pin not in cell.inputs and pin not in cell.outputs:
            fail(f"edit: no pin {pin} on {name} ({instance.cell})")
        instance.edited = True
        if action == "disconnect":
            if pin not in instance.pins:
                fail(f"edit: {name}/{pin} is not connected")
            del instance.pins[pin]
        else:
            if pin in instance.pins:
                fail(f"edit: {name}/{pin} is still on {instance.pins[pin]}")
            if net not in nets:
                fail(f"edit: no net {net}")
            instance.pins[pin] = net
    design.connect()
    for net in created:
        if net not in design.driver:
            fail(f"edit: new net {net} has no driver")
        if not design.sinks.get(net):
            fail(f"edit: new net {net} has no sink")
    return created


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="spare-cell patch from a layout's netlist and a new synthesis")
    parser.add_argument("--base", required=True, help="netlist of the released layout")
    parser.add_argument("--base-def", required=True, help="DEF of the released layout")
    parser.add_argument("--new", required=True, help="synthesis of the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True, help="cell library, then macros")
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--spare-cells", required=True)
    parser.add_argument("--hold", default="", help="PORT=VALUE pairs of functional mode")
    parser.add_argument("--unchecked", default="", help="output ports left out of the comparison")
    parser.add_argument("--far", type=float, default=200.0, help="driver distance that takes a buffer, in um")
    parser.add_argument("--edits", help="prove this edit list instead of deriving one")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    started = time.time()

    cells = {}
    for index, path in enumerate(args.liberty):
        read_liberty(path, cells, macro=index > 0)
    hold = {}
    for pair in args.hold.split():
        port, value = pair.split("=")
        hold[port] = int(value)
    unchecked = args.unchecked.split()
    spare_types = args.spare_cells.split()

    base = Design(Netlist(args.base), cells, hold, args.spare_prefix, "base")
    new = Design(Netlist(args.new), cells, hold, args.spare_prefix, "new")
    log(f"read: base {len(base.netlist.instances)} cells, new {len(new.netlist.instances)} cells, "
        f"{time.time() - started:.1f} s")
    for design in (base, new):
        design.simulate()

    # ------------------------------------------------------------------------
    # changed compare points
    # ------------------------------------------------------------------------
    changed, base_points, new_points = compare(base, new, unchecked)
    log(f"compare: {len(new_points)} points, {len(changed)} changed")
    for key in changed:
        log(f"  changed {key}")
    with open(f"{args.out}/changed.txt", "w") as handle:
        handle.writelines(key + "\n" for key in changed)
    if not changed:
        fail("no compare point changed")

    # ------------------------------------------------------------------------
    # patch
    # ------------------------------------------------------------------------
    places, ports = read_places(args.base_def)
    spares = Spares(base, places, args.spare_prefix, spare_types)
    free = {name for names in spares.free.values() for name in names}
    if args.edits:
        edits = read_edits(args.edits)
    else:
        patch = Patch(base, new, spares, places, ports, args.far)
        patch.search(changed, base_points, new_points)
        buffers = [cell for cell in spare_types if cells[cell].kind == "logic"
                   and list(cells[cell].outputs.values())[0] == ("var", cells[cell].inputs[0])]
        inverters = [cell for cell in spare_types if cells[cell].kind == "logic"
                     and list(cells[cell].outputs.values())[0] == ("not", ("var", cells[cell].inputs[0]))]
        if not buffers or not inverters:
            fail("the spare types hold no buffer or no inverter")
        # the strongest buffer drives the long wires
        buffer = max(buffers, key=lambda cell: int(re.search(r"(\d+)$", cell).group(1)))
        patch.build(buffer, inverters[0])
        edits = patch.edits
        write_edits(f"{args.out}/edits.tsv", edits)
        with open(f"{args.out}/patch.tsv", "w") as handle:
            handle.write("spare\tcell\tx_um\ty_um\tfunction\n")
            for name, cell, (x, y), function in patch.used:
                handle.write(f"{name}\t{cell}\t{x:.2f}\t{y:.2f}\t{function}\n")
        log(f"patch: {len(patch.used)} spares, {len(patch.nets)} new nets, {len(edits)} edits")
        for name, cell, (x, y), function in patch.used:
            log(f"  {name:18s} {cell:16s} ({x:8.2f}, {y:8.2f})  {function}")

    # ------------------------------------------------------------------------
    # proof by signatures on the patched netlist
    # ------------------------------------------------------------------------
    busy = sorted({name for action, name, _, _ in edits if base.is_spare(name) and name not in free})
    if busy:
        fail(f"the edits use spares that are not free spares of the listed types: {busy}")
    for instance in base.netlist.instances.values():
        instance.edited = False
    created = apply_edits(base, edits)
    base.label = "patched"
    base.simulate()
    left, _, _ = compare(base, new, unchecked)
    base.netlist.write(f"{args.out}/patched.v", created)
    if left:
        for key in left:
            log(f"  differs {key}")
        fail(f"the patched netlist differs from the new synthesis at {len(left)} compare points")
    log(f"proof: all {len(new_points)} compare points of the patched netlist match the new synthesis "
        f"({64 * WORDS} vectors); {time.time() - started:.0f} s")


if __name__ == "__main__":
    try:
        main()
    except PatchError as error:
        sys.exit(f"eco_patch.py: {error}")
