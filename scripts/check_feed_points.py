#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib

NETS = ("VDD", "VSS")
LAYER = "M7"
COLUMNS = ["net", "layer", "x", "y", "strap_xl", "strap_yl", "strap_xh", "strap_yh", "width"]
SEGMENT = re.compile(r"^\s*(?:\+ (?:ROUTED|FIXED|COVER)|NEW) (\S+) (\d+)((?: \+ (?:SHAPE|STYLE|MASK) \S+)*) (.*)$")
POINT = re.compile(r"\( (-?\d+|\*) (-?\d+|\*)(?: (-?\d+))? \)")


class Unreadable(Exception):
    pass


def fail(message):
    print(f"FEED POINTS FAIL: {message}")
    sys.exit(1)


def read_points(path):
    with open(path, "rb") as stream:
        sources = tomllib.load(stream)["power"]["sources"]
    points = []
    for net in NETS:
        for entry in sources[net]:
            layer, x, y = entry
            x, y = f"{float(x):.3f}", f"{float(y):.3f}"
            if abs(float(x) - entry[1]) > 1e-9 or abs(float(y) - entry[2]) > 1e-9:
                raise ValueError(f"{net} point {entry} is finer than 1 nm")
            points.append((net, str(layer), x, y))
    return points


def rectangles(line, number, units):
    # one rectangle per pair of path points; special wires end flush unless
    # a point carries its own extension
    match = SEGMENT.match(line)
    if not match or match.group(1) != LAYER:
        if re.search(rf"\b{LAYER}\b", line):
            raise Unreadable(f"line {number} is no {LAYER} wire this check reads: {line.strip()}")
        return []
    width = int(match.group(2))
    rest = match.group(4).strip().rstrip(";").strip()
    points = []
    for x, y, extension in POINT.findall(rest):
        previous = points[-1] if points else None
        if previous is None and "*" in (x, y):
            raise Unreadable(f"line {number} starts a path with '*': {line.strip()}")
        points.append((previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y),
                       int(extension) if extension else 0))
    left = POINT.sub("", rest).split()
    if len(points) < 2 or left:
        if len(points) == 1 and len(left) == 1:
            return []
        raise Unreadable(f"line {number} has an {LAYER} path this check cannot read: {line.strip()}")
    shapes = []
    half = width / 2
    for (x1, y1, e1), (x2, y2, e2) in zip(points, points[1:]):
        if x1 == x2:
            low, high = (y1, e1), (y2, e2)
            if y1 > y2:
                low, high = high, low
            box = (x1 - half, low[0] - low[1], x1 + half, high[0] + high[1])
        elif y1 == y2:
            low, high = (x1, e1), (x2, e2)
            if x1 > x2:
                low, high = high, low
            box = (low[0] - low[1], y1 - half, high[0] + high[1], y1 + half)
        else:
            raise Unreadable(f"line {number} has a diagonal {LAYER} wire: {line.strip()}")
        shapes.append(tuple(f"{value / units:.4f}" for value in box) + (f"{width / units:.4f}",))
    return shapes


def read_straps(path):
    straps = {net: [] for net in NETS}
    units = None
    net = None
    inside = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("SPECIALNETS"):
                inside = True
                if units is None:
                    raise Unreadable("SPECIALNETS before UNITS")
            elif line.startswith("END SPECIALNETS"):
                break
            elif inside:
                start = re.match(r"\s*- (\S+)", line)
                if start:
                    net = start.group(1)
                if net in straps:
                    straps[net].extend(rectangles(line, number, units))
    if not inside:
        raise Unreadable("no SPECIALNETS section")
    for name, shapes in straps.items():
        if not shapes:
            raise Unreadable(f"no {LAYER} wire of {name}")
    return straps


def covers(shape, x, y):
    xl, yl, xh, yh = (float(value) for value in shape[:4])
    return xl - 1e-6 <= float(x) <= xh + 1e-6 and yl - 1e-6 <= float(y) <= yh + 1e-6


