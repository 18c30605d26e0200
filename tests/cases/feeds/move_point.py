#!/usr/bin/env python3
# A copy of the configuration with one feed point moved, by default the third
# VSS point one bump pitch east; with --def, a copy of the layout whose M7
# strap under that point is moved instead.
import argparse
import re
import sys
import tomllib

POINT = re.compile(r'\[\s*"(\w+)"\s*,\s*([-0-9.]+)\s*,\s*([-0-9.]+)\s*\]')
STRAP = re.compile(r"^(\s*(?:\+ ROUTED|NEW) M7 \d+(?: \+ \w+ \S+)* )\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)(.*)$",
                   re.DOTALL)


def move_point(args):
    lines = open(args.config).read().splitlines(keepends=True)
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
        with open(args.output, "w") as stream:
            stream.writelines(lines)
        print(f"move point: {args.net} point {args.index} from ({x:.3f}, {y:.3f}) to "
              f"({x + args.dx:.3f}, {y + args.dy:.3f}) in {args.output}")
        return 0
    print(f"move point: no {args.net} point {args.index} in {args.config}", file=sys.stderr)
    return 1


def move_strap(args):
    with open(args.config, "rb") as stream:
        layer, x, y = tomllib.load(stream)["power"]["sources"][args.net][args.index]
    x, y = round(float(x) * 1000), round(float(y) * 1000)
    shift = round(args.dx * 1000)
    net = None
    moved = 0
    with open(args.def_file) as source, open(args.output, "w") as target:
        for line in source:
            start = re.match(r"\s*- (\S+)", line)
            if start:
                net = start.group(1)
            match = STRAP.match(line) if net == args.net else None
            if match:
                head, x1, y1, x2, y2, tail = match.groups()
                x1, y1, x2, y2 = int(x1), int(y1), int(x2), int(y2)
                if x1 == x2 == x and min(y1, y2) <= y <= max(y1, y2):
                    line = f"{head}( {x1 + shift} {y1} ) ( {x2 + shift} {y2} ){tail}"
                    moved += 1
            target.write(line)
    if moved != 1:
        print(f"move point: {moved} M7 straps of {args.net} under ({x / 1000:.3f}, {y / 1000:.3f}), "
              f"one expected", file=sys.stderr)
        return 1
    print(f"move point: the {args.net} strap at x {x / 1000:.3f} moved by {args.dx:.3f} um in {args.output}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("config")
    parser.add_argument("output")
    parser.add_argument("--net", default="VSS")
    parser.add_argument("--index", type=int, default=2)
    parser.add_argument("--dx", type=float, default=40.0)
    parser.add_argument("--dy", type=float, default=0.0)
    parser.add_argument("--def", dest="def_file", help="move the strap under the point in a copy of this layout")
    args = parser.parse_args()
    return move_strap(args) if args.def_file else move_point(args)


if __name__ == "__main__":
    sys.exit(main())
