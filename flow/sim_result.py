#!/usr/bin/env python3
# ============================================================================
# sim_result.py : verdict of a self-checking simulation log
# ============================================================================

import argparse
import re
import sys

RESULT = re.compile(r"^(PASS|FAIL) (.+?): ")
CLOSING = re.compile(r"^(\d+) passed, (\d+) failed$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--name", required=True, help="check name for the printed verdict")
    parser.add_argument("--status", type=int, required=True, help="exit status of the simulator")
    parser.add_argument("--checks", type=int, required=True, help="results the log must hold")
    parser.add_argument("--seconds", default="-", help="runtime to print")
    parser.add_argument("--failing", nargs="+", default=[], metavar="CHECK",
                        help="the checks that a planted fault must fail, and no others")
    args = parser.parse_args()

    passed, failed, closing = [], [], None
    with open(args.log, errors="replace") as handle:
        for line in handle:
            line = line.rstrip("\n")
            found = RESULT.match(line)
            if found:
                (passed if found.group(1) == "PASS" else failed).append(found.group(2))
                print(f"  {line}")
                continue
            found = CLOSING.match(line)
            if found:
                closing = (int(found.group(1)), int(found.group(2)))

    misses = []
    if closing is None:
        misses.append("the log has no closing line, so the run did not end")
    elif closing != (len(passed), len(failed)):
        misses.append(f"the closing line says {closing[0]} passed, {closing[1]} failed, "
                      f"against {len(passed)} and {len(failed)} result lines")
    if len(passed) + len(failed) != args.checks:
        misses.append(f"{len(passed) + len(failed)} results, {args.checks} expected")

    if args.failing:
        if args.status == 0:
            misses.append("the simulator exited 0 on a planted fault")
        if sorted(failed) != sorted(args.failing):
            misses.append(f"failed {sorted(failed)}, planted to fail {sorted(args.failing)}")
        verdict = "the planted fault failed " + ", ".join(args.failing)
    else:
        if args.status != 0:
            misses.append(f"the simulator exited {args.status}")
        if failed:
            misses.append(f"{len(failed)} checks failed")
        verdict = f"{len(passed)} passed, {len(failed)} failed"

    if misses:
        for miss in misses:
            print(f"{args.name}: {miss}")
        print(f"{args.name}: FAIL, log {args.log}")
        sys.exit(1)
    print(f"{args.name}: PASS, {verdict}, {args.seconds} s")


if __name__ == "__main__":
    main()
