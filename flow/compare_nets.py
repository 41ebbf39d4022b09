# ============================================================================
# compare_nets.py : DEF nets and placement of an ECO against its base
# ============================================================================

"""Compares two DEFs net by net. Every net whose entry differs is listed;
the check fails if one is outside the allowed list (the first column of
the edit step's changes.tsv) or if anything outside the NETS section
differs but for the net count.
"""

import argparse
import re
import sys


def sections(path):
    """NETS entries by name, and every other line in order."""
    nets, other = {}, []
    name = None
    inside = False
    with open(path) as file:
        for line in file:
            if re.match(r"^NETS \d+ ;", line):
                inside = True
                other.append("NETS ;\n")
                continue
            if line.startswith("END NETS"):
                inside = False
            if not inside:
                other.append(line)
                continue
            match = re.match(r"^\s+- (\S+)", line)
            if match:
                name = match.group(1)
                if name in nets:
                    raise SystemExit(f"compare_nets.py: net {name} twice in {path}")
                nets[name] = []
            if name is None:
                raise SystemExit(f"compare_nets.py: unparsed line in the NETS of {path}: {line.strip()}")
            nets[name].append(line)
    if not nets:
        raise SystemExit(f"compare_nets.py: no NETS section in {path}")
    return nets, other


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--allow", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    with open(args.allow) as file:
        allowed = {line.split("\t")[0] for line in file.read().splitlines()[1:] if line}
    base_nets, base_other = sections(args.base)
    new_nets, new_other = sections(args.new)

    rows = []
    for name in sorted(set(base_nets) | set(new_nets)):
        before, after = base_nets.get(name), new_nets.get(name)
        if before == after:
            continue
        kind = "added" if before is None else "removed" if after is None else "changed"
        verdict = "allowed" if name in allowed else "FAIL"
        rows.append((name, kind, verdict))

    failures = [row for row in rows if row[2] == "FAIL"]
    other_diff = sum(1 for a, b in zip(base_other, new_other) if a != b) + abs(len(base_other) - len(new_other))
    with open(args.report, "w") as file:
        file.write("net\tkind\tverdict\n")
        file.writelines(f"{name}\t{kind}\t{verdict}\n" for name, kind, verdict in rows)
    same = len(set(base_nets) & set(new_nets)) - sum(1 for row in rows if row[1] == "changed")
    print(f"compare_nets.py: {len(base_nets)} nets in the base, {len(new_nets)} in the ECO, "
          f"{same} identical, {len(rows)} differ ({len(rows) - len(failures)} in the edit list)")
    for name, kind, verdict in rows:
        print(f"{'FAIL' if verdict == 'FAIL' else 'ok  '} {kind:8s} {name}")
    print(f"compare_nets.py: {other_diff} lines differ outside the NETS section")
    if failures or other_diff:
        sys.exit(1)


if __name__ == "__main__":
    main()
