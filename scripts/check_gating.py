#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import NetlistError, read_lef_outputs, read_netlist  # noqa: E402

FLOP = re.compile(r"^(DFF|SDF)\w*_ASAP7_75t_\w+$")
GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
REPEATER = re.compile(r"^(BUF|HB\d|INV|CKINV)\w*_ASAP7_75t_\w+$")


def fail(message):
    print(f"CLOCK GATING FAIL: {message}")
    sys.exit(1)


def group_of(name):
    return name.split(".", 1)[0] if "." in name else "top level"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--limit", type=float, default=90.0, help="least share of gated flops in percent")
    parser.add_argument("--label", default="", help="what the netlist is, for the report")
    args = parser.parse_args()

    try:
        outputs = read_lef_outputs(args.lef)
        netlist = read_netlist(args.netlist)
    except (OSError, NetlistError, ValueError, IndexError) as error:
        fail(f"cannot read the inputs: {error}")

    # driver of every net bit
    drivers = {}
    for instance in netlist.instances:
        if instance.cell not in outputs:
            fail(f"{instance.name}: cell {instance.cell} is in no LEF given")
        for pin, expression in instance.pins.items():
            if pin in outputs[instance.cell]:
                for bit in netlist.bits(expression):
                    if bit is not None:
                        drivers[bit] = (instance, pin)
    for left, right in netlist.assigns:
        for target, source in zip(netlist.bits(left), netlist.bits(right)):
            drivers[target] = ("assign", source)

    def clock_source(net):
        for _ in range(64):
            if netlist.ports.get(net.split("[")[0]) == "input":
                return "port", net
            driver = drivers.get(net)
            if driver is None:
                return "undriven", net
            instance, pin = driver
            if instance == "assign":
                if pin is None:
                    return "constant", net
                net = pin
                continue
            if GATE.match(instance.cell):
                return "gate", instance.name
            if REPEATER.match(instance.cell) and "A" in instance.pins:
                bits = netlist.bits(instance.pins["A"])
                if len(bits) != 1 or bits[0] is None:
                    return "constant", instance.name
                net = bits[0]
                continue
            return "logic", f"{instance.cell} {instance.name}"
        return "loop", net

    flops = [instance for instance in netlist.instances if FLOP.match(instance.cell)]
    if not flops:
        fail(f"no flops in {args.netlist}")

    gated = 0
    ungated = defaultdict(list)
    odd = []
    for flop in flops:
        if "CLK" not in flop.pins:
            fail(f"{flop.name} has no CLK connection")
        bits = netlist.bits(flop.pins["CLK"])
        if len(bits) != 1 or bits[0] is None:
            odd.append(f"{flop.name}: clock pin tied or wide")
            continue
        kind, source = clock_source(bits[0])
        if kind == "gate":
            gated += 1
        elif kind == "port":
            ungated[group_of(flop.name)].append((flop.name, source))
        else:
            odd.append(f"{flop.name}: clock from {kind} {source}")

    total = len(flops)
    share = 100.0 * gated / total
    print(f"clock gating: {args.label or args.netlist}")
    print(f"clock gating: {total} flops, {gated} behind a clock gate, "
          f"{sum(len(names) for names in ungated.values())} straight from a clock port, {len(odd)} otherwise")
    for group in sorted(ungated):
        names = ungated[group]
        ports = sorted({port for _, port in names})
        print(f"  {group}: {len(names)} ungated on {', '.join(ports)}")
        for name, _ in sorted(names)[:40]:
            print(f"    {name}")
        if len(names) > 40:
            print(f"    and {len(names) - 40} more")
    for line in odd[:40]:
        print(f"  {line}")

    verdict = "PASS" if share >= args.limit and not odd else "FAIL"
    reason = "" if not odd else f", {len(odd)} flops with a clock that is neither gated nor a port"
    print(f"CLOCK GATING {verdict}: {share:.2f}% of flops behind a clock gate (at least {args.limit:g}%){reason}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
