#!/usr/bin/env python3
# ============================================================================
# check_models.py : timing models against flat timing, port by port
# ============================================================================

import argparse
import csv
import math
import os
import re

from check_results import finish

# slack at least this large counts as no check at all
UNCONSTRAINED = 1e20

results = []


class Unreadable(Exception):
    pass


def read_table(path, header):
    """Rows of a tab-separated table that ends with an end record."""
    if not os.path.isfile(path):
        raise Unreadable(f"no file {path}")
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != header:
        raise Unreadable(f"{path}: no header {' '.join(header)}")
    if lines[-1] != "end":
        raise Unreadable(f"{path}: no end record; the table is cut short")
    rows = []
    for number, line in enumerate(lines[1:-1], 2):
        row = line.split("\t")
        if len(row) != len(header):
            raise Unreadable(f"{path}:{number}: unparsed line {line!r}")
        rows.append(row)
    return rows


def slack(text, where):
    """Slack in ns, or None where no check constrains the port."""
    if text.upper() in ("INF", "+INF"):
        return None
    try:
        value = float(text)
    except ValueError:
        raise Unreadable(f"{where}: '{text}' is no slack")
    if math.isnan(value):
        raise Unreadable(f"{where}: '{text}' is no slack")
    return None if abs(value) >= UNCONSTRAINED else value


def read_ports(path):
    ports = {}
    for port, direction, setup, hold in read_table(path, ["port", "direction", "setup_ns", "hold_ns"]):
        ports[port] = (direction, slack(setup, f"{path} {port}"), slack(hold, f"{path} {port}"))
    if not ports:
        raise Unreadable(f"{path}: no ports")
    return ports


def minimum_period(path, clock):
    """The minimum_period of a clock pin in a Liberty model."""
    if not os.path.isfile(path):
        raise Unreadable(f"no file {path}")
    with open(path) as handle:
        text = handle.read()
    pin = re.search(r'pin\s*\(\s*"?' + re.escape(clock) + r'"?\s*\)\s*\{', text)
    if not pin:
        raise Unreadable(f"{path}: no pin {clock}")
    end = re.compile(r'^\s*pin\s*\(', re.M).search(text, pin.end())
    body = text[pin.end():end.start() if end else len(text)]
    found = re.search(r"timing_type\s*:\s*minimum_period\s*;.*?values\s*\(\s*\"([-+0-9.eE]+)\"", body, re.S)
    if not found:
        raise Unreadable(f"{path}: pin {clock} has no minimum_period")
    return float(found.group(1))


def signoff_slack(path, name):
    """Sign-off's worst setup slack from its figures for the run `name`."""
    if not os.path.isfile(path):
        raise Unreadable(f"no file {path}")
    with open(path) as handle:
        for row in csv.DictReader(handle):
            if row.get("name") == name and row.get("figure") == "setup_slack_ns":
                try:
                    return float(row["value"])
                except (TypeError, ValueError):
                    raise Unreadable(f"{path}: setup_slack_ns '{row.get('value')}' is no number")
    raise Unreadable(f"{path}: no setup_slack_ns of {name}")


def gap_text(value):
    return "none" if value is None else f"{value:+.4f}"


def gap(ours, theirs):
    """Model less flat; infinite where only one side is constrained."""
    if (ours is None) != (theirs is None):
        return math.inf
    return 0.0 if ours is None else ours - theirs


def credit(credited, uncredited):
    return None if credited is None or uncredited is None else credited - uncredited


