#!/usr/bin/env python3
# ============================================================================
# mutant_check.py : eqcheck job of a mutated unit against the original
# ============================================================================

import argparse
import os
import subprocess
import sys
import time

from eqcheck_job import EXITS, listed, quoted, read_report


def fail(text):
    sys.exit(f"mutant_check.py: {text}")


def run(command, log, cwd):
    with open(log, "w") as handle:
        status = subprocess.call(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT)
    if status != 0:
        fail(f"{' '.join(command[:2])} exited {status}, see {log}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, help="real working folder, sources in in/")
    parser.add_argument("--top", required=True)
    parser.add_argument("--original", required=True, help="file list of the original, below --work")
    parser.add_argument("--mutant", required=True, help="file list of the mutant, below --work")
    parser.add_argument("--box", action="append", default=[], help="unit compared at its pins")
    parser.add_argument("--lib", action="append", default=[], help="macro Liberty")
    parser.add_argument("--clock", required=True)
    parser.add_argument("--reset", required=True, help="active-low reset input")
    parser.add_argument("--budget", type=int, required=True, help="wall-clock budget, s")
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--expect", choices=["equivalent", "not-equivalent"], required=True)
    args = parser.parse_args()

    work = args.work
    if not os.path.isabs(work) or os.path.realpath(work) != os.path.normpath(work):
        fail(f"the working folder {work} is not a real absolute path")
    for lib in args.lib:
        if os.path.realpath(lib) != os.path.normpath(lib):
            fail(f"the library {lib} runs through a symbolic link")
    os.makedirs(os.path.join(work, "in"), exist_ok=True)

    # ------------------------------------------------------------------------
    # Word-level references of both designs
    # ------------------------------------------------------------------------
    common = ["gatesyn", "ref", "--top", args.top]
    common += [item for lib in args.lib for item in ("--lib", lib)]
    common += [item for box in args.box for item in ("--blackbox", box)]
    for name, listing in (("original", args.original), ("mutant", args.mutant)):
        with open(os.path.join(work, listing)) as handle:
            files = handle.read().split()
        run(common + ["--findings", f"in/{name}.v.findings", "-o", f"in/{name}.v"] + files,
            os.path.join(work, "in", f"{name}.log"), work)
        with open(os.path.join(work, "in", f"{name}.v.findings")) as handle:
            kinds = {line.split()[0] for line in handle if line.strip()}
        if "stop" in kinds or "z" in kinds:
            fail(f"in/{name}.v.findings names stop or z")

    # ------------------------------------------------------------------------
    # Mutant as generic gates
    # ------------------------------------------------------------------------
    # The checker takes word cells in the golden only, so the mutant is
    # lowered to Yosys's gate cells. Its x constants become 0, as synthesis
    # may choose, while every x of the original stays free.
    script = "; ".join(
        ["read_verilog -icells in/mutant.v", "read_verilog -lib in/mutant.v.boxes"]
        + [f"read_liberty -lib {lib}" for lib in args.lib]
        + [f"hierarchy -top {args.top}", "proc", "techmap", "setundef -zero", "opt_clean",
           "write_verilog -noattr -noexpr in/mutant_gates.v"])
    run(["yosys", "-q", "-p", script], os.path.join(work, "in", "gates.log"), work)

    # ------------------------------------------------------------------------
    # Job
    # ------------------------------------------------------------------------
    lines = [
        "input_paths:",
        f"  - {listed(['in/original.v', 'in/original.v.boxes'])}",
        f"  - {listed(['in/mutant_gates.v', 'in/original.v.boxes'])}",
        f"verilog_design1_top: {quoted(args.top)}",
        f"verilog_design2_top: {quoted(args.top)}",
        "mode: reset",
        f"reset: {{{args.reset}: 0}}",
        "reset_cycles: 1",
        "coarse_cells: true",
        "fine_cells: both",
        "golden_x: free",
        f"clock: {listed([args.clock])}",
    ]
    if args.lib:
        lines.append(f"liberty_files: {listed(args.lib)}")
    lines += [
        f"budget_wall_s: {args.budget}",
        f"threads: {args.threads}",
        "report_json: 'check.json'",
        "log_file: 'check.log'",
    ]
    with open(os.path.join(work, "check.yaml"), "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # ------------------------------------------------------------------------
    # Run
    # ------------------------------------------------------------------------
    report = os.path.join(work, "check.json")
    if os.path.exists(report):
        os.remove(report)
    start = time.monotonic()
    try:
        with open(os.path.join(work, "check.txt"), "w") as output:
            status = subprocess.call(["eqcheck", "--config", "check.yaml"], cwd=work,
                                     stdout=output, stderr=subprocess.STDOUT,
                                     timeout=args.budget + 300)
    except subprocess.TimeoutExpired:
        status = "timeout"
    seconds = time.monotonic() - start

    verdict, claim, why = read_report(report)
    meaning = EXITS.get(status, "no exit")
    with open(os.path.join(work, "check.result"), "w") as handle:
        handle.write(f"top\t{args.top}\nexit\t{status}\nverdict\t{verdict}\n"
                     f"seconds\t{seconds:.0f}\nclaim\t{claim}\nwhy\t{why}\n")

    print(f"eqcheck exit {status} ({meaning}), verdict {verdict}, {seconds:.0f} s")
    for text in (claim, why):
        if text:
            print(text)

    if args.expect == "equivalent":
        if status != 0 or verdict != "EQUIVALENT":
            fail(f"the mutant of {args.top} is not proved equal to the original")
    elif status != 1 or verdict != "NOT-EQUIVALENT":
        fail(f"the mutant of {args.top} was expected to be found different, and was not")


if __name__ == "__main__":
    main()
