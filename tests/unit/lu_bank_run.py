#!/usr/bin/env python3
# Bank unit bench runner

import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SOURCES = [
    "rtl/aksu_pkg.sv",
    "rtl/lu_fma.sv",
    "rtl/lu_sram_256x64.sv",
    "tb/macros/fakeram_256x64.sv",
    "rtl/lu_candidate.sv",
    "rtl/lu_update.sv",
    "rtl/lu_bank.sv",
    "tests/unit/lu_bank_tb.sv",
    "tests/checks/lu_bank_checks.sv",
    "tests/checks/lu_update_checks.sv",
    "tests/checks/binds.sv",
]


def run(command, log=None):
    print("lu_bank_run: " + " ".join(str(part) for part in command), flush=True)
    if log is None:
        return subprocess.run(command, check=False).returncode
    with open(log, "w") as handle:
        return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, check=False).returncode


def main():
    parser = argparse.ArgumentParser(description="Build and run the bank unit bench in Verilator")
    parser.add_argument("--out", default=str(ROOT / "build" / "bank" / "unit"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--lanes", type=int, choices=[1, 2, 3],
                        help="build against a copy of the package with this lane count")
    parser.add_argument("plusargs", nargs="*",
                        help="arguments for the simulation, such as +verilator+rand+reset+1")
    args = parser.parse_args()
    if any(not arg.startswith("+") for arg in args.plusargs):
        parser.error("simulation arguments must start with +")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    program = out / "program.txt"
    sources = [ROOT / source for source in SOURCES]

    # Copy the package with another lane count
    if args.lanes is not None:
        package = (ROOT / SOURCES[0]).read_text()
        package, count = re.subn(r"localparam int LANES = \d+;", f"localparam int LANES = {args.lanes};", package)
        if count != 1:
            print("lu_bank_run: no LANES constant in the package")
            print("UNIT FAIL")
            return 1
        sources[0] = out / "aksu_pkg.sv"
        sources[0].write_text(package)
        print(f"lu_bank_run: LANES = {args.lanes} from {sources[0]}", flush=True)

    # Write the program and its expectations
    if run([sys.executable, ROOT / "tests/unit/lu_bank_cases.py", "--seed", str(args.seed), "--out", program]) != 0:
        print("UNIT FAIL")
        return 1

    # Build the bench
    build = ["verilator", "--binary", "--timing", "--assert", "-j", str(args.threads),
             "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "lu_bank_tb",
             "--Mdir", out / "obj", "-o", "lu_bank_tb"] + sources
    if run(build, out / "build.log") != 0:
        print((out / "build.log").read_text()[-3000:])
        print("UNIT FAIL")
        return 1

    # Run it, keeping the log
    result = subprocess.run([out / "obj" / "lu_bank_tb", f"+program={program}"] + args.plusargs,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, check=False)
    (out / "run.log").write_text(result.stdout)
    print(result.stdout, end="")
    passed = result.returncode == 0 and "UNIT PASS" in result.stdout.splitlines()
    if not passed and "UNIT FAIL" not in result.stdout.splitlines():
        print(f"lu_bank_run: the bench stopped with exit code {result.returncode}")
        print("UNIT FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
