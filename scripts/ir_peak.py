#!/usr/bin/env python3
"""Peak static drop of each rail, over the die and inside given areas."""

import argparse
import csv
import sys
from pathlib import Path

RAILS = ("VDD", "VSS")


def read_rail(path, rail, volts):
    """Yield (drop in percent, x, y) for every node of a rail's voltage file."""
    if not path.is_file():
        sys.exit(f"ir peak: no {path}")
    with path.open(newline="") as handle:
        reader = csv.DictReader(handle)
        wanted = {"X location", "Y location", "Voltage"}
        if reader.fieldnames is None or not wanted <= set(reader.fieldnames):
            sys.exit(f"ir peak: {path} lacks the columns {sorted(wanted)}")
        count = 0
        for number, row in enumerate(reader, 2):
            try:
                x = float(row["X location"])
                y = float(row["Y location"])
                voltage = float(row["Voltage"])
            except (TypeError, ValueError):
                sys.exit(f"ir peak: cannot read line {number} of {path}")
            drop = volts - voltage if rail == "VDD" else voltage
            count += 1
            yield 100.0 * drop / volts, x, y
    if not count:
        sys.exit(f"ir peak: {path} has no nodes")


def parse_area(text):
    name, _, box = text.partition("=")
    try:
        x0, y0, x1, y1 = (float(value) for value in box.split(","))
    except ValueError:
        sys.exit(f"ir peak: cannot read area '{text}', expected NAME=X0,Y0,X1,Y1 in um")
    return name, (x0, y0, x1, y1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", type=Path, help="folder of a sign-off run")
    parser.add_argument("--volts", type=float, default=0.7, help="supply voltage")
    parser.add_argument("--area", action="append", default=[], type=parse_area,
                        help="NAME=X0,Y0,X1,Y1 in um, an area whose own peak is given")
    args = parser.parse_args()
    for rail in RAILS:
        peaks = {"die": None}
        peaks.update({name: None for name, _ in args.area})
        for drop, x, y in read_rail(args.run / "ir" / f"{rail}.voltage.csv", rail, args.volts):
            if peaks["die"] is None or drop > peaks["die"][0]:
                peaks["die"] = (drop, x, y)
            for name, (x0, y0, x1, y1) in args.area:
                if x0 <= x <= x1 and y0 <= y <= y1 and (peaks[name] is None or drop > peaks[name][0]):
                    peaks[name] = (drop, x, y)
        for name, peak in peaks.items():
            if peak is None:
                sys.exit(f"ir peak: no {rail} node inside area {name}")
            drop, x, y = peak
            print(f"ir peak: {args.run} {rail} {name}: {drop:.3f}% at ({x:.1f}, {y:.1f}) um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
