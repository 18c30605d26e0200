#!/usr/bin/env python3
"""Copy a SPEF with the wire resistance of a register file's clock nets
raised, as if their wires took a long detour, for the register file window
check's bad case."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("spef")
    parser.add_argument("output")
    parser.add_argument("--instance", required=True, help="register file instance, as in the name map")
    parser.add_argument("--factor", type=float, default=50.0)
    args = parser.parse_args()

    text = open(args.spef).read()
    # the name map escapes dots and brackets
    wanted = args.instance.replace("\\", "")
    index = None
    for match in re.finditer(r"^\*(\d+) (\S+)$", text.split("*D_NET ", 1)[0], re.M):
        if match.group(2).replace("\\", "") == wanted:
            index = match.group(1)
            break
    if index is None:
        sys.exit(f"slow_macro_clock: {args.instance} is not in the name map of {args.spef}")
    clock_pins = {f"*{index}:rclk", f"*{index}:wclk"}

    output = []
    nets = 0
    scaled = 0
    for block in re.split(r"(?m)^(?=\*D_NET )", text):
        if block.startswith("*D_NET ") and any(f"*I {pin} " in block for pin in clock_pins):
            nets += 1
            head, res = block.split("*RES\n", 1)
            lines = []
            for line in res.splitlines(keepends=True):
                fields = line.split()
                if len(fields) == 4 and not line.startswith("*"):
                    line = f"{fields[0]} {fields[1]} {fields[2]} {float(fields[3]) * args.factor:g}\n"
                    scaled += 1
                lines.append(line)
            block = head + "*RES\n" + "".join(lines)
        output.append(block)
    if nets == 0 or scaled == 0:
        sys.exit(f"slow_macro_clock: no clock net with resistors reaches {args.instance}")
    open(args.output, "w").write("".join(output))
    print(f"slow_macro_clock: {scaled} resistors on {nets} clock nets of {args.instance} raised {args.factor:g} times")


if __name__ == "__main__":
    main()
