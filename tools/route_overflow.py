#!/usr/bin/env python3
"""Global route overflow of a layout stage, from the router's log."""

import argparse
import re
import sys
from pathlib import Path

BEGIN = re.compile(r"^overflow count: (.+) begins$")
END = re.compile(r"^overflow count: (.+) ends$")
OVERFLOW = re.compile(r"^\[INFO GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks")


def count_routes(path):
    """Return {route: (edges, tracks)} for each marked route of one log."""
    routes = {}
    current = None
    edges = tracks = 0
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.rstrip()
        begin = BEGIN.match(line)
        end = END.match(line)
        if begin:
            if current is not None:
                sys.exit(f"route overflow: {path}:{number}: '{begin.group(1)}' begins inside '{current}'")
            current = begin.group(1)
            edges = tracks = 0
        elif end:
            if end.group(1) != current:
                sys.exit(f"route overflow: {path}:{number}: '{end.group(1)}' ends without beginning")
            routes[current] = (edges, tracks)
            current = None
        elif "GRT-9010" in line:
            found = OVERFLOW.match(line)
            if not found:
                sys.exit(f"route overflow: {path}:{number}: cannot read '{line}'")
            if current is not None:
                edges, tracks = int(found.group(1)), int(found.group(2))
    if current is not None:
        sys.exit(f"route overflow: {path}: '{current}' never ends, so the route did not finish")
    return routes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routes", nargs="+", metavar="LOG:ROUTE",
                        help="a stage log and the name of a route marked in it")
    args = parser.parse_args()
    total = 0
    for entry in args.routes:
        log, _, route = entry.partition(":")
        path = Path(log)
        if not path.is_file():
            sys.exit(f"route overflow: no log {path}")
        routes = count_routes(path)
        if route not in routes:
            sys.exit(f"route overflow: {path} marks no route '{route}'")
        edges, tracks = routes[route]
        total += tracks
        print(f"route overflow: {route}: {tracks} tracks on {edges} gcell edges ({path})")
    if total:
        print(f"route overflow: FAIL, {total} tracks over the adjusted capacity")
        return 1
    print("route overflow: PASS, no gcell edge over the adjusted capacity")
    return 0


if __name__ == "__main__":
    sys.exit(main())
