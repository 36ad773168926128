#!/usr/bin/env python3
"""Power of a sign-off run, split into its SRAM and logic parts."""

import argparse
import csv
import json
import sys
import tomllib
from pathlib import Path


def load_limits(path):
    with open(path, "rb") as handle:
        return tomllib.load(handle)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", type=Path, help="folder of a sign-off run")
    parser.add_argument("limits", type=Path, help="the level's limits, for the SRAM power estimates")
    args = parser.parse_args()

    report_file = args.run / "report.json"
    if not report_file.exists():
        sys.exit(f"power split: no {report_file}")
    report = json.loads(report_file.read_text())
    power = report["checks"].get("power")
    if not power or power.get("status") != "pass":
        sys.exit(f"power split: {args.run} has no passing power check")
    figures = {name: entry["value"] for name, entry in power["figures"].items()}
    for name in ("power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw",
                 "combinational_power_mw", "leakage_power_mw"):
        if name not in figures:
            sys.exit(f"power split: {args.run} gives no {name}")

    # Sum the power that the SRAM and partition models give by themselves
    estimates = load_limits(args.limits).get("power", {}).get("macro_mw", {})
    instances = args.run / "power" / "instances.tsv"
    if not instances.exists():
        sys.exit(f"power split: no {instances}")
    model = {}
    counts = {}
    leakage = {"SRAMs": 0.0, "cells": 0.0}
    with open(instances) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if row["cell"] in estimates:
                model[row["cell"]] = model.get(row["cell"], 0.0) + 1e3 * float(row["total_w"])
                counts[row["cell"]] = counts.get(row["cell"], 0) + 1
                leakage["SRAMs"] += 1e3 * float(row["leakage_w"])
            else:
                leakage["cells"] += 1e3 * float(row["leakage_w"])
    for cell in estimates:
        if cell not in counts:
            sys.exit(f"power split: no instance of {cell} in {instances}")

    name = report.get("top", report.get("name", "?"))
    lines = [f"power of {name} at TT on the workload (mW)"]
    sram_total = 0.0
    for cell in sorted(estimates):
        added = counts[cell] * estimates[cell]
        sram_total += model[cell] + added
        lines.append(f"  {cell} x{counts[cell]}: {model[cell]:.2f} from its model, "
                     f"{added:.2f} added as the estimate of {estimates[cell]} each, "
                     f"{(model[cell] + added) / counts[cell]:.2f} a macro")
    other_macros = figures["macro_power_mw"] - sram_total
    logic = figures["power_mw"] - figures["macro_power_mw"]
    lines.append(f"  SRAMs {sram_total:.2f}")
    if abs(other_macros) > 0.005:
        lines.append(f"  hardened blocks at their own runs' power {other_macros:.2f}")
    lines.append(f"  logic {logic:.2f}: clock {figures['clock_power_mw']:.2f}, "
                 f"sequential {figures['sequential_power_mw']:.2f}, "
                 f"combinational {figures['combinational_power_mw']:.2f}")
    lines.append(f"  leakage {figures['leakage_power_mw']:.3f}: SRAM models {leakage['SRAMs']:.3f}, "
                 f"other instances {leakage['cells']:.3f}")
    lines.append(f"  total {figures['power_mw']:.2f}")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
