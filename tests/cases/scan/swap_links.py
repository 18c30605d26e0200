#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "scripts"))
from netlist import layout_name, read_netlist, verilog_expression  # noqa: E402
from scan_chains import read_chains  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--first", type=int, default=100, help="position of the first flop in its chain")
    parser.add_argument("--second", type=int, default=600)
    args = parser.parse_args()

    flops = read_chains(args.chains)[args.chain]["flops"]
    names = [layout_name(flops[args.first]), layout_name(flops[args.second])]
    netlist = read_netlist(args.netlist)
    found = {instance.name: instance for instance in netlist.instances if instance.name in names}
    if len(found) != 2:
        print(f"swap links: {sorted(set(names) - set(found))} not in {args.netlist}", file=sys.stderr)
        return 1

    # each flop takes the scan input of the other, which cuts the chain short
    # and closes the stretch between them into a loop
    first, second = (found[name] for name in names)
    edits = sorted([(first, second.pins["SI"]), (second, first.pins["SI"])], key=lambda edit: edit[0].start)
    pieces = []
    position = 0
    for instance, scan_input in edits:
        statement = netlist.text[instance.start:instance.end]
        matches = list(re.finditer(r"\.\s*SI\s*\([^()]*\)", statement))
        if not matches:
            print(f"swap links: {instance.name} has no SI connection", file=sys.stderr)
            return 1
        pin = matches[-1]
        pieces.append(netlist.text[position:instance.start])
        pieces.append(statement[:pin.start()] + f".SI({verilog_expression(scan_input)})" + statement[pin.end():])
        position = instance.end
    pieces.append(netlist.text[position:])
    Path(args.output).write_text("".join(pieces))
    print(f"swap links: scan inputs of chain {args.chain} flops {args.first} and {args.second} swapped in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
