#!/usr/bin/env python3
# Hand-off view manifest

import argparse
import hashlib
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
NAME = "MANIFEST.tsv"


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def git(*args):
    return subprocess.run(["git", "-C", str(ROOT), *args], capture_output=True, text=True, check=True).stdout


parser = argparse.ArgumentParser()
parser.add_argument("--views", required=True, type=pathlib.Path)
parser.add_argument("--run", required=True)
parser.add_argument("--database", required=True, type=pathlib.Path)
options = parser.parse_args()

# Name the commit, marked when the tree has changes
try:
    commit = git("rev-parse", "HEAD").strip()
    if git("status", "--porcelain").strip():
        commit += "-dirty"
except (OSError, subprocess.CalledProcessError) as error:
    print(f"Cannot read the commit: {error}")
    sys.exit(1)

# List every view but the manifest
files = sorted(path for path in options.views.rglob("*") if path.is_file() and path.name != NAME)
if not files:
    print(f"No views in {options.views}")
    sys.exit(1)

lines = [
    "# shdsl_ec_chip hand-off views",
    f"# run\t{options.run}",
    f"# commit\t{commit}",
    f"# database\t{options.database.name}\t{options.database.stat().st_size}",
    "file\tbytes\tsha256",
]
for path in files:
    print(f"Listing {path.relative_to(options.views)}", flush=True)
    lines.append(f"{path.relative_to(options.views)}\t{path.stat().st_size}\t{digest(path)}")

manifest = options.views / NAME
manifest.write_text("\n".join(lines) + "\n")
print(f"Wrote {manifest}: {len(files)} files, run {options.run}, commit {commit}")
