#!/usr/bin/env python3
"""Partition hops by port group."""

import argparse
import re
import sys
from pathlib import Path

BANKS = ["u_bank0", "u_bank1", "u_bank2", "u_bank3"]
FUNCTIONAL = {"cmd": "in", "rst_n": "in", "xin": "in", "piv": "in", "xout": "out", "cand": "out", "sts": "out"}
SCAN_LINKS = {"scan_in": "in", "scan_out": "out"}
WAYS = {**FUNCTIONAL, **SCAN_LINKS}
CORNERS = ["SS", "FF"]

NUMBER = r"[-+]?\d+(?:\.\d+)?"
HEADER = re.compile(r"bank\s+way\s+interface\s+setup ps\s+hold ps\s+worst hold path")
ROW = re.compile(rf"(u_bank\d+)\s+(in|out)\s+(\S+)\s+(-|{NUMBER})\s+({NUMBER})\s+\S+ -> \S+")
SUMMARY_SS = re.compile(rf"flat: func_SS worst hop setup ({NUMBER}) ps, hold ({NUMBER}) ps")
SUMMARY_FF = re.compile(rf"flat: func_FF worst hop hold ({NUMBER}) ps")
REFERENCE = re.compile(r"flat: \w+ mean arrival [^,]+ at \d+ top registers, .* over all \d+ registers")
WHOLE = re.compile(rf"flat: whole design setup {NUMBER} ps, TNS {NUMBER} ps, hold {NUMBER} ps")
OFFSET = re.compile(rf"flat: core_clk mean arrival .*, partitions' registers ({NUMBER}) ps from the top's mean")
PERIOD = re.compile(rf"create_clock\s+-name\s+core_clk\s+-period\s+({NUMBER})\s")


class Run:
    """Hops of one flat run folder, functional mode at SS and FF."""

    def __init__(self, label, folder):
        self.label = label
        self.folder = folder
        self.errors = []
        self.setup = {}
        self.hold = {corner: {} for corner in CORNERS}
        self.offset = {}
        self.period = None

    def fail(self, message):
        self.errors.append(f"{self.label}: {message}")

    def read(self):
        for corner in CORNERS:
            self.read_hops(corner)
        self.read_period()

    def read_hops(self, corner):
        path = self.folder / f"hops_func_{corner}.rpt"
        if not path.is_file():
            self.fail(f"no report {path}")
            return
        print(f"hop groups: reading {path}")
        seen = {}
        summary = None
        for number, line in enumerate(path.read_text().splitlines(), start=1):
            text = line.strip()
            if not text or HEADER.fullmatch(text):
                continue

            # Take the reference, summary and whole-design lines
            if text.startswith("flat: "):
                offset = OFFSET.fullmatch(text)
                worst = (SUMMARY_SS if corner == "SS" else SUMMARY_FF).fullmatch(text)
                if offset:
                    self.offset[corner] = float(offset.group(1))
                elif worst:
                    summary = [float(value) for value in worst.groups()]
                elif not REFERENCE.fullmatch(text) and not WHOLE.fullmatch(text.replace(f"func_{corner} ", "", 1)):
                    self.fail(f"cannot read line {number} of {path}: '{text}'")
                continue

            # Read one hop, or refuse the line
            match = ROW.fullmatch(text)
            if not match:
                self.fail(f"cannot read line {number} of {path}: '{text}'")
                continue
            bank, way, group, setup, hold = match.groups()
            if bank not in BANKS or group not in WAYS or WAYS[group] != way:
                self.fail(f"unknown hop '{bank} {way} {group}' on line {number} of {path}")
                continue
            if (bank, group) in seen:
                self.fail(f"{bank} {group} twice in {path}, lines {seen[(bank, group)]} and {number}")
                continue
            if (setup == "-") != (corner == "FF"):
                self.fail(f"setup '{setup}' of {bank} {group} on line {number} of {path} does not fit {corner}")
                continue
            seen[(bank, group)] = number
            if corner == "SS":
                self.setup[(bank, group)] = float(setup)
            self.hold[corner][(bank, group)] = float(hold)

        # Require every group of every bank, the offset and the summary
        for bank in BANKS:
            for group in WAYS:
                if (bank, group) not in seen:
                    self.fail(f"no {group} hop of {bank} in {path}")
        if corner not in self.offset:
            self.fail(f"no offset of the partitions' registers in {path}")
        if summary is None:
            self.fail(f"no func_{corner} worst hop line in {path}")
            return

        # Check the rows against the report's own worst hop
        if len(seen) == len(BANKS) * len(WAYS):
            worst = [min(self.hold[corner].values())]
            if corner == "SS":
                worst.insert(0, min(self.setup.values()))
            for read, stated in zip(worst, summary):
                if abs(read - stated) > 0.05:
                    self.fail(f"rows of {path} give {read:+.1f} ps where its worst hop line gives {stated:+.1f} ps")

    def read_period(self):
        path = self.folder / "constraints_func_SS.sdc"
        if not path.is_file():
            self.fail(f"no constraints {path}")
            return
        match = PERIOD.search(path.read_text())
        if not match:
            self.fail(f"no core_clk period in {path}")
            return
        self.period = float(match.group(1))

    def worst(self, groups, check):
        """Worst slack, bank and group over the given groups."""
        cells = []
        for group in groups:
            for bank in BANKS:
                if check == "setup SS":
                    cells.append((self.setup[(bank, group)], bank, group))
                else:
                    cells.append((self.hold[check.split()[1]][(bank, group)], bank, group))
        return min(cells)


