#!/usr/bin/env python3
"""Scan shift simulation of the stitched netlists."""

import argparse
import collections
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CELL_DIR = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/verilog/stdcell")
CELL_FILES = [
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "empty.v",
]
MACRO_MODELS = ["tb/macros/fakeram_256x64.sv", "tb/macros/fakeram_256x128.sv"]
TESTBENCH = "tests/scan/scan_shift_tb.sv"
CHAINS = 16
BANK_CHAINS = 4
BANK_MODULE = "lu_bank"

TOKEN = re.compile(
    r"\\\S+"
    r"|[A-Za-z_][A-Za-z0-9_$]*"
    r"|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+"
    r"|\d+"
    r"|\S"
)
PASS_CELL = re.compile(r"^(BUFx|HB\d|INVx|CKINVDCx)")
INVERTING_CELL = re.compile(r"^(INVx|CKINVDCx)")
SCAN_FLOP = re.compile(r"^SDFH")
FALLING_SCAN_FLOP = re.compile(r"^SDFL")
LATCH = re.compile(r"^(DLL|DHL)")
REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
SPARE = re.compile(r"^\\?spare_")


class TraceError(Exception):
    pass


class Module:
    """One module of a structural netlist, reduced to bits and pins."""

    def __init__(self, name):
        self.name = name
        self.ranges = {}
        self.directions = {}
        self.parent = {}
        self.instances = {}
        self.pin_nets = collections.defaultdict(list)

    def root(self, bit):
        parent = self.parent.setdefault(bit, bit)
        while parent != bit:
            grand = self.parent.setdefault(parent, parent)
            self.parent[bit] = grand
            bit, parent = parent, grand
        return bit

    def join(self, first, second):
        first_root = self.root(first)
        second_root = self.root(second)
        if first_root != second_root:
            self.parent[second_root] = first_root

    def bits(self, name):
        """Bits of a whole name, most significant first."""
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]


