#!/usr/bin/env python3
"""Slack of the changed path ends before and after a metal change."""

import argparse
import sys


def end_slacks(path):
    """Give {(corner, endpoint, check): slack} from a report of end slacks."""
    slacks = {}
    corner = None
    check = None
    order = []
    with open(path) as handle:
        lines = handle.read().splitlines()
    for line in lines:
        words = line.split()
        if line.startswith("max_delay/setup"):
            check = "setup"
        elif line.startswith("min_delay/hold"):
            check = "hold"
        elif words and words[-1] in ("(MET)", "(VIOLATED)"):
            if check is None:
                raise SystemExit(f"eco paths: {path}: a slack line before its check")
            order.append((words[0], check, float(words[-2])))
            check = None
    return order


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corners", default="SS FF")
    parser.add_argument("reports", nargs="+", help="MODE=BEFORE_REPORT,AFTER_REPORT")
    args = parser.parse_args()
    corners = args.corners.split()

    print(f"{'mode':<6}{'corner':<7}{'end':<40}{'check':<7}{'before':>9}{'after':>9}")
    for item in args.reports:
        mode, files = item.split("=", 1)
        before_file, after_file = files.split(",")
        tables = []
        for path in (before_file, after_file):
            order = end_slacks(path)
            if not order or len(order) % len(corners):
                raise SystemExit(f"eco paths: {path} does not hold the same ends at each corner")
            per_corner = len(order) // len(corners)
            table = {}
            for index, (end, check, slack) in enumerate(order):
                table[(corners[index // per_corner], end, check)] = slack
            tables.append(table)
        before, after = tables
        if not set(before) <= set(after):
            raise SystemExit(f"eco paths: ends of {before_file} missing after the change")
        for key in sorted(after, key=lambda key: (corners.index(key[0]), key[1], key[2])):
            corner, end, check = key
            old = f"{before[key]:9.1f}" if key in before else f"{'--':>9}"
            print(f"{mode:<6}{corner:<7}{end:<40}{check:<7}{old}{after[key]:9.1f}")


if __name__ == "__main__":
    sys.exit(main())
