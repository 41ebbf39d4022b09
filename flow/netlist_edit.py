#!/usr/bin/env python3
# ============================================================================
# netlist_edit.py : port removal and planted faults in netlist copies
# ============================================================================

import argparse
import re
import sys

INSTANCE = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+|\w+)[ \t]*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", re.M)
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}


def fail(text):
    sys.exit(f"netlist_edit.py: {text}")


def net_name(text):
    """A net as written in a connection, without the blank that ends an
    escaped name."""
    return text.strip()


def instances(netlist):
    for found in INSTANCE.finditer(netlist):
        cell, name, body = found.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net_name(net) for pin, net in PIN.findall(body)}
        yield cell, name, pins, found


def replace_pin(statement, pin, net):
    # an escaped name ends at a blank
    if net.startswith("\\"):
        net += " "
    edited, count = re.subn(r"(\.%s\s*\()\s*[^()]*?\s*(\))" % pin, r"\g<1>%s\g<2>" % net.replace("\\", r"\\"),
                            statement, count=1)
    if count != 1:
        fail(f"no pin {pin} in {statement[:80]!r}")
    return edited


# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
def remove_ports(netlist, ports):
    """Output ports become wires of the same width, so that their drivers stay."""
    header_end = netlist.index(");")
    header = netlist[:header_end]
    for port in ports:
        header, count = re.subn(r"(\(|,)\s*%s\s*(?=,|$)" % re.escape(port),
                                lambda found: found.group(1) if found.group(1) == "(" else "",
                                header, count=1)
        if count != 1:
            fail(f"the module header has no port {port}")
        header = re.sub(r"\(\s*,", "(", header)
    body = netlist[header_end:]
    for port in ports:
        body, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s+)?%s\s*;)" % re.escape(port),
                              r"\1wire\2", body, count=1, flags=re.M)
        if count != 1:
            fail(f"no output declaration of {port}")
    return header + body


# ----------------------------------------------------------------------------
# Register without reset
# ----------------------------------------------------------------------------
def driving_register(netlist, port):
    """The flip-flop whose Q reaches the port through buffers and assigns."""
    drivers = {}
    for cell, name, pins, found in instances(netlist):
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (cell, name, pins, found)
    assigns = {net_name(left): net_name(right) for left, right in ASSIGN.findall(netlist)}
    net = port
    for _ in range(64):
        if net in assigns:
            net = assigns[net]
            continue
        if net not in drivers:
            fail(f"nothing drives {net} on the way back from {port}")
        cell, name, pins, found = drivers[net]
        if "RESET_B" in pins:
            return cell, name, found
        if cell.startswith("sg13g2_buf_") and "A" in pins:
            net = pins["A"]
            continue
        fail(f"{port} comes from {cell} {name}, which is neither a buffer nor a register")
    fail(f"no register found within 64 steps back from {port}")


def unreset(netlist, port):
    cell, name, found = driving_register(netlist, port)
    statement = replace_pin(found.group(0), "RESET_B", "1'b1")
    print(f"netlist_edit.py: {cell} {name.strip()} drives {port}; its RESET_B is tied to 1")
    return netlist[:found.start()] + statement + netlist[found.end():]


# ----------------------------------------------------------------------------
# Swapped scan connections
# ----------------------------------------------------------------------------
def chain_registers(path):
    chains = {}
    with open(path) as handle:
        handle.readline()
        for line in handle:
            chain, port, domain, register = line.rstrip("\n").split("\t")
            chains.setdefault(int(port), []).append(register.replace("\\", ""))
    return chains


def swap_scan(netlist, chains_path, first, second, position):
    """Swaps the scan inputs of the registers at one position of two chains."""
    chains = chain_registers(chains_path)
    for port in (first, second):
        if port not in chains or len(chains[port]) <= position:
            fail(f"scan port {port} has no register at position {position}")
    wanted = {chains[first][position]: None, chains[second][position]: None}
    for cell, name, pins, found in instances(netlist):
        plain = name.lstrip("\\").strip()
        if plain in wanted:
            if "SCD" not in pins:
                fail(f"{plain} has no SCD pin")
            wanted[plain] = (pins["SCD"], found)
    missing = [name for name, value in wanted.items() if value is None]
    if missing:
        fail(f"the netlist lacks the registers {missing}")
    (name_a, (net_a, found_a)), (name_b, (net_b, found_b)) = wanted.items()
    edits = sorted([(found_a, net_b), (found_b, net_a)], key=lambda edit: edit[0].start())
    for found, net in reversed(edits):
        netlist = netlist[:found.start()] + replace_pin(found.group(0), "SCD", net) + netlist[found.end():]
    print(f"netlist_edit.py: SCD of {name_a} (port {first}) and {name_b} (port {second}) "
          f"swapped at position {position}")
    return netlist


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--remove-output", action="append", default=[], metavar="PORT")
    parser.add_argument("--unreset", metavar="PORT", help="register behind PORT loses its reset")
    parser.add_argument("--swap-scan", nargs=4, metavar=("CHAINS", "PORT", "PORT", "POSITION"))
    args = parser.parse_args()

    with open(args.netlist) as handle:
        netlist = handle.read()
    if netlist.count("\nmodule ") + netlist.startswith("module ") != 1:
        fail(f"{args.netlist} is not one flat module")
    if args.remove_output:
        netlist = remove_ports(netlist, args.remove_output)
    if args.unreset:
        netlist = unreset(netlist, args.unreset)
    if args.swap_scan:
        chains, first, second, position = args.swap_scan
        netlist = swap_scan(netlist, chains, int(first), int(second), int(position))
    with open(args.output, "w") as handle:
        handle.write(netlist)


if __name__ == "__main__":
    main()
