#!/usr/bin/env python3
# The forecast of a metal-only ECO from its edit list and the base layout:
# the spares it uses by kind and cluster, each one's Manhattan distance to
# the cells it joins, the tie connections it removes, and the nets whose
# pins change.
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import read_lef_outputs  # noqa: E402

SPARE = re.compile(r"spare_(?P<cluster>c\d+)_(?P<kind>[a-z]+)\d+$")
TIE = re.compile(r"spare_c\d+_(high|low)$")


def fail(message):
    print(f"ECO FORECAST FAIL: {message}")
    sys.exit(1)


def def_name(name):
    return re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)


def plain(name):
    return name.replace("\\", "")


def read_edits(path):
    rows = []
    header = False
    with open(path) as source:
        for line in source:
            text = line.rstrip("\n")
            if not text.strip() or text.startswith("#"):
                continue
            fields = text.split("\t")
            if not header:
                if fields != ["instance", "pin", "net"]:
                    fail(f"{path}: the header must be instance, pin, net")
                header = True
                continue
            if len(fields) != 3:
                fail(f"{path}: unparsed row {text!r}")
            rows.append(tuple(fields))
    return rows


def read_sizes(paths):
    sizes = {}
    for path in paths:
        cell = None
        with open(path) as source:
            for line in source:
                words = line.split()
                if len(words) > 1 and words[0] == "MACRO":
                    cell = words[1]
                elif len(words) > 3 and words[0] == "SIZE" and cell:
                    sizes[cell] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, sizes):
    centers, cells, pins = {}, {}, defaultdict(set)
    units = 1000.0
    section = None
    entry = ""
    with open(path) as source:
        for line in source:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if re.match(r"(COMPONENTS|NETS) \d+", line):
                section = line.split()[0]
                continue
            if line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                section = None
                continue
            if section == "COMPONENTS":
                match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    name, cell = plain(match.group(1)), match.group(2)
                    width, height = sizes.get(cell, (0.0, 0.0))
                    if match.group(5) in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    x, y = int(match.group(3)) / units, int(match.group(4)) / units
                    centers[name] = (x + width / 2, y + height / 2)
                    cells[name] = cell
            elif section == "NETS":
                entry += line
                if line.rstrip().endswith(";"):
                    match = re.match(r"\s*- (\S+)", entry)
                    head = entry.split("+", 1)[0]
                    for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[match.end():]):
                        pins[plain(match.group(1))].add((plain(instance), pin))
                    entry = ""
    if not centers or not pins:
        fail(f"{path}: no components or nets read")
    return centers, cells, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--edits", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    rows = read_edits(arguments.edits)
    outputs = read_lef_outputs(arguments.lef)
    centers, cells, base = read_def(arguments.def_path, read_sizes(arguments.lef))
    pin_net = {pin: net for net, members in base.items() for pin in members}

    after = {net: set(members) for net, members in base.items()}
    ties_removed = []
    for instance, pin, net in rows:
        if instance not in centers:
            fail(f"no instance {instance} in the layout")
        old = pin_net.get((instance, pin))
        if old is not None:
            after[old].discard((instance, pin))
            if TIE.match(old):
                ties_removed.append((instance, pin, old))
        after.setdefault(net, set()).add((instance, pin))

    changed = sorted(net for net in after if after[net] != base.get(net, set()))
    lines = ["nets whose pins change", "net\tpins before\tpins after\tgained\tlost"]
    for net in changed:
        before = base.get(net, set())
        gained = sorted(f"{i}/{p}" for i, p in after[net] - before)
        lost = sorted(f"{i}/{p}" for i, p in before - after[net])
        lines.append(f"{net}\t{len(before)}\t{len(after[net])}\t{' '.join(gained) or '-'}\t{' '.join(lost) or '-'}")

    spares = sorted({instance for instance, _, _ in rows if SPARE.match(instance)})
    lines += ["", "spares used, with the Manhattan distance from each pin to the cells it joins",
              "spare\tcell\tcluster\tfarthest (um)\tpins"]
    by_kind = defaultdict(int)
    farthest_all = 0.0
    for spare in spares:
        match = SPARE.match(spare)
        by_kind[match.group("kind")] += 1
        x, y = centers[spare]
        farthest = 0.0
        joins = []
        for instance, pin, net in rows:
            if instance != spare:
                continue
            if pin in outputs.get(cells[spare], set()):
                others = [i for i, p in after[net] if i != spare]
            else:
                others = [i for i, p in after[net] if p in outputs.get(cells.get(i), set())]
            for other in others:
                distance = abs(centers[other][0] - x) + abs(centers[other][1] - y)
                farthest = max(farthest, distance)
                joins.append(f"{pin}:{other}:{distance:.1f}")
        farthest_all = max(farthest_all, farthest)
        lines.append(f"{spare}\t{cells[spare]}\t{match.group('cluster')}\t{farthest:.1f}\t{' '.join(joins)}")
    lines += ["", "tie connections removed", "spare\tpin\ttie net"]
    lines += [f"{instance}\t{pin}\t{net}" for instance, pin, net in ties_removed]

    with open(arguments.report, "w") as target:
        target.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    kinds = ", ".join(f"{count} {kind}" for kind, count in sorted(by_kind.items()))
    clusters = sorted({SPARE.match(spare).group("cluster") for spare in spares})
    print(f"ECO FORECAST: {len(rows)} pins, {len(spares)} spares ({kinds}) in {' '.join(clusters)}, "
          f"farthest join {farthest_all:.1f} um, {len(ties_removed)} tie connections removed, "
          f"{len(changed)} nets change")


if __name__ == "__main__":
    main()
