#!/usr/bin/env python3
"""Bad copies of a partition view for the view check's selftest."""

import argparse
import re
import sys


def block_end(text, start):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return position + 1
    raise ValueError("unbalanced braces")


def blocks(text, pattern):
    found = {}
    for match in re.finditer(pattern, text):
        found[match.group(1)] = (match.start(), block_end(text, match.start()))
    return found


def output_arcs(text, pin_start, pin_end):
    pin = text[pin_start:pin_end]
    arcs = [(match.start(), block_end(pin, match.start())) for match in re.finditer(r"\n\s*timing\s*\(\s*\)", pin)]
    return pin, arcs


def slow_arcs(fast_path, slow_path, out_path):
    fast = open(fast_path).read()
    slow = open(slow_path).read()

    # Bring the slow templates in under names of their own
    templates = blocks(slow, r'lu_table_template\(\s*"?(\w+)"?\s*\)\s*\{')
    copied = "".join("\n  " + slow[start:end].replace(f"({name})", f"(slow_{name})", 1)
                     for name, (start, end) in templates.items())
    last_template = max(end for start, end in blocks(fast, r'lu_table_template\(\s*"?(\w+)"?\s*\)\s*\{').values())
    fast = fast[:last_template] + copied + fast[last_template:]

    # Give every output the slow view's clock-to-output arcs
    slow_pins = blocks(slow, r'\bpin\(\s*"?([^")]+)"?\s*\)\s*\{')
    fast_pins = blocks(fast, r'\bpin\(\s*"?([^")]+)"?\s*\)\s*\{')
    swapped = 0
    for name, (start, end) in sorted(fast_pins.items(), key=lambda item: -item[1][0]):
        if "direction : output" not in fast[start:end] or name not in slow_pins:
            continue
        pin, arcs = output_arcs(fast, start, end)
        slow_pin, slow_arcs_found = output_arcs(slow, *slow_pins[name])
        if not arcs or not slow_arcs_found:
            continue
        replacement = "".join(slow_pin[arc_start:arc_end] for arc_start, arc_end in slow_arcs_found)
        replacement = re.sub(r"\((template_\d+)\)", r"(slow_\1)", replacement)
        pin = pin[:arcs[0][0]] + replacement + pin[arcs[-1][1]:]
        fast = fast[:start] + pin + fast[end:]
        swapped += 1
    if not swapped:
        raise ValueError(f"{fast_path}: no output arcs to swap")
    open(out_path, "w").write(fast)
    print(f"bad_view: {out_path}, {swapped} outputs with the arcs of {slow_path}")


def long_clock(view_path, shift, out_path):
    lines = open(view_path).read().split("\n")
    tree_path = False
    shifted = 0
    for index, line in enumerate(lines):
        if "timing_type" in line:
            tree_path = "max_clock_tree_path" in line
        elif re.match(r"\s*(timing|pin|bus)\s*\(", line):
            tree_path = False
        elif tree_path and "values(" in line:
            head, numbers, tail = re.match(r'(.*values\(")([^"]*)("\).*)', line).groups()
            lines[index] = head + ",".join(f"{float(value) + shift:.2f}" for value in numbers.split(",")) + tail
            shifted += 1
    if not shifted:
        raise ValueError(f"{view_path}: no max_clock_tree_path tables")
    open(out_path, "w").write("\n".join(lines))
    print(f"bad_view: {out_path}, {shifted} max clock tree path tables {shift:+g} ps")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    faults = parser.add_subparsers(dest="fault", required=True)
    arcs = faults.add_parser("slow-arcs", help="a fast view with the slow view's clock-to-output arcs")
    arcs.add_argument("fast")
    arcs.add_argument("slow")
    arcs.add_argument("out")
    clock = faults.add_parser("long-clock", help="a view whose max clock tree path is longer by SHIFT ps")
    clock.add_argument("view")
    clock.add_argument("shift", type=float)
    clock.add_argument("out")
    arguments = parser.parse_args()
    try:
        if arguments.fault == "slow-arcs":
            slow_arcs(arguments.fast, arguments.slow, arguments.out)
        else:
            long_clock(arguments.view, arguments.shift, arguments.out)
    except (OSError, ValueError) as error:
        print(f"bad_view: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
