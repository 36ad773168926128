#!/usr/bin/env python3
"""SLVT share of placed levels"""

import argparse
import re
import sys
from collections import Counter, defaultdict, deque

STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
SLVT = "SL"
OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)")

# Fillers, decaps, taps and end caps hold no logic and are left out of both
# counts. The filler step also places SLVT fillers, which would otherwise
# count as SLVT cells.
PHYSICAL_CELL = re.compile(r"^(FILLER|DECAP|TAPCELL|ENDCAP)")
PHYSICAL_KINDS = {"FILLER": "fillers", "DECAP": "decaps", "TAPCELL": "taps", "ENDCAP": "end caps"}


class ShareError(Exception):
    pass


def section(text, name):
    match = re.search(rf"^\s*{name}\s+(\d+)\s*;(.*?)^\s*END\s+{name}\b", text, flags=re.M | re.S)
    if not match:
        return None, None
    return int(match.group(1)), [part.split() for part in match.group(2).split(";") if part.strip()]


def read_def(path):
    """Design name, components, output ports and nets of a DEF"""
    with open(path) as handle:
        text = "".join(line for line in handle if not line.lstrip().startswith("#"))
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, flags=re.M)

    declared, statements = section(text, "COMPONENTS")
    if statements is None:
        raise ShareError("no COMPONENTS section")
    components = []
    for fields in statements:
        if fields[0] != "-" or len(fields) < 3:
            raise ShareError(f"unreadable component '{' '.join(fields)[:80]}'")
        placed = any(status in fields for status in ("PLACED", "FIXED", "COVER"))
        components.append((fields[1], fields[2], placed))
    if len(components) != declared:
        raise ShareError(f"COMPONENTS declares {declared} components and lists {len(components)}")

    outputs = set()
    for fields in section(text, "PINS")[1] or []:
        if "DIRECTION" in fields and fields[fields.index("DIRECTION") + 1:][:1] == ["OUTPUT"]:
            outputs.add(fields[1])

    # Keep each net's connections, which come before its first attribute
    nets = []
    for fields in section(text, "NETS")[1] or []:
        head = " ".join(fields[2:fields.index("+")] if "+" in fields else fields[2:])
        nets.append(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
    return (design.group(1) if design else path), components, outputs, nets


def name_unit(name):
    """Top-level instance of a hierarchical name, without its index"""
    plain = name.replace("\\", "")
    hierarchy = re.match(r"^([^./]+)[./]", plain)
    if not hierarchy:
        return None
    return re.sub(r"\[.*$", "", hierarchy.group(1))


def assign_units(level, components, outputs, nets):
    """Unit of every component

    A component whose name has a hierarchy belongs to its top-level
    instance. A register, latch, clock gate or macro without one belongs to
    the level itself, shown in parentheses. Synthesis and repair name the
    other cells without a hierarchy, so each takes the unit of the nearest
    of those that its output reaches, or (ports) where that is an output.
    """
    masters = {name: master for name, master, _ in components}
    units = {}
    for name, master in masters.items():
        unit = name_unit(name)
        if name.startswith("spare_"):
            units[name] = "spares"
        elif unit:
            units[name] = unit
        elif not STANDARD_CELL.search(master):
            units[name] = re.sub(r"\d+$", "", name.replace("\\", ""))
        elif SEQUENTIAL.match(master):
            units[name] = f"({level})"

    inputs_of = defaultdict(list)
    driver_of = {}
    for index, pins in enumerate(nets):
        for instance, pin in pins:
            if instance == "PIN":
                if pin in outputs:
                    inputs_of[("port", pin)].append(index)
            elif instance in masters:
                if STANDARD_CELL.search(masters[instance]) and pin in OUTPUT_PINS:
                    driver_of[index] = instance
                else:
                    inputs_of[instance].append(index)

    # Walk back from every unit and output port through the unnamed cells.
    # A cell that reaches several at the same depth goes to the first in the
    # queue: a named unit ahead of the level and the ports.
    queue = deque(sorted(units, key=lambda name: (units[name].startswith("("), name)))
    queue.extend(("port", port) for port in sorted(outputs))
    while queue:
        node = queue.popleft()
        unit = "(ports)" if isinstance(node, tuple) else units[node]
        for index in inputs_of[node]:
            driver = driver_of.get(index)
            if driver is not None and driver not in units:
                units[driver] = unit
                queue.append(driver)
    return {name: units.get(name, "(no load)") for name in masters}


def check(path, limit):
    """Print a level's share, by unit, and return whether it is within the limit"""
    print(f"slvt share: reading {path}", flush=True)
    try:
        level, components, outputs, nets = read_def(path)
    except OSError as error:
        print(f"slvt share: {path}: FAIL, {error.strerror.lower()}")
        return False
    except ShareError as error:
        print(f"slvt share: {path}: FAIL, {error}")
        return False

    units = assign_units(level, components, outputs, nets)
    left_out = Counter()
    vts = Counter()
    unit_cells = Counter()
    unit_slvt = Counter()
    for name, master, placed in components:
        vt = STANDARD_CELL.search(master)
        if not vt:
            left_out["macros and partitions"] += 1
        elif PHYSICAL_CELL.match(master):
            left_out[PHYSICAL_KINDS[PHYSICAL_CELL.match(master).group(1)]] += 1
        elif not placed:
            left_out["unplaced cells"] += 1
        else:
            vts[vt.group(1)] += 1
            unit_cells[units[name]] += 1
            if vt.group(1) == SLVT:
                unit_slvt[units[name]] += 1

    cells = sum(vts.values())
    if not cells:
        print(f"slvt share: {level}: FAIL, no placed standard cell in {path}")
        return False
    slvt = vts[SLVT]
    share = 100.0 * slvt / cells
    print(f"slvt share: {level} cells RVT {vts['R']}, LVT {vts['L']}, SLVT {slvt}")
    kinds = ", ".join(f"{kind} {count}" for kind, count in sorted(left_out.items()))
    print(f"slvt share: {level} left out: {kinds or 'none'}")

    # Share by unit, most SLVT cells first
    print(f"slvt share: {level} {'unit':<20} {'cells':>7} {'SLVT':>6} {'of unit':>8} {'of SLVT':>8}")
    for unit, count in sorted(unit_cells.items(), key=lambda item: (-unit_slvt[item[0]], -item[1], item[0])):
        of_slvt = f"{100.0 * unit_slvt[unit] / slvt:>7.1f}%" if slvt else f"{'-':>8}"
        print(f"slvt share: {level} {unit:<20} {count:>7} {unit_slvt[unit]:>6} "
              f"{100.0 * unit_slvt[unit] / count:>7.1f}% {of_slvt}")

    verdict = "FAIL" if share > limit else "PASS"
    print(f"slvt share: {level} {slvt} of {cells} cells SLVT ({share:.1f}%), limit {limit:.1f}%: {verdict}")
    return verdict == "PASS"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("defs", nargs="+", help="placed or routed DEF of each level")
    parser.add_argument("--limit", type=float, default=25.0, help="largest SLVT share of a level's cells, in percent")
    args = parser.parse_args()

    results = [check(path, args.limit) for path in args.defs]
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
