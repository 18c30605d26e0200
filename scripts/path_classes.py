#!/usr/bin/env python3
"""Setup slack of a sign-off run's endpoints by path class and unit."""

import argparse
import sys
from pathlib import Path


def fail(message):
    print(f"PATH CLASSES FAIL: {message}")
    sys.exit(1)


def unit_of(pin):
    name = pin.split("/")[0]
    return name.split(".")[0] if "." in name else "top"


def classify(kind, endpoint, startpoint):
    start_is_port = "/" not in startpoint
    if startpoint in ("rst_n", "ring_rst_n") or "first_stage" in endpoint:
        return "crossing and reset", unit_of(endpoint)
    if kind == "output setup" or start_is_port:
        return "port", unit_of(endpoint) if not kind.startswith("output") else unit_of(startpoint)
    if ".u_macro/" in startpoint:
        return "register file read to register", unit_of(endpoint)
    if ".u_macro/" in endpoint:
        return "register to register file write", unit_of(endpoint)
    return "register to register", unit_of(endpoint)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="sign-off run folder (build/signoff/NAME)")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--rst", help="write the table as reStructuredText")
    args = parser.parse_args()

    table = Path(args.run) / "timing" / args.mode / args.corner / "sta.tsv"
    if not table.is_file():
        fail(f"{table} does not exist")
    groups = {}
    rows = 0
    for number, line in enumerate(table.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] != "slack" or fields[1] != "max":
            continue
        if len(fields) < 7:
            fail(f"{table}:{number}: unparsed slack row")
        kind, endpoint, startpoint = fields[2], fields[5], fields[6]
        if kind not in ("setup", "output setup"):
            continue
        try:
            slack = float(fields[4]) * 1000.0
        except ValueError:
            fail(f"{table}:{number}: slack '{fields[4]}' is no number")
        key = classify(kind, endpoint, startpoint)
        group = groups.setdefault(key, {"count": 0, "worst": None, "under": [0, 0, 0], "pins": None})
        group["count"] += 1
        if group["worst"] is None or slack < group["worst"]:
            group["worst"] = slack
            group["pins"] = (startpoint, endpoint)
        for index, bar in enumerate((0.0, 20.0, 50.0)):
            if slack < bar:
                group["under"][index] += 1
        rows += 1
    if rows == 0:
        fail(f"{table}: no setup rows")

    header = ["class", "unit", "endpoints", "worst ps", "under 0", "under 20", "under 50", "worst path"]
    lines = []
    for (path_class, unit), group in sorted(groups.items(), key=lambda item: item[1]["worst"]):
        start, end = group["pins"]
        lines.append([path_class, unit, str(group["count"]), f"{group['worst']:.1f}",
                      *(str(count) for count in group["under"]), f"{start} -> {end}"])
    widths = [max(len(row[i]) for row in lines + [header]) for i in range(len(header))]
    print(f"setup at {args.corner} in {args.mode}, {rows} endpoints, from {table}")
    for row in [header] + lines:
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    if args.rst:
        with open(args.rst, "w") as out:
            out.write(".. list-table::\n   :header-rows: 1\n\n")
            for row in [header] + lines:
                out.write("   * - " + "\n     - ".join(cell.replace("*", "\\*") for cell in row) + "\n")


if __name__ == "__main__":
    main()
