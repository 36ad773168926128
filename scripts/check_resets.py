#!/usr/bin/env python3
"""Reset structure check of a gate-level netlist."""

import argparse
import re
import sys
from collections import Counter, defaultdict

# ASAP7 cell classes
FLIP_FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
ASYNC_FLIP_FLOP = re.compile(r"^(DFFASR|ASYNC_DFF)")
ASYNC_PINS = {"RESETN", "SETN", "RESET", "SET"}
LATCH = re.compile(r"^(DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
STANDARD_CELL = re.compile(r"_ASAP7_75t_[RLS]+$")
PASS_INPUT = "A"
PASS_OUTPUT = "Y"
DATA_PIN = "D"
CLOCK_PIN = "CLK"

TOKEN = re.compile(
    r"\\(?P<escaped>\S+)"
    r"|(?P<ident>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(?P<punct>[()\[\]{},;.:=#])"
)

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "wand", "wor"}


class NetlistError(Exception):
    pass


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    tokens = []
    position = 0
    length = len(text)
    while position < length:
        if text[position].isspace():
            position += 1
            continue
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"cannot read '{text[position:position + 30]}'")
        kind = match.lastgroup
        value = match.group(kind)
        tokens.append(("ident" if kind == "escaped" else kind, value))
        position = match.end()
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self, offset=0):
        position = self.index + offset
        return self.tokens[position] if position < len(self.tokens) else (None, None)

    def take(self, expected=None):
        token = self.peek()
        if token[0] is None:
            raise NetlistError("unexpected end of file")
        if expected is not None and token[1] != expected:
            raise NetlistError(f"expected '{expected}', found '{token[1]}'")
        self.index += 1
        return token[1]

    def skip_to(self, value):
        while self.take() != value:
            pass

    def skip_balanced(self):
        depth = 0
        while True:
            value = self.take()
            if value == "(":
                depth += 1
            elif value == ")":
                depth -= 1
                if depth == 0:
                    return

    def modules(self):
        found = {}
        while self.peek()[0] is not None:
            value = self.take()
            if value == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        if self.peek()[1] == "#":
            self.take()
            self.skip_balanced()
        if self.peek()[1] == "(":
            self.take()
            while self.peek()[1] != ")":
                value = self.take()
                if value in ("input", "output", "inout"):
                    self.declaration(module, value, ansi=True)
                    continue
                if value != ",":
                    module.ports.append(value)
            self.take(")")
        self.take(";")
        while True:
            value = self.peek()[1]
            if value == "endmodule":
                self.take()
                return module
            if value in DECLARATIONS:
                self.take()
                self.declaration(module, value)
            elif value == "assign":
                self.take()
                self.assign(module)
            elif value in ("parameter", "localparam", "defparam", "specify", "initial", "always"):
                raise NetlistError(f"'{value}' in module {module.name} is not a gate-level construct")
            else:
                self.instance(module)

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def declaration(self, module, kind, ansi=False):
        bounds = None
        while self.peek()[1] in ("wire", "reg", "signed", "logic"):
            self.take()
        if self.peek()[1] == "[":
            bounds = self.range()
        while True:
            name = self.take()
            if bounds is not None:
                module.ranges[name] = bounds
            if kind in ("input", "output", "inout"):
                module.direction[name] = kind
                if ansi:
                    module.ports.append(name)
            following = self.peek()[1]
            if following == "," and not (ansi and self.peek(1)[1] in ("input", "output", "inout")):
                self.take()
                continue
            if following == "," and ansi:
                self.take()
                return
            if ansi and following == ")":
                return
            self.take(";")
            return

    def assign(self, module):
        while True:
            left = self.expression()
            self.take("=")
            right = self.expression()
            module.assigns.append((left, right))
            if self.take() == ";":
                return

    def instance(self, module):
        cell = self.take()
        if self.peek()[1] == "#":
            self.take()
            self.skip_balanced()
        while True:
            name = self.take()
            if self.peek()[1] == "[":
                raise NetlistError(f"instance array {name} is not supported")
            self.take("(")
            connections = []
            position = 0
            while self.peek()[1] != ")":
                if self.peek()[1] == ",":
                    self.take()
                    continue
                if self.peek()[1] == ".":
                    self.take()
                    pin = self.take()
                    self.take("(")
                    expression = None if self.peek()[1] == ")" else self.expression()
                    self.take(")")
                else:
                    pin = f"#{position}"
                    expression = self.expression()
                position += 1
                connections.append((pin, expression))
            self.take(")")
            module.instances.append((cell, name, connections))
            if self.take() == ";":
                return

    def expression(self):
        # Return a list of terms, most significant first
        kind, value = self.peek()
        if value == "{":
            self.take()
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = int(self.take())
                self.take("{")
                inner = self.expression_list("}")
                self.take("}")
                return inner * count
            terms = self.expression_list("}")
            self.take("}")
            return terms
        if kind == "number":
            self.take()
            width = int(value.split("'")[0]) if "'" in value and value.split("'")[0] else 1
            return [("const", value)] * width
        name = self.take()
        if self.peek()[1] == "[":
            self.take()
            first = int(self.take())
            if self.peek()[1] == ":":
                self.take()
                second = int(self.take())
                self.take("]")
                return [("slice", name, first, second)]
            self.take("]")
            return [("bit", name, first)]
        return [("name", name)]

    def expression_list(self, closing):
        terms = []
        while True:
            terms += self.expression()
            if self.peek()[1] == ",":
                self.take()
                continue
            if self.peek()[1] == closing:
                return terms


