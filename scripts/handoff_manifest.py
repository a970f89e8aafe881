#!/usr/bin/env python3
# Hand-off manifest

import argparse
import csv
import hashlib
import os
import subprocess
import sys


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"FAIL git {' '.join(arguments)}: {result.stderr.strip()}")
    return result.stdout.strip()


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off files and write their manifest")
    parser.add_argument("--root", required=True, help="hand-off folder")
    parser.add_argument("--stage", required=True, help="flow stage of the files whose entry names none")
    parser.add_argument("--output", required=True, help="manifest to write")
    parser.add_argument("entries", nargs="+",
                        help="LEVEL:KIND:PATH or LEVEL:KIND:PATH:STAGE, with PATH inside the hand-off folder")
    args = parser.parse_args()

    commit = git("rev-parse", "HEAD")
    dirty = "yes" if git("status", "--porcelain") else "no"
    print(f"handoff: commit {commit}, dirty {dirty}, stage {args.stage}")

    # Check each listed file
    rows = []
    failures = []
    listed = set()
    for entry in args.entries:
        fields = entry.split(":")
        if len(fields) == 3:
            fields.append(args.stage)
        if len(fields) != 4 or not all(fields):
            failures.append(f"FAIL entry '{entry}' is not LEVEL:KIND:PATH[:STAGE]")
            continue
        level, kind, name, stage = fields
        listed.add(os.path.normpath(name))
        path = os.path.join(args.root, name)
        if not os.path.isfile(path):
            failures.append(f"FAIL {level} {kind}: {name} is missing")
            continue
        size = os.path.getsize(path)
        if size == 0:
            failures.append(f"FAIL {level} {kind}: {name} is empty")
            continue
        print(f"handoff: {level} {kind} {name} {size} bytes")
        rows.append([name, level, kind, stage, commit, dirty, size, sha256(path)])

    # Refuse files in a level's folder that the list does not name, such as a
    # view left from an earlier run
    for folder in sorted({name.split(os.sep)[0] for name in listed if os.sep in name}):
        for base, _, files in os.walk(os.path.join(args.root, folder)):
            for file in sorted(files):
                name = os.path.normpath(os.path.relpath(os.path.join(base, file), args.root))
                if name not in listed:
                    failures.append(f"FAIL {folder}: {name} is not in the hand-off list")

    for line in failures:
        print(line)
    if failures:
        if os.path.exists(args.output):
            os.remove(args.output)
        print(f"handoff: {len(failures)} failures, no manifest written")
        return 1

    # Write the manifest whole or not at all
    partial = args.output + ".partial"
    with open(partial, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["file", "level", "kind", "stage", "commit", "dirty", "bytes", "sha256"])
        writer.writerows(rows)
    os.replace(partial, args.output)
    print(f"handoff: manifest of {len(rows)} files in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
