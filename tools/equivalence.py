#!/usr/bin/env python3
# ============================================================================
# equivalence.py : eqcheck job of a netlist against the RTL reference
# ============================================================================

import argparse
import os
import subprocess
import sys
import time

from eqcheck_job import EXITS, listed, quoted, read_report

# gatesyn ref findings after which an x of the reference may take any value
DONT_CARE_KINDS = {"x", "undriven", "full_case", "parallel_case"}


def fail(text):
    sys.exit(f"equivalence.py: {text}")


def finding_kinds(path):
    kinds = {}
    with open(path) as handle:
        for line in handle:
            if line.strip():
                kind = line.split()[0]
                kinds[kind] = kinds.get(kind, 0) + 1
    return kinds


def inside(work, path):
    """A path of the job, relative to the working folder, one folder down or more."""
    full = os.path.join(work, path)
    if os.path.realpath(full) != os.path.normpath(full):
        fail(f"{full} runs through a symbolic link")
    if not os.path.exists(full):
        fail(f"{full} is missing")
    if os.path.dirname(os.path.normpath(path)) in ("", "."):
        fail(f"{path} lies in the working folder itself")
    return path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, help="real working folder")
    parser.add_argument("--job", required=True, help="name of the job and of its files")
    parser.add_argument("--top", required=True)
    parser.add_argument("--reference", required=True, help="reference, below the working folder")
    parser.add_argument("--netlist", required=True, help="netlist, below the working folder")
    parser.add_argument("--source", required=True, help="netlist of the flow that NETLIST copies")
    parser.add_argument("--hints", required=True, help="stages folder, below the working folder")
    parser.add_argument("--findings", required=True, help="findings of the reference")
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[], metavar="PORT=VALUE")
    parser.add_argument("--budget", type=int, required=True, help="wall-clock budget, s")
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--expect", choices=["equivalent", "not-equivalent"], default="equivalent")
    args = parser.parse_args()

    work = args.work
    if not os.path.isabs(work) or os.path.realpath(work) != os.path.normpath(work):
        fail(f"the working folder {work} is not a real absolute path")
    for lib in args.lib:
        if os.path.realpath(lib) != os.path.normpath(os.path.abspath(lib)):
            fail(f"the library {lib} runs through a symbolic link")
    if not args.clock:
        fail("no clock given")

    # ------------------------------------------------------------------------
    # Reference findings
    # ------------------------------------------------------------------------
    kinds = finding_kinds(args.findings)
    if "stop" in kinds:
        fail(f"{args.findings} reports a stop, so no reference was written")
    if "z" in kinds:
        fail(f"{args.findings} names z, which this job does not compare")
    open_kinds = sorted(set(kinds) & DONT_CARE_KINDS)
    golden_x = "dont_care" if open_kinds else "free"

    # ------------------------------------------------------------------------
    # Job
    # ------------------------------------------------------------------------
    reference = inside(work, args.reference)
    netlist = inside(work, args.netlist)
    hints = inside(work, args.hints)
    boxes = inside(work, args.reference + ".boxes")
    constants = {}
    for item in args.constant:
        port, _, value = item.partition("=")
        if value not in ("0", "1"):
            fail(f"constant {item} is not PORT=0 or PORT=1")
        constants[port] = value

    job = os.path.join(work, f"{args.job}.yaml")
    lines = [
        "input_paths:",
        f"  - {listed([reference, boxes])}",
        f"  - {listed([netlist, boxes])}",
        f"verilog_design1_top: {quoted(args.top)}",
        f"verilog_design2_top: {quoted(args.top)}",
        f"liberty_files: {listed(args.lib)}",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        f"clock: {listed(args.clock)}",
    ]
    # Several clocks need the control rule off, so glitches on clocks and
    # resets and the crossings go unchecked here.
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    if constants:
        lines.append("constants: {" + ", ".join(f"{p}: {v}" for p, v in constants.items()) + "}")
    lines += [
        f"hints: {listed([hints])}",
        f"budget_wall_s: {args.budget}",
        f"threads: {args.threads}",
        f"report_json: {quoted(args.job + '.json')}",
        f"log_file: {quoted(args.job + '.log')}",
    ]
    with open(job, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    # ------------------------------------------------------------------------
    # Run
    # ------------------------------------------------------------------------
    report = os.path.join(work, args.job + ".json")
    if os.path.exists(report):
        os.remove(report)
    start = time.monotonic()
    with open(os.path.join(work, args.job + ".txt"), "w") as output:
        status = subprocess.call(["eqcheck", "--config", os.path.basename(job)],
                                 cwd=work, stdout=output, stderr=subprocess.STDOUT)
    seconds = time.monotonic() - start

    verdict, claim, why = read_report(report)
    meaning = EXITS.get(status, "an unknown exit")
    with open(os.path.join(work, args.job + ".result"), "w") as handle:
        handle.write(f"netlist\t{args.source}\nexit\t{status}\nverdict\t{verdict}\n"
                     f"seconds\t{seconds:.0f}\ngolden_x\t{golden_x}\nclaim\t{claim}\nwhy\t{why}\n")

    print(f"{args.job}: eqcheck exit {status} ({meaning}), verdict {verdict}, {seconds:.0f} s")
    if open_kinds:
        print(f"{args.job}: golden_x dont_care, because the reference findings name "
              + ", ".join(f"{kind} ({kinds[kind]})" for kind in open_kinds))
    for text in (claim, why):
        if text:
            print(f"{args.job}: {text}")

    if args.expect == "equivalent":
        if status != 0 or verdict != "EQUIVALENT":
            fail(f"{netlist} is not proved equal to the reference")
    elif status != 1 or verdict != "NOT-EQUIVALENT":
        fail(f"{netlist} was expected to be found different, and was not")


if __name__ == "__main__":
    main()
