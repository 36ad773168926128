#!/usr/bin/env python3
"""IR drop budget of both levels"""

import argparse
import json
import re
import sys

DROP = re.compile(r"^([0-9.]+) % \(at most ([0-9.]+)\)")


def rail_drops(path):
    """Read the drop of each rail from a sign-off report"""
    with open(path) as handle:
        report = json.load(handle)
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise ValueError(f"{path} has no ir check")
    drops = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = DROP.match(item.get("text", ""))
        if not match:
            raise ValueError(f"{path}: cannot read the drop of {name}: {item.get('text')!r}")
        drops[name[len("drop/"):]] = (float(match.group(1)), float(match.group(2)), item.get("status"))
    if not drops:
        raise ValueError(f"{path} gives no drop for any rail")
    return report.get("name", path), drops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="report.json of each level")
    parser.add_argument("--rails", default="VDD,VSS")
    parser.add_argument("--limit", type=float, default=3.0, help="drop limit of each rail in percent")
    args = parser.parse_args()

    levels = []
    for path in args.reports:
        try:
            levels.append(rail_drops(path))
        except (OSError, ValueError) as error:
            print(f"ir-budget: {error}")
            return 1

    failed = False
    for rail in args.rails.split(","):
        total = 0.0
        parts = []
        for name, drops in levels:
            if rail not in drops:
                print(f"ir-budget: {name} gives no drop for {rail}")
                failed = True
                continue
            drop, share, status = drops[rail]
            total += drop
            parts.append(f"{name} {drop:.3f}% of {share}%")
            if status != "pass":
                print(f"ir-budget: {name} {rail} is over its share, {drop:.3f}% against {share}%")
                failed = True
        verdict = "PASS" if total <= args.limit else "MISS"
        failed |= verdict != "PASS"
        print(f"ir-budget: {rail} {total:.3f}% against {args.limit}% ({' + '.join(parts)}) {verdict}")
    print("ir-budget: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
