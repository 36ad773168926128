#!/usr/bin/env python3
"""Placement of hard instances against a reference layout"""

import argparse
import re
import sys
from fractions import Fraction

UNITS = re.compile(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;")
SECTION = re.compile(r"^\s*COMPONENTS\s+(\d+)\s*;")
SECTION_END = re.compile(r"^\s*END\s+COMPONENTS\b")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*)$", re.S)
LOCATION = re.compile(r"\+\s*(FIXED|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(FN|FS|FE|FW|N|S|E|W)(?=\s|$)")
UNPLACED = re.compile(r"\+\s*UNPLACED(?=\s|$)")


class DefError(Exception):
    pass


def read_components(path, masters):
    """Count the components of a DEF and return the placement of each instance of the masters"""
    units = None
    declared = None
    listed = 0
    instances = {}
    pending = ""
    ended = False
    with open(path) as handle:
        for line in handle:
            if line.lstrip().startswith("#"):
                continue
            if declared is None:
                match = UNITS.match(line)
                if match:
                    units = int(match.group(1))
                match = SECTION.match(line)
                if match:
                    if not units:
                        raise DefError("no UNITS DISTANCE MICRONS ahead of COMPONENTS")
                    declared = int(match.group(1))
                continue
            if SECTION_END.match(line):
                ended = True
                break
            pending += line
            *statements, pending = pending.split(";")
            for statement in statements:
                statement = statement.strip()
                match = COMPONENT.match(statement)
                if not match:
                    raise DefError(f"unreadable component '{' '.join(statement.split())[:80]}'")
                listed += 1
                name, master, attributes = match.groups()
                if master not in masters:
                    continue
                if name in instances:
                    raise DefError(f"{name} is listed twice")
                location = LOCATION.search(attributes)
                if location:
                    status, x, y, orientation = location.groups()
                    instances[name] = (master, status, Fraction(int(x), units), Fraction(int(y), units), orientation)
                elif UNPLACED.search(attributes) or "+" not in attributes:
                    instances[name] = (master, "UNPLACED", None, None, None)
                else:
                    raise DefError(f"unreadable placement of {name}: '{' '.join(attributes.split())[:80]}'")
    if declared is None:
        raise DefError("no COMPONENTS section")
    if not ended or pending.strip():
        raise DefError("the COMPONENTS section does not end")
    if listed != declared:
        raise DefError(f"COMPONENTS declares {declared} components and lists {listed}")
    return listed, instances


def microns(value):
    text = f"{float(value):.3f}"
    return text if Fraction(text) == value else f"{float(value):.4f}"


def point(x, y):
    return f"({microns(x)}, {microns(y)}) um"


def compare(reference, checked, reference_path, checked_path):
    """Return the problems of one instance, none when it is placed as in the reference"""
    if reference is None:
        return [f"missing from {reference_path}"]
    if checked is None:
        return [f"missing from {checked_path}"]
    master, status, x, y, orientation = checked
    reference_master, reference_status, reference_x, reference_y, reference_orientation = reference
    if master != reference_master:
        return [f"master {master} against {reference_master} in the reference"]
    if status == "UNPLACED" or reference_status == "UNPLACED":
        return [f"unplaced in {checked_path if status == 'UNPLACED' else reference_path}"]
    problems = []
    if (x, y) != (reference_x, reference_y):
        problems.append(f"origin {point(x, y)} against {point(reference_x, reference_y)} in the reference, "
                        f"moved by ({'+' if x >= reference_x else '-'}{microns(abs(x - reference_x))}, "
                        f"{'+' if y >= reference_y else '-'}{microns(abs(y - reference_y))}) um")
    if orientation != reference_orientation:
        problems.append(f"orientation {orientation} against {reference_orientation} in the reference")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="DEF whose placement is kept")
    parser.add_argument("checked", help="DEF to check against it")
    parser.add_argument("--master", action="append", required=True, help="master whose instances are compared, once for each")
    args = parser.parse_args()
    masters = set(args.master)

    # Read both sides
    sides = []
    for path in (args.reference, args.checked):
        print(f"check_placements: reading {path}", flush=True)
        try:
            listed, instances = read_components(path, masters)
        except OSError as error:
            print(f"check_placements: FAIL, cannot read {path}: {error.strerror.lower()}")
            return 1
        except DefError as error:
            print(f"check_placements: FAIL, cannot read {path}: {error}")
            return 1
        counts = ", ".join(f"{sum(1 for entry in instances.values() if entry[0] == master)} {master}"
                           for master in args.master)
        print(f"check_placements: {path} holds {listed} components, {counts}")
        sides.append(instances)
    reference, checked = sides

    # Compare each instance
    misses = 0
    names = sorted(set(reference) | set(checked))
    for name in names:
        problems = compare(reference.get(name), checked.get(name), args.reference, args.checked)
        master = (reference.get(name) or checked.get(name))[0]
        if problems:
            misses += 1
            print(f"check_placements: MISS {name} ({master}): {', and '.join(problems)}")
        else:
            _, status, x, y, orientation = checked[name]
            print(f"check_placements: PASS {name} ({master}) {status} at {point(x, y)}, {orientation}")

    # A master with no instance on either side leaves nothing to compare
    absent = [master for master in args.master
              if not any(entry[0] == master for side in sides for entry in side.values())]
    for master in absent:
        print(f"check_placements: MISS no instance of {master} in either DEF")

    failed = misses or absent
    verdict = f"FAIL, {misses + len(absent)} misses" if failed else "PASS"
    print(f"check_placements: {len(names)} instances of {', '.join(args.master)}, "
          f"{len(names) - misses} placed as in {args.reference}: {verdict}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
