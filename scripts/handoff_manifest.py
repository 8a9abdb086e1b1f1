#!/usr/bin/env python3
"""Manifest of a level's hand-off folder: each file, its contents, source, origin and sha256."""

import argparse
import csv
import hashlib
import os
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("file_list", help="name, source and contents of each file, tab-separated")
parser.add_argument("folder")
parser.add_argument("--run", required=True)
parser.add_argument("--commit", required=True)
parser.add_argument("--release", required=True)
args = parser.parse_args()

head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                         capture_output=True, text=True, check=True).stdout.strip()
made_at = head + (" with local changes" if changed else "")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


rows = []
with open(args.file_list) as listing:
    for number, line in enumerate(listing, 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 3:
            sys.exit(f"handoff_manifest: {args.file_list}:{number}: expected name, source and contents")
        name, source, contents = fields
        path = os.path.join(args.folder, name)
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            sys.exit(f"handoff_manifest: {path} is missing or empty")
        rows.append([name, contents, source, args.release, args.commit, args.run, made_at, sha256(path)])

present = sorted(name for name in os.listdir(args.folder) if name != "manifest.csv")
unlisted = sorted(set(present) - {row[0] for row in rows})
if unlisted:
    sys.exit(f"handoff_manifest: not listed: {' '.join(unlisted)}")

with open(os.path.join(args.folder, "manifest.csv"), "w", newline="") as target:
    writer = csv.writer(target)
    writer.writerow(["file", "contents", "source", "release", "layout_commit", "run", "handoff_commit", "sha256"])
    writer.writerows(sorted(rows))
print(f"handoff_manifest: {len(rows)} files in {args.folder}/manifest.csv")
