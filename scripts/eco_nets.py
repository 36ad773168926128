#!/usr/bin/env python3
"""Wire length by layer of the nets that a metal change rerouted."""

import argparse
import re
import sys

from eco_splice import net_entries


def routed_nets(path, names):
    """Give each named net's wire length (um) by layer and its via count."""
    units = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
                break
    if units is None:
        raise SystemExit(f"eco nets: {path} gives no distance units")
    wanted = set(names)
    found = {name: entry for name, entry in net_entries(path).items() if name in wanted}
    figures = {}
    for name, text in found.items():
        lengths = {}
        for layer, x1, y1, x2, y2 in re.findall(r"(M\d)\s+\(\s*(\d+)\s+(\d+)\s*\)\s+\(\s*(\d+|\*)\s+(\d+|\*)", text):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            length = abs(int(x2) - int(x1)) + abs(int(y2) - int(y1))
            lengths[layer] = lengths.get(layer, 0.0) + length / units
        pins = len(re.findall(r"\(\s*\S+\s+\S+\s*\)", text.split("+", 1)[0]))
        figures[name] = (pins, lengths, len(re.findall(r"\bVIA\w*", text)))
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", help="DEF of the start layout")
    parser.add_argument("after", help="DEF of the changed layout")
    parser.add_argument("nets", help="file listing the changed nets")
    args = parser.parse_args()

    names = [line.strip() for line in open(args.nets) if line.strip()]
    before = routed_nets(args.before, names)
    after = routed_nets(args.after, names)
    missing = [name for name in names if name not in after]
    if missing:
        raise SystemExit(f"eco nets: not in {args.after}: {' '.join(missing)}")

    layers = sorted({layer for figures in (before, after) for _, lengths, _ in figures.values() for layer in lengths})
    print(f"{'net':<20} {'pins':>9}  " + "  ".join(f"{layer + ' um':>15}" for layer in layers) + "  vias")
    top_after = set()
    for name in names:
        pins_after, lengths_after, vias_after = after[name]
        pins_before, lengths_before, vias_before = before.get(name, (0, {}, 0))
        top_after.update(layer for layer, length in lengths_after.items() if length > 0)
        cells = []
        for layer in layers:
            cells.append(f"{lengths_before.get(layer, 0):6.1f} > {lengths_after.get(layer, 0):6.1f}")
        print(f"{name:<20} {pins_before:>3} > {pins_after:>3}  " + "  ".join(f"{cell:>15}" for cell in cells)
              + f"  {vias_before} > {vias_after}")
    new = sum(1 for name in names if name not in before)
    print(f"eco nets: {len(names)} rerouted, {new} new; layers of the new wiring: {' '.join(sorted(top_after))}")


if __name__ == "__main__":
    sys.exit(main())
