#!/usr/bin/env python3
# ============================================================================
# scan_lengths.py : chain length per scan port from the chain report
# ============================================================================

import argparse
import collections
import re
import sys


def port_count(netlist):
    """Width of scan_in as the netlist declares it."""
    pattern = re.compile(r"^\s*input\s+\[(\d+):(\d+)\]\s+scan_in\s*;")
    with open(netlist) as handle:
        for line in handle:
            found = pattern.match(line)
            if found:
                return abs(int(found.group(1)) - int(found.group(2))) + 1
    sys.exit(f"scan_lengths.py: {netlist} declares no scan_in bus")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chains", help="chains.tsv of the stitch stage")
    parser.add_argument("netlist", help="netlist whose ports are shifted")
    parser.add_argument("lengths", help="hex file of lengths by port, written")
    parser.add_argument("--add", nargs=2, type=int, action="append", default=[],
                        metavar=("PORT", "COUNT"), help="change a length on purpose")
    args = parser.parse_args()

    ports = port_count(args.netlist)
    lengths = collections.Counter()
    with open(args.chains) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:4] != ["chain", "port", "domain", "register"]:
            sys.exit(f"scan_lengths.py: {args.chains} has the header {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or not fields[1].isdigit():
                sys.exit(f"scan_lengths.py: {args.chains}:{number} cannot be read: {line!r}")
            lengths[int(fields[1])] += 1

    if not lengths:
        sys.exit(f"scan_lengths.py: {args.chains} lists no register")
    outside = [port for port in lengths if port >= ports]
    if outside:
        sys.exit(f"scan_lengths.py: ports {outside} are beyond the {ports} of the netlist")
    for port, count in args.add:
        lengths[port] += count

    with open(args.lengths, "w") as handle:
        for port in range(ports):
            handle.write(f"{lengths[port]:08x}\n")
    used = sorted(lengths.values())
    print(f"scan lengths: {len([p for p in range(ports) if lengths[p]])} of {ports} ports "
          f"carry a chain, {used[0]} to {used[-1]} registers, {sum(used)} in all")


if __name__ == "__main__":
    main()
