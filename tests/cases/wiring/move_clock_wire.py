#!/usr/bin/env python3
# A copy of a routed DEF in which one straight wire of a clock net is moved
# to the next routing track across. The vias at its ends stay, so the file
# still reads but the wire no longer lands on them.
import argparse
import re
import sys

TRACKS = re.compile(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;")
WIRE = re.compile(r"^(\s*(?:\+ ROUTED|NEW) (M\d+)(?: TAPER)? )\( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)(.*)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--net", help="clock net to change, the first one with a straight wire if not given")
    parser.add_argument("--lowest", default="M3", help="lowest layer whose wires may be moved")
    args = parser.parse_args()

    lines = open(args.source).read().splitlines(keepends=True)
    tracks = {}
    for line in lines:
        match = TRACKS.match(line)
        if match:
            axis, first, count, step, layer = match.groups()
            tracks.setdefault((layer, axis), set()).update(
                int(first) + index * int(step) for index in range(int(count)))
        elif line.startswith("NETS "):
            break
    lowest = int(args.lowest.lstrip("M"))

    in_nets = False
    net = None
    clock = False
    for number, line in enumerate(lines):
        if line.startswith("NETS "):
            in_nets = True
            continue
        if not in_nets:
            continue
        if line.startswith("END NETS"):
            break
        stripped = line.lstrip()
        if stripped.startswith("- "):
            net = stripped.split()[1]
            clock = False
        if "+ USE CLOCK" in line:
            clock = True
        if not clock or (args.net and net != args.net):
            continue
        match = WIRE.match(line.rstrip("\n"))
        if not match:
            continue
        prefix, layer, x, y, next_x, next_y, rest = match.groups()
        if int(layer.lstrip("M")) < lowest or (next_x != "*") == (next_y != "*"):
            continue

        # a horizontal wire moves to the next Y track, a vertical one to the next X track
        axis, across = ("Y", int(y)) if next_y == "*" else ("X", int(x))
        above = sorted(value for value in tracks.get((layer, axis), ()) if value > across)
        if not above:
            continue
        shift = above[0] - across
        if axis == "Y":
            moved = f"( {x} {above[0]} ) ( {next_x} * )"
        else:
            moved = f"( {above[0]} {y} ) ( * {next_y} )"
        lines[number] = f"{prefix}{moved}{rest}\n"
        with open(args.output, "w") as handle:
            handle.writelines(lines)
        print(f"move clock wire: net {net}, {layer} wire at line {number + 1} moved {shift} along {axis.lower()} "
              f"in {args.output}")
        return 0

    print(f"move clock wire: no straight wire on {args.lowest} or above in clock net "
          f"{args.net or 'of any kind'} of {args.source}", file=sys.stderr)
    return 1


if __name__ == "__main__":
    sys.exit(main())
