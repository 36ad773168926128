#!/usr/bin/env python3
"""Build and run the latency probe in Verilator.

Run from the project's root. Arguments that start with + go to the
simulation, for example +pivot_limit=17.
"""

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


def sources():
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    files = list(design["files"])
    files += ["tb/macros/fakeram_256x64.sv", "tb/macros/fakeram_256x128.sv", "tests/probe/latency_probe.sv"]

    # Bind the checkers into the design
    files += ["-f", "tests/checks/checks.f"]
    return files


def build():
    # Build the model, letting make skip it when nothing has changed
    command = [
        "verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "--top-module", "latency_probe", "--Mdir", os.path.join(BUILD, "obj"),
        "-j", str(THREADS), "-v", CELL_MODELS,
    ] + sources()
    print("run_probe: building in build/probe/obj", flush=True)
    started = time.time()
    result = subprocess.run(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(BUILD, "build.log"), "w") as log:
        log.write(result.stdout)
    if result.returncode != 0:
        print(result.stdout[-4000:])
        print("run_probe: build failed, see build/probe/build.log")
        return False
    print(f"run_probe: built in {time.time() - started:.0f} s", flush=True)
    return True


def run(plusargs):
    # Stream the simulation's lines to the terminal and to the log
    binary = os.path.join(BUILD, "obj", "Vlatency_probe")
    name = "probe" + "".join("_" + arg.lstrip("+").replace("=", "") for arg in plusargs)
    log_path = os.path.join(BUILD, name + ".log")
    print(f"run_probe: running {' '.join(['Vlatency_probe'] + plusargs)}, log in build/probe/{name}.log", flush=True)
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
    plusargs = [arg for arg in sys.argv[1:] if arg.startswith("+")]
    others = [arg for arg in sys.argv[1:] if not arg.startswith("+")]
    if others:
        print(f"run_probe: unknown arguments {' '.join(others)}")
        return 2
    os.makedirs(BUILD, exist_ok=True)
    if not build():
        return 1
    return 0 if run(plusargs) else 1


if __name__ == "__main__":
    sys.exit(main())
