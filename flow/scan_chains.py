#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : scan chain order by location
# ============================================================================

import json
import math
import os
import sys

BAND = 40.0


def read_registers(path):
    registers = {}
    with open(path) as handle:
        for line in handle:
            name, domain, x, y, partner = line.rstrip("\n").split("\t")
            registers[name] = {"domain": domain, "x": float(x), "y": float(y),
                               "partner": None if partner == "-" else partner}
    return registers


def units_of(registers, domains):
    """Single registers, and synchronizer pairs as one unit at the first
    stage's place."""
    second = {r["partner"] for r in registers.values() if r["partner"]}
    units = {domain: [] for domain in domains}
    for name, register in registers.items():
        if name in second:
            continue
        if register["domain"] not in units:
            sys.exit(f"scan_chains.py: {name} is a scan cell on {register['domain']}, "
                     "which is no scan domain")
        members = [name]
        if register["partner"]:
            partner = registers[register["partner"]]
            if partner["domain"] != register["domain"]:
                sys.exit(f"scan_chains.py: synchronizer {name} spans two domains")
            members.append(register["partner"])
        units[register["domain"]].append({"members": members, "x": register["x"],
                                          "y": register["y"], "sync": len(members) > 1})
    return units


def share_chains(units, total, longest):
    counts = {domain: sum(len(u["members"]) for u in found) for domain, found in units.items()}
    chains = {domain: math.ceil(count / longest) if count else 0 for domain, count in counts.items()}
    if sum(chains.values()) > total:
        sys.exit(f"scan_chains.py: {sum(counts.values())} registers need "
                 f"{sum(chains.values())} chains of at most {longest}, the design has {total}")
    for _ in range(total - sum(chains.values())):
        open_domains = [d for d in chains if counts[d] > chains[d]]
        if not open_domains:
            break
        widest = max(open_domains, key=lambda d: (counts[d] / max(chains[d], 1), d))
        chains[widest] += 1
    return counts, chains


def serpentine(units, upward):
    """Bands of BAND um, each crossed in the opposite sense of the last."""
    bands = {}
    for unit in units:
        bands.setdefault(int(unit["y"] // BAND), []).append(unit)
    order = []
    for rank, band in enumerate(sorted(bands, reverse=not upward)):
        order.extend(sorted(bands[band], key=lambda u: u["x"], reverse=rank % 2 == 1))
    return order


def stripes(units, count):
    """Cuts units sorted west to east into count pieces of equal length."""
    ordered = sorted(units, key=lambda u: (u["x"], u["y"]))
    total = sum(len(u["members"]) for u in ordered)
    pieces, piece, length = [], [], 0
    for unit in ordered:
        piece.append(unit)
        length += len(unit["members"])
        if len(pieces) < count - 1 and length >= total * (len(pieces) + 1) / count:
            pieces.append(piece)
            piece = []
    pieces.append(piece)
    return [p for p in pieces if p]


def chain_of(stripe):
    middle = sorted(u["x"] for u in stripe)[len(stripe) // 2]
    west = [u for u in stripe if u["x"] < middle]
    east = [u for u in stripe if u["x"] >= middle]
    order = serpentine(west, upward=True) + serpentine(east, upward=False)
    # A chain never ends on a synchronizer; the last single register is
    # moved to the end instead.
    if order and order[-1]["sync"]:
        for rank in range(len(order) - 1, -1, -1):
            if not order[rank]["sync"]:
                order.append(order.pop(rank))
                break
        else:
            sys.exit("scan_chains.py: a chain holds synchronizers only")
    return order


def main():
    registers_path, ports_path, out_dir = sys.argv[1:4]
    domains = os.environ["SCAN_DOMAINS"].split()
    longest = int(os.environ["SCAN_CHAIN_MAX"])
    registers = read_registers(registers_path)
    ports = []
    with open(ports_path) as handle:
        for line in handle:
            name, x = line.rstrip("\n").split("\t")
            ports.append((float(x), int(name[name.index("[") + 1:-1])))
    ports.sort()

    units = units_of(registers, domains)
    counts, shares = share_chains(units, len(ports), longest)
    chains = []
    for domain in domains:
        for stripe in stripes(units[domain], shares[domain]) if shares[domain] else []:
            order = chain_of(stripe)
            names = [name for unit in order for name in unit["members"]]
            chains.append({"domain": domain, "names": names,
                           "x": sum(u["x"] for u in stripe) / len(stripe)})
    chains.sort(key=lambda c: c["x"])
    if len(chains) > len(ports):
        sys.exit("scan_chains.py: more chains than scan ports")

    with open(os.path.join(out_dir, "chains.tsv"), "w") as handle:
        handle.write("chain\tport\tdomain\tregister\n")
        for number, chain in enumerate(chains):
            port = ports[number][1]
            chain["port"] = port
            for name in chain["names"]:
                handle.write(f"{number}\t{port}\t{chain['domain']}\t{name}\n")

    summary = {
        "registers": counts,
        "chains": {d: shares[d] for d in domains},
        "ports": len(ports),
        "lengths": [len(c["names"]) for c in chains],
        "longest_allowed": longest,
    }
    with open(os.path.join(out_dir, "chains.json"), "w") as handle:
        json.dump(summary, handle, indent=1)
    unused = len(ports) - len(chains)
    print("scan chains: %s; lengths %d to %d%s"
          % (", ".join(f"{d} {counts[d]} registers in {shares[d]} chains" for d in domains),
             min(summary["lengths"]), max(summary["lengths"]),
             f"; {unused} ports unused" if unused else ""))


if __name__ == "__main__":
    main()
