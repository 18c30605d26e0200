#!/usr/bin/env python3
# The layers on which two GDS files differ, with the area of the difference,
# so that a metal-only fix names the masks it changes. Both layouts are
# compared flat and hierarchically, so identical cells cost little.
import argparse
import re
import sys

import klayout.db as db


def fail(message):
    print(f"MASK DIFF FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("changed")
    parser.add_argument("--top", default="tcx")
    parser.add_argument("--lyp", help="layer properties that name each layer and datatype")
    parser.add_argument("--report", required=True)
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    names = {}
    if arguments.lyp:
        with open(arguments.lyp) as source:
            for layer, datatype, name in re.findall(r"<name>\s*(\d+)\s*/\s*(\d+)\s+(.*?)</name>", source.read()):
                names[(int(layer), int(datatype))] = name.strip()

    layouts = []
    for path in (arguments.base, arguments.changed):
        layout = db.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            fail(f"{path}: {error}")
        top = layout.cell(arguments.top)
        if top is None:
            fail(f"{path}: no cell {arguments.top}")
        layouts.append((layout, top))

    keys = set()
    for layout, _ in layouts:
        keys.update((info.layer, info.datatype) for info in layout.layer_infos())

    store = db.DeepShapeStore()
    store.threads = arguments.threads
    lines = ["layer\tdatatype\tname\tshapes differing\tarea differing (um2)"]
    changed = []
    for layer, datatype in sorted(keys):
        regions = []
        for layout, top in layouts:
            index = layout.find_layer(layer, datatype)
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(top.begin_shapes_rec(index), store))
        difference = regions[0] ^ regions[1]
        count = difference.count()
        area = difference.area() * layouts[0][0].dbu ** 2
        name = names.get((layer, datatype), "-")
        lines.append(f"{layer}\t{datatype}\t{name}\t{count}\t{area:.4f}")
        if count:
            changed.append(f"{name} ({layer}/{datatype})")

    with open(arguments.report, "w") as target:
        target.write("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if not line.endswith("\t0\t0.0000")))
    print(f"MASK DIFF: {len(changed)} of {len(keys)} layers differ: {', '.join(changed) or 'none'}")


if __name__ == "__main__":
    main()
