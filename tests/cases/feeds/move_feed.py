#!/usr/bin/env python3
# A copy of the feed list with one feed point moved across, by default from
# the first VDD strap onto the VSS strap 0.75 um to its east.
import argparse
import re
import sys

POINT = re.compile(r'\[\s*"(\w+)"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("feeds")
    parser.add_argument("output")
    parser.add_argument("--net", default="VDD")
    parser.add_argument("--index", type=int, default=0)
    parser.add_argument("--dx", type=float, default=0.75)
    parser.add_argument("--dy", type=float, default=0.0)
    args = parser.parse_args()

    lines = open(args.feeds).read().splitlines(keepends=True)
    for number, line in enumerate(lines):
        if not line.startswith(f"sources.{args.net} "):
            continue
        points = list(POINT.finditer(line))
        if args.index >= len(points):
            break
        point = points[args.index]
        layer, x, y = point.group(1), float(point.group(2)), float(point.group(3))
        moved = f'["{layer}", {x + args.dx:.3f}, {y + args.dy:.3f}]'
        lines[number] = line[:point.start()] + moved + line[point.end():]
        with open(args.output, "w") as handle:
            handle.writelines(lines)
        print(f"move feed: {args.net} feed {args.index} from ({x:.3f}, {y:.3f}) to "
              f"({x + args.dx:.3f}, {y + args.dy:.3f}) in {args.output}")
        return 0
    print(f"move feed: no {args.net} feed point {args.index} in {args.feeds}", file=sys.stderr)
    return 1


if __name__ == "__main__":
    sys.exit(main())
