#!/usr/bin/env python3
"""Design description of the ECO copy"""

import argparse
import json
import re
import sys
from pathlib import Path

# Runs that the sign-off bench takes at most
MAX_RUNS = 12
COPIED = ("rtl", "tb")
PLUSARG = re.compile(r"^\+[A-Za-z_][A-Za-z0-9_]*(=[^\s\"'\\]+)?$")


class DesignError(Exception):
    pass


def copied(path):
    return path.split("/")[0] in COPIED


def point_into_copy(path, copy):
    """Move a path under rtl/ or tb/ into the copy, and require it there."""
    if not copied(path):
        return path
    moved = f"{copy}/{path}"
    if not Path(moved).exists():
        raise DesignError(f"{moved} is missing from the copy")
    return moved


def read_runs(path):
    """Read the extra bench runs, one plusargs entry a line."""
    runs = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        entry = line.strip()
        if not entry or entry.startswith("#"):
            continue
        if line != entry or "  " in entry or "\t" in entry:
            raise DesignError(f"{path}:{number}: separate the plusargs by single spaces: {line!r}")
        for word in entry.split(" "):
            if not PLUSARG.match(word):
                raise DesignError(f"{path}:{number}: '{word}' is not a plusarg (+NAME or +NAME=VALUE)")
            if word.split("=")[0] == "+period_ns":
                raise DesignError(f"{path}:{number}: the sign-off bench sets +period_ns itself")
        runs.append(entry)
    return runs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="the repository's design.json")
    parser.add_argument("copy", help="folder that holds the patched rtl/ and tb/")
    parser.add_argument("runs", help="extra bench runs, one plusargs entry a line")
    parser.add_argument("-o", "--out", required=True, help="design.json to write")
    arguments = parser.parse_args()

    try:
        design = json.loads(Path(arguments.design).read_text())
        bench = design.get("bench")
        if not isinstance(bench, dict) or not isinstance(bench.get("plusargs"), list):
            raise DesignError(f"{arguments.design} has no bench with plusargs")

        # Point the RTL and bench sources into the copy
        copy = arguments.copy.rstrip("/")
        moved = 0
        for table, key in ((design, "files"), (design, "inc"), (bench, "files"), (bench, "inc")):
            paths = table.get(key) or []
            table[key] = [point_into_copy(path, copy) for path in paths]
            moved += sum(copied(path) for path in paths)
        print(f"eco_design: {moved} paths moved into {copy}")

        # Add the extra runs
        runs = read_runs(arguments.runs)
        known = set(bench["plusargs"])
        for entry in runs:
            if entry in known:
                raise DesignError(f"{arguments.runs}: the run '{entry}' is listed twice")
            known.add(entry)
        bench["plusargs"] += runs
        if len(bench["plusargs"]) > MAX_RUNS:
            raise DesignError(f"{len(bench['plusargs'])} bench runs, and the sign-off bench takes at most {MAX_RUNS}")
        print(f"eco_design: {len(runs)} extra bench runs, {len(bench['plusargs'])} in all")
    except (OSError, ValueError, DesignError) as error:
        print(f"eco_design: FAIL, {error}")
        return 1

    Path(arguments.out).write_text(json.dumps(design, indent=1) + "\n")
    print(f"eco_design: wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
