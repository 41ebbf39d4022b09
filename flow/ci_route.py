#!/usr/bin/env python3
# ============================================================================
# ci_route.py : routed design against the CI bars, with pending rows
# ============================================================================

import argparse
import fnmatch
import os
import re
import sys

# Each miss has a key route:ITEM; a row of signoff/pending whose key
# matches it (with * as wildcard) lets it pass, and is printed.


def read_table(path):
    if not os.path.isfile(path):
        print(f"ERROR no report {path}")
        sys.exit(2)
    with open(path) as handle:
        lines = [line.rstrip("\n").split("\t") for line in handle if line.strip()]
    return [dict(zip(lines[0], line)) for line in lines[1:]]


def read_pending(path):
    rows = []
    if os.path.isfile(path):
        with open(path) as handle:
            for line in handle:
                words = line.split(None, 1)
                if words and not words[0].startswith("#"):
                    rows.append((words[0], words[1].strip() if len(words) > 1 else ""))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", required=True, help="folder of the detailed-route stage")
    parser.add_argument("--pending", required=True)
    arguments = parser.parse_args()
    stage = arguments.stage

    misses = []
    passes = []

    def judge(key, bad, detail):
        (misses if bad else passes).append((key, detail))

    # constraints, supplies, macros and wires
    for row in read_table(f"{stage}/route_checks.tsv"):
        item, count, first = row["item"], int(row["count"]), row["first"]
        if item.startswith("unread_inputs"):
            # input ports that the RTL leaves unread, for information
            passes.append((f"route:{item}", f"{count} (information)" + (f", such as {first}" if count else "")))
            continue
        names = {"check_setup": "unconstrained", "open_supply_pins": "supply", "grid": "supply",
                 "placement": "macros", "macros_not_fixed": "macros", "unrouted_nets": "unrouted"}
        kind = names[item.split("/")[0]]
        judge(f"route:{kind}/{item}", count > 0, f"{count}" + (f", such as {first}" if count and first != "-" else ""))

    # constraints that match nothing, as the timer reported them on reading
    with open(f"{stage}/log.txt") as handle:
        log = handle.read()
    unmatched = re.findall(r"^\[WARNING STA-\d+\].*(?:not found|matches nothing|keeps nothing|no \w+ match).*$",
                           log, re.M)
    judge("route:unmatched", bool(unmatched), f"{len(unmatched)}" + (f", such as: {unmatched[0]}" if unmatched else ""))

    # router violations
    summary = read_table(f"{stage}/summary.tsv")[0]
    judge("route:drc", int(summary["router_violations"]) > 0,
          f"{summary['router_violations']} router violations {summary['kinds']}".strip())

    # slack of every mode and corner
    for row in read_table(f"{stage}/timing.tsv"):
        mode, corner = row["scene"].rsplit("_", 1)
        for kind, column in (("setup", "setup_wns_ns"), ("hold", "hold_wns_ns")):
            slack = float(row[column])
            judge(f"route:{kind}/{mode}/{corner}", slack < 0, f"WNS {slack:+.3f} ns")

    pending = read_pending(arguments.pending)
    failed = 0
    for key, detail in passes:
        print(f"PASS {key}: {detail}")
    for key, detail in misses:
        rows = [(k, reason) for k, reason in pending if fnmatch.fnmatchcase(key, k)]
        if rows:
            print(f"PENDING {key}: {detail} ({rows[0][0]}: {rows[0][1]})")
        else:
            print(f"FAIL {key}: {detail}")
            failed += 1
    print(f"{len(passes)} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
