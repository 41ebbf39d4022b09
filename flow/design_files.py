#!/usr/bin/env python3
# ============================================================================
# design_files.py : RTL and constraint lists from design.json
# ============================================================================

import json
import sys

KEYS = {
    "files": lambda design: design["files"],
    "sdc": lambda design: design["flow"]["sdc"],
    "top": lambda design: [design["top"]],
}

if len(sys.argv) != 3 or sys.argv[2] not in KEYS:
    sys.exit("usage: design_files.py design.json files|sdc|top")
with open(sys.argv[1]) as handle:
    print(" ".join(KEYS[sys.argv[2]](json.load(handle))))
