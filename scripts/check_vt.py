#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_\w+$")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}


def fail(message):
    print(f"VT MIX FAIL: {message}")
    sys.exit(1)


def read_components(path):
    components = []
    declared = None
    with open(path) as source:
        inside = False
        statement = ""
        for line in source:
            words = line.split()
            if not inside:
                if words[:1] == ["COMPONENTS"]:
                    declared = int(words[1])
                    inside = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement += " " + line.strip()
            if statement.rstrip().endswith(";"):
                fields = statement.split()
                if fields[0] != "-" or len(fields) < 3:
                    raise ValueError(f"unparsed component '{statement.strip()}'")
                status = next((word for word in fields if word in ("PLACED", "FIXED", "COVER", "UNPLACED")), None)
                components.append((fields[1], fields[2], status))
                statement = ""
    if declared is None:
        raise ValueError("no COMPONENTS section")
    if declared != len(components):
        raise ValueError(f"COMPONENTS declares {declared} and lists {len(components)}")
    return components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--limit", type=float, default=32.0, help="largest SLVT share in percent")
    parser.add_argument("--macros", nargs="*", default=["fakeregfile_64x64", "fakeregfile_128x64"])
    args = parser.parse_args()

    try:
        components = read_components(args.def_file)
    except (OSError, ValueError, IndexError) as error:
        fail(f"cannot read {args.def_file}: {error}")

    counts = Counter()
    physical = 0
    macros = 0
    unplaced = 0
    unknown = Counter()
    for name, master, status in components:
        if master in args.macros:
            macros += 1
        elif PHYSICAL.match(master):
            physical += 1
        elif CELL.match(master):
            counts[CELL.match(master).group(1)] += 1
            if status not in ("PLACED", "FIXED"):
                unplaced += 1
        else:
            unknown[master] += 1
    if unknown:
        fail(f"masters of no known flavour: {', '.join(f'{master} ({count})' for master, count in unknown.most_common(10))}")
    if unplaced:
        fail(f"{unplaced} cells not placed in {args.def_file}")
    total = sum(counts.values())
    if total == 0:
        fail(f"no standard cells in {args.def_file}")

    print(f"vt mix: {args.def_file}: {total} cells, {physical} taps, fill and decap cells and {macros} macros left out")
    for flavour in ("R", "L", "SL", "SRAM"):
        if counts[flavour] or flavour != "SRAM":
            print(f"  {FLAVOURS[flavour]:5s} {counts[flavour]:7d}  {100.0 * counts[flavour] / total:5.1f}%")
    share = 100.0 * counts["SL"] / total
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"VT MIX {verdict}: SLVT {share:.1f}% of {total} placed cells (at most {args.limit:g}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
