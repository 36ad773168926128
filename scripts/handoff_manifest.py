#!/usr/bin/env python3
"""Manifest of the hand-off folder."""

import argparse
import hashlib
import sys
from pathlib import Path

MANIFEST = "MANIFEST.tsv"
COLUMNS = ("file", "bytes", "sha256", "source")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def write(folder, entries):
    expected = []
    for entry in entries:
        name, separator, source = entry.partition("=")
        if not separator or not name or not source:
            sys.exit(f"handoff_manifest: '{entry}' is not NAME=SOURCE")
        expected.append((name, source))

    # Check every expected file, with no manifest left from an earlier run
    (folder / MANIFEST).unlink(missing_ok=True)
    faults = []
    for name, _ in expected:
        path = folder / name
        if not path.is_file():
            faults.append(f"{name} is missing")
        elif path.stat().st_size == 0:
            faults.append(f"{name} is empty")
    for fault in faults:
        print(f"handoff_manifest: {fault}")
    if faults:
        print(f"handoff_manifest: FAIL, {len(faults)} of {len(expected)} files missing or empty")
        return 1

    # Hash each file
    rows = []
    for name, source in expected:
        path = folder / name
        size = path.stat().st_size
        print(f"handoff_manifest: {name} {size} bytes")
        rows.append((name, str(size), sha256(path), source))

    listed = {name for name, _ in expected} | {MANIFEST}
    for path in sorted(folder.rglob("*")):
        name = path.relative_to(folder).as_posix()
        if path.is_file() and name not in listed:
            print(f"handoff_manifest: note, {name} is in the folder but not in the manifest")

    lines = ["\t".join(COLUMNS)] + ["\t".join(row) for row in rows]
    (folder / MANIFEST).write_text("\n".join(lines) + "\n")
    print(f"handoff_manifest: wrote {folder / MANIFEST} with {len(rows)} files")
    return 0


def check(folder):
    manifest = folder / MANIFEST
    if not manifest.is_file():
        print(f"handoff_manifest: FAIL, {manifest} is missing")
        return 1
    lines = manifest.read_text().splitlines()
    if not lines or tuple(lines[0].split("\t")) != COLUMNS:
        print(f"handoff_manifest: FAIL, {manifest} does not start with the columns {' '.join(COLUMNS)}")
        return 1

    # Compare each listed file with its size and sum
    faults = 0
    for line in lines[1:]:
        name, size, digest, _ = line.split("\t")
        path = folder / name
        if not path.is_file():
            result = "missing"
        elif path.stat().st_size == 0:
            result = "empty"
        elif str(path.stat().st_size) != size or sha256(path) != digest:
            result = "changed"
        else:
            result = "ok"
        print(f"handoff_manifest: {name} {result}")
        faults += result != "ok"
    if faults:
        print(f"handoff_manifest: FAIL, {faults} of {len(lines) - 1} files differ from the manifest")
        return 1
    print(f"handoff_manifest: PASS, {len(lines) - 1} files")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path, help="hand-off folder")
    parser.add_argument("entries", nargs="*", metavar="NAME=SOURCE",
                        help="each expected file of the folder and what it was made from")
    parser.add_argument("--check", action="store_true",
                        help="compare the folder with its manifest instead of writing one")
    arguments = parser.parse_args()
    if arguments.check:
        if arguments.entries:
            parser.error("--check takes the folder alone")
        return check(arguments.folder)
    if not arguments.entries:
        parser.error("name the expected files")
    return write(arguments.folder, arguments.entries)


if __name__ == "__main__":
    sys.exit(main())
