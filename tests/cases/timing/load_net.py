#!/usr/bin/env python3
"""Copy a SPEF with a large ground capacitance added at one driver pin, as
if its net ran far across the die, for the unit setup check's bad case."""
import argparse
import sys

FARADS = {"FF": 1e-15, "PF": 1e-12, "NF": 1e-9, "UF": 1e-6}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef")
    parser.add_argument("output")
    parser.add_argument("--pin", required=True, help="driver pin, INSTANCE/PIN as the layout names it")
    parser.add_argument("--extra-ff", type=float, default=40.0)
    args = parser.parse_args()

    instance, _, pin_name = args.pin.rpartition("/")
    if not instance:
        sys.exit(f"load_net: {args.pin} is not of the form INSTANCE/PIN")

    source = open(args.spef)
    output = open(args.output, "w")
    unit = None
    index = None
    line = source.readline()
    while line and not line.startswith("*D_NET "):
        fields = line.split()
        if fields[:1] == ["*C_UNIT"] and len(fields) == 3 and fields[2].upper() in FARADS:
            unit = float(fields[1]) * FARADS[fields[2].upper()]
        # the name map escapes dots, brackets and dollars
        elif len(fields) == 2 and fields[0].startswith("*") and fields[1].replace("\\", "") == instance:
            index = fields[0]
        output.write(line)
        line = source.readline()
    if unit is None:
        sys.exit(f"load_net: no capacitance unit in {args.spef}")
    node = f"{index or instance}:{pin_name}"
    extra = args.extra_ff * 1e-15 / unit

    loaded = None
    block = []
    while line:
        if line.startswith("*D_NET ") and block:
            loaded = write_block(output, block, node, extra) or loaded
            block = []
        block.append(line)
        line = source.readline()
    if block:
        loaded = write_block(output, block, node, extra) or loaded
    output.close()
    if loaded is None:
        sys.exit(f"load_net: no net of {args.spef} is driven by {args.pin}")
    print(f"load_net: {args.extra_ff:g} fF added to net {loaded} at its driver {args.pin}")


def write_block(output, block, node, extra):
    if f"*I {node} O" not in "".join(line for line in block if line.startswith("*I ")):
        output.writelines(block)
        return None
    head = block[0].split()
    block[0] = f"*D_NET {head[1]} {float(head[2]) + extra:g}\n"
    section = None
    last_cap = None
    added = False
    for number, line in enumerate(block):
        if line.startswith("*"):
            section = line.split()[0]
            continue
        fields = line.split()
        if section == "*CAP" and fields:
            last_cap = number
            if len(fields) == 3 and fields[1] == node and not added:
                block[number] = f"{fields[0]} {node} {float(fields[2]) + extra:g}\n"
                added = True
    if not added:
        if last_cap is None:
            sys.exit(f"load_net: net {head[1]} has no capacitance section")
        count = int(block[last_cap].split()[0])
        block.insert(last_cap + 1, f"{count + 1} {node} {extra:g}\n")
    output.writelines(block)
    return head[1]


if __name__ == "__main__":
    main()
