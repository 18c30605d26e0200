#!/usr/bin/env python3
# A copy of a sign-off power folder whose activity has the transition density
# at every cell input pin, or at every cell output pin, multiplied by a factor.
# Scaled inputs must fail the power breakdown's removable power, and scaled
# outputs its rebuilt switching.
import argparse
import os
import re
import sys
from pathlib import Path

ENTRY = re.compile(r'^(set "::so::activity\((.+)\)" \{)(\S+)( \S+\})$')
ANNOTATE = re.compile(r'^set ::so::annotate "([^"]*)"$')
LINKED = ("instances.tsv", "power.log", "clocks.log")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("power", help="the sign-off's power folder")
    parser.add_argument("net_caps", help="net capacitances of the power breakdown, one row per output pin")
    parser.add_argument("output", help="folder of the copy")
    parser.add_argument("--pins", choices=("inputs", "outputs"), required=True)
    parser.add_argument("--factor", type=float, default=10.0)
    args = parser.parse_args()

    power = Path(args.power).resolve()
    output = Path(args.output)
    output.mkdir(parents=True, exist_ok=True)
    outputs = set()
    for line in Path(args.net_caps).read_text().splitlines()[1:]:
        fields = line.split("\t")
        outputs.add(f"{fields[0]}.{fields[1]}")
    if not outputs:
        print(f"pin activity: {args.net_caps} lists no output pin", file=sys.stderr)
        return 1

    # the run's script, reading the copied activity
    script = []
    activity = None
    for line in (power / "power.tcl").read_text().splitlines():
        match = ANNOTATE.match(line)
        if match:
            activity = Path(match.group(1))
            line = f'set ::so::annotate "{(output / "activity.tcl").resolve()}"'
        script.append(line)
    if activity is None:
        print(f"pin activity: {power / 'power.tcl'} sets no ::so::annotate", file=sys.stderr)
        return 1
    (output / "power.tcl").write_text("\n".join(script) + "\n")
    for name in LINKED:
        link = output / name
        if link.is_symlink() or link.exists():
            link.unlink()
        os.symlink(power / name, link)

    # instance pins have a dot in their name, ports none
    lines = []
    scaled = 0
    for line in activity.read_text().splitlines():
        match = ENTRY.match(line)
        if match:
            pin = re.sub(r"\\(.)", r"\1", match.group(2))
            chosen = pin in outputs if args.pins == "outputs" else "." in pin and pin not in outputs
            if chosen:
                line = f"{match.group(1)}{float(match.group(3)) * args.factor:g}{match.group(4)}"
                scaled += 1
        lines.append(line)
    (output / "activity.tcl").write_text("\n".join(lines) + "\n")
    if scaled == 0:
        print(f"pin activity: no {args.pins[:-1]} pin found in {activity}", file=sys.stderr)
        return 1
    print(f"pin activity: density of {scaled} {args.pins[:-1]} pins times {args.factor:g} in {output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
