#!/usr/bin/env python3
"""Manifest of the hand-off package: every file with its size, SHA-256 and commit."""
import argparse
import csv
import hashlib
import os
import subprocess
import sys


def fail(message):
    print(f"FAIL manifest: {message}")
    sys.exit(1)


def commit():
    try:
        head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True)
        state = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                               text=True, check=True)
    except (OSError, subprocess.CalledProcessError) as error:
        fail(f"git: {error}")
    return head.stdout.strip() + ("+local-changes" if state.stdout.strip() else "")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--package", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--expect", nargs="*", default=[], help="files that the package must hold")
    arguments = parser.parse_args()

    if not os.path.isdir(arguments.package):
        fail(f"{arguments.package} is not a folder")
    output = os.path.realpath(arguments.out)
    files = []
    for folder, _, names in os.walk(arguments.package):
        for name in names:
            path = os.path.join(folder, name)
            if os.path.realpath(path) != output:
                files.append(os.path.relpath(path, arguments.package))
    files.sort()
    if not files:
        fail(f"{arguments.package} holds no file")
    missing = [path for path in arguments.expect if not os.path.isfile(path)]
    if missing:
        fail(f"{len(missing)} expected files missing, e.g. {missing[0]}")
    empty = [path for path in files if os.path.getsize(os.path.join(arguments.package, path)) == 0]
    if empty:
        fail(f"{len(empty)} empty files, e.g. {empty[0]}")

    built_from = commit()
    rows = []
    for path in files:
        full = os.path.join(arguments.package, path)
        rows.append([path, os.path.getsize(full), sha256(full), built_from])
    with open(arguments.out, "w", newline="") as target:
        writer = csv.writer(target)
        writer.writerow(["path", "bytes", "sha256", "commit"])
        writer.writerows(rows)
    total = sum(row[1] for row in rows)
    print(f"PASS manifest: {len(rows)} files, {total} bytes, commit {built_from}, in {arguments.out}")


if __name__ == "__main__":
    main()