# Modules defined in the given netlists are flattened under the top. Any
# other cell that is not a standard cell stays a black box, and its inside
# is not checked.
class Design:
    """Flattened bit-level connectivity of one top module."""

    def __init__(self, modules, top):
        self.modules = modules
        self.parent = {}
        self.cells = {}
        self.pins = []
        self.black_boxes = Counter()
        self.build(modules[top], "")
        self.loads = defaultdict(list)
        self.cell_pins = defaultdict(dict)
        for cell_path, pin, net in self.pins:
            self.loads[self.find(net)].append((cell_path, pin))
            self.cell_pins[cell_path][pin] = self.find(net)

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        # Name a joined net after its shallowest part
        first = self.find(first)
        second = self.find(second)
        if first == second:
            return
        if (second.count("/"), len(second)) < (first.count("/"), len(first)):
            first, second = second, first
        self.parent[second] = first

    def bits(self, module, prefix, terms):
        result = []
        for term in terms or []:
            if term[0] == "const":
                result.append(None)
            elif term[0] == "bit":
                result.append(f"{prefix}{term[1]}[{term[2]}]")
            elif term[0] == "slice":
                step = -1 if term[2] >= term[3] else 1
                for position in range(term[2], term[3] + step, step):
                    result.append(f"{prefix}{term[1]}[{position}]")
            else:
                name = term[1]
                if name in module.ranges:
                    msb, lsb = module.ranges[name]
                    step = -1 if msb >= lsb else 1
                    for position in range(msb, lsb + step, step):
                        result.append(f"{prefix}{name}[{position}]")
                else:
                    result.append(f"{prefix}{name}")
        return result

    def build(self, module, prefix):
        for left, right in module.assigns:
            left_bits = self.bits(module, prefix, left)
            right_bits = self.bits(module, prefix, right)
            for left_bit, right_bit in zip(reversed(left_bits), reversed(right_bits)):
                if left_bit is not None and right_bit is not None:
                    self.join(left_bit, right_bit)
        for cell, name, connections in module.instances:
            path = f"{prefix}{name}"
            if cell in self.modules:
                child = self.modules[cell]
                child_prefix = f"{path}/"
                for index, (pin, expression) in enumerate(connections):
                    port = child.ports[int(pin[1:])] if pin.startswith("#") else pin
                    inner = self.bits(child, child_prefix, [("name", port)])
                    outer = self.bits(module, prefix, expression)
                    for inner_bit, outer_bit in zip(reversed(inner), reversed(outer)):
                        if outer_bit is not None:
                            self.join(inner_bit, outer_bit)
                self.build(child, child_prefix)
                continue
            self.cells[path] = cell
            if not STANDARD_CELL.search(cell):
                self.black_boxes[cell] += 1
            for pin, expression in connections:
                net_bits = self.bits(module, prefix, expression)
                for position, net in enumerate(reversed(net_bits)):
                    if net is None:
                        continue
                    pin_name = pin if len(net_bits) == 1 else f"{pin}[{position}]"
                    self.pins.append((path, pin_name, net))


def read_modules(paths):
    modules = {}
    for path in paths:
        print(f"check_resets: reading {path}", flush=True)
        with open(path) as handle:
            text = handle.read()
        try:
            found = Parser(tokenize(text)).modules()
        except NetlistError as error:
            raise NetlistError(f"{path}: {error}")
        for name in found:
            if name in modules:
                raise NetlistError(f"module {name} is defined twice")
        modules.update(found)
    return modules


