#!/usr/bin/env python3
"""Splice the routed wiring of the changed nets into the edited layout."""

import argparse
import re
import sys


def net_entries(path):
    """Map each regular net's name to its whole entry in the NETS section."""
    entries = {}
    inside = False
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            if current is None:
                match = re.match(r"\s*-\s+(\S+)", line)
                if not match:
                    raise SystemExit(f"splice: unexpected line in NETS of {path}: {line.strip()}")
                current = [match.group(1), [line]]
            else:
                current[1].append(line)
            if line.rstrip().endswith(";"):
                entries[current[0]] = "".join(current[1])
                current = None
    if not inside:
        raise SystemExit(f"splice: {path} has no NETS section")
    return entries


def pins_of(entry):
    head = entry.split("+", 1)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("edited", help="DEF of the edited layout, changed nets unrouted")
    parser.add_argument("routed", help="DEF of the routing session")
    parser.add_argument("nets", help="file listing the changed nets")
    parser.add_argument("output")
    args = parser.parse_args()

    names = [line.strip() for line in open(args.nets) if line.strip()]
    routed = net_entries(args.routed)
    edited = net_entries(args.edited)

    # Check each net before anything is written
    replace = {}
    for name in names:
        if name not in edited:
            raise SystemExit(f"splice: {name} is not a net of {args.edited}")
        if name not in routed:
            raise SystemExit(f"splice: {name} is not a regular net of {args.routed}")
        if pins_of(edited[name]) != pins_of(routed[name]):
            raise SystemExit(f"splice: {name} has other pins in the two layouts")
        if "ROUTED" in edited[name]:
            raise SystemExit(f"splice: {name} still has wiring in {args.edited}")
        replace[name] = routed[name]
    unrouted = [name for name in names if "ROUTED" not in routed[name] and len(pins_of(routed[name])) > 1]
    if unrouted:
        raise SystemExit(f"splice: nets left unrouted: {' '.join(unrouted)}")

    # Copy the edited layout with the routed entries in place
    written = 0
    inside = False
    skipping = False
    with open(args.edited) as source, open(args.output, "w") as target:
        for line in source:
            if line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                inside = False
            if inside and not skipping:
                match = re.match(r"\s*-\s+(\S+)", line)
                if match and match.group(1) in replace:
                    target.write(replace[match.group(1)])
                    written += 1
                    skipping = not line.rstrip().endswith(";")
                    continue
            if skipping:
                skipping = not line.rstrip().endswith(";")
                continue
            target.write(line)
    if written != len(replace):
        raise SystemExit(f"splice: wrote {written} of {len(replace)} nets")
    print(f"splice: {written} nets spliced into {args.output}")


if __name__ == "__main__":
    sys.exit(main())