def tokenize(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return TOKEN.findall(text)


def constant_bits(token):
    size, value = token.split("'")
    base = value[0].lower() if value[0] not in "sS" else value[1].lower()
    digits = value.lstrip("sS")[1:].replace("_", "")
    width = int(size) if size else 32
    if base == "b":
        text = digits
    elif base == "h":
        text = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ" else digit * 4 for digit in digits)
    elif base == "o":
        text = "".join(format(int(digit, 8), "03b") if digit not in "xXzZ" else digit * 3 for digit in digits)
    else:
        text = format(int(digits), "b")
    text = text.rjust(width, "0")[-width:]
    return [f"1'b{bit.lower()}" for bit in text]


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise TraceError("netlist ends early")
        if expected is not None and token != expected:
            raise TraceError(f"netlist: expected '{expected}', found '{token}'")
        self.position += 1
        return token

    def range_pair(self):
        self.take("[")
        high = int(self.take())
        low = high
        if self.peek() == ":":
            self.take(":")
            low = int(self.take())
        self.take("]")
        return high, low

    def expression(self, module):
        """Bits of an expression, most significant first."""
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = self.expression(module)
            while self.peek() == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        token = self.take()
        if "'" in token:
            return constant_bits(token)
        if self.peek() == "[":
            high, low = self.range_pair()
            step = -1 if high >= low else 1
            return [f"{token}[{index}]" for index in range(high, low + step, step)]
        return module.bits(token)

    def module(self):
        self.take("module")
        module = Module(self.take())
        while self.take() != ";":
            pass
        while True:
            token = self.peek()
            if token == "endmodule":
                self.take()
                return module
            if token in ("input", "output", "inout", "wire"):
                self.declaration(module)
            elif token == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise TraceError(f"{module.name}: assign of {len(right)} bits to {len(left)}")
                for first, second in zip(left, right):
                    module.join(first, second)
            else:
                self.instance(module)

    def declaration(self, module):
        kind = self.take()
        span = self.range_pair() if self.peek() == "[" else None
        while True:
            name = self.take()
            if span:
                module.ranges[name] = span
            if kind != "wire":
                module.directions[name] = kind
            if self.take() == ";":
                return

    def instance(self, module):
        cell = self.take()
        if self.peek() == "#":
            depth = 0
            while True:
                token = self.take()
                depth += token == "("
                depth -= token == ")"
                if token == ")" and depth == 0:
                    break
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances[name] = (cell, pins)


def read_netlist(path):
    modules = {}
    parser = Parser(tokenize(path))
    while parser.peek() is not None:
        if parser.peek() == "module":
            module = parser.module()
            modules[module.name] = module
        else:
            parser.take()
    return modules


def bind_pins(module, pin_widths):
    """Index the pins on every net. A pin of a multi-bit port gets one entry a bit."""
    for name, (cell, pins) in module.instances.items():
        for pin, bits in pins.items():
            names = pin_widths(cell, pin, len(bits))
            for pin_bit, bit in zip(names, bits):
                module.pin_nets[module.root(bit)].append((name, pin_bit))
    module.pin_net = {}
    for root, entries in module.pin_nets.items():
        for instance, pin_bit in entries:
            module.pin_net[(instance, pin_bit)] = root
    module.port_roots = {}
    for port, direction in module.directions.items():
        for bit in module.bits(port):
            module.port_roots.setdefault(module.root(bit), []).append((direction, bit))


def next_link(module, start, bank_cells):
    """Follow buffers and inverters from a net to the one scan element it feeds.

    Returns (kind, instance, pin, inversions) for each element found, where
    kind is flop, falling_flop, latch, bank or port.
    """
    found = []
    queue = collections.deque([(start, 0)])
    seen = {start}
    while queue:
        root, inversions = queue.popleft()
        for direction, bit in module.port_roots.get(root, []):
            if direction == "output" and bit.startswith("scan_out["):
                found.append(("port", None, bit, inversions))
        for instance, pin in module.pin_nets.get(root, []):
            cell = module.instances[instance][0]
            if PASS_CELL.match(cell) and pin == "A":
                output = module.pin_net.get((instance, "Y"))
                if output is not None and output not in seen:
                    seen.add(output)
                    queue.append((output, inversions + bool(INVERTING_CELL.match(cell))))
            elif SCAN_FLOP.match(cell) and pin == "SI":
                found.append(("flop", instance, pin, inversions))
            elif FALLING_SCAN_FLOP.match(cell) and pin == "SI":
                found.append(("falling_flop", instance, pin, inversions))
            elif LATCH.match(cell) and pin == "D":
                found.append(("latch", instance, pin, inversions))
            elif cell in bank_cells and pin.startswith("scan_in["):
                found.append(("bank", instance, pin, inversions))
    return found


def trace_segment(module, start_bit, bank_cells, label):
    """Walk from a scan input to a scan output port or a partition's scan input."""
    root = module.root(start_bit)
    flops = []
    latches = []
    inversions = 0
    visited = set()
    while True:
        found = next_link(module, root, bank_cells)
        if not found:
            raise TraceError(f"{label}: breaks after {len(flops)} flops, net {root} feeds no scan element")
        if len(found) > 1:
            names = ", ".join(f"{kind} {instance or ''} {pin}" for kind, instance, pin, _ in found[:4])
            raise TraceError(f"{label}: forks after {len(flops)} flops, net {root} feeds {names}")
        kind, instance, pin, extra = found[0]
        inversions += extra
        if kind in ("port", "bank"):
            return kind, instance, pin, flops, latches, inversions
        if instance in visited:
            raise TraceError(f"{label}: loops back to {instance}")
        visited.add(instance)
        if kind == "falling_flop":
            raise TraceError(f"{label}: falling-edge scan flop {instance} is not handled by the trace")
        if kind == "flop":
            flops.append(instance)
            inversions += 1
            output = "QN"
        else:
            latches.append(instance)
            output = "Q"
        root = module.pin_net.get((instance, output))
        if root is None:
            raise TraceError(f"{label}: {instance} has no {output} net")


def trace_chains(top_path, bank_path):
    print(f"run_scan: reading {top_path}", flush=True)
    top_modules = read_netlist(top_path)
    print(f"run_scan: reading {bank_path}", flush=True)
    bank_modules = read_netlist(bank_path)
    if BANK_MODULE not in bank_modules:
        raise TraceError(f"{bank_path} holds no module {BANK_MODULE}")
    bank = bank_modules[BANK_MODULE]
    top_candidates = [module for name, module in top_modules.items() if name != BANK_MODULE]
    if len(top_candidates) != 1:
        raise TraceError(f"{top_path} should hold exactly one module besides {BANK_MODULE}")
    top = top_candidates[0]

    # Name each bit of a multi-bit pin, taking partition port ranges from its netlist
    def pin_widths(cell, pin, width):
        if width == 1 and not (cell == BANK_MODULE and pin in bank.ranges):
            return [pin]
        if cell == BANK_MODULE:
            return bank.bits(pin)
        return [f"{pin}[{index}]" for index in range(width - 1, -1, -1)]

    bind_pins(top, pin_widths)
    bind_pins(bank, pin_widths)

    # Trace every partition chain once
    bank_chains = {}
    for chain in range(BANK_CHAINS):
        kind, _, pin, flops, latches, inversions = trace_segment(bank, f"scan_in[{chain}]", set(), f"{BANK_MODULE} chain {chain}")
        if pin != f"scan_out[{chain}]":
            raise TraceError(f"{BANK_MODULE} chain {chain}: ends at {pin}")
        bank_chains[chain] = (flops, latches, inversions)
        print(f"run_scan: {BANK_MODULE} chain {chain}: {len(flops)} flops, {len(latches)} latches, "
              f"{inversions % 2 and 'inverting' or 'non-inverting'}", flush=True)

    # Trace every top chain through its partition
    chains = []
    bank_cells = {BANK_MODULE}
    for chain in range(CHAINS):
        label = f"chain {chain}"
        kind, instance, pin, top_flops, top_latches, inversions = trace_segment(top, f"scan_in[{chain}]", bank_cells, label)
        if kind != "bank":
            raise TraceError(f"{label}: reaches {pin} without passing a partition")
        bank_chain = int(pin[len("scan_in["):-1])
        bank_flops, bank_latches, bank_inversions = bank_chains[bank_chain]
        out_root = top.pin_net.get((instance, f"scan_out[{bank_chain}]"))
        if out_root is None:
            raise TraceError(f"{label}: {instance} scan_out[{bank_chain}] is not connected")
        kind, _, end, tail_flops, tail_latches, tail_inversions = trace_segment(top, out_root, bank_cells, label)
        if kind != "port" or end != f"scan_out[{chain}]":
            raise TraceError(f"{label}: leaves {instance} and ends at {end}")
        polarity = (inversions + bank_inversions + tail_inversions) % 2
        chains.append({
            "chain": chain,
            "top_flops": top_flops + tail_flops,
            "top_latches": top_latches + tail_latches,
            "bank": instance.lstrip("\\").strip(),
            "bank_chain": bank_chain,
            "bank_flops": len(bank_flops),
            "length": len(top_flops) + len(tail_flops) + len(bank_flops),
            "invert": polarity,
        })

    # Check that every scan flop lies on exactly one chain. Spare flops have
    # SE and SI tied until a metal change puts them to use, so they may stay
    # off the chains.
    def scan_flops(module):
        flops = {name for name, (cell, _) in module.instances.items() if SCAN_FLOP.match(cell) or FALLING_SCAN_FLOP.match(cell)}
        spares = {name for name in flops if SPARE.match(name)}
        return flops - spares, spares

    top_scan, top_spares = scan_flops(top)
    bank_scan, bank_spares = scan_flops(bank)
    on_top = collections.Counter(flop for entry in chains for flop in entry["top_flops"])
    on_bank = collections.Counter(flop for flops, _, _ in bank_chains.values() for flop in flops)
    problems = []
    missing = top_scan - set(on_top)
    if missing:
        problems.append(f"{len(missing)} top scan flops on no chain, such as {sorted(missing)[0]}")
    missing = bank_scan - set(on_bank)
    if missing:
        problems.append(f"{len(missing)} partition scan flops on no chain, such as {sorted(missing)[0]}")
    twice = [flop for flop, count in list(on_top.items()) + list(on_bank.items()) if count > 1]
    if twice:
        problems.append(f"{len(twice)} scan flops on two chains, such as {twice[0]}")
    partitions = collections.Counter(entry["bank"] for entry in chains)
    if len(partitions) != CHAINS // BANK_CHAINS or set(partitions.values()) != {BANK_CHAINS}:
        problems.append(f"the chains do not pass each partition {BANK_CHAINS} times: {dict(partitions)}")
    used = collections.Counter((entry["bank"], entry["bank_chain"]) for entry in chains)
    if any(count > 1 for count in used.values()):
        problems.append("a partition chain is used by two top chains")
    for problem in problems:
        print(f"run_scan: {problem}")
    if problems:
        raise TraceError("chains do not cover the scan flops once each")

    # Report the registers that stay off the chains
    for label, module in (("top", top), (BANK_MODULE, bank)):
        others = sorted(name.lstrip("\\").strip() for name, (cell, _) in module.instances.items()
                        if REGISTER.match(cell) and not (SCAN_FLOP.match(cell) or FALLING_SCAN_FLOP.match(cell)))
        print(f"run_scan: {label} registers off the chains: {len(others)} {' '.join(others)}", flush=True)
    print(f"run_scan: {len(top_scan)} top scan flops and {len(bank_scan)} scan flops in each partition, all on chains",
          flush=True)
    print(f"run_scan: spare flops off the chains: {len(top_spares - set(on_top))} at the top, "
          f"{len(bank_spares - set(on_bank))} in each partition",
          flush=True)
    cells = {cell for cell, _ in top.instances.values()} | {cell for cell, _ in bank.instances.values()}
    return chains, cells


def write_cell_models(folder, cells):
    """Copy the kit's RVT models and add the same models under the L and SL names."""
    path = os.path.join(folder, "asap7_cells.v")
    with open(path, "w") as out:
        texts = []
        for name in CELL_FILES:
            with open(os.path.join(CELL_DIR, name)) as handle:
                texts.append(handle.read())
        for text in texts:
            out.write(text + "\n")
        for variant in ("L", "SL"):
            for text in texts:
                renamed = re.sub(r"^(\s*module\s+\w+)_ASAP7_75t_R\b", rf"\1_ASAP7_75t_{variant}", text, flags=re.M)
                out.write(renamed + "\n")
    with open(path) as handle:
        defined = set(re.findall(r"^\s*module\s+(\w+)", handle.read(), flags=re.M))
    missing = sorted(cell for cell in cells if cell.endswith(("_R", "_L", "_SL")) and "ASAP7" in cell and cell not in defined)
    if missing:
        raise TraceError(f"no cell model for {', '.join(missing[:8])}")
    return path


def build(folder, netlists, cell_models, jobs, optimize):
    command = [
        "verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
        "--x-initial", "unique", "--x-assign", "unique",
        "--top-module", "scan_shift_tb",
        "--Mdir", os.path.join(folder, "obj"), "-j", str(jobs), "-CFLAGS", optimize,
        cell_models,
    ] + [os.path.abspath(path) for path in netlists] + MACRO_MODELS + [TESTBENCH]
    print(f"run_scan: building the simulation in {os.path.relpath(folder, ROOT)}/obj", flush=True)
    started = time.time()
    with open(os.path.join(folder, "build.log"), "w") as log:
        log.write(" ".join(command) + "\n")
        log.flush()
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(f"run_scan: build failed, see {os.path.relpath(folder, ROOT)}/build.log")
        return False
    print(f"run_scan: built in {time.time() - started:.0f} s", flush=True)
    return True


def simulate(folder, chains, period, seed):
    plusargs = [f"+period_ns={period}", f"+seed={seed}", f"+verilator+rand+reset+2", f"+verilator+seed+{seed}"]
    for entry in chains:
        plusargs += [f"+length_{entry['chain']}={entry['length']}", f"+invert_{entry['chain']}={entry['invert']}"]
    log_path = os.path.join(folder, "simulation.log")
    print(f"run_scan: simulating, log in {os.path.relpath(log_path, ROOT)}", flush=True)
    verdict = None
    with open(log_path, "w") as log:
        log.write(" ".join(["Vscan_shift_tb"] + plusargs) + "\n")
        process = subprocess.Popen([os.path.join(folder, "obj", "Vscan_shift_tb")] + plusargs, cwd=ROOT,
                                   stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            print(line, end="", flush=True)
            if line.startswith("SCAN PASS") or line.startswith("SCAN FAIL"):
                verdict = line.split()[1]
        code = process.wait()
    return code == 0 and verdict == "PASS"


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of the stitched netlists.")
    parser.add_argument("top_netlist", help="stitched netlist of aksu_luf")
    parser.add_argument("bank_netlist", help="stitched netlist of lu_bank")
    parser.add_argument("--out", default="build/scan", help="build folder")
    parser.add_argument("--jobs", type=int, default=3, help="compile jobs")
    parser.add_argument("--period", type=float, default=10.0, help="shift period in ns")
    parser.add_argument("--seed", type=int, default=1, help="pattern and start state seed")
    parser.add_argument("--optimize", default="-O0", help="C++ optimization of the simulation model")
    arguments = parser.parse_args()

    folder = os.path.join(ROOT, arguments.out)
    os.makedirs(folder, exist_ok=True)
    try:
        chains, cells = trace_chains(arguments.top_netlist, arguments.bank_netlist)
        cell_models = write_cell_models(folder, cells)
    except TraceError as error:
        print(f"run_scan: {error}")
        print("SCAN FAIL")
        return 1

    # List the chains as the netlists give them
    for entry in chains:
        print(f"run_scan: chain {entry['chain']:2d}: {len(entry['top_flops'])} top flops, "
              f"{len(entry['top_latches'])} lockup latches, {entry['bank']} chain {entry['bank_chain']} "
              f"with {entry['bank_flops']} flops, length {entry['length']}, "
              f"{'inverting' if entry['invert'] else 'non-inverting'}", flush=True)

    if not build(folder, [arguments.top_netlist, arguments.bank_netlist], cell_models, arguments.jobs, arguments.optimize):
        print("SCAN FAIL")
        return 1
    passed = simulate(folder, chains, arguments.period, arguments.seed)
    print(f"run_scan: {'passed' if passed else 'failed'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
