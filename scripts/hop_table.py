#!/usr/bin/env python3
"""Table of the partition hops from the flat timing reports."""

import argparse
import sys
from pathlib import Path

BANKS = ["u_bank0", "u_bank1", "u_bank2", "u_bank3"]
GROUPS = ["cmd", "rst_n", "xin", "piv", "xout", "cand", "sts", "scan_in", "scan_out"]


def read_hops(path):
    if not path.exists():
        sys.exit(f"hop table: no {path}")
    hops = {}
    for line in path.read_text().splitlines():
        fields = line.split()
        if len(fields) >= 5 and fields[0] in BANKS:
            try:
                setup = None if fields[3] == "-" else float(fields[3])
                hops[(fields[0], fields[2])] = (setup, float(fields[4]))
            except ValueError:
                sys.exit(f"hop table: cannot read '{line}' in {path}")
    return hops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("flat_dir", type=Path, help="folder of the flat timing reports")
    args = parser.parse_args()

    slow = read_hops(args.flat_dir / "hops_func_SS.rpt")
    fast = read_hops(args.flat_dir / "hops_func_FF.rpt")
    rule = "=========  " + "  ".join(["=" * 15] * len(BANKS))
    print(rule)
    print("Ports      " + "  ".join(f"{bank:<15}" for bank in BANKS).rstrip())
    print(rule)
    for group in GROUPS:
        cells = []
        for bank in BANKS:
            if (bank, group) not in slow or (bank, group) not in fast:
                sys.exit(f"hop table: no {group} hop of {bank} at both corners")
            setup = slow[(bank, group)][0]
            if setup is None:
                sys.exit(f"hop table: no setup slack of the {group} hop of {bank} at SS")
            hold = min(slow[(bank, group)][1], fast[(bank, group)][1])
            cells.append(f"{setup:+.0f} / {hold:+.0f}")
        name = group if group in ("rst_n", "scan_in", "scan_out") else group + "_*"
        print(f"{name:<9}  " + "  ".join(f"{cell:<15}" for cell in cells).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
