#!/usr/bin/env python3
# ============================================================================
# eqcheck_job.py : eqcheck exit codes and job-file quoting
# ============================================================================

import json
import os

EXITS = {
    0: "equivalent",
    1: "not equivalent",
    2: "no answer",
    3: "the candidate is refused",
    4: "the job, a library or the golden is refused",
    5: "the tool could not run",
}


def quoted(value):
    return "'" + value.replace("'", "''") + "'"


def listed(values):
    return "[" + ", ".join(quoted(value) for value in values) + "]"


def read_report(path):
    """Verdict, claim and reason of a job's JSON report, or none if it wrote none."""
    if not os.path.exists(path):
        return "none", "", ""
    with open(path) as handle:
        content = json.load(handle)
    return content.get("verdict", "none"), content.get("claim", ""), content.get("why", "")
