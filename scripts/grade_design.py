#!/usr/bin/env python3
"""Design description of a speed grade, from one of the 900 MHz grade.

Sets each named clock's period and target, names the grade's constraints,
and can point the bench's sources under rtl/ and tb/ into the patched copy,
so that the bench simulates the function of release 1.2 around a level
whose own sources are unchanged. The sign-off bench adds +period_ns from
the first clock, so every bench run of the grade is at the grade's clock.
"""

import argparse
import json
import sys
from pathlib import Path

from eco_design import DesignError, point_into_copy


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="design description of the 900 MHz grade")
    parser.add_argument("--clock", action="append", default=[], metavar="PORT=NS",
                        help="period of a clock port in the grade, given for every clock of the design")
    parser.add_argument("--sdc", action="append", default=[], help="the grade's functional constraints")
    parser.add_argument("--bench-copy", help="folder of the patched rtl/ and tb/ to point the bench's sources into")
    parser.add_argument("-o", "--out", required=True, help="design description to write")
    arguments = parser.parse_args()

    try:
        design = json.loads(Path(arguments.design).read_text())
        periods = {}
        for entry in arguments.clock:
            port, _, value = entry.partition("=")
            try:
                periods[port] = float(value)
            except ValueError:
                raise DesignError(f"'{entry}' is not PORT=NS") from None
        clocks = design.get("clocks") or []
        ports = [clock.get("port") for clock in clocks]
        if sorted(ports) != sorted(periods):
            raise DesignError(f"the design has clocks {ports}, and periods were given for {sorted(periods)}")
        for clock in clocks:
            clock["period_ns"] = periods[clock["port"]]
            clock["target_ns"] = periods[clock["port"]]
        if not arguments.sdc:
            raise DesignError("name the grade's constraints with --sdc")
        for sdc in arguments.sdc:
            if not Path(sdc).is_file():
                raise DesignError(f"{sdc} is missing")
        design.setdefault("flow", {})["sdc"] = arguments.sdc

        moved = 0
        if arguments.bench_copy:
            bench = design.get("bench")
            if not isinstance(bench, dict):
                raise DesignError(f"{arguments.design} has no bench")
            copy = arguments.bench_copy.rstrip("/")
            for key in ("files", "inc"):
                paths = bench.get(key) or []
                bench[key] = [point_into_copy(path, copy) for path in paths]
                moved += sum(new != old for new, old in zip(bench[key], paths))
        print(f"grade_design: clocks {', '.join(f'{port} {periods[port]} ns' for port in ports)}; "
              f"{moved} bench paths moved into the copy")
    except (OSError, ValueError, DesignError) as error:
        print(f"grade_design: FAIL, {error}")
        return 1

    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text(json.dumps(design, indent=1) + "\n")
    print(f"grade_design: wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
