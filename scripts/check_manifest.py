"""Compare rebuilt views with a committed manifest: every file of the manifest must be given,
with the same size and SHA-256, and every file given must be in the manifest.

python3 scripts/check_manifest.py runs/views_a0.csv FILE...
"""

import csv
import hashlib
import os
import sys

manifest, *files = sys.argv[1:]
if not files:
    sys.exit("check_manifest: no views given")

if not os.path.isfile(manifest):
    sys.exit(f"check_manifest: no manifest {manifest}; make manifest writes it from the final layout's views")

rows = {}
with open(manifest, newline="") as channel:
    lines = [line for line in channel if not line.startswith("#")]
for number, row in enumerate(csv.DictReader(lines), start=1):
    if None in row or not all(row.get(key) for key in ("file", "bytes", "sha256")):
        sys.exit(f"check_manifest: {manifest}: row {number} cannot be read: {row}")
    rows[row["file"]] = row

failures = 0
given = set()
for path in files:
    name = os.path.basename(path)
    given.add(name)
    if name not in rows:
        print(f"FAIL {name}: not in {manifest}")
        failures += 1
        continue
    if not os.path.isfile(path):
        print(f"FAIL {name}: {path} is missing")
        failures += 1
        continue
    digest = hashlib.sha256()
    with open(path, "rb") as channel:
        for block in iter(lambda: channel.read(1 << 20), b""):
            digest.update(block)
    size = os.path.getsize(path)
    expected = rows[name]
    if size != int(expected["bytes"]) or digest.hexdigest() != expected["sha256"]:
        print(f"FAIL {name}: {size} bytes, sha256 {digest.hexdigest()[:16]}, manifest {expected['bytes']} bytes, "
              f"sha256 {expected['sha256'][:16]} (run {expected.get('run')}, commit {expected.get('commit')})")
        failures += 1
    else:
        print(f"same {name}: {size} bytes, sha256 {expected['sha256'][:16]}")

for name in sorted(set(rows) - given):
    print(f"FAIL {name}: in {manifest} but not rebuilt")
    failures += 1

if failures:
    print(f"check_manifest: {failures} of {len(rows)} views differ from {manifest}")
    sys.exit(1)
print(f"check_manifest: all {len(rows)} views match {manifest}")
