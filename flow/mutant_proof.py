#!/usr/bin/env python3
# ============================================================================
# mutant_proof.py : surviving mutants proved equal to the original
# ============================================================================

import argparse
import os
import shlex
import shutil
import subprocess
import sys
import time


def fail(text):
    sys.exit(f"mutant_proof.py: {text}")


def read_cases(path):
    cases = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 5:
                fail(f"{path}:{number}: five columns wanted, found {len(fields)}")
            name, patch, top, boxes, expect = fields
            if expect not in ("equivalent", "not-equivalent"):
                fail(f"{path}:{number}: unknown expectation {expect}")
            boxes = [] if boxes == "-" else boxes.split(",")
            cases.append(dict(name=name, patch=patch, top=top, boxes=boxes, expect=expect))
    if not cases:
        fail(f"{path} lists no case")
    return cases


def copy_sources(files, folder):
    for path in files:
        target = os.path.join(folder, path)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copyfile(path, target)


def write_list(work, side, files):
    listing = os.path.join("in", f"{side}.f")
    with open(os.path.join(work, listing), "w") as handle:
        handle.write("\n".join(os.path.join("in", side, path) for path in files) + "\n")
    return listing


def prepare(case, files, patches, work):
    shutil.rmtree(work, ignore_errors=True)
    original = os.path.join(work, "in", "original")
    mutant = os.path.join(work, "in", "mutant")
    copy_sources(files, original)
    copy_sources(files, mutant)

    # The patch has to apply exactly, so that a changed RTL line stops
    # the proof instead of moving the mutant elsewhere.
    patch = os.path.join(patches, case["patch"])
    with open(patch) as handle:
        result = subprocess.run(["patch", "-p1", "--fuzz=0", "--forward", "--no-backup-if-mismatch",
                                 "-d", mutant], stdin=handle, capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"{case['patch']} does not apply to the RTL: {result.stdout.strip()} {result.stderr.strip()}")
    changed = [path for path in files
               if open(os.path.join(original, path)).read() != open(os.path.join(mutant, path)).read()]
    if not changed:
        fail(f"{case['patch']} changes no design file")
    return write_list(work, "original", files), write_list(work, "mutant", files), changed


def result_fields(work):
    fields = {}
    path = os.path.join(work, "check.result")
    if os.path.exists(path):
        with open(path) as handle:
            for line in handle:
                key, _, value = line.rstrip("\n").partition("\t")
                fields[key] = value
    return fields


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", required=True)
    parser.add_argument("--design", required=True, help="design files, one argument")
    parser.add_argument("--out", required=True, help="real output folder")
    parser.add_argument("--checker", required=True, help="equivalence command of one case")
    parser.add_argument("--only", nargs="*", default=[], help="cases to run, all by default")
    args = parser.parse_args()

    out = args.out
    if not os.path.isabs(out) or os.path.realpath(out) != os.path.normpath(out):
        fail(f"{out} is not a real absolute path")
    files = args.design.split()
    for path in files:
        if not os.path.isfile(path) or os.path.isabs(path):
            fail(f"design file {path} is missing or not relative to the project")
    cases = read_cases(args.cases)
    unknown = set(args.only) - {case["name"] for case in cases}
    if unknown:
        fail("unknown cases " + " ".join(sorted(unknown)))
    if args.only:
        cases = [case for case in cases if case["name"] in args.only]
    patches = os.path.dirname(os.path.abspath(args.cases))

    # ------------------------------------------------------------------------
    # Cases
    # ------------------------------------------------------------------------
    rows = []
    for case in cases:
        work = os.path.join(out, case["name"])
        listings = prepare(case, files, patches, work)
        changed = listings[2]
        print(f"== mutant-proof {case['name']}: {case['patch']} on {' '.join(changed)}, "
              f"{case['top']}, expected {case['expect']}", flush=True)
        command = shlex.split(args.checker) + [
            "--work", work, "--top", case["top"], "--original", listings[0],
            "--mutant", listings[1], "--expect", case["expect"]]
        command += [item for box in case["boxes"] for item in ("--box", box)]
        start = time.monotonic()
        status = subprocess.call(command)
        seconds = time.monotonic() - start
        fields = result_fields(work)
        rows.append((case["name"], case["top"], case["expect"], fields.get("verdict", "none"),
                     fields.get("exit", "none"), f"{seconds:.0f}", "pass" if status == 0 else "FAIL"))

    # ------------------------------------------------------------------------
    # Summary
    # ------------------------------------------------------------------------
    header = ("case", "top", "expected", "verdict", "exit", "seconds", "result")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    lines = ["  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip()
             for row in [header] + rows]
    with open(os.path.join(out, "summary.tsv"), "w") as handle:
        handle.write("\n".join("\t".join(row) for row in [header] + rows) + "\n")
    print("\n".join(lines))
    failed = [row[0] for row in rows if row[-1] != "pass"]
    if failed:
        fail("failed: " + " ".join(failed))


if __name__ == "__main__":
    main()
