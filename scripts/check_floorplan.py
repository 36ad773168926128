#!/usr/bin/env python3
"""Floorplan and scan check of a placed lu_bank."""

import argparse
import math
import os
import re
import sys

# Targets of the partition floorplan and scan plan
UTILIZATION = 53.0
UTILIZATION_TOLERANCE = 3.0
MAX_ASPECT = 1.2
MACRO = "fakeram_256x64"
MACRO_COUNT = 8
PIN_CHANNEL = 10.0
ROUTING_CHANNEL = 16.0
KEEPOUT_X = 5.0
KEEPOUT_Y = 2.0
PORT_REACH = 40.0
CHAINS = 4
SIGNAL_TOP_LAYER = "M5"
SUPPLY_LAYER = "M6"
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
INTERFACES = [
    ("clock and reset", re.compile(r"^(clk|rst_n)$")),
    ("scan", re.compile(r"^(scan_|test_mode)")),
    ("command", re.compile(r"^cmd_")),
    ("crossbar in", re.compile(r"^xin_")),
    ("crossbar out", re.compile(r"^xout_")),
    ("candidate", re.compile(r"^cand_")),
    ("pivot", re.compile(r"^piv_")),
    ("status", re.compile(r"^sts_")),
]


def read_lef(paths):
    """Size, class and pin directions of every macro in the LEF files."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    masters[name]["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == name:
                        name = None
    return masters


def statements(text, section):
    """The statements of one DEF section, each as a list of words."""
    match = re.search(r"^\s*%s\s+\d+\s*;(.*?)^\s*END\s+%s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [item.split() for item in match.group(1).split(";") if item.strip()]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    design["die"] = die

    # Rows give the core
    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
        rows.append((x / units, y / units, (x + count_x * step_x) / units, count_x * step_x / units))
    design["rows"] = rows

    components = {}
    for words in statements(text, "COMPONENTS"):
        if words[0] != "-":
            continue
        name, master = words[1], words[2]
        location = None
        orient = "N"
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER", "FIRM") and words[index + 1] == "(":
                location = (float(words[index + 2]) / units, float(words[index + 3]) / units)
                orient = words[index + 5]
        components[name] = {"master": master, "location": location, "orient": orient}
    design["components"] = components

    pins = {}
    for words in statements(text, "PINS"):
        if words[0] != "-":
            continue
        pin = {"layers": [], "location": None, "use": "SIGNAL", "shape": None}
        for index, word in enumerate(words):
            if word == "LAYER":
                pin["layers"].append(words[index + 1])
                if pin["shape"] is None:
                    pin["shape"] = [float(words[index + value]) / units for value in (3, 4, 7, 8)]
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word in ("PLACED", "FIXED") and words[index + 1] == "(":
                pin["location"] = (float(words[index + 2]) / units, float(words[index + 3]) / units)
        pins[words[1]] = pin
    design["pins"] = pins

    nets = {}
    for words in statements(text, "NETS"):
        if words[0] != "-":
            continue
        connections = []
        index = 2
        while index < len(words) and words[index] == "(":
            connections.append((words[index + 1], words[index + 2]))
            index += 4
        nets[words[1]] = connections
    design["nets"] = nets

    supply_layers = set()
    for words in statements(text, "SPECIALNETS"):
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(words):
                supply_layers.add(words[index + 1])
    design["supply_layers"] = supply_layers
    return design


class Check:
    def __init__(self):
        self.misses = 0

    def item(self, name, passed, detail):
        print("%-28s %s  %s" % (name, "ok  " if passed else "MISS", detail))
        if not passed:
            self.misses += 1


def box_of(component, masters):
    width, height = masters[component["master"]]["size"]
    x, y = component["location"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(first, second):
    return first[0] < second[2] - 1e-6 and second[0] < first[2] - 1e-6 and first[1] < second[3] - 1e-6 and second[1] < first[3] - 1e-6


def check_outline(check, design, masters):
    die = design["die"]
    rows = design["rows"]
    core = (min(row[0] for row in rows), min(row[1] for row in rows), max(row[2] for row in rows), max(row[1] for row in rows) + 0.27)
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = max(width, height) / min(width, height)
    check.item("outline aspect", aspect <= MAX_ASPECT, "%.1f x %.1f um, aspect %.3f (at most %.1f)" % (width, height, aspect, MAX_ASPECT))

    area = 0.0
    for component in design["components"].values():
        size = masters[component["master"]]["size"]
        area += size[0] * size[1]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = 100.0 * area / core_area
    check.item("utilization", abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
               "%.1f%% of %.0f um2 (target %.0f%% within %.0f)" % (utilization, core_area, UTILIZATION, UTILIZATION_TOLERANCE))
    return core


def check_macros(check, design, masters, core):
    macros = sorted((name for name, component in design["components"].items() if component["master"] == MACRO))
    check.item("macro count", len(macros) == MACRO_COUNT, "%d of %s (%d expected)" % (len(macros), MACRO, MACRO_COUNT))
    if not macros or any(design["components"][name]["location"] is None for name in macros):
        check.item("macro placement", False, "macros missing or unplaced")
        return []
    boxes = {name: box_of(design["components"][name], masters) for name in macros}

    # Two rows of four, flush with the north-west corner
    row_bottoms = sorted({round(boxes[name][1], 3) for name in macros})
    check.item("macro rows", len(row_bottoms) == 2, "bottom edges at %s um" % ", ".join("%.3f" % value for value in row_bottoms))
    left = min(box[0] for box in boxes.values())
    top = max(box[3] for box in boxes.values())
    check.item("macro corner", abs(left - core[0]) < 0.06 and 0 <= core[3] - top < 0.5,
               "array at x %.3f, top %.3f, core west %.3f, north %.3f" % (left, top, core[0], core[3]))
    if len(row_bottoms) != 2:
        return list(boxes.values())

    # Facing pairs: mirrored on the left, upright on the right
    for row_index, bottom in enumerate(row_bottoms):
        members = sorted((boxes[name][0], name) for name in macros if round(boxes[name][1], 3) == bottom)
        orients = [design["components"][name]["orient"] for _, name in members]
        check.item("macro orientation, row %d" % row_index, orients == ["FN", "N", "FN", "N"],
                   "west to east %s (FN N FN N expected)" % " ".join(orients))
        for pair in range(len(members) // 2):
            west = boxes[members[2 * pair][1]]
            east = boxes[members[2 * pair + 1][1]]
            gap = east[0] - west[2]
            check.item("pin channel, row %d pair %d" % (row_index, pair), PIN_CHANNEL - 1e-3 <= gap <= PIN_CHANNEL + 0.2,
                       "%.3f um (%.1f)" % (gap, PIN_CHANNEL))
    lower_top = max(box[3] for box in boxes.values() if round(box[1], 3) == row_bottoms[0])
    channel = row_bottoms[1] - lower_top
    check.item("routing channel", ROUTING_CHANNEL - 1e-3 <= channel <= ROUTING_CHANNEL + 0.2, "%.3f um (%.1f)" % (channel, ROUTING_CHANNEL))
    return list(boxes.values())


def check_keepouts(check, design, masters, macro_boxes):
    zones = [(box[0] - KEEPOUT_X, box[1] - KEEPOUT_Y, box[2] + KEEPOUT_X, box[3] + KEEPOUT_Y) for box in macro_boxes]
    rows = [row for row in design["rows"] if any(overlap((row[0], row[1], row[2], row[1] + 0.27), zone) for zone in zones)]
    check.item("keep-out rows", not rows,
               "%d rows within %.0f um beside or %.0f um above and below a macro" % (len(rows), KEEPOUT_X, KEEPOUT_Y))

    # Cells count once they are legalized, which puts each on a row
    row_starts = {round(row[1], 3) for row in design["rows"]}
    cells = [(name, component) for name, component in design["components"].items()
             if not masters[component["master"]]["class"].startswith("BLOCK") and component["location"] is not None]
    legal = all(round(component["location"][1], 3) in row_starts for _, component in cells)
    if legal:
        intruders = [name for name, component in cells if any(overlap(box_of(component, masters), zone) for zone in zones)]
        check.item("keep-out cells", not intruders,
                   "%d cells inside a keep-out%s" % (len(intruders), (": " + ", ".join(intruders[:5])) if intruders else ""))
    else:
        print("%-28s %s  %s" % ("keep-out cells", "--  ", "not legalized yet, so only the rows are checked"))

    short = [row for row in design["rows"] if row[3] < 14.0]
    check.item("short rows", not short, "%d rows under 14 um, which get no taps" % len(short))


def check_pins(check, design):
    die = design["die"]
    signal = {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    unplaced = [name for name, pin in signal.items() if pin["location"] is None or pin["shape"] is None]
    check.item("ports placed", not unplaced, "%d signal ports, %d unplaced" % (len(signal), len(unplaced)))
    placed = {name: pin for name, pin in signal.items() if name not in unplaced}
    if not placed:
        return

    east = [name for name, pin in placed.items() if abs(pin["location"][0] + pin["shape"][2] - die[2]) < 0.01]
    check.item("port side", len(east) == len(placed), "%d of %d on the east edge" % (len(east), len(placed)))
    reach = max(pin["location"][1] - die[1] for pin in placed.values())
    check.item("port reach", reach <= PORT_REACH, "within %.1f um of the south-east corner (%.0f)" % (reach, PORT_REACH))
    layers = sorted({layer for pin in placed.values() for layer in pin["layers"]})
    high = [layer for layer in layers if LAYERS.index(layer) > LAYERS.index(SIGNAL_TOP_LAYER)]
    check.item("port layers", not high, "on %s (at most %s)" % (" ".join(layers), SIGNAL_TOP_LAYER))

    # Each interface keeps to its own stretch of the edge
    spans = {}
    for name, pin in placed.items():
        group = next((label for label, pattern in INTERFACES if pattern.match(name)), "other")
        low, top = spans.get(group, (math.inf, -math.inf))
        spans[group] = (min(low, pin["location"][1]), max(top, pin["location"][1]))
    mixed = []
    for name, pin in placed.items():
        group = next((label for label, pattern in INTERFACES if pattern.match(name)), "other")
        for other, (low, top) in spans.items():
            if other != group and low < pin["location"][1] < top:
                mixed.append("%s inside %s" % (name, other))
    check.item("port groups", not mixed and "other" not in spans,
               "%d interfaces%s" % (len(spans), (", " + ", ".join(mixed[:4])) if mixed else (", unknown ports" if "other" in spans else "")))

    supply = {name: pin for name, pin in design["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    supply_layers = sorted({layer for pin in supply.values() for layer in pin["layers"]})
    check.item("supply pins", bool(supply) and supply_layers == [SUPPLY_LAYER], "%d pins on %s (%s)" % (len(supply), " ".join(supply_layers) or "none", SUPPLY_LAYER))


def check_layers(check, design, flow_script):
    with open(flow_script) as handle:
        text = handle.read()
    match = re.search(r"set_routing_layers\s+.*-signal\s+(\S+)-(\S+)", text)
    top = match.group(2) if match else None
    check.item("signal routing layers", top is not None and LAYERS.index(top) <= LAYERS.index(SIGNAL_TOP_LAYER),
               "%s in %s (up to %s)" % (match.group(0).split(None, 1)[1] if match else "no set_routing_layers", os.path.basename(flow_script), SIGNAL_TOP_LAYER))
    layers = design["supply_layers"]
    high = [layer for layer in layers if layer in LAYERS and LAYERS.index(layer) > LAYERS.index(SUPPLY_LAYER)]
    check.item("supply layers", bool(layers) and not high, "grid on %s (up to %s)" % (" ".join(sorted(layers)) or "nothing", SUPPLY_LAYER))


def check_scan(check, design, masters, synchronizers):
    components = design["components"]
    sinks = {}
    drivers = {}
    for net, connections in design["nets"].items():
        for owner, pin in connections:
            if owner == "PIN":
                sinks.setdefault(net, []).append(("PIN", pin))
                continue
            master = masters[components[owner]["master"]]
            if master["pins"].get(pin) == "OUTPUT":
                drivers[(owner, pin)] = net
            else:
                sinks.setdefault(net, []).append((owner, pin))
    pin_net = {}
    for net, connections in design["nets"].items():
        for owner, pin in connections:
            if owner == "PIN":
                pin_net[pin] = net

    def reach(net):
        """Scan inputs and ports that a net reaches through buffers and inverters."""
        found = []
        pending = [net]
        seen = set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for owner, pin in sinks.get(current, []):
                if owner == "PIN":
                    found.append(("PIN", pin))
                    continue
                master = components[owner]["master"]
                if master.startswith("SDF") and pin == "SI":
                    found.append((owner, pin))
                elif PASS_THROUGH.match(master):
                    for out in masters[master]["pins"]:
                        if masters[master]["pins"][out] == "OUTPUT" and (owner, out) in drivers:
                            pending.append(drivers[(owner, out)])
        return found

    scan_flops = {name for name, component in components.items() if component["master"].startswith("SDF")}
    visited = set()
    for chain in range(CHAINS):
        start = "scan_in[%d]" % chain
        end = "scan_out[%d]" % chain
        length = 0
        fault = ""
        current = pin_net.get(start)
        if current is None:
            fault = "no net on %s" % start
        while current is not None and not fault:
            found = reach(current)
            flops = [owner for owner, pin in found if owner != "PIN"]
            ports = [pin for owner, pin in found if owner == "PIN" and pin.startswith("scan_out")]
            if ports:
                if ports != [end] or flops:
                    fault = "ends at %s" % ", ".join(ports)
                break
            if len(flops) != 1:
                fault = "%d scan inputs after %d flops" % (len(flops), length)
                break
            flop = flops[0]
            if flop in visited:
                fault = "%s twice" % flop
                break
            visited.add(flop)
            length += 1
            current = drivers.get((flop, "QN"))
            if current is None:
                fault = "%s has no output net" % flop
        check.item("scan chain %d" % chain, not fault and length > 0, "%s to %s, %d flops%s" % (start, end, length, (", " + fault) if fault else ""))
    left = len(scan_flops - visited)
    check.item("scan coverage", left == 0 and bool(scan_flops), "%d scan flops, %d off the chains" % (len(scan_flops), left))

    plain = sorted(name for name, component in components.items()
                   if REGISTER.match(component["master"]) and not component["master"].startswith("SDF")
                   and not any(re.fullmatch(pattern, name) for pattern in synchronizers))
    check.item("non-scan flops", not plain, "%d%s" % (len(plain), (": " + ", ".join(plain[:5])) if plain else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--flow-script", required=True, help="layout script that sets the routing layers")
    parser.add_argument("--lef", action="append", default=[], help="LEF files beyond the kit's cells")
    parser.add_argument("--synchronizer", action="append", default=[], help="regular expression of a register allowed off the chains")
    args = parser.parse_args()

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = [os.path.join(platform, "asap7sc7p5t_28_%s_1x_220121a.lef" % vt) for vt in ("R", "L", "SL")]
    lefs.append(os.path.join(platform, MACRO + ".lef"))
    masters = read_lef(lefs + args.lef)
    print("check_floorplan: reading %s" % args.def_file)
    design = read_def(args.def_file)
    unknown = sorted({component["master"] for component in design["components"].values()} - set(masters))
    if unknown:
        print("check_floorplan: unknown masters %s" % ", ".join(unknown))
        return 2

    check = Check()
    core = check_outline(check, design, masters)
    macro_boxes = check_macros(check, design, masters, core)
    check_keepouts(check, design, masters, macro_boxes)
    check_pins(check, design)
    check_layers(check, design, args.flow_script)
    check_scan(check, design, masters, args.synchronizer)
    print("check_floorplan: %s, %d misses" % ("FAIL" if check.misses else "PASS", check.misses))
    return 1 if check.misses else 0


if __name__ == "__main__":
    sys.exit(main())
