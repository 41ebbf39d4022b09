#!/usr/bin/env python3
# ============================================================================
# check_results.py : verdict lines of the layout and view checks
# ============================================================================

import sys


def finish(results):
    """Prints each item and the count, and exits 1 when any item failed."""
    for ok, item, detail in results:
        print(f"{'PASS' if ok else 'FAIL'} {item}: {detail}")
    misses = sum(not ok for ok, _, _ in results)
    print(f"{len(results) - misses} passed, {misses} failed")
    sys.exit(1 if misses else 0)
