#!/usr/bin/env python3
"""Timing view of a level against its extracted layout."""

import argparse
import bisect
import fnmatch
import re
import sys

# A difference fails beyond the larger of these. 3 ps is the hold margin
# to which the top's tree stage repairs, so an error within it is covered
# there. A long delay also carries the table model's own error, which grows
# with it: 2% is half the 4% by which sign-off reads late data slower than
# the cell tables, which a table can follow only in part.
FLOOR_PS = 3.0
SHARE = 0.02

GROUP_PATTERNS = "xout_* cand_* sts_* scan_out* cmd_* xin_* piv_* rst_n scan_in*"

TOKEN = re.compile(r'([A-Za-z_]\w*)\s*\(([^)]*)\)\s*\{|\}|([A-Za-z_]\w*)\s*(?::\s*([^;]*)|\(([^)]*)\))\s*;')


class ViewError(Exception):
    pass


def parse_liberty(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    root = {"kind": "root", "name": "", "attrs": {}, "groups": []}
    stack = [root]
    for match in TOKEN.finditer(text):
        if match.group(1):
            node = {"kind": match.group(1), "name": match.group(2).strip().strip('"'), "attrs": {}, "groups": []}
            stack[-1]["groups"].append(node)
            stack.append(node)
        elif match.group(0) == "}":
            if len(stack) == 1:
                raise ViewError(f"{path}: unbalanced braces")
            stack.pop()
        else:
            value = match.group(4) if match.group(4) is not None else match.group(5)
            stack[-1]["attrs"].setdefault(match.group(3), []).append(value.strip())
    libraries = [node for node in root["groups"] if node["kind"] == "library"]
    if len(stack) != 1 or not libraries:
        raise ViewError(f"{path}: no complete library group")
    return libraries[0]


def attribute(node, name, default=None):
    values = node["attrs"].get(name)
    return values[0].strip('"') if values else default


def numbers(text):
    return [float(value) for value in text.replace('"', " ").replace(",", " ").split()]


class Table:
    def __init__(self, node, templates):
        template = templates.get(node["name"], {})
        self.variables = []
        self.axes = []
        for index in (1, 2):
            variable = attribute(template, f"variable_{index}") if template else None
            axis = attribute(node, f"index_{index}") or (attribute(template, f"index_{index}") if template else None)
            if variable is None:
                break
            self.variables.append(variable)
            self.axes.append(numbers(axis))
        rows = [numbers(row) for row in re.findall(r'"([^"]*)"', node["attrs"]["values"][0])]
        self.values = rows if len(self.axes) == 2 else [sum(rows, [])]

    def at(self, **points):
        try:
            coordinates = [points[variable] for variable in self.variables]
        except KeyError as missing:
            raise ViewError(f"table indexed by {self.variables}, no figure for {missing}")
        if not self.axes:
            return self.values[0][0]
        if len(self.axes) == 1:
            return interpolate(self.axes[0], self.values[0], coordinates[0])
        column = [interpolate(self.axes[1], row, coordinates[1]) for row in self.values]
        return interpolate(self.axes[0], column, coordinates[0])


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    upper = min(max(bisect.bisect_right(axis, point), 1), len(axis) - 1)
    lower = upper - 1
    share = (point - axis[lower]) / (axis[upper] - axis[lower])
    return values[lower] + share * (values[upper] - values[lower])


# Pin and cell attributes that name or describe an object rather than give
# a figure of it
DESCRIPTORS = {"direction", "clock", "bus_type", "related_power_pin", "related_ground_pin", "pg_type", "voltage_name",
               "is_macro_cell", "timing_model_type", "interface_timing", "dont_touch", "dont_use"}


def read_view(path):
    library = parse_liberty(path)
    templates = {node["name"]: node for node in library["groups"] if node["kind"] == "lu_table_template"}
    cells = [node for node in library["groups"] if node["kind"] == "cell"]
    if len(cells) != 1:
        raise ViewError(f"{path}: {len(cells)} cells, not one")
    pins = {}
    carried = {}

    def count(kind):
        carried[kind] = carried.get(kind, 0) + 1

    def collect(node):
        for child in node["groups"]:
            if child["kind"] == "bus":
                collect(child)
            elif child["kind"] == "pin":
                arcs = []
                for timing in child["groups"]:
                    if timing["kind"] != "timing":
                        count(("pin group", timing["kind"]))
                        continue
                    tables = {table["kind"]: Table(table, templates) for table in timing["groups"]}
                    arc = {
                        "type": attribute(timing, "timing_type", "combinational"),
                        "related": attribute(timing, "related_pin"),
                        "early": attribute(timing, "sdf_cond") is not None,
                        "tables": tables,
                    }
                    arcs.append(arc)
                    for table in tables:
                        count(("table", arc["type"], table))
                for name in child["attrs"]:
                    if name not in DESCRIPTORS:
                        count(("pin attribute", name))
                pins[child["name"]] = {"capacitance": float(attribute(child, "capacitance", "0")), "arcs": arcs}
            elif child["kind"] not in ("pg_pin", "bus_type"):
                count(("cell group", child["kind"]))

    collect(cells[0])
    for name in cells[0]["attrs"]:
        if name not in DESCRIPTORS:
            count(("cell attribute", name))
    return attribute(library, "time_unit"), pins, carried


def arcs_of(pin, kind, related=None):
    return [arc for arc in pin["arcs"] if arc["type"] == kind and (related is None or arc["related"] == related)]


def read_figures(path):
    rows = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            rows.append(fields)
    if not rows:
        raise ViewError(f"{path}: no figures")
    return rows


def number(text):
    return None if text == "-" else float(text)


def group_of(port, patterns):
    for pattern in patterns:
        if fnmatch.fnmatchcase(port, pattern):
            return pattern.rstrip("*_[")
    return re.sub(r"\[\d+\]$", "", port)


class Result:
    def __init__(self, corner, carried):
        self.corner = corner
        self.carried = carried
        self.figures = []
        self.points = {"clock slews": set(), "data slews": set(), "loads": set()}
        self.idle = []

    def add(self, group, port, clock, figure, point, view, extracted, kind):
        tolerance = max(FLOOR_PS, SHARE * abs(extracted)) if extracted is not None else FLOOR_PS
        if view is None or extracted is None:
            difference = None
        else:
            difference = view - extracted
        self.figures.append({
            "group": group, "port": port, "clock": clock, "figure": figure, "point": point, "view": view,
            "extracted": extracted, "difference": difference, "tolerance": tolerance, "kind": kind,
        })

    @staticmethod
    def excess(figure):
        if figure["difference"] is None:
            return float("inf")
        return abs(figure["difference"]) - figure["tolerance"]


# Tables that the check compares, by timing type, and how it reads them
COMPARED = {
    "rising_edge": {"cell_rise", "cell_fall"},
    "setup_rising": {"rise_constraint", "fall_constraint"},
    "hold_rising": {"rise_constraint", "fall_constraint"},
    "max_clock_tree_path": {"cell_rise", "cell_fall"},
    "min_clock_tree_path": {"cell_rise", "cell_fall"},
}
COMPARED_AS = {
    "rising_edge": "clock-to-output, early from the groups with an sdf_cond, late from the others",
    "setup_rising": "setup",
    "hold_rising": "hold",
    "max_clock_tree_path": "clock tree path max (mean of rise and fall) against the register mean",
    "min_clock_tree_path": "clock tree path min (mean of rise and fall) against the register min",
}

COMPARED_AT = {
    "rising_edge": ("clock slews", "loads"),
    "setup_rising": ("clock slews", "data slews"),
    "hold_rising": ("clock slews", "data slews"),
    "max_clock_tree_path": ("clock slews",),
    "min_clock_tree_path": ("clock slews",),
}


def compare(view_path, figures_path, corner, patterns, early_derate, late_derate):
    time_unit, pins, carried = read_view(view_path)
    if time_unit not in ("1ps", "1.0ps"):
        raise ViewError(f"{view_path}: time unit {time_unit}, the figures are in ps")
    result = Result(corner, carried)
    covered = set()
    reached = set()
    for row in read_figures(figures_path):
        kind, port = row[0], row[1]
        pin = pins.get(port)
        if pin is None:
            raise ViewError(f"{view_path}: no pin {port}")
        group = group_of(port, patterns)
        if kind == "clock":
            slew = float(row[2])
            register_min, register_mean = float(row[4]), float(row[5])
            point = f"clock slew {slew:g} ps"
            result.points["clock slews"].add(slew)
            # Take the mean of the rise and fall tables, as the abstract moves
            # them and the top's tree reads them
            for side, extracted, label in (("max", register_mean, "register mean"), ("min", register_min, "register min")):
                covered.add((port, f"{side}_clock_tree_path", None))
                arcs = arcs_of(pin, f"{side}_clock_tree_path")
                view = None
                if arcs and {"cell_rise", "cell_fall"} <= arcs[0]["tables"].keys():
                    tables = arcs[0]["tables"]
                    view = (tables["cell_rise"].at(input_net_transition=slew) + tables["cell_fall"].at(input_net_transition=slew)) / 2
                result.add(group, port, port, f"clock tree path {side} against the {label}", point, view, extracted, "clock")
        elif kind == "output":
            clock, slew, load = row[2], float(row[3]), float(row[4])
            covered.add((port, "rising_edge", clock))
            total = load + pin["capacitance"]
            point = f"clock slew {slew:g} ps, load {load:g} fF"
            result.points["clock slews"].add(slew)
            result.points["loads"].add(load)
            # Take the early times from the groups with an sdf_cond, where the
            # writer of the views puts them, as its header says
            arcs = arcs_of(pin, "rising_edge", clock)
            early = [arc for arc in arcs if arc["early"]] or arcs
            late = [arc for arc in arcs if not arc["early"]] or arcs
            # Derate the view's arcs as the top's constraints do
            extracted = dict(zip(("rise early", "rise late", "fall early", "fall late"), (number(value) for value in row[5:9])))
            for name, figure in extracted.items():
                edge, side = name.split()
                chosen = early if side == "early" else late
                derate = early_derate if side == "early" else late_derate
                table = f"cell_{edge}"
                view = chosen[0]["tables"][table].at(input_net_transition=slew, total_output_net_capacitance=total) * derate \
                    if chosen and table in chosen[0]["tables"] else None
                if figure is not None:
                    reached.add(port)
                if view is None and figure is None:
                    continue
                result.add(group, port, clock, f"clock-to-output {side} {edge}", point, view, figure, "output")
        elif kind == "input":
            clock, slew, data_slew = row[2], float(row[3]), float(row[4])
            covered.update({(port, "setup_rising", clock), (port, "hold_rising", clock)})
            point = f"clock slew {slew:g} ps, data slew {data_slew:g} ps"
            result.points["clock slews"].add(slew)
            result.points["data slews"].add(data_slew)
            extracted = dict(zip(("setup rise", "setup fall", "hold rise", "hold fall"), (number(value) for value in row[5:9])))
            for name, figure in extracted.items():
                check, edge = name.split()
                arcs = arcs_of(pin, f"{check}_rising", clock)
                table = f"{edge}_constraint"
                view = arcs[0]["tables"][table].at(related_pin_transition=slew, constrained_pin_transition=data_slew) \
                    if arcs and table in arcs[0]["tables"] else None
                if figure is not None:
                    reached.add(port)
                if view is None and figure is None:
                    continue
                result.add(group, port, clock, f"{check} {edge}", point, view, figure, "input")
        else:
            raise ViewError(f"{figures_path}: unknown row kind {kind}")

    # Every arc of a compared kind must have figures
    for name, pin in pins.items():
        for arc in pin["arcs"]:
            if arc["type"] in COMPARED and (name, arc["type"], arc["related"]) not in covered:
                result.add(group_of(name, patterns), name, arc["related"], f"{arc['type']} arc in the view", "no figures",
                           None, None, "missing")
    result.idle = sorted(name for name, pin in pins.items() if not pin["arcs"] and name not in reached)
    return result


def show(value):
    return "none" if value is None else f"{value:.1f}"


def report(result):
    groups = {}
    for figure in result.figures:
        groups.setdefault(figure["group"], []).append(figure)
    print(f"{'group':12s} {'corner':6s} {'result':6s} {'worst ps':>9s} {'tolerance':>9s}  {'port':18s} {'figure':46s} at")
    for group, figures in groups.items():
        worst = max(figures, key=Result.excess)
        difference = "none" if worst["difference"] is None else f"{worst['difference']:+.1f}"
        verdict = "FAIL" if Result.excess(worst) > 0 else "PASS"
        print(f"{group:12s} {result.corner:6s} {verdict:6s} {difference:>9s} {worst['tolerance']:9.1f}  {worst['port']:18s} "
              f"{worst['figure']:46s} {worst['point']}")

    # The spread of view less layout for each kind of figure, over all
    # ports, by clock where the level has more than one
    clocks = {figure["clock"] for figure in result.figures if figure["kind"] in ("input", "output")}
    kinds = {}
    for figure in result.figures:
        name = figure["figure"]
        kind = name.rsplit(" ", 1)[0] if name.endswith((" rise", " fall")) else name
        if len(clocks) > 1:
            kind += f" ({figure['clock']})"
        if figure["difference"] is not None:
            kinds.setdefault(kind, []).append(figure["difference"])
    for kind, differences in kinds.items():
        print(f"spread {result.corner} {kind}: {len(differences)} figures, view less layout "
              f"{min(differences):+.2f} to {max(differences):+.2f} ps")

    # What the view carries, compared or not
    for timing_type, description in COMPARED_AS.items():
        tables = sum(number for kind, number in result.carried.items()
                     if kind[0] == "table" and kind[1] == timing_type and kind[2] in COMPARED[timing_type])
        if tables:
            points = ", ".join(f"{name} {' '.join(f'{value:g}' for value in sorted(result.points[name]))}"
                               for name in COMPARED_AT[timing_type])
            print(f"compared {result.corner}: {description}, {tables} tables, at {points}")
    for kind, number in sorted(result.carried.items()):
        if kind[0] == "table" and kind[2] in COMPARED.get(kind[1], ()):
            continue
        print(f"unchecked {result.corner}: {' '.join(kind)}, {number} in the view")
    print(f"unchecked {result.corner}: table points other than those compared, and loads above "
          f"{max(result.points['loads'], default=0):g} fF")
    if result.idle:
        print(f"views: {len(result.idle)} ports without arcs in the view and without paths in the layout: "
              f"{' '.join(result.idle)}")

    failures = {}
    for figure in result.figures:
        if Result.excess(figure) > 0:
            key = (figure["port"], figure["clock"], figure["kind"] in ("clock", "missing") and figure["figure"])
            if key not in failures or Result.excess(figure) > Result.excess(failures[key]):
                failures[key] = figure
    for figure in failures.values():
        difference = "no match" if figure["difference"] is None else f"difference {figure['difference']:+.1f} ps"
        print(f"FAIL {result.corner} {figure['port']} {figure['figure']} at {figure['point']}: view {show(figure['view'])} ps, "
              f"extracted {show(figure['extracted'])} ps, {difference}, tolerance {figure['tolerance']:.1f} ps")
    return len(failures)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("view", help="Liberty view of the level")
    parser.add_argument("figures", help="figures of the extracted level from scripts/check_views.tcl")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--groups", default=GROUP_PATTERNS, help="port patterns, one group each; bus names where none matches")
    parser.add_argument("--early-derate", type=float, default=0.95, help="the next level's early derate on the view's arcs")
    parser.add_argument("--late-derate", type=float, default=1.05, help="the next level's late derate on the view's arcs")
    arguments = parser.parse_args()

    print(f"views: {arguments.view} against {arguments.figures}")
    try:
        result = compare(arguments.view, arguments.figures, arguments.corner, arguments.groups.split(),
                         arguments.early_derate, arguments.late_derate)
    except (OSError, ViewError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL {arguments.corner} cannot compare: {error}")
        return 1
    print(f"views: {len(result.figures)} figures at {arguments.corner}")
    failed = report(result)
    if failed:
        print(f"views: {arguments.corner} FAIL, {failed} port or clock figures over tolerance")
        return 1
    print(f"views: {arguments.corner} PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
