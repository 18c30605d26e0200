#!/usr/bin/env python3
import argparse
import re
import sys

CLOCK_PIN = re.compile(r"\(\s*\S+\s+(rclk|wclk)\s*\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("output")
    args = parser.parse_args()

    # the register files keep their clock pins, but no net reaches them
    cut = 0
    with open(args.def_file) as source, open(args.output, "w") as output:
        inside = False
        for line in source:
            if re.match(r"^NETS\s", line):
                inside = True
            elif line.startswith("END NETS"):
                inside = False
            if inside:
                line, count = CLOCK_PIN.subn("", line)
                cut += count
            output.write(line)
    if cut == 0:
        print(f"cut macro clocks: no rclk or wclk connection in {args.def_file}", file=sys.stderr)
        return 1
    print(f"cut macro clocks: {cut} register file clock connections removed in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