def check_async(design):
    # Count the sequential cells and find any asynchronous set or reset
    flip_flops = Counter()
    latches = 0
    clock_gates = 0
    offenders = []
    for path, cell in design.cells.items():
        if FLIP_FLOP.match(cell):
            flip_flops[cell] += 1
            if ASYNC_FLIP_FLOP.match(cell) or set(design.cell_pins[path]) & ASYNC_PINS:
                offenders.append((path, cell))
        elif LATCH.match(cell):
            latches += 1
        elif CLOCK_GATE.match(cell):
            clock_gates += 1
    total = sum(flip_flops.values())
    print(f"check_resets: {len(design.cells)} cells, {total} flip-flops, {latches} latches, {clock_gates} clock gates")
    for cell, count in sorted(flip_flops.items()):
        print(f"check_resets:   {cell:28s} {count}")
    if design.black_boxes:
        boxes = ", ".join(f"{cell} x{count}" for cell, count in sorted(design.black_boxes.items()))
        print(f"check_resets: black boxes, not looked into: {boxes}")
    for path, cell in offenders[:20]:
        print(f"check_resets:   asynchronous set or reset: {path} ({cell})")
    if len(offenders) > 20:
        print(f"check_resets:   and {len(offenders) - 20} more")
    verdict = "PASS" if not offenders else "FAIL"
    print(f"check_resets: flip-flops with an asynchronous set or reset: {len(offenders)}: {verdict}")
    return not offenders


def check_reset_port(design, module, port):
    # Follow the port through buffers and inverters to its loads
    if module.direction.get(port) != "input":
        print(f"check_resets: {port} is not an input port of {module.name}: FAIL")
        return False
    if port in module.ranges:
        print(f"check_resets: {port} is a bus, expected one bit: FAIL")
        return False
    outputs = {design.find(bit): name for name in module.ports if module.direction.get(name) == "output"
               for bit in design.bits(module, "", [("name", name)])}
    endpoints = []
    others = []
    passes = Counter()
    pending = [(design.find(port), 0, [])]
    seen = set()
    while pending:
        net, inversions, through = pending.pop()
        if net in seen:
            others.append(f"a loop back to {net}")
            continue
        seen.add(net)
        if net in outputs:
            others.append(f"output port {outputs[net]}")
        for path, pin in design.loads[net]:
            cell = design.cells[path]
            is_pass = BUFFER.match(cell) or INVERTER.match(cell)
            if is_pass and pin == PASS_OUTPUT:
                continue
            if is_pass and pin == PASS_INPUT:
                output = design.cell_pins[path].get(PASS_OUTPUT)
                if output is None:
                    others.append(f"{path} ({cell}) with no output")
                    continue
                passes["inverter" if INVERTER.match(cell) else "buffer"] += 1
                pending.append((design.find(output), inversions + (1 if INVERTER.match(cell) else 0), through + [path]))
            elif FLIP_FLOP.match(cell) and pin == DATA_PIN:
                endpoints.append((path, cell, inversions, through))
            else:
                others.append(f"{path} pin {pin} ({cell})")
    for path, cell, inversions, through in endpoints:
        clock = design.cell_pins[path].get(CLOCK_PIN, "unconnected")
        polarity = "inverted" if inversions % 2 else "true"
        print(f"check_resets:   {port} reaches {path} pin D ({cell}, clock {clock}), {polarity}, "
              f"through {len(through)} buffers or inverters")
    for other in others[:20]:
        print(f"check_resets:   {port} also reaches {other}")
    if len(others) > 20:
        print(f"check_resets:   and {len(others) - 20} more")
    passed = len(endpoints) == 1 and not others
    print(f"check_resets: {port}: flip-flop D pins reached {len(endpoints)}, other loads {len(others)}: "
          f"{'PASS' if passed else 'FAIL'}")
    return passed


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlists", nargs="+", help="gate-level Verilog files")
    parser.add_argument("--top", required=True, help="top module to check")
    parser.add_argument("--reset", action="append", default=[], help="reset input port, once for each")
    arguments = parser.parse_args()

    try:
        modules = read_modules(arguments.netlists)
    except (OSError, NetlistError) as error:
        print(f"check_resets: cannot read the netlist: {error}")
        print("check_resets: FAIL")
        return 1
    if arguments.top not in modules:
        print(f"check_resets: no module {arguments.top} in the netlists")
        print("check_resets: FAIL")
        return 1

    # Flatten the top
    module = modules[arguments.top]
    design = Design(modules, arguments.top)
    print(f"check_resets: top {arguments.top}, {len(modules)} modules read")

    # Asynchronous set and reset
    passed = check_async(design)

    # Reset ports
    if not arguments.reset:
        print("check_resets: no reset port given, so no synchronizer is traced")
    for port in arguments.reset:
        passed = check_reset_port(design, module, port) and passed

    print(f"check_resets: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