def table(runs, rows):
    widths = [18, 9] + [24] * len(runs)
    rule = "  ".join("=" * width for width in widths)
    heading = ["Group", "Check"] + [f"{run.label} ({run.period:.0f} ps)" for run in runs]
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(heading, widths)).rstrip(), rule]
    for name, cells in rows:
        lines.append("  ".join(f"{cell:<{width}}" for cell, width in zip([name] + cells, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def group_rows(runs, groups):
    rows = []
    for group in groups:
        name = group if group in ("rst_n", "scan_in", "scan_out") else group + "_*"
        for check in ("setup SS", "hold SS", "hold FF"):
            cells = []
            for run in runs:
                slack, bank, _ = run.worst([group], check)
                cells.append(f"{slack:+.1f} {bank}")
            rows.append((name if check == "setup SS" else "", [check] + cells))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", metavar="LABEL=FOLDER", help="flat run folder of sign-off manner reports")
    args = parser.parse_args()

    # Read every folder before judging any
    runs = []
    for pair in args.runs:
        label, separator, folder = pair.partition("=")
        if not separator or not label or not folder:
            sys.exit(f"hop groups: FAIL, '{pair}' is not LABEL=FOLDER")
        runs.append(Run(label, Path(folder)))
    errors = []
    for run in runs:
        run.read()
        errors.extend(run.errors)
    if errors:
        for error in errors:
            print(f"hop groups: FAIL, {error}")
        sys.exit(f"hop groups: FAIL, {len(errors)} {'problem' if len(errors) == 1 else 'problems'} in the reports")

    # Functional hops by port group
    print()
    print("Functional hops, worst over the four banks (ps)")
    print()
    rows = group_rows(runs, FUNCTIONAL)
    for check in ("setup SS", "hold SS", "hold FF"):
        cells = []
        for run in runs:
            slack, bank, group = run.worst(FUNCTIONAL, check)
            cells.append(f"{slack:+.1f} {bank} {group}")
        rows.append(("worst functional" if check == "setup SS" else "", [check] + cells))
    for corner in CORNERS:
        rows.append(("bank clock offset" if corner == "SS" else "",
                     [corner] + [f"{run.offset[corner]:+.1f}" for run in runs]))
    print(table(runs, rows))
    print()
    print("The bank clock offset is the mean clock arrival of the partitions' registers less the top's mean.")

    # Scan links, apart from the functional hops
    print()
    print("Scan links, listed apart from the hops (ps)")
    print()
    print(table(runs, group_rows(runs, SCAN_LINKS)))
    print()
    print("scan_out ends at a lockup latch that opens on the falling edge, so its setup is a half-cycle path.")


if __name__ == "__main__":
    main()
