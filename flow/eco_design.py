#!/usr/bin/env python3
# ============================================================================
# eco_design.py : design description of the ECO's source copy
# ============================================================================

import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("copy")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

with open(arguments.design) as handle:
    design = json.load(handle)


def moved(path):
    return f"{arguments.copy}/{path}"


# The copy's sources, bench and constraints; the specification and the
# flow settings stay the project's.
design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["inc"] = [moved(path) for path in bench["inc"]]
bench["data"] = [moved(path) for path in bench["data"]]
cases = [path for path in bench["data"] if path.endswith("/cases")]
if len(cases) != 1:
    raise SystemExit(f"eco_design.py: {arguments.design} names {len(cases)} case folders, not one")
bench["plusargs"] = [f"{run} +cases={cases[0]}" for run in bench["plusargs"]]
design["model"] = moved(design["model"])
design["flow"]["sdc"] = [moved(path) for path in design["flow"]["sdc"]]

with open(arguments.out, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
