#!/usr/bin/env python3
# ============================================================================
# stamp.py : content hash of a stage's inputs
# ============================================================================

import hashlib
import os
import sys

if len(sys.argv) < 3:
    sys.exit("usage: stamp.py STAMP FILE.. [--value TEXT]..")

stamp = sys.argv[1]
digest = hashlib.sha256()
words = iter(sys.argv[2:])
for word in words:
    if word == "--value":
        text = next(words)
        digest.update(b"value\0" + text.encode() + b"\0")
        continue
    if not os.path.isfile(word):
        sys.exit(f"stamp.py: input {word} is missing")
    digest.update(b"file\0" + word.encode() + b"\0")
    with open(word, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    digest.update(b"\0")

value = digest.hexdigest() + "\n"
old = None
if os.path.exists(stamp):
    with open(stamp) as handle:
        old = handle.read()
if old != value:
    os.makedirs(os.path.dirname(stamp) or ".", exist_ok=True)
    with open(stamp, "w") as handle:
        handle.write(value)
