#!/usr/bin/env python3
# ============================================================================
# check_results.py : verdict lines of the layout and view checks
# ============================================================================

import os
import sys


def read_pending(path):
    """Rows of the open-item list: key and reason."""
    rows = {}
    if path and os.path.isfile(path):
        with open(path) as handle:
            for line in handle:
                words = line.split(None, 1)
                if words and not words[0].startswith("#"):
                    rows[words[0]] = words[1].strip() if len(words) > 1 else ""
    return rows


def finish(results, pending_path=None):
    """Prints each item and the count, and exits 1 when any item failed.

    An item that fails under a row of the open-item list, keyed by its name
    with hyphens for spaces, reads OPEN and does not fail the check; a row
    under which the item passes fails it, since the row must go."""
    pending = read_pending(pending_path)
    misses = 0
    opened = 0
    for ok, item, detail in results:
        key = item.replace(" ", "-")
        if key in pending and not ok:
            print(f"OPEN {item}: {detail} (open item: {pending[key]})")
            opened += 1
        elif key in pending:
            print(f"FAIL {item}: {detail}, but the open-item list still holds it")
            misses += 1
        else:
            print(f"{'PASS' if ok else 'FAIL'} {item}: {detail}")
            misses += not ok
    print(f"{len(results) - misses - opened} passed, {misses} failed, {opened} open")
    sys.exit(1 if misses else 0)
