#!/usr/bin/env python3
import argparse
import re
import sys

LOGIC = re.compile(r"^(\s*-\s+\S+\s+)((?!TAPCELL|FILLER|DECAP)\w+_ASAP7_75t_)(R|L)(\s)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--every", type=int, default=2, help="swap every Nth RVT or LVT cell to SLVT")
    args = parser.parse_args()

    swapped = 0
    seen = 0
    with open(args.def_file) as source, open(args.output, "w") as output:
        inside = False
        for line in source:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                inside = False
            match = LOGIC.match(line) if inside else None
            if match:
                seen += 1
                if seen % args.every == 0:
                    line = f"{match.group(1)}{match.group(2)}SL{match.group(4)}{line[match.end():]}"
                    swapped += 1
            output.write(line)
    if swapped == 0:
        print(f"raise slvt: no RVT or LVT cell in {args.def_file}", file=sys.stderr)
        return 1
    print(f"raise slvt: {swapped} of {seen} RVT and LVT cells made SLVT in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
