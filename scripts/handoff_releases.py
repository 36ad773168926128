#!/usr/bin/env python3
"""Release of each hand-off file"""

import argparse
import sys
from pathlib import Path

RELEASES = "RELEASES.tsv"
MANIFEST = "MANIFEST.tsv"
COLUMNS = ("file", "release")


def write(folder, entries, releases):
    rows = []
    faults = []
    for entry in entries:
        name, separator, release = entry.partition("=")
        if not separator or not name or not release:
            sys.exit(f"handoff_releases: '{entry}' is not NAME=RELEASE")
        if release not in releases:
            faults.append(f"{name} belongs to release {release}, which is not one of {', '.join(releases)}")
        elif not (folder / name).is_file():
            faults.append(f"{name} is missing")
        rows.append((name, release))
    for fault in faults:
        print(f"handoff_releases: {fault}")
    if faults:
        print(f"handoff_releases: FAIL, {len(faults)} of {len(rows)} files")
        return 1

    for release in releases:
        count = sum(row[1] == release for row in rows)
        print(f"handoff_releases: {count} files of release {release}")
    lines = ["\t".join(COLUMNS)] + ["\t".join(row) for row in rows]
    (folder / RELEASES).write_text("\n".join(lines) + "\n")
    print(f"handoff_releases: wrote {folder / RELEASES}")
    return 0


def read_table(path, columns):
    lines = path.read_text().splitlines()
    if not lines or tuple(lines[0].split("\t")[:len(columns)]) != columns:
        raise ValueError(f"{path} does not start with the columns {' '.join(columns)}")
    return [line.split("\t") for line in lines[1:]]


def check(folder, releases):
    try:
        manifest = {row[0] for row in read_table(folder / MANIFEST, ("file",))}
        rows = read_table(folder / RELEASES, COLUMNS)
    except (OSError, ValueError) as error:
        print(f"handoff_releases: FAIL, {error}")
        return 1

    # Every file of the manifest but the release table has one release
    faults = []
    if RELEASES not in manifest:
        faults.append(f"{RELEASES} is not in the manifest")
    seen = {}
    for row in rows:
        if len(row) != len(COLUMNS):
            faults.append(f"cannot read the row {row!r}")
            continue
        name, release = row
        if name in seen:
            faults.append(f"{name} is listed twice")
        elif name not in manifest:
            faults.append(f"{name} is not in the manifest")
        elif release not in releases:
            faults.append(f"{name} belongs to release {release}, which is not one of {', '.join(releases)}")
        seen[name] = release
    for name in sorted(manifest - set(seen) - {RELEASES}):
        faults.append(f"{name} has no release")
    for fault in faults:
        print(f"handoff_releases: {fault}")
    if faults:
        print(f"handoff_releases: FAIL, {len(faults)} faults in {folder / RELEASES}")
        return 1
    counts = ", ".join(f"{sum(value == release for value in seen.values())} of release {release}" for release in releases)
    print(f"handoff_releases: PASS, {len(seen)} files, {counts}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path, help="hand-off folder")
    parser.add_argument("entries", nargs="*", metavar="NAME=RELEASE", help="each file of the folder and its release")
    parser.add_argument("--releases", required=True, help="the releases that the folder may hold, such as 1.1,1.2")
    parser.add_argument("--check", action="store_true",
                        help="compare the release table with the manifest instead of writing one")
    arguments = parser.parse_intermixed_args()
    releases = [release for release in arguments.releases.split(",") if release]
    if arguments.check:
        if arguments.entries:
            parser.error("--check takes the folder alone")
        return check(arguments.folder, releases)
    if not arguments.entries:
        parser.error("name the files and their releases")
    return write(arguments.folder, arguments.entries, releases)


if __name__ == "__main__":
    sys.exit(main())
