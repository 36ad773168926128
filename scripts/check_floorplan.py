#!/usr/bin/env python3
"""Floorplan and scan check of a placed lu_bank or aksu_luf."""

import argparse
import math
import os
import re
import sys

# Outlines fixed at RTL freeze (specification, section Outline), as die
# width and height in um, held to within 5 nm
PARTITION_OUTLINE = (130.086, 130.140)
TOP_OUTLINE = (310.176, 272.160)
OUTLINE_TOLERANCE = 0.005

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
# Spare flops have SE and SI tied until a metal change puts them to use,
# so scan coverage leaves them out
SPARE = re.compile(r"^\\?spare_")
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

# Targets of the top-level floorplan and scan plan
TOP_DESIGN = "aksu_luf"
BANK = "lu_bank"
BUFFER = "fakeram_256x128"
BANK_SLOTS = [
    ("u_bank0", "north-west", "N", -1, 1),
    ("u_bank1", "north-east", "FN", 1, 1),
    ("u_bank2", "south-west", "FS", -1, -1),
    ("u_bank3", "south-east", "S", 1, -1),
]
ORIENTATIONS = {"N": "R0", "W": "R90", "S": "R180", "E": "R270", "FN": "MY", "FW": "MXR90", "FS": "MX", "FE": "MYR90"}
COLUMN_WIDTH = 50.0
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
MAX_CHANNEL = 12.0
BUFFER_REACH = (52.0, 136.0)
MACRO_HALO = 1.0
TOP_CHAINS = 16
BANK_CHAINS = 4
TOP_SIGNAL_LAYER = "M7"
STREAM_LAYERS = ("M4", "M6")
OPERAND_LAYERS = ("M5", "M7")
MESH_LAYERS = ("M8", "M9")
SYNCHRONIZER = r"u_\w+_reset\.u_sync\.stage\d.*"
SYNCHRONIZER_FLOPS = 4
TOP_PORTS = [
    ("stream", re.compile(r"^(ld|ul)_"), "west", 260),
    ("operand in", re.compile(r"^opnd_in(\[|$)"), "north", 528),
    ("operand out", re.compile(r"^opnd_out(\[|$)"), "south", 528),
    ("control", re.compile(r"^(axil_|clk$|rst_n$|scan_|test_mode$)"), "east", None),
]
EPSILON = 1e-3

# Orientations as maps of a point, in the sense of the DEF names
TRANSFORMS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def rect_values(words):
    """The corners of a LEF RECT statement."""
    values = [word for word in words[1:] if word != ";"]
    if values[0] == "MASK":
        values = values[2:]
    return tuple(float(value) for value in values[:4])


def read_lef(paths, vias=None):
    """Size, class, pins and pin shapes of every macro in the LEF files."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        via = None
        layer = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue

                # Fixed vias, which supply wiring may name
                if words[0] == "VIA" and name is None and vias is not None:
                    via = words[1]
                    vias[via] = []
                elif via is not None:
                    if words[0] == "LAYER":
                        layer = words[1]
                    elif words[0] == "RECT":
                        vias[via].append((layer, rect_values(words)))
                    elif words[0] == "END":
                        via = None
                    continue

                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}, "uses": {}, "shapes": {}}
                elif name is None:
                    continue
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "PIN":
                    pin = words[1]
                    masters[name]["shapes"][pin] = []
                elif words[0] == "DIRECTION" and pin is not None:
                    masters[name]["pins"][pin] = words[1]
                elif words[0] == "USE" and pin is not None:
                    masters[name]["uses"][pin] = words[1].rstrip(";")
                elif words[0] == "LAYER" and pin is not None:
                    layer = words[1]
                elif words[0] == "RECT" and pin is not None:
                    masters[name]["shapes"][pin].append((layer, rect_values(words)))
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
    design["text"] = text
    design["units"] = units
    return design


class Check:
    def __init__(self):
        self.misses = 0

    def item(self, name, passed, detail):
        print("%-28s %s  %s" % (name, "PASS" if passed else "MISS", detail))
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


def check_frozen_outline(check, design, outline):
    """Die width and height against the outline fixed at RTL freeze."""
    die = design["die"]
    for label, size, frozen in (("width", die[2] - die[0], outline[0]), ("height", die[3] - die[1], outline[1])):
        check.item("outline %s" % label, abs(size - frozen) <= OUTLINE_TOLERANCE,
                   "%.3f um (frozen at %.3f within %.3f)" % (size, frozen, OUTLINE_TOLERANCE))


def check_outline(check, design, masters):
    check_frozen_outline(check, design, PARTITION_OUTLINE)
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

    scan_flops = {name for name, component in components.items() if component["master"].startswith("SDF") and not SPARE.match(name)}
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
    spares = sum(1 for name, component in components.items() if component["master"].startswith("SDF") and SPARE.match(name))
    check.item("scan coverage", left == 0 and bool(scan_flops),
               "%d scan flops, %d off the chains, %d spare flops left out" % (len(scan_flops), left, spares))

    plain = sorted(name for name, component in components.items()
                   if REGISTER.match(component["master"]) and not component["master"].startswith("SDF")
                   and not any(re.fullmatch(pattern, name) for pattern in synchronizers))
    check.item("non-scan flops", not plain, "%d%s" % (len(plain), (": " + ", ".join(plain[:5])) if plain else ""))


def turn(box, orient):
    first = TRANSFORMS[orient](box[0], box[1])
    second = TRANSFORMS[orient](box[2], box[3])
    return (min(first[0], second[0]), min(first[1], second[1]), max(first[0], second[0]), max(first[1], second[1]))


def placed(component, master, box):
    """A box in the master's own coordinates, moved to where the component stands."""
    width, height = master["size"]
    outline = turn((0.0, 0.0, width, height), component["orient"])
    shape = turn(box, component["orient"])
    x, y = component["location"]
    return (shape[0] - outline[0] + x, shape[1] - outline[1] + y, shape[2] - outline[0] + x, shape[3] - outline[1] + y)


