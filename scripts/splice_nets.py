#!/usr/bin/env python3
# Splices the nets that an ECO rerouted into the base layout's DEF. The
# changed nets are those that the edit list names and those that its pins
# leave; every other line of the base DEF is kept as it is.
import argparse
import re
import sys


def fail(message):
    print(f"SPLICE FAIL: {message}")
    sys.exit(1)


def def_name(name):
    return re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)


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
            rows.append((def_name(fields[0]), fields[1], def_name(fields[2])))
    if not rows:
        fail(f"{path}: no edits")
    return rows


def sections(path):
    with open(path) as source:
        lines = source.readlines()
    starts = {}
    for index, line in enumerate(lines):
        match = re.match(r"(COMPONENTS|NETS) (\d+) ;", line)
        if match:
            starts[match.group(1)] = index
        elif line.startswith("END COMPONENTS"):
            starts["END COMPONENTS"] = index
        elif line.startswith("END NETS"):
            starts["END NETS"] = index
    for key in ("COMPONENTS", "END COMPONENTS", "NETS", "END NETS"):
        if key not in starts:
            fail(f"{path}: no {key} line")
    return lines, starts


def net_entries(lines, first, last, path):
    entries = {}
    order = []
    current = None
    for line in lines[first:last]:
        if current is None:
            match = re.match(r"\s*- (\S+)", line)
            if not match:
                fail(f"{path}: unparsed line in NETS: {line.strip()[:80]!r}")
            current = [match.group(1), [line]]
        else:
            current[1].append(line)
        if line.rstrip().endswith(";"):
            entries[current[0]] = current[1]
            order.append(current[0])
            current = None
    if current is not None:
        fail(f"{path}: the net {current[0]} has no end")
    return entries, order


def pins_of(entry):
    head = "".join(entry).split("+", 1)[0]
    return set(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("routed")
    parser.add_argument("--edits", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    rows = read_edits(arguments.edits)
    base_lines, base_at = sections(arguments.base)
    routed_lines, routed_at = sections(arguments.routed)
    base_components = base_lines[base_at["COMPONENTS"]:base_at["END COMPONENTS"] + 1]
    routed_components = routed_lines[routed_at["COMPONENTS"]:routed_at["END COMPONENTS"] + 1]
    if base_components != routed_components:
        fail("the routed layout's components differ from the base's")

    base_nets, base_order = net_entries(base_lines, base_at["NETS"] + 1, base_at["END NETS"], arguments.base)
    routed_nets, _ = net_entries(routed_lines, routed_at["NETS"] + 1, routed_at["END NETS"], arguments.routed)

    listed = {(instance, pin) for instance, pin, _ in rows}
    changed = {net for _, _, net in rows}
    for name, entry in base_nets.items():
        if pins_of(entry) & listed:
            changed.add(name)

    for name in sorted(changed):
        entry = routed_nets.get(name)
        if entry is None:
            fail(f"the routed layout has no net {name}")
        if "ROUTED" not in "".join(entry):
            fail(f"the net {name} is not routed")
    for instance, pin, net in rows:
        if (instance, pin) not in pins_of(routed_nets[net]):
            fail(f"{instance}/{pin} is not on {net} in the routed layout")

    output = base_lines[:base_at["NETS"]]
    names = base_order + sorted(changed - set(base_nets))
    output.append(f"NETS {len(names)} ;\n")
    for name in names:
        output.extend(routed_nets[name] if name in changed else base_nets[name])
    output.extend(base_lines[base_at["END NETS"]:])
    with open(arguments.out, "w") as target:
        target.writelines(output)
    new = len(changed - set(base_nets))
    print(f"SPLICE PASS: {len(changed)} nets from the routed layout ({new} new), "
          f"{len(names) - len(changed)} nets as in the base")


if __name__ == "__main__":
    main()
