#!/usr/bin/env python3
"""Excerpt of the worst setup paths at SS and hold paths at FF of each mode
of a sign-off run, as a block for a run record."""
import argparse
import os
import re
import sys
from collections import Counter

MODES = ("func", "shift")
CHECKS = (("setup", "SS", "max"), ("hold", "FF", "min"))
COUNT = 5


def fail(message):
    sys.exit(f"worst_paths: {message}")


def read(path):
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    return open(path).read()


def clock_of(description):
    match = re.search(r"clocked by (\S+?)\)", description)
    return match.group(1) if match else "none"


# path reports, in ns
def report_paths(path):
    paths = []
    for block in re.split(r"(?m)^(?=Startpoint: )", read(path))[1:]:
        head = re.match(r"Startpoint: (\S+)(.*?)^Endpoint: (\S+)(.*?)^Path Group: ([^\n]+)", block, re.S | re.M)
        slack = re.search(r"^\s*(-?\d+(?:\.\d+)?)\s+slack \((?:MET|VIOLATED)\)", block, re.M)
        if not head or not slack:
            fail(f"unparsed path in {path}: {block.splitlines()[0]}")
        start, start_text, end, end_text, group = head.groups()
        # the report names an endpoint's instance; the pin is on the last line of the data path
        pin = re.search(r"[\^v] (\S+) \([^)]*\)\n\s+\S+\s+data arrival time", block)
        paths.append({
            "slack": float(slack.group(1)),
            "group": f"{group.strip()} ({clock_of(start_text)} to {clock_of(end_text)})",
            "start": start,
            "end": pin.group(1) if pin else end,
            "source": os.path.basename(path),
        })
    if not paths:
        fail(f"no path in {path}")
    return paths


# one row per endpoint, in ns
def table_rows(path, side):
    rows = []
    for number, line in enumerate(read(path).splitlines(), 1):
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) != 7 or fields[1] not in ("max", "min") \
                or not re.fullmatch(r"-?\d+(\.\d*)?([eE][-+]?\d+)?", fields[4]) or not fields[5] or not fields[6]:
            fail(f"unparsed row {number} of {path}: {line}")
        if fields[1] == side:
            rows.append({
                "slack": float(fields[4]),
                "group": f"{fields[2]} check",
                "start": fields[6],
                "end": fields[5],
                "source": os.path.basename(path),
            })
    if not rows:
        fail(f"no {side} row in {path}")
    return rows


def worst(run, mode, check, corner, side):
    folder = os.path.join(run, "timing", mode, corner)
    paths = report_paths(os.path.join(folder, f"{check}.rpt"))
    rows = table_rows(os.path.join(folder, "sta.tsv"), side)
    # Every group holds its five worst in the report, so the five worst of
    # the mode are among them. A group with fewer may have been cut short,
    # and then the table's endpoints fill in.
    if min(Counter(path["group"].split(" (")[0] for path in paths).values()) < COUNT:
        reported = {path["end"] for path in paths}
        paths += [row for row in rows if row["end"] not in reported]
    chosen = sorted(paths, key=lambda path: path["slack"])[:COUNT]
    if len(chosen) < COUNT:
        fail(f"{len(chosen)} {check} paths in {folder}, {COUNT} needed")
    return chosen


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="folder of a sign-off run, such as build/signoff/tcx")
    args = parser.parse_args()
    if not os.path.isdir(args.run):
        fail(f"{args.run} is not a folder")

    sections = []
    for mode in MODES:
        for check, corner, side in CHECKS:
            sections.append((f"{mode}, {check} at {corner}", worst(args.run, mode, check, corner, side)))

    header = ("slack (ps)", "group (launch to capture)", "startpoint", "endpoint", "source")
    lines = [[f"{path['slack'] * 1000:.1f}", path["group"], path["start"], path["end"], path["source"]]
             for _, paths in sections for path in paths]
    widths = [max(len(line[column]) for line in lines + [list(header)]) for column in range(len(header))]

    def row(cells):
        text = cells[0].rjust(widths[0])
        for cell, width in zip(cells[1:], widths[1:]):
            text += "  " + cell.ljust(width)
        return "   " + text.rstrip()

    print(f"Worst paths of the sign-off run in ``{args.run.rstrip('/')}``, from its path reports and, for a")
    print("group with fewer than five paths there, its endpoint table (sta.tsv):")
    print()
    print(".. code-block:: text")
    for title, paths in sections:
        print()
        print(f"   {title}")
        print(row(list(header)))
        for path in paths:
            print(row([f"{path['slack'] * 1000:.1f}", path["group"], path["start"], path["end"], path["source"]]))


if __name__ == "__main__":
    main()
