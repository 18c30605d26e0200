#!/usr/bin/env python3
"""Copy the figures and the func timing table at SS of a sign-off run, with
the worst setup row that ends in one unit made worse than any path a
session of the same layout finds, for the unit setup check's bad case."""
import argparse
import os
import shutil
import sys

TABLE = os.path.join("timing", "func", "SS", "sta.tsv")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run")
    parser.add_argument("output")
    parser.add_argument("--unit", required=True)
    parser.add_argument("--by-ps", type=float, default=10.0)
    args = parser.parse_args()

    lines = open(os.path.join(args.run, TABLE)).read().splitlines(keepends=True)
    worst = None
    for number, line in enumerate(lines):
        fields = line.rstrip("\n").split("\t")
        if len(fields) == 7 and fields[:2] == ["slack", "max"] and fields[5].startswith(args.unit + "."):
            if worst is None or float(fields[4]) < float(lines[worst].split("\t")[4]):
                worst = number
    if worst is None:
        sys.exit(f"worse_row: no setup row of {args.run} ends in {args.unit}")

    fields = lines[worst].rstrip("\n").split("\t")
    before = float(fields[4])
    fields[4] = f"{before - args.by_ps / 1000.0:.6f}"
    lines[worst] = "\t".join(fields) + "\n"

    os.makedirs(os.path.join(args.output, os.path.dirname(TABLE)), exist_ok=True)
    shutil.copyfile(os.path.join(args.run, "report.json"), os.path.join(args.output, "report.json"))
    open(os.path.join(args.output, TABLE), "w").writelines(lines)
    print(f"worse_row: {fields[5]} from {fields[6]} at {fields[4]} ns, {args.by_ps:g} ps below {before:.6f} ns")


if __name__ == "__main__":
    main()
