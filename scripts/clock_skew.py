#!/usr/bin/env python3
"""Skew between clk and axil_clk that each release tolerates at its pins.

Reads the logs of scripts/clock_pair_slack.tcl, one for each release and
corner, named RELEASE_CONFIGURATION_CORNER.log, and writes a table of the
worst slacks and of the skew each way. With axil_clk late by d at the pins,
the paths from core_clk to axil_clk lose d of hold slack and those from
axil_clk to core_clk d of setup slack; with axil_clk early, the other two.
Each tolerance is the worst of those slacks over the corners, less the
margin, rounded down to whole ps. A log without all four lines fails.
"""

import argparse
import math
import os
import re
import sys

LINE = re.compile(r"^clock_pair_slack: (setup|hold) (core_clk|axil_clk) to (core_clk|axil_clk) (-?\d+\.\d) ps from (\S+) to (\S+)$")
NAME = re.compile(r"^([0-9.]+)_(\w+)_(SS|TT|FF)\.log$")
KEYS = [("setup", "core_clk", "axil_clk"), ("hold", "core_clk", "axil_clk"),
        ("setup", "axil_clk", "core_clk"), ("hold", "axil_clk", "core_clk")]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("logs", nargs="+")
    parser.add_argument("--margin", type=float, required=True, help="ps kept back from each slack")
    args = parser.parse_args()

    releases = {}
    failed = False
    for path in args.logs:
        match = NAME.match(os.path.basename(path))
        if not match:
            print("clock_skew: FAIL, %s is not named RELEASE_CONFIGURATION_CORNER.log" % path)
            failed = True
            continue
        release, configuration, corner = match.groups()
        found = {}
        with open(path) as handle:
            for line in handle:
                line = line.rstrip("\n")
                if line.startswith("clock_pair_slack: worst "):
                    continue
                if line.startswith("clock_pair_slack:"):
                    parsed = LINE.match(line)
                    if not parsed:
                        print("clock_skew: FAIL, unparsed line in %s: %s" % (path, line))
                        failed = True
                        continue
                    check, start, end, slack = parsed.group(1), parsed.group(2), parsed.group(3), float(parsed.group(4))
                    found[(check, start, end)] = slack
        missing = [key for key in KEYS if key not in found]
        if missing:
            print("clock_skew: FAIL, %s lacks %s" % (path, ", ".join("%s %s to %s" % key for key in missing)))
            failed = True
            continue
        releases.setdefault((release, configuration), {})[corner] = found
    if failed or not releases:
        print("clock_skew: FAIL")
        return 1

    print("%-8s %-16s %-6s %14s %14s %14s %14s" % ("release", "configuration", "corner", "setup c->a", "hold c->a", "setup a->c", "hold a->c"))
    rows = []
    for (release, configuration), corners in sorted(releases.items()):
        for corner, found in sorted(corners.items()):
            print("%-8s %-16s %-6s %14.1f %14.1f %14.1f %14.1f" % ((release, configuration, corner) + tuple(found[key] for key in KEYS)))
        late = min(min(found[KEYS[1]], found[KEYS[2]]) for found in corners.values())
        early = min(min(found[KEYS[0]], found[KEYS[3]]) for found in corners.values())
        rows.append((release, configuration, ",".join(sorted(corners)), late, early))
    print()
    print("margin %.1f ps" % args.margin)
    print("%-8s %-16s %-8s %22s %22s" % ("release", "configuration", "corners", "axil_clk late (ps)", "axil_clk early (ps)"))
    for release, configuration, corners, late, early in rows:
        print("%-8s %-16s %-8s %22d %22d" % (release, configuration, corners,
                                             math.floor(late - args.margin), math.floor(early - args.margin)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
