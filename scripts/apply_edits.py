#!/usr/bin/env python3
# Applies an ECO's edit list (instance, pin, net) to a flat netlist. A pin
# that the list names leaves its old net; a net that the netlist lacks must
# be driven by an output that the list connects, so that a mistyped name
# fails instead of making a new net.
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import NetlistError, layout_name, read_lef_outputs, read_netlist, verilog_name  # noqa: E402


def fail(message):
    print(f"APPLY EDITS FAIL: {message}")
    sys.exit(1)


def read_edits(path):
    rows = []
    header = None
    with open(path) as source:
        for number, line in enumerate(source, 1):
            text = line.rstrip("\n")
            if not text.strip() or text.startswith("#"):
                continue
            fields = text.split("\t")
            if header is None:
                if fields != ["instance", "pin", "net"]:
                    fail(f"{path}:{number}: the header must be instance, pin, net")
                header = fields
                continue
            if len(fields) != 3 or not all(fields):
                fail(f"{path}:{number}: unparsed row {text!r}")
            rows.append((fields[0], fields[1], fields[2], number))
    if header is None or not rows:
        fail(f"{path}: no edits")
    return rows


def read_lef_pins(paths):
    pins = {}
    for path in paths:
        cell = None
        with open(path) as source:
            for line in source:
                words = line.split()
                if len(words) > 1 and words[0] == "MACRO":
                    cell = words[1]
                    pins.setdefault(cell, set())
                elif len(words) > 1 and words[0] == "PIN" and cell:
                    pins[cell].add(words[1])
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--edits", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    try:
        netlist = read_netlist(arguments.netlist)
    except (NetlistError, OSError) as error:
        fail(str(error))
    rows = read_edits(arguments.edits)
    outputs = read_lef_outputs(arguments.lef)
    lef_pins = read_lef_pins(arguments.lef)

    instances = {layout_name(instance.name): instance for instance in netlist.instances}
    nets = {layout_name(name) for name in netlist.vectors} | {layout_name(name) for name in netlist.ports}
    for declaration in netlist.text.split(";"):
        words = declaration.split()
        if words and words[0] == "wire":
            nets.update(layout_name(word.strip(",")) for word in words[1:] if not word.startswith("["))
    for instance in netlist.instances:
        for expression in instance.pins.values():
            nets.update(layout_name(value) for kind, value in expression if kind in ("name", "escaped"))

    edited = {}
    driven = {}
    seen = set()
    for name, pin, net, number in rows:
        if (name, pin) in seen:
            fail(f"line {number}: {name}/{pin} is listed twice")
        seen.add((name, pin))
        instance = instances.get(name)
        if instance is None:
            fail(f"line {number}: no instance {name}")
        if pin not in lef_pins.get(instance.cell, set()):
            fail(f"line {number}: {instance.cell} has no pin {pin}")
        if pin in outputs.get(instance.cell, set()):
            if net in driven:
                fail(f"line {number}: {net} is driven by {driven[net]} too")
            driven[net] = f"{name}/{pin}"
        edited.setdefault(name, []).append((pin, net))

    new_nets = sorted({net for _, _, net, _ in rows} - nets)
    for net in new_nets:
        if net not in driven:
            fail(f"{net} is not in the netlist and no listed output drives it")
    for net, driver in driven.items():
        if net in nets:
            fail(f"{driver} would drive {net}, which the netlist already has")

    # rewrite the edited instances, last first, so that offsets hold
    text = netlist.text
    for name in sorted(edited, key=lambda key: instances[key].start, reverse=True):
        instance = instances[name]
        pins = {pin: " ".join(f"\\{value} " if kind == "escaped" else value for kind, value in expression)
                for pin, expression in instance.pins.items()}
        for pin, net in edited[name]:
            old = pins.get(pin, "")
            if old and len(old.split()) != 1:
                fail(f"{name}/{pin} holds a bus expression {old!r}")
            pins[pin] = verilog_name(net)
            print(f"edit {name}/{pin}: {layout_name(old).strip() or '(open)'} -> {net}")
        connections = ",\n    ".join(f".{pin}({net})" for pin, net in pins.items())
        statement = f"{instance.cell} {verilog_name(instance.name)} ({connections});"
        text = text[:instance.start] + statement + text[instance.end:]

    first = min(instance.start for instance in netlist.instances)
    line_start = text.rfind("\n", 0, first) + 1
    declarations = "".join(f" wire {verilog_name(net)};\n" for net in new_nets)
    text = text[:line_start] + declarations + text[line_start:]
    Path(arguments.out).write_text(text)
    print(f"APPLY EDITS PASS: {len(rows)} pins on {len(edited)} instances, {len(new_nets)} new nets")


if __name__ == "__main__":
    main()
