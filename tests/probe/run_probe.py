#!/usr/bin/env python3
"""Build and run the latency probe in Verilator.

Run from the project's root. Arguments that start with + go to the
simulation, for example +pivot_limit=17. --design names another design
description, whose files are given from the project's root, and --out the
folder that the model and logs go to.
"""

import argparse
import json
import os
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
BUILD = os.path.join(ROOT, "build", "probe")
THREADS = 2
CELL_MODELS = os.path.join(
    os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
    "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v",
)


def sources(design_file):
    with open(design_file) as handle:
        design = json.load(handle)
    files = list(design["files"])
    files += ["tb/macros/fakeram_256x64.sv", "tb/macros/fakeram_256x128.sv", "tests/probe/latency_probe.sv"]

    # Bind the checkers into the design
    files += ["-f", "tests/checks/checks.f"]
    return files


def build(design_file, folder):
    # Build the model, letting make skip it when nothing has changed
    command = [
        "verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "--top-module", "latency_probe", "--Mdir", os.path.join(folder, "obj"),
        "-j", str(THREADS), "-v", CELL_MODELS,
    ] + sources(design_file)
    shown = os.path.relpath(folder, ROOT)
    print(f"run_probe: building in {shown}/obj", flush=True)
    started = time.time()
    result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(folder, "build.log"), "w") as log:
        log.write(result.stdout)
    if result.returncode != 0:
        print(result.stdout[-4000:])
        print(f"run_probe: build failed, see {shown}/build.log")
        return False
    print(f"run_probe: built in {time.time() - started:.0f} s", flush=True)
    return True


def run(folder, plusargs):
    # Stream the simulation's lines to the terminal and to the log
    binary = os.path.join(folder, "obj", "Vlatency_probe")
    name = "probe" + "".join("_" + arg.lstrip("+").replace("=", "") for arg in plusargs)
    log_path = os.path.join(folder, name + ".log")
    print(f"run_probe: running {' '.join(['Vlatency_probe'] + plusargs)}, "
          f"log in {os.path.relpath(folder, ROOT)}/{name}.log", flush=True)
    started = time.time()
    with open(log_path, "w") as log:
        process = subprocess.Popen([binary] + plusargs, cwd=ROOT, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        verdict = None
        for line in process.stdout:
            log.write(line)
            print(line, end="", flush=True)
            if line.startswith("PROBE PASS") or line.startswith("PROBE FAIL"):
                verdict = line.split()[1]
        code = process.wait()
    print(f"run_probe: simulation took {time.time() - started:.0f} s, exit code {code}")

    # Take a pass only from a clean exit that printed PROBE PASS
    return code == 0 and verdict == "PASS"


def main():
    parser = argparse.ArgumentParser(add_help=False, allow_abbrev=False)
    parser.add_argument("--design", default=os.path.join(ROOT, "design.json"))
    parser.add_argument("--out", default=BUILD)
    options, rest = parser.parse_known_args()
    plusargs = [arg for arg in rest if arg.startswith("+")]
    others = [arg for arg in rest if not arg.startswith("+")]
    if others:
        print(f"run_probe: unknown arguments {' '.join(others)}")
        return 2
    folder = os.path.abspath(options.out)
    os.makedirs(folder, exist_ok=True)
    if not build(os.path.abspath(options.design), folder):
        return 1
    return 0 if run(folder, plusargs) else 1


if __name__ == "__main__":
    sys.exit(main())
