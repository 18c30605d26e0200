#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "scripts"))
from netlist import read_netlist, verilog_expression, verilog_name  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    args = parser.parse_args()

    # each gate becomes a buffer, so its registers hang on the ungated clock
    netlist = read_netlist(args.netlist)
    pieces = []
    position = 0
    count = 0
    for instance in netlist.instances:
        flavour = re.fullmatch(r"ICG\w*_ASAP7_75t_(\w+)", instance.cell)
        if not flavour:
            continue
        pieces.append(netlist.text[position:instance.start])
        pieces.append(f"BUFx2_ASAP7_75t_{flavour.group(1)} {verilog_name(instance.name)} "
                      f"(.A({verilog_expression(instance.pins['CLK'])}), .Y({verilog_expression(instance.pins['GCLK'])}));")
        position = instance.end
        count += 1
    pieces.append(netlist.text[position:])
    if count == 0:
        print(f"bypass gates: no clock gate in {args.netlist}", file=sys.stderr)
        return 1
    Path(args.output).write_text("".join(pieces))
    print(f"bypass gates: {count} clock gates replaced by buffers in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
