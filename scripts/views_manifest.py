"""Manifest of the released views: name, size, SHA-256, run and commit of each file.

python3 scripts/views_manifest.py --rev a0 --run r20 --out runs/views_a0.csv FILE...
"""

import argparse
import csv
import hashlib
import os
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--rev", required=True)
parser.add_argument("--run", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("files", nargs="+")
arguments = parser.parse_args()


def git(*words):
    return subprocess.run(["git", *words], check=True, capture_output=True, text=True).stdout.strip()


# A checkout with changes outside runs/ did not build what its commit holds, so the
# commit is marked as git describe marks it.
commit = git("rev-parse", "--short=12", "HEAD")
if git("status", "--porcelain", "--untracked-files=no", "--", ".", ":!runs"):
    commit += "-dirty"

rows = []
for path in arguments.files:
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        sys.exit(f"manifest: {path} is missing or empty")
    digest = hashlib.sha256()
    with open(path, "rb") as channel:
        for block in iter(lambda: channel.read(1 << 20), b""):
            digest.update(block)
    rows.append([os.path.basename(path), os.path.getsize(path), digest.hexdigest(), arguments.run, commit])

with open(arguments.out, "w", newline="") as channel:
    selector = f"VARIANT={arguments.rev}" if arguments.rev in ("d8", "d8f") else f"REV={arguments.rev}"
    channel.write(f"# written by scripts/views_manifest.py (make manifest {selector} RUN={arguments.run});"
                  " the views themselves are not in git\n")
    writer = csv.writer(channel, lineterminator="\n")
    writer.writerow(["file", "bytes", "sha256", "run", "commit"])
    writer.writerows(rows)
print(f"{arguments.out}: {len(rows)} files, run {arguments.run}, commit {commit}")
