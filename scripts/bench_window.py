#!/usr/bin/env python3
import argparse
import re
import sys

ACTIVITY = re.compile(r"^ACTIVITY window ([\d.]+) to ([\d.]+) ns$")


def fail(message):
    print(f"IDLE POWER FAIL: {message}")
    sys.exit(1)


def read_lines(path):
    try:
        with open(path) as source:
            return [line.rstrip("\n") for line in source]
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def figures(lines):
    found = {}
    for line in lines:
        match = re.fullmatch(r"FIGURE (\w+) (\S+)", line)
        if match:
            found[match.group(1)] = float(match.group(2))
    return found


def window(args):
    lines = read_lines(args.log)
    if "BENCH PASS" not in lines:
        fail(f"the bench did not pass in {args.log}")
    found = figures(lines)
    missing = [name for name in (args.start, args.end) if name not in found]
    if missing:
        fail(f"no FIGURE {' '.join(missing)} in {args.log}")
    start, end = found[args.start], found[args.end]
    if end <= start:
        fail(f"empty window {start} to {end} ns in {args.log}")
    with open(args.plusargs, "w") as output:
        output.write(f"+activity_start_ns={start}\n+activity_end_ns={end}\n")
    print(f"activity window: {args.start} {start} ns to {args.end} {end} ns, {end - start:.1f} ns")


def replay(args):
    full = read_lines(args.full)
    dump = read_lines(args.dump)
    ends = [index for index, line in enumerate(dump) if ACTIVITY.match(line)]
    if len(ends) != 1:
        fail(f"no single ACTIVITY line in {args.dump}")
    before = dump[:ends[0]]
    if full[:len(before)] != before:
        line = next(index for index, (first, second) in enumerate(zip(full, before)) if first != second)
        fail(f"the dump run leaves the full run at line {line + 1}: '{before[line]}'")
    print(f"activity window: the dump run repeats the first {len(before)} lines of the full run")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    window_parser = commands.add_parser("window", help="window between two FIGURE lines of a passing run")
    window_parser.add_argument("log")
    window_parser.add_argument("start")
    window_parser.add_argument("end")
    window_parser.add_argument("plusargs")
    replay_parser = commands.add_parser("replay", help="the dump run followed the full run up to its window end")
    replay_parser.add_argument("full")
    replay_parser.add_argument("dump")
    args = parser.parse_args()
    window(args) if args.command == "window" else replay(args)


if __name__ == "__main__":
    main()
