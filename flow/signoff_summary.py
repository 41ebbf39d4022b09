#!/usr/bin/env python3
# ============================================================================
# signoff_summary.py : one line per check of make signoff
# ============================================================================

import pathlib
import re
import sys

CLOSING = re.compile(r"\d+ passed, \d+ failed")


def outcome(folder, target):
    log = folder / f"{target}.log"
    status = folder / f"{target}.status"
    if not log.is_file() or not status.is_file():
        return None, "no log or exit status, so the check did not run"
    lines = [line.strip() for line in log.read_text(errors="replace").splitlines() if line.strip()]
    closing = [line for line in lines if CLOSING.search(line)]
    last = (closing or lines or ["(empty log)"])[-1]
    return int(status.read_text().split()[0]), last


def main():
    folder = pathlib.Path(sys.argv[1])
    summary = []
    failed = 0

    # own checks and their planted faults
    for check in sys.argv[2:]:
        status, last = outcome(folder, check)
        selftest, planted = outcome(folder, f"{check}-selftest")
        if status == 0 and selftest == 0:
            summary.append(f"PASS  {check:<14} {last}; planted fault found")
            continue
        failed += 1
        if status != 0:
            summary.append(f"FAIL  {check:<14} {last} (log {folder / check}.log)")
        else:
            summary.append(f"FAIL  {check:<14} passes, but its planted fault was not found: {planted}")

    # sign-off verdict
    status, _ = outcome(folder, "signoff")
    log = folder / "signoff.log"
    verdicts = [line for line in log.read_text(errors="replace").splitlines()
                if line.startswith("SIGNOFF ")] if log.is_file() else []
    verdict = verdicts[-1] if verdicts else "no verdict line, so the run did not end"
    if status == 0 and verdict.startswith("SIGNOFF PASS"):
        summary.append(f"PASS  {'signoff':<14} {verdict}")
    else:
        failed += 1
        summary.append(f"FAIL  {'signoff':<14} {verdict} (log {log})")

    summary.append(f"{len(summary) - failed} passed, {failed} failed")
    (folder / "summary.txt").write_text("\n".join(summary) + "\n")
    print("\n".join(summary))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
