#!/usr/bin/env python3
"""MANIFEST.txt of the hand-off folder: each file's size, sha256 and maker."""

import argparse
import hashlib
import subprocess
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--dir", required=True, type=Path, help="hand-off folder")
parser.add_argument("--made", required=True, type=Path, help="file and command, tab-separated, a line each")
args = parser.parse_args()


def git(*words):
    result = subprocess.run(["git", *words], capture_output=True, text=True)
    if result.returncode:
        sys.exit(f"FAIL git {' '.join(words)}: {result.stderr.strip()}")
    return result.stdout


commit = git("rev-parse", "HEAD").strip()
if git("status", "--porcelain"):
    commit += "-dirty"

makers = {}
for line in args.made.read_text().splitlines():
    name, command = line.split("\t", 1)
    makers[name] = command

files = sorted(path.name for path in args.dir.iterdir() if path.name != "MANIFEST.txt")
unrecorded = [name for name in files if name not in makers]
missing = [name for name in makers if name not in files]
if unrecorded or missing:
    sys.exit(f"FAIL files without a command: {unrecorded}; commands without a file: {missing}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


lines = [f"commit\t{commit}", "", "file\tbytes\tsha256\tcommand"]
for name in files:
    path = args.dir / name
    lines.append(f"{name}\t{path.stat().st_size}\t{sha256(path)}\t{makers[name]}")
(args.dir / "MANIFEST.txt").write_text("\n".join(lines) + "\n")
print(f"handoff_manifest: {len(files)} files at {commit}")