def survey(points, straps):
    rows = []
    problems = []
    for net, layer, x, y in points:
        name = f"{net} point ({x}, {y})"
        if layer != LAYER:
            problems.append(f"{name} is on {layer}, not {LAYER}")
            continue
        under = sorted(shape for shape in straps[net] if covers(shape, x, y))
        if not under:
            other = [other for other in NETS if other != net and any(covers(s, x, y) for s in straps[other])]
            problems.append(f"{name} lies on no {net} strap" + (f" but on a {other[0]} strap" if other else ""))
        rows.extend((net, layer, x, y) + shape for shape in under)
    return rows, problems


def read_reference(path):
    rows = []
    with open(path) as stream:
        lines = stream.read().splitlines()
    if not lines or not lines[0].startswith("# generated"):
        raise Unreadable("first line does not say how it was generated")
    if len(lines) < 2 or lines[1].split("\t") != COLUMNS:
        raise Unreadable("second line is not the column header")
    for number, line in enumerate(lines[2:], 3):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS) or fields[0] not in NETS:
            raise Unreadable(f"line {number} cannot be read: {line}")
        try:
            [float(value) for value in fields[2:]]
        except ValueError:
            raise Unreadable(f"line {number} has a number that cannot be read: {line}")
        rows.append(tuple(fields))
    if not rows:
        raise Unreadable("no feed points")
    return rows


def strap_text(row):
    return f"{row[1]} ({row[4]}, {row[5]}) to ({row[6]}, {row[7]}) width {row[8]}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("config", help="sign-off configuration with [power] sources.VDD and sources.VSS")
    parser.add_argument("def_file", metavar="def", help="layout whose straps lie under the feed points")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--reference", help="feed points and straps of the released layout")
    action.add_argument("--write", help="write the reference from this configuration and layout")
    parser.add_argument("--source", default="", help="release and run of the layout, for the reference's first line")
    args = parser.parse_args()

    try:
        points = read_points(args.config)
    except (OSError, KeyError, TypeError, ValueError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read the feed points of {args.config}: {error}")
    try:
        straps = read_straps(args.def_file)
    except (OSError, ValueError, Unreadable) as error:
        fail(f"cannot read the {LAYER} straps of {args.def_file}: {error}")
    rows, problems = survey(points, straps)

    if args.write:
        if problems:
            fail("; ".join(problems))
        if not args.source:
            fail("--write needs --source, the release and run of the layout")
        with open(args.write, "w") as stream:
            stream.write(f"# generated by scripts/check_feed_points.py --write from {args.source}; "
                         f"positions and straps in um\n")
            stream.write("\t".join(COLUMNS) + "\n")
            stream.writelines("\t".join(row) + "\n" for row in rows)
        print(f"FEED POINTS WRITTEN: {len(points)} points on {len(rows)} {LAYER} straps to {args.write}")
        return 0

    try:
        reference = read_reference(args.reference)
    except (OSError, Unreadable) as error:
        fail(f"cannot read {args.reference}: {error}")

    # points
    ours = {(net, layer, x, y) for net, layer, x, y in points}
    theirs = {row[:4] for row in reference}
    for net, layer, x, y in sorted(ours - theirs):
        problems.append(f"{net} point ({x}, {y}) {layer} is not one of the reference's")
    for net, layer, x, y in sorted(theirs - ours):
        problems.append(f"{net} point ({x}, {y}) {layer} of the reference is missing")

    # straps under the common points
    for point in sorted(ours & theirs):
        found = {row for row in rows if row[:4] == point}
        wanted = {row for row in reference if row[:4] == point}
        for row in sorted(found - wanted):
            problems.append(f"{point[0]} point ({point[2]}, {point[3]}) lies on {strap_text(row)}, "
                            f"which the reference does not have")
        for row in sorted(wanted - found):
            problems.append(f"{point[0]} point ({point[2]}, {point[3]}) lacks the reference's {strap_text(row)}")

    for problem in problems:
        print(problem)
    if problems:
        fail(f"{len(problems)} differences from {args.reference}, first: {problems[0]}")
    print(f"FEED POINTS PASS: {len(points)} points and their {len(rows)} {LAYER} straps equal {args.reference}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