def signal_pin_boxes(component, master):
    boxes = []
    for pin, shapes in master["shapes"].items():
        if master["uses"].get(pin, "SIGNAL") in ("POWER", "GROUND"):
            continue
        boxes.extend(placed(component, master, box) for _, box in shapes)
    return boxes


def read_top_geometry(design, vias):
    """Pin shapes, supply shapes and signal wiring layers of a top-level DEF."""
    text = design["text"]
    units = design["units"]

    # Vias that the DEF defines
    for words in statements(text, "VIAS"):
        if words[0] != "-":
            continue
        shapes = []
        rule = {}
        index = 2
        while index < len(words):
            word = words[index]
            if word == "RECT":
                shapes.append((words[index + 1], tuple(float(words[index + offset]) / units for offset in (3, 4, 7, 8))))
                index += 10
            elif word in ("CUTSIZE", "CUTSPACING", "ROWCOL", "ORIGIN"):
                rule[word] = (float(words[index + 1]), float(words[index + 2]))
                index += 3
            elif word in ("ENCLOSURE", "OFFSET"):
                rule[word] = tuple(float(words[index + offset]) for offset in (1, 2, 3, 4))
                index += 5
            elif word == "LAYERS":
                rule[word] = words[index + 1:index + 4]
                index += 4
            else:
                index += 1
        if "LAYERS" in rule and "CUTSIZE" in rule:
            rows, columns = rule.get("ROWCOL", (1.0, 1.0))
            cut_x, cut_y = rule["CUTSIZE"]
            space_x, space_y = rule.get("CUTSPACING", (0.0, 0.0))
            width = columns * cut_x + (columns - 1) * space_x
            height = rows * cut_y + (rows - 1) * space_y
            origin_x, origin_y = rule.get("ORIGIN", (0.0, 0.0))
            enclosure = rule.get("ENCLOSURE", (0.0, 0.0, 0.0, 0.0))
            offset = rule.get("OFFSET", (0.0, 0.0, 0.0, 0.0))
            bottom, cut, top = rule["LAYERS"]
            for layer, extra_x, extra_y, shift_x, shift_y in (
                    (bottom, enclosure[0], enclosure[1], offset[0], offset[1]),
                    (cut, 0.0, 0.0, 0.0, 0.0),
                    (top, enclosure[2], enclosure[3], offset[2], offset[3])):
                centre_x = origin_x + shift_x
                centre_y = origin_y + shift_y
                shapes.append((layer, tuple(value / units for value in (
                    centre_x - width / 2 - extra_x, centre_y - height / 2 - extra_y,
                    centre_x + width / 2 + extra_x, centre_y + height / 2 + extra_y))))
        vias[words[1]] = shapes

    # Every shape of every pin
    pins = {}
    for words in statements(text, "PINS"):
        if words[0] != "-":
            continue
        pin = pins.setdefault(words[1], {"use": "SIGNAL", "shapes": []})
        pending = []
        for index, word in enumerate(words):
            if word == "USE":
                pin["use"] = words[index + 1]
            elif word == "LAYER":
                pending.append((words[index + 1], tuple(float(words[index + offset]) / units for offset in (3, 4, 7, 8))))
            elif word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                x = float(words[index + 2]) / units
                y = float(words[index + 3]) / units
                orient = words[index + 5]
                for layer, box in pending:
                    shape = turn(box, orient)
                    pin["shapes"].append((layer, (shape[0] + x, shape[1] + y, shape[2] + x, shape[3] + y)))
                pending = []
    design["pin_shapes"] = pins

    # Supply wires and vias
    shapes = []
    unknown = set()
    for words in statements(text, "SPECIALNETS"):
        index = 0
        while index < len(words):
            word = words[index]
            if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and index + 2 < len(words):
                if word == "SHIELD":
                    index += 1
                layer = words[index + 1]
                width = float(words[index + 2]) / units
                index += 3
                points = []
                while index < len(words) and words[index] not in ("NEW", ";"):
                    if words[index] == "+":
                        if words[index + 1] in ("SHAPE", "STYLE", "MASK"):
                            index += 3
                            continue
                        break
                    if words[index] == "(":
                        x = points[-1][0] if words[index + 1] == "*" else float(words[index + 1]) / units
                        y = points[-1][1] if words[index + 2] == "*" else float(words[index + 2]) / units
                        end = words.index(")", index)
                        # Special wires end flush with their points
                        if points:
                            half_x = width / 2 if x == points[-1][0] else 0.0
                            half_y = width / 2 if y == points[-1][1] else 0.0
                            shapes.append((layer, (min(points[-1][0], x) - half_x, min(points[-1][1], y) - half_y,
                                                   max(points[-1][0], x) + half_x, max(points[-1][1], y) + half_y)))
                        points.append((x, y))
                        index = end + 1
                        continue
                    via = words[index]
                    index += 1

                    # Repeat a via that comes as an array
                    count_x, count_y, step_x, step_y = 1, 1, 0.0, 0.0
                    if index < len(words) and words[index] == "DO":
                        count_x, count_y = int(words[index + 1]), int(words[index + 3])
                        step_x, step_y = float(words[index + 5]) / units, float(words[index + 6]) / units
                        index += 7
                    if via not in vias or not points:
                        unknown.add(via)
                        continue
                    for step in range(count_x * count_y):
                        x = points[-1][0] + (step % count_x) * step_x
                        y = points[-1][1] + (step // count_x) * step_y
                        for via_layer, box in vias[via]:
                            shapes.append((via_layer, (box[0] + x, box[1] + y, box[2] + x, box[3] + y)))
                continue
            if word == "RECT" and index + 9 < len(words):
                shapes.append((words[index + 1], tuple(float(words[index + offset]) / units for offset in (3, 4, 7, 8))))
                index += 10
                continue
            index += 1
    design["supply_wiring"] = list(shapes)
    for pin in pins.values():
        if pin["use"] in ("POWER", "GROUND"):
            shapes.extend(pin["shapes"])
    design["supply_shapes"] = shapes
    design["unknown_vias"] = sorted(unknown)

    # Layers of the signal wiring, once there is any
    signal_layers = set()
    for words in statements(text, "NETS"):
        for index, word in enumerate(words[:-1]):
            if word in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
                signal_layers.add(words[index + 1])
    design["signal_layers"] = signal_layers


def check_top_outline(check, design):
    check_frozen_outline(check, design, TOP_OUTLINE)
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = max(width, height) / min(width, height)
    check.item("outline aspect", aspect <= MAX_ASPECT, "%.3f x %.3f um, aspect %.3f (at most %.1f)" % (width, height, aspect, MAX_ASPECT))


def check_partitions(check, design, masters):
    """Place and turn of each partition, and the corner that its ports take."""
    die = design["die"]
    centre_x = (die[0] + die[2]) / 2
    centre_y = (die[1] + die[3]) / 2
    banks = {}
    zones = []
    for name, quadrant, orient, side_x, side_y in BANK_SLOTS:
        component = design["components"].get(name)
        if component is None or component["master"] != BANK or component["location"] is None:
            check.item("partition %s" % name, False, "no placed %s of that name" % BANK)
            check.item("port corner %s" % name, False, "no placed %s of that name" % BANK)
            continue
        master = masters[BANK]
        box = placed(component, master, (0.0, 0.0) + master["size"])
        banks[name] = box

        # Quadrant and orientation
        inside = die[0] - EPSILON <= box[0] and box[2] <= die[2] + EPSILON and die[1] - EPSILON <= box[1] and box[3] <= die[3] + EPSILON
        west = box[2] <= centre_x + EPSILON
        east = box[0] >= centre_x - EPSILON
        north = box[1] >= centre_y - EPSILON
        south = box[3] <= centre_y + EPSILON
        place = "%s, %s" % ("north" if north else "south" if south else "across mid-height",
                            "west" if west else "east" if east else "across the centre line")
        in_quadrant = (west if side_x < 0 else east) and (north if side_y > 0 else south)
        check.item("partition %s" % name, inside and in_quadrant and component["orient"] == orient,
                   "%s, %s, %.3f %.3f to %.3f %.3f%s (%s %s)" % (
                       ORIENTATIONS.get(component["orient"], component["orient"]), place, box[0], box[1], box[2], box[3],
                       "" if inside else ", outside the die", ORIENTATIONS[orient], quadrant))

        # Ports at the corner that faces the die centre
        corner_x = box[2] if side_x < 0 else box[0]
        corner_y = box[1] if side_y > 0 else box[3]
        edge = "east" if side_x < 0 else "west"
        pins = signal_pin_boxes(component, master)
        if not pins:
            check.item("port corner %s" % name, False, "no signal pin shapes in the view of %s" % BANK)
            continue
        off_edge = [box for box in pins if abs((box[2] if side_x < 0 else box[0]) - corner_x) > EPSILON]
        reach = max(max(abs(box[1] - corner_y), abs(box[3] - corner_y)) for box in pins)
        check.item("port corner %s" % name, not off_edge and reach <= PORT_REACH,
                   "%d of %d pin shapes on the %s edge, within %.1f um of the %s corner (%.0f)" % (
                       len(pins) - len(off_edge), len(pins), edge, reach,
                       ("north" if side_y < 0 else "south") + "-" + edge, PORT_REACH))
        zones.append((name, min(box[1] for box in pins), max(box[3] for box in pins)))
    return banks, zones


def check_column(check, design, banks):
    """Width of the centre column and of the two plain channels."""
    die = design["die"]
    for pair, west, east in (("north", "u_bank0", "u_bank1"), ("south", "u_bank2", "u_bank3")):
        if west not in banks or east not in banks:
            check.item("centre column, %s" % pair, False, "%s or %s not found" % (west, east))
            continue
        width = banks[east][0] - banks[west][2]
        check.item("centre column, %s" % pair, abs(width - COLUMN_WIDTH) <= SITE_WIDTH + EPSILON,
                   "%.3f um between %s and %s (%.0f within a site)" % (width, west, east, COLUMN_WIDTH))

    channels = {}
    for side, north, south in (("west", "u_bank0", "u_bank2"), ("east", "u_bank1", "u_bank3")):
        if north not in banks or south not in banks:
            check.item("%s channel" % side, False, "%s or %s not found" % (north, south))
            continue
        gap = banks[north][1] - banks[south][3]
        check.item("%s channel" % side, 0 < gap <= MAX_CHANNEL + EPSILON,
                   "%.3f um between %s and %s (at most %.0f)" % (gap, south, north, MAX_CHANNEL))
        if gap > 0:
            if side == "west":
                channels[side] = (die[0], banks[south][3], min(banks[north][2], banks[south][2]), banks[north][1])
            else:
                channels[side] = (max(banks[north][0], banks[south][0]), banks[south][3], die[2], banks[north][1])

    column = None
    if all(name in banks for name, _, _, _, _ in BANK_SLOTS):
        column = (max(banks["u_bank0"][2], banks["u_bank2"][2]), min(banks["u_bank1"][0], banks["u_bank3"][0]))
    return column, channels


def check_buffers(check, design, masters, column, zones):
    """The stream buffers at the two ends of the centre column."""
    die = design["die"]
    centre_y = (die[1] + die[3]) / 2
    halves = {"north": [], "south": []}
    for name, component in sorted(design["components"].items()):
        if component["master"] != BUFFER or component["location"] is None:
            continue
        box = placed(component, masters[BUFFER], (0.0, 0.0) + masters[BUFFER]["size"])
        halves["north" if box[1] + box[3] > 2 * centre_y else "south"].append((name, component, box))
    port_reach = max((max(abs(low - centre_y), abs(high - centre_y)) for _, low, high in zones), default=None)

    for half in ("north", "south"):
        label = "stream buffer, %s" % half
        if len(halves[half]) != 1:
            check.item(label, False, "%d placed %s in the %s half (1 expected)" % (len(halves[half]), BUFFER, half))
            continue
        name, component, box = halves[half][0]
        faults = []
        if component["orient"] != "FN":
            faults.append("turned %s" % ORIENTATIONS.get(component["orient"], component["orient"]))
        pins = signal_pin_boxes(component, masters[BUFFER])
        if not pins:
            faults.append("no signal pins in its view")
        elif any(abs(pin[2] - box[2]) > EPSILON for pin in pins):
            faults.append("pins not on its east edge")
        if column is None:
            faults.append("no centre column to stand in")
        elif box[0] < column[0] - EPSILON or box[2] > column[1] + EPSILON:
            faults.append("outside the column")
        end = die[3] - box[3] if half == "north" else box[1] - die[1]
        if end > ROW_HEIGHT:
            faults.append("%.3f um short of the die edge" % end)
        blocked = [bank for bank, low, high in zones if box[1] < high and low < box[3]]
        if blocked:
            faults.append("over the ports of %s" % ", ".join(blocked))
        if port_reach is None:
            faults.append("no partition ports found")
        near = min(abs(box[1] - centre_y), abs(box[3] - centre_y)) if (box[1] - centre_y) * (box[3] - centre_y) > 0 else 0.0
        far = max(abs(box[1] - centre_y), abs(box[3] - centre_y))
        check.item(label, not faults,
                   "%s, x %.3f to %.3f, %.1f to %.1f um from mid-height (%.0f to %.0f planned), partition ports within %s%s" % (
                       ORIENTATIONS.get(component["orient"], component["orient"]), box[0], box[2], near, far,
                       BUFFER_REACH[0], BUFFER_REACH[1], "%.1f um" % port_reach if port_reach is not None else "nothing",
                       (", " + ", ".join(faults)) if faults else ""))


def check_top_pins(check, design, column, channels):
    """Pin sides, pin layers and the stretch of each edge that a group takes."""
    die = design["die"]
    signal = {name: pin for name, pin in design["pin_shapes"].items() if pin["use"] not in ("POWER", "GROUND")}
    unplaced = sorted(name for name, pin in signal.items() if not pin["shapes"])
    check.item("ports placed", bool(signal) and not unplaced,
               "%d signal ports, %d unplaced%s" % (len(signal), len(unplaced), (": " + ", ".join(unplaced[:4])) if unplaced else ""))
    placed_pins = {name: pin["shapes"][0] for name, pin in signal.items() if pin["shapes"]}

    groups = {label: [] for label, _, _, _ in TOP_PORTS}
    unknown = []
    for name in sorted(placed_pins):
        label = next((label for label, pattern, _, _ in TOP_PORTS if pattern.match(name)), None)
        if label is None:
            unknown.append(name)
        else:
            groups[label].append(name)

    def on_edge(box, edge):
        return {"west": box[0] <= die[0] + EPSILON, "east": box[2] >= die[2] - EPSILON,
                "south": box[1] <= die[1] + EPSILON, "north": box[3] >= die[3] - EPSILON}[edge]

    for label, _, edge, expected in TOP_PORTS:
        names = groups[label]
        if not names:
            check.item("%s pins" % label, False, "no such ports found")
            continue
        passed = expected is None or len(names) == expected
        notes = ["%d ports" % len(names) + (" (%d)" % expected if expected is not None else "")]
        off_edge = [name for name in names if not on_edge(placed_pins[name][1], edge)]
        passed &= not off_edge
        notes.append("%d off the %s edge" % (len(off_edge), edge))

        # West and east pins stand in their channel, north and south ones in the column
        if edge in ("west", "east"):
            where = "the %s channel" % edge
            span = channels.get(edge)
            span = (span[1], span[3]) if span is not None else None
            along = 1
        else:
            where = "the centre column"
            span = column
            along = 0
        if span is None:
            passed = False
            notes.append("no %s found" % where[4:])
        else:
            outside = [name for name in names
                       if not (span[0] - EPSILON <= placed_pins[name][1][along] and placed_pins[name][1][along + 2] <= span[1] + EPSILON)]
            passed &= not outside
            notes.append("%d outside %s" % (len(outside), where))

        layers = {}
        for name in names:
            layers[placed_pins[name][0]] = layers.get(placed_pins[name][0], 0) + 1
        notes.append(", ".join("%d on %s" % (number, layer) for layer, number in sorted(layers.items())))
        allowed = STREAM_LAYERS if label == "stream" else OPERAND_LAYERS if label.startswith("operand") else None
        if allowed is not None:
            passed &= not set(layers) - set(allowed)
            notes[-1] += " (%s)" % " and ".join(allowed)

        # Stream pins take M4 and M6 by turns along the edge
        if label == "stream":
            order = sorted(names, key=lambda name: placed_pins[name][1][1])
            repeats = sum(1 for first, second in zip(order, order[1:]) if placed_pins[first][0] == placed_pins[second][0])
            passed &= not repeats
            notes.append("%d neighbours on one layer" % repeats)
        faulty = sorted(set(off_edge) | set(outside if span is not None else []))
        if faulty:
            notes.append("such as %s" % faulty[0])
        check.item("%s pins" % label, passed, ", ".join(notes))

    check.item("port groups", not unknown, "%d ports outside every group%s" % (len(unknown), (": " + ", ".join(unknown[:4])) if unknown else ""))
    high = sorted(name for name, pin in signal.items() for layer, _ in pin["shapes"]
                  if layer not in LAYERS or LAYERS.index(layer) > LAYERS.index(TOP_SIGNAL_LAYER))
    check.item("port layers", bool(placed_pins) and not high,
               "%d signal pins above %s%s" % (len(high), TOP_SIGNAL_LAYER, (": " + ", ".join(high[:4])) if high else ""))


def check_top_keepouts(check, design, masters, channels):
    die = design["die"]
    macros = [placed(component, masters[component["master"]], (0.0, 0.0) + masters[component["master"]]["size"])
              for component in design["components"].values()
              if masters[component["master"]]["class"].startswith("BLOCK") and component["location"] is not None]
    zones = [(box[0] - MACRO_HALO, box[1] - MACRO_HALO, box[2] + MACRO_HALO, box[3] + MACRO_HALO) for box in macros]
    rows = [(row[0], row[1], row[2], row[1] + ROW_HEIGHT) for row in design["rows"]]
    check.item("rows", bool(rows), "%d rows" % len(rows))
    near = [row for row in rows if any(overlap(row, zone) for zone in zones)]
    check.item("keep-out rows", not near, "%d rows within %.0f um of a partition or buffer" % (len(near), MACRO_HALO))

    # Cells count once they are legalized, which puts each on a row
    row_starts = {round(row[1], 3) for row in rows}
    cells = [(name, component) for name, component in design["components"].items()
             if not masters[component["master"]]["class"].startswith("BLOCK") and component["location"] is not None]
    if all(round(component["location"][1], 3) in row_starts for _, component in cells):
        intruders = [name for name, component in cells
                     if any(overlap(placed(component, masters[component["master"]], (0.0, 0.0) + masters[component["master"]]["size"]), zone) for zone in zones)]
        check.item("keep-out cells", not intruders,
                   "%d cells within %.0f um of a partition or buffer%s" % (len(intruders), MACRO_HALO, (": " + ", ".join(intruders[:4])) if intruders else ""))
    else:
        print("%-28s %s  %s" % ("keep-out cells", "--  ", "not legalized yet, so only the rows are checked"))

    # The side channels carry wires only
    for side in ("west", "east"):
        region = channels.get(side)
        if region is None:
            check.item("%s channel rows" % side, False, "no %s channel found" % side)
            continue
        inside = [row for row in rows if overlap(row, region)]
        check.item("%s channel rows" % side, not inside, "%d rows in the channel" % len(inside))

    short = [row for row in design["rows"] if row[3] < 14.0]
    check.item("short rows", not short, "%d rows under 14 um, which get no taps" % len(short))


def check_channel_supply(check, design, channels):
    """Supply shapes on the stream layers within the side channels."""
    shapes = design["supply_shapes"]
    for side in ("west", "east"):
        label = "%s channel supply" % side
        region = channels.get(side)
        if not design["supply_wiring"]:
            check.item(label, False, "no supply wiring could be read")
            continue
        if region is None:
            check.item(label, False, "no %s channel found" % side)
            continue
        hits = [(layer, box) for layer, box in shapes if layer in STREAM_LAYERS and overlap(box, region)]
        faults = ""
        if hits:
            faults = ", such as %s at %.3f %.3f" % (hits[0][0], hits[0][1][0], hits[0][1][1])
        if design["unknown_vias"]:
            faults += ", vias of unknown shape: %s" % ", ".join(design["unknown_vias"][:4])
        check.item(label, not hits and not design["unknown_vias"],
                   "%d supply shapes on %s in %.3f %.3f to %.3f %.3f%s" % (
                       len(hits), " or ".join(STREAM_LAYERS), region[0], region[1], region[2], region[3], faults))


def check_top_layers(check, design, flow_scripts):
    """Routing layers of the flow settings, and the layers that only the supply takes."""
    settings = []
    faults = []
    for script in flow_scripts:
        try:
            with open(script) as handle:
                text = handle.read()
        except OSError as error:
            faults.append("cannot read %s (%s)" % (script, error.strerror))
            continue
        for match in re.finditer(r"^\s*set_routing_layers\b(.*)$", text, re.M):
            for kind in ("signal", "clock"):
                layers = re.search(r"-%s\s+(\S+)-(\S+)" % kind, match.group(1))
                if layers:
                    settings.append((os.path.basename(script), kind, layers.group(1), layers.group(2)))
    high = ["-%s %s-%s in %s" % (kind, low, top, script) for script, kind, low, top in settings
            if top not in LAYERS or LAYERS.index(top) > LAYERS.index(TOP_SIGNAL_LAYER)]
    if not settings:
        faults.append("no set_routing_layers in %s" % " ".join(os.path.basename(script) for script in flow_scripts))
    tops = sorted({top for _, _, _, top in settings if top in LAYERS}, key=LAYERS.index)
    check.item("signal routing layers", not faults and not high,
               "%d settings in %d scripts, highest %s (up to %s)%s" % (
                   len(settings), len({script for script, _, _, _ in settings}), tops[-1] if tops else "none", TOP_SIGNAL_LAYER,
                   (", " + ", ".join(faults + high)) if faults or high else ""))

    supply = {layer for layer, _ in design["supply_wiring"]}
    missing = [layer for layer in MESH_LAYERS if layer not in supply]
    signal_pins = sorted(name for name, pin in design["pin_shapes"].items() if pin["use"] not in ("POWER", "GROUND")
                         for layer, _ in pin["shapes"] if layer in MESH_LAYERS)
    wires = sorted(layer for layer in design["signal_layers"] if layer in MESH_LAYERS)
    metals = sorted((layer for layer in supply if layer in LAYERS), key=LAYERS.index)
    check.item("supply layers", not missing and not signal_pins and not wires,
               "supply on %s, signal pins on %s %d, signal wiring on %s %s%s" % (
                   " ".join(metals) or "nothing", " or ".join(MESH_LAYERS), len(signal_pins), " or ".join(MESH_LAYERS),
                   " ".join(wires) or "none", (", no supply on %s" % " ".join(missing)) if missing else ""))


def check_top_scan(check, design, masters, synchronizers):
    """Chains from each scan_in port through a partition chain, a lockup latch and a top segment to scan_out."""
    components = design["components"]
    sinks = {}
    drivers = {}
    iterm_net = {}
    port_of_net = {}
    for net, connections in design["nets"].items():
        for owner, pin in connections:
            iterm_net[(owner, pin)] = net
            if owner == "PIN":
                port_of_net[net] = pin
                sinks.setdefault(net, []).append(("PIN", pin))
                continue
            direction = masters[components[owner]["master"]]["pins"].get(pin)
            if direction == "OUTPUT":
                drivers[(owner, pin)] = net
            else:
                sinks.setdefault(net, []).append((owner, pin))
    net_driver = {net: key for key, net in drivers.items()}

    def clock_root(net):
        """The port or cell that a clock net comes from, through buffers, inverters and clock gates."""
        inverted = False
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            if net in port_of_net:
                return port_of_net[net] + (" inverted" if inverted else "")
            if net not in net_driver:
                return "undriven net %s" % net
            owner, _ = net_driver[net]
            master = components[owner]["master"]
            if master.startswith("ICG"):
                net = iterm_net.get((owner, "CLK"))
            elif PASS_THROUGH.match(master):
                inverted ^= master.startswith("INV")
                inputs = [pin for pin, direction in masters[master]["pins"].items() if direction == "INPUT"]
                net = iterm_net.get((owner, inputs[0])) if len(inputs) == 1 else None
            else:
                return owner
        return "no clock"

    def reach(net):
        """Scan inputs, latch inputs, partition chain inputs and scan_out ports beyond a net."""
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
                    if pin.startswith("scan_out"):
                        found.append(("port", owner, pin))
                    continue
                master = components[owner]["master"]
                if master.startswith("SDF") and pin == "SI":
                    found.append(("flop", owner, pin))
                elif master.startswith(("DLL", "DHL")) and pin == "D":
                    found.append(("latch", owner, pin))
                elif master == BANK and pin.startswith("scan_in"):
                    found.append(("partition", owner, pin))
                elif PASS_THROUGH.match(master):
                    for out, direction in masters[master]["pins"].items():
                        if direction == "OUTPUT" and (owner, out) in drivers:
                            pending.append(drivers[(owner, out)])
        return found

    visited = set()
    lockups = set()
    for chain in range(TOP_CHAINS):
        start = "scan_in[%d]" % chain
        end = "scan_out[%d]" % chain
        bank = "u_bank%d" % (chain // BANK_CHAINS)
        bank_chain = chain % BANK_CHAINS
        wanted = "scan_in[%d]" % bank_chain
        flops = 0
        latches = 0
        entered = False
        finished = False
        fault = ""

        # Enter the partition chain straight from the port
        net = iterm_net.get(("PIN", start))
        found = reach(net) if net is not None else []
        if net is None:
            fault = "no net on %s" % start
        elif [(kind, owner, pin) for kind, owner, pin in found] != [("partition", bank, wanted)]:
            fault = "%s reaches %s (%s %s expected)" % (
                start, ", ".join("%s %s" % (owner, pin) for _, owner, pin in found) or "nothing", bank, wanted)
        else:
            entered = True

        # Leave it through a lockup latch into the top segment
        previous = ("partition", bank, clock_root(iterm_net.get((bank, "clk")))) if entered else None
        net = drivers.get((bank, "scan_out[%d]" % bank_chain)) if entered else None
        if entered and net is None:
            fault = "%s scan_out[%d] has no net" % (bank, bank_chain)
        while net is not None and not fault:
            found = reach(net)
            if len(found) != 1:
                fault = "%d next scan inputs after %d top flops" % (len(found), flops)
                break
            kind, owner, pin = found[0]
            if previous[0] == "partition" and kind != "latch":
                fault = "leaves %s without a lockup latch" % bank
                break
            if kind == "port":
                if pin != end:
                    fault = "ends at %s (%s expected)" % (pin, end)
                finished = not fault
                break
            if kind == "flop":
                if owner in visited:
                    fault = "%s twice" % owner
                    break
                visited.add(owner)
                flops += 1
                previous = (kind, owner, clock_root(iterm_net.get((owner, "CLK"))))
                net = drivers.get((owner, "QN"), drivers.get((owner, "Q")))
                if net is None:
                    fault = "%s has no output net" % owner
            elif kind == "latch":
                clock = clock_root(iterm_net.get((owner, "CLK")))
                if clock != previous[2]:
                    fault = "lockup latch %s on %s behind %s on %s" % (owner, clock, previous[1], previous[2])
                    break
                lockups.add(owner)
                latches += 1
                previous = (kind, owner, clock)
                net = drivers.get((owner, "Q"))
                if net is None:
                    fault = "%s has no output net" % owner
            else:
                fault = "enters %s %s a second time" % (owner, pin)
                break
        check.item("scan chain %d" % chain, not fault and entered and finished and flops > 0,
                   "%s to %s, %s chain %d, then lockup latches %d and %d top flops%s" % (
                       start, end, bank, bank_chain, latches, flops,
                       (", " + fault) if fault else "" if flops else ", no top segment"))

    scan_flops = {name for name, component in components.items() if component["master"].startswith("SDF") and not SPARE.match(name)}
    left = len(scan_flops - visited)
    spares = sum(1 for name, component in components.items() if component["master"].startswith("SDF") and SPARE.match(name))
    check.item("scan coverage", left == 0 and bool(scan_flops),
               "%d scan flops, %d off the chains, %d spare flops left out" % (len(scan_flops), left, spares))

    # Only the reset synchronizer stages stay plain
    plain = sorted(name for name, component in components.items()
                   if REGISTER.match(component["master"]) and not component["master"].startswith("SDF") and name not in lockups)
    kept = [name for name in plain if any(re.fullmatch(pattern, name) for pattern in synchronizers)]
    others = [name for name in plain if name not in kept]
    check.item("non-scan flops", not others and len(kept) == SYNCHRONIZER_FLOPS,
               "%d, of them %d reset synchronizer stages (%d expected)%s" % (
                   len(plain), len(kept), SYNCHRONIZER_FLOPS, (": " + ", ".join(others[:4])) if others else ""))


def check_top(check, design, masters, vias, flow_scripts, synchronizers):
    read_top_geometry(design, vias)
    check_top_outline(check, design)
    banks, zones = check_partitions(check, design, masters)
    column, channels = check_column(check, design, banks)
    check_buffers(check, design, masters, column, zones)
    check_top_pins(check, design, column, channels)
    check_top_keepouts(check, design, masters, channels)
    check_channel_supply(check, design, channels)
    check_top_layers(check, design, flow_scripts)
    check_top_scan(check, design, masters, synchronizers)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--flow-script", action="append", default=[], help="layout script that sets the routing layers")
    parser.add_argument("--lef", action="append", default=[], help="LEF files beyond the kit's cells")
    parser.add_argument("--synchronizer", action="append", default=[], help="regular expression of a register allowed off the chains")
    parser.add_argument("--outline-only", action="store_true", help="check the die against the frozen outline alone, as from the floorplan on")
    args = parser.parse_args()
    if not args.flow_script and not args.outline_only:
        parser.error("--flow-script is needed for the full check")

    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = [os.path.join(platform, "asap7sc7p5t_28_%s_1x_220121a.lef" % vt) for vt in ("R", "L", "SL")]
    lefs.append(os.path.join(platform, MACRO + ".lef"))
    lefs.append(os.path.join(platform, BUFFER + ".lef"))
    vias = {}
    masters = read_lef([os.path.join(platform, "asap7_tech_1x_201209.lef")] + lefs + args.lef, vias)
    print("check_floorplan: reading %s" % args.def_file)
    try:
        design = read_def(args.def_file)
    except (OSError, AttributeError) as error:
        print("check_floorplan: FAIL, cannot read %s (%s)" % (args.def_file, error))
        return 2
    top = re.search(r"^\s*DESIGN\s+(\S+)\s*;", design["text"], re.M)
    top = top is not None and top.group(1) == TOP_DESIGN
    unknown = sorted({component["master"] for component in design["components"].values()} - set(masters))
    if unknown and not top:
        print("check_floorplan: unknown masters %s" % ", ".join(unknown))
        return 2

    # The outline alone, which every stage from the floorplan on must keep
    check = Check()
    if args.outline_only:
        print("check_floorplan: outline of %s" % (TOP_DESIGN if top else "a partition"))
        check_frozen_outline(check, design, TOP_OUTLINE if top else PARTITION_OUTLINE)
        print("check_floorplan: %s, %d misses" % ("FAIL" if check.misses else "PASS", check.misses))
        return 1 if check.misses else 0

    # The top level has checks of its own
    if top:
        print("check_floorplan: top level %s" % TOP_DESIGN)
        check.item("cell views", not unknown, "%d masters without a LEF view%s" % (len(unknown), (": " + ", ".join(unknown[:4])) if unknown else ""))
        if not unknown:
            check_top(check, design, masters, vias, args.flow_script, args.synchronizer or [SYNCHRONIZER])
        print("check_floorplan: %s, %d misses" % ("FAIL" if check.misses else "PASS", check.misses))
        return 1 if check.misses else 0

    core = check_outline(check, design, masters)
    macro_boxes = check_macros(check, design, masters, core)
    check_keepouts(check, design, masters, macro_boxes)
    check_pins(check, design)
    for flow_script in args.flow_script:
        check_layers(check, design, flow_script)
    check_scan(check, design, masters, args.synchronizer)
    print("check_floorplan: %s, %d misses" % ("FAIL" if check.misses else "PASS", check.misses))
    return 1 if check.misses else 0


if __name__ == "__main__":
    sys.exit(main())
