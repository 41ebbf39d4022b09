#!/usr/bin/env python3
# ============================================================================
# correlate_timing.py : flow setup slack against sign-off's, by endpoint
# ============================================================================
import argparse
import json
import math
import sys
from pathlib import Path

FLOW_HEADER = ["endpoint", "slack_ns", "arrival_ns", "required_ns", "startpoint"]
# sign-off's record: slack SIDE ROLE AT_PORT SLACK_NS PIN STARTPOINT
SLACK_FIELDS = 7
# sign-off writes slack to 1e-6 ns
ROUNDING = 1e-6


def fail(message):
    print(f"ERROR {message}")
    sys.exit(2)


def pin_name(text):
    return text.replace("\\", "")


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        fail(f"{where}: {text!r} is no number")
    if not math.isfinite(value):
        fail(f"{where}: {text!r} is no finite slack")
    return value


# ----------------------------------------------------------------------------
# Flow side
# ----------------------------------------------------------------------------
def read_flow(path):
    if not path.is_file():
        fail(f"{path}: missing")
    rows = []
    with open(path) as source:
        header = source.readline().rstrip("\n").split("\t")
        if header != FLOW_HEADER:
            fail(f"{path}: unexpected header {header!r}")
        for index, line in enumerate(source, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(FLOW_HEADER) or not fields[0]:
                fail(f"{path}:{index}: unparsed line {line.strip()!r}")
            rows.append((pin_name(fields[0]), number(fields[1], f"{path}:{index}")))
    names = [name for name, _ in rows]
    if len(set(names)) != len(names):
        fail(f"{path}: an endpoint is listed twice")
    return rows


# ----------------------------------------------------------------------------
# Sign-off side
# ----------------------------------------------------------------------------
def read_signoff(folder, mode, corner):
    """Worst late slack of each endpoint, over all of its checks."""
    path = folder / "timing" / mode / corner / "sta.tsv"
    if not path.is_file():
        fail(f"{path}: missing")
    slacks, worst, ended = {}, None, False
    with open(path) as source:
        for index, line in enumerate(source, start=1):
            where = f"{path}:{index}"
            if ended:
                fail(f"{where}: a line after the end record")
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "end":
                if len(fields) != 1:
                    fail(f"{where}: unparsed line {line.strip()!r}")
                ended = True
            elif kind == "worst" and len(fields) > 1 and fields[1] == "max":
                if len(fields) != 3:
                    fail(f"{where}: unparsed line {line.strip()!r}")
                worst = number(fields[2], where)
            elif kind == "slack":
                if len(fields) != SLACK_FIELDS or fields[1] not in ("max", "min") or fields[3] not in ("0", "1"):
                    fail(f"{where}: unparsed line {line.strip()!r}")
                if fields[1] == "max":
                    pin, slack = pin_name(fields[5]), number(fields[4], where)
                    slacks[pin] = min(slack, slacks.get(pin, slack))
    if not ended:
        fail(f"{path}: no end record; the report is cut short")
    if worst is None or not slacks:
        fail(f"{path}: no late slack")
    if abs(min(slacks.values()) - worst) > ROUNDING:
        fail(f"{path}: worst endpoint slack {min(slacks.values()):.6f} ns, but the worst record says {worst:.6f} ns")

    # the run's own figure of the same mode and corner
    report = folder / "report.json"
    if not report.is_file():
        fail(f"{report}: missing")
    try:
        figures = json.loads(report.read_text())["figures"]
    except (ValueError, KeyError) as error:
        fail(f"{report}: unreadable ({error})")
    key = f"setup_slack_{mode}_{corner}_ns"
    if key not in figures:
        fail(f"{report}: no figure {key}")
    if abs(figures[key] - worst) > ROUNDING:
        fail(f"{report}: {key} is {figures[key]}, the endpoint report says {worst:.6f} ns")
    return slacks, worst


# ----------------------------------------------------------------------------
# Table and summary
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="flow setup slack against sign-off's, by endpoint")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--flow", type=Path, required=True)
    parser.add_argument("--signoff", type=Path, required=True)
    parser.add_argument("--table", type=Path, required=True)
    parser.add_argument("--endpoints", type=int, default=100)
    parser.add_argument("--over", type=float, default=0.02, help="gap counted as a miss, ns")
    options = parser.parse_args()

    flow = read_flow(options.flow)
    signoff, worst = read_signoff(options.signoff, options.mode, options.corner)

    matched, unmatched = [], []
    for name, slack in flow:
        if name in signoff:
            matched.append((name, slack, signoff[name], slack - signoff[name]))
        else:
            unmatched.append(name)

    with open(options.table, "w") as table:
        table.write("endpoint\tflow_slack_ns\tsignoff_slack_ns\tgap_ns\n")
        for name, ours, theirs, gap in matched:
            table.write(f"{name}\t{ours:.4f}\t{theirs:.4f}\t{gap:+.4f}\n")

    for name in unmatched:
        print(f"ERROR no sign-off slack for {name}")
    label = f"correlation {options.mode} {options.corner}"
    if not matched:
        print(f"{label}: no endpoint matched of {len(flow)}")
        sys.exit(1)

    gaps = [gap for *_, gap in matched]
    widest = max(matched, key=lambda row: row[3])
    over = sum(gap > options.over for gap in gaps)
    summary = (f"{label}: {len(matched)} of {len(flow)} endpoints matched, mean gap {sum(gaps) / len(gaps):+.4f} ns, "
               f"max optimistic gap {widest[3]:+.4f} ns at {widest[0]}, min gap {min(gaps):+.4f} ns, "
               f"{over} with gap over {options.over:.2f} ns; flow worst {min(row[1] for row in matched):+.4f} ns, "
               f"sign-off worst {worst:+.4f} ns")
    with open(options.table, "a") as table:
        table.write(f"# {summary}\n")
    print(summary)

    if unmatched or len(matched) < options.endpoints:
        print(f"{label}: {len(matched)} matched, {options.endpoints} needed")
        sys.exit(1)


if __name__ == "__main__":
    main()
