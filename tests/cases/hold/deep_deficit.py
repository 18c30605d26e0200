#!/usr/bin/env python3
# A copy of a hold endpoint table in which the endpoint of least hold slack
# is given a slack of -20 ps, a deficit beyond the delay of any hold buffer.
import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("output")
    parser.add_argument("--slack", type=float, default=-20.0)
    args = parser.parse_args()

    lines = open(args.table).read().splitlines(keepends=True)
    rows = [number for number, line in enumerate(lines) if line.startswith("endpoint\t")]
    if not rows:
        print(f"deep deficit: no endpoint in {args.table}", file=sys.stderr)
        return 1
    worst = min(rows, key=lambda number: float(lines[number].split("\t")[3]))
    fields = lines[worst].rstrip("\n").split("\t")
    before = fields[3]
    fields[3] = f"{args.slack:.2f}"
    lines[worst] = "\t".join(fields) + "\n"
    with open(args.output, "w") as handle:
        handle.writelines(lines)
    print(f"deep deficit: {fields[1]} from {before} to {fields[3]} ps in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
