#!/usr/bin/env python3
import argparse
import sys
import tomllib

NETS = ("VDD", "VSS")
EPSILON = 1e-6


def fail(message):
    print(f"FEED CHECK FAIL: {message}")
    sys.exit(1)


def read_feeds(path):
    with open(path, "rb") as handle:
        sources = tomllib.load(handle)["power"]["sources"]
    feeds = []
    for net in NETS:
        for layer, x, y in sources[net]:
            feeds.append((net, str(layer), float(x), float(y)))
    return feeds


def read_pins(path, macro):
    # {net: [(layer, x1, y1, x2, y2)]} of the macro's pins, in die coordinates
    with open(path) as handle:
        words = handle.read().replace(";", " ; ").split()
    pins = {}
    origin = (0.0, 0.0)
    inside = False
    net = None
    layer = None
    index = 0
    while index < len(words):
        word = words[index]
        if word == "MACRO":
            inside = words[index + 1] == macro
            index += 2
            continue
        if not inside:
            index += 1
            continue
        if word == "ORIGIN":
            origin = (float(words[index + 1]), float(words[index + 2]))
        elif word == "PIN":
            net = words[index + 1]
            pins.setdefault(net, [])
        elif word == "END" and words[index + 1] == net:
            net = None
        elif word == "END" and words[index + 1] == macro:
            inside = False
        elif net and word == "LAYER":
            layer = words[index + 1]
        elif net and word == "RECT":
            numbers = [float(value) for value in words[index + 1:index + 5]]
            if words[index + 1] == "MASK":
                numbers = [float(value) for value in words[index + 3:index + 7]]
            x1, x2 = sorted((numbers[0], numbers[2]))
            y1, y2 = sorted((numbers[1], numbers[3]))
            pins[net].append((layer, x1 + origin[0], y1 + origin[1], x2 + origin[0], y2 + origin[1]))
        elif net in NETS and word == "POLYGON":
            raise ValueError(f"polygon in pin {net}, which this check does not read")
        index += 1
    return pins


def covers(shapes, layer, x, y):
    return any(shape[0] == layer and shape[1] - EPSILON <= x <= shape[3] + EPSILON
               and shape[2] - EPSILON <= y <= shape[4] + EPSILON for shape in shapes)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("feeds", help="TOML file with [power] sources.VDD and sources.VSS")
    parser.add_argument("lef", help="abstract LEF of the block")
    parser.add_argument("--macro", default="tcx")
    parser.add_argument("--layer", default="M7")
    args = parser.parse_args()

    try:
        feeds = read_feeds(args.feeds)
    except (OSError, KeyError, TypeError, ValueError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read the feed points of {args.feeds}: {error}")
    try:
        pins = read_pins(args.lef, args.macro)
    except (OSError, IndexError, ValueError) as error:
        fail(f"cannot read {args.lef}: {error}")

    if not feeds:
        fail(f"no feed points in {args.feeds}")
    for net in NETS:
        if not any(shape[0] == args.layer for shape in pins.get(net, [])):
            fail(f"no {args.layer} shape of pin {net} in macro {args.macro} of {args.lef}")

    failures = 0
    for net, layer, x, y in feeds:
        other = NETS[1 - NETS.index(net)]
        problem = None
        if layer != args.layer:
            problem = f"on {layer}, not on {args.layer}"
        elif covers(pins[other], layer, x, y):
            problem = f"on a {other} pin"
        elif not covers(pins[net], layer, x, y):
            problem = f"on no {net} pin"
        if problem:
            failures += 1
            print(f"feed {net} at ({x:.3f}, {y:.3f}) {layer}: {problem}")

    if failures:
        fail(f"{failures} of {len(feeds)} feed points off their {args.layer} pins")
    print(f"FEED CHECK PASS: {len(feeds)} feed points on {args.layer} pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
