#!/usr/bin/env python3
"""Writes the hand-off's manifest: every file below the folder with the run that
made it, the commit and its sha256. Each file must have a run in RUNS (lines of
path, a tab and the run, the path relative to the folder), and every path there
must exist, so a file that nothing accounts for stops the manifest."""

import hashlib
import os
import sys

if len(sys.argv) != 4:
    sys.exit("usage: handoff_manifest.py FOLDER RUNS COMMIT")
folder, runs_file, commit = sys.argv[1:]
runs = {}
for line in open(runs_file):
    path, run = line.rstrip("\n").split("\t", 1)
    runs[path] = run

files = sorted(os.path.relpath(os.path.join(root, name), folder)
               for root, _, names in os.walk(folder) for name in names if name != "MANIFEST")
problems = [f"{path}: no run recorded" for path in files if path not in runs]
problems += [f"{path}: recorded but not in the hand-off" for path in runs if path not in files]
if problems:
    print("\n".join(f"handoff_manifest: {problem}" for problem in problems))
    sys.exit(1)

with open(os.path.join(folder, "MANIFEST"), "w") as manifest:
    manifest.write("# file\tsha256\tcommit\trun\n")
    for path in files:
        digest = hashlib.sha256()
        with open(os.path.join(folder, path), "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
        manifest.write(f"{path}\t{digest.hexdigest()}\t{commit}\t{runs[path]}\n")
print(f"{len(files)} files in {os.path.join(folder, 'MANIFEST')}")
