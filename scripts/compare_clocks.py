#!/usr/bin/env python3
# Compares the clock figures of two clock reports, line by line. The lines
# must name the same clocks and groups, and each figure must lie within the
# tolerance of the base's.
import argparse
import re
import sys

NUMBER = re.compile(r"[-+]?\d+(?:\.\d+)?")


def fail(message):
    print(f"CLOCK COMPARISON FAIL: {message}")
    sys.exit(1)


def figures(path):
    try:
        with open(path) as source:
            lines = [line.rstrip("\n") for line in source if line.startswith("clock ")
                     and not line.startswith("clock report:")]
    except OSError as error:
        fail(str(error))
    if not lines:
        fail(f"{path}: no clock lines")
    return [(NUMBER.sub("#", line), [float(value) for value in NUMBER.findall(line)], line) for line in lines]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("--tolerance", type=float, required=True, help="ps")
    arguments = parser.parse_args()

    base = figures(arguments.base)
    changed = figures(arguments.changed)
    if [text for text, _, _ in base] != [text for text, _, _ in changed]:
        fail("the reports do not list the same clocks and groups")
    largest = 0.0
    moved = []
    for (_, old, line), (_, new, new_line) in zip(base, changed):
        for before, after in zip(old, new):
            largest = max(largest, abs(after - before))
        if old != new:
            moved.append(new_line)
            print(f"was: {line}\nnow: {new_line}")
    if largest > arguments.tolerance:
        fail(f"a figure moved by {largest:.1f} ps, more than {arguments.tolerance:.1f} ps")
    print(f"CLOCK COMPARISON PASS: {len(base)} lines, {len(moved)} with a figure moved, "
          f"at most {largest:.1f} ps (tolerance {arguments.tolerance:.1f} ps)")


if __name__ == "__main__":
    main()