def compare(mode, corner, flat_dir, model_dir, library, tolerance, signoff, signoff_scene):
    flat = read_ports(os.path.join(flat_dir, f"flat.{mode}.{corner}.ports.tsv"))
    uncredited = read_ports(os.path.join(flat_dir, f"flat.{mode}.{corner}.ports_uncredited.tsv"))
    model = read_ports(os.path.join(model_dir, f"model.{mode}.{corner}.ports.tsv"))
    rows = []
    over = {"setup": 0, "hold": 0}
    worst = (0.0, "", "")
    most_credit = (0.0, "", "")
    for port in sorted(set(flat) | set(model) | set(uncredited)):
        if port not in flat or port not in model or port not in uncredited:
            rows.append((port, "missing", "", "", "", "", "", "", "", "", "setup hold"))
            over["setup"] += 1
            continue
        direction, flat_setup, flat_hold = flat[port]
        _, model_setup, model_hold = model[port]
        _, bare_setup, bare_hold = uncredited[port]

        # judged against the flat slack without the common-path credit
        marks = []
        for side, ours, theirs in (("setup", model_setup, bare_setup), ("hold", model_hold, bare_hold)):
            difference = gap(ours, theirs)
            if abs(difference) > tolerance:
                over[side] += 1
                marks.append(side)
            if abs(difference) > abs(worst[0]):
                worst = (difference, port, side)

        # credit, for the record
        credits = (credit(flat_setup, bare_setup), credit(flat_hold, bare_hold))
        for side, value in zip(("setup", "hold"), credits):
            if value is not None and value > most_credit[0]:
                most_credit = (value, port, side)
        rows.append((port, direction, gap_text(model_setup), gap_text(bare_setup), gap_text(flat_setup),
                     gap_text(model_hold), gap_text(bare_hold), gap_text(flat_hold),
                     gap_text(credits[0]), gap_text(credits[1]), " ".join(marks)))

    table = os.path.join(model_dir, f"compare.{mode}.{corner}.tsv")
    with open(table, "w") as out:
        out.write("port\tdirection\tmodel_setup_ns\tuncredited_setup_ns\tflat_setup_ns"
                  "\tmodel_hold_ns\tuncredited_hold_ns\tflat_hold_ns\tcredit_setup_ns\tcredit_hold_ns\tover\n")
        for row in rows:
            out.write("\t".join(row) + "\n")

    print(f"== {mode} {corner}: ports over {tolerance * 1000:g} ps against the flat slack without common-path "
          f"credit, slack in ns; credit is the flat slack with it less without it")
    print(f"   {'port':<16} {'dir':<6} {'model':>9} {'flat':>9} {'credit':>9}   {'model':>9} {'flat':>9} "
          f"{'credit':>9}")
    print(f"   {'':<16} {'':<6} {'setup':>9} {'setup':>9} {'setup':>9}   {'hold':>9} {'hold':>9} {'hold':>9}")
    for row in rows:
        if row[-1]:
            print(f"   {row[0]:<16} {row[1]:<6} {row[2]:>9} {row[3]:>9} {row[8]:>9}   {row[5]:>9} {row[6]:>9} "
                  f"{row[9]:>9}  {row[10]}")
    ports = len(rows)
    failed = sum(1 for row in rows if row[-1])
    largest = f"{worst[0]:+.4f} ns" if math.isfinite(worst[0]) else "one side unconstrained"
    credit_text = (f"{most_credit[0]:.4f} ns at {most_credit[1]} {most_credit[2]}" if most_credit[1]
                   else "none")
    results.append((failed == 0, f"ports {mode} {corner}",
                    f"{ports} ports, {failed} over {tolerance * 1000:g} ps ({over['setup']} setup, {over['hold']} hold), "
                    f"largest gap {largest}" + (f" at {worst[1]} {worst[2]}" if worst[1] else "")
                    + f"; largest credit {credit_text}; table {table}"))

    # least period of clk_core
    period_rows = read_table(os.path.join(flat_dir, f"flat.{mode}.{corner}.period.tsv"),
                             ["clock", "period_ns", "slack_ns", "startpoint", "endpoint"])
    if len(period_rows) != 1:
        raise Unreadable(f"flat.{mode}.{corner}.period.tsv: {len(period_rows)} rows, one expected")
    _, period, worst_slack, start, end = period_rows[0]
    period, worst_slack = float(period), float(worst_slack)
    flat_period = period - worst_slack
    model_period = minimum_period(library, "clk_core")
    problems = []
    if abs(model_period - flat_period) > tolerance:
        problems.append(f"{model_period - flat_period:+.4f} ns from flat")
    detail = (f"model {model_period:.4f} ns, flat {flat_period:.4f} ns ({period:g} less {worst_slack:+.4f}, "
              f"{start} to {end})")
    if (mode, corner) == signoff_scene:
        reference = period - signoff
        detail += f", sign-off {reference:.4f} ns ({period:g} less {signoff:+.6f})"
        if abs(model_period - reference) > tolerance:
            problems.append(f"{model_period - reference:+.4f} ns from sign-off")
    print(f"   clk_core minimum period: {detail}")
    results.append((not problems, f"period {mode} {corner}", detail + ("; " + ", ".join(problems) if problems else "")))
    return ports, failed, most_credit


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", required=True, help="folder of the flat runs")
    parser.add_argument("--model", required=True, help="folder of the model runs")
    parser.add_argument("--library", required=True, help="model path with MODE and CORNER in it")
    parser.add_argument("--modes", required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--signoff", required=True, help="sign-off's figures")
    parser.add_argument("--name", required=True, help="the sign-off run's name in those figures")
    parser.add_argument("--tolerance", type=float, default=0.010)
    arguments = parser.parse_args()

    # Sign-off's worst setup lies inside the ACS array, a clk_core register
    # path in func at the slow corner; its figures give no other scene's.
    try:
        signoff = signoff_slack(arguments.signoff, arguments.name)
    except Unreadable as error:
        signoff = math.nan
        results.append((False, "sign-off figure", str(error)))

    summary = []
    for mode in arguments.modes.split():
        for corner in arguments.corners.split():
            library = arguments.library.replace("MODE", mode).replace("CORNER", corner)
            try:
                summary.append((mode, corner) + compare(mode, corner, arguments.flat, arguments.model, library,
                                                        arguments.tolerance, signoff, ("func", "slow")))
            except Unreadable as error:
                named = {item for _, item, _ in results}
                for item in (f"ports {mode} {corner}", f"period {mode} {corner}"):
                    if item not in named:
                        results.append((False, item, str(error)))

    print(f"== ports over {arguments.tolerance * 1000:g} ps by mode and corner, and the largest common-path credit")
    for mode, corner, ports, failed, most_credit in summary:
        print(f"   {mode:<6} {corner:<5} {failed:>4} of {ports}   {most_credit[0]:.4f} ns {most_credit[1]} {most_credit[2]}")
    finish(results)


if __name__ == "__main__":
    main()
