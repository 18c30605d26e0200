#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import NetlistError, read_lef_outputs, read_netlist  # noqa: E402

REPEATER = re.compile(r"^(BUF|HB\d)\w*_ASAP7_75t_\w+$")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)\w*_ASAP7_75t_\w+$")
ASYNCHRONOUS_PINS = ("SETN", "RESETN", "SET", "RESET", "CLR", "PRE")

# each reset input may reach the first stage of its own synchronizer only
RESETS = {
    "rst_n": r"^u_core_reset[./]u_sync[./]first_stage(\$|\[|$)",
    "ring_rst_n": r"^u_ring_reset[./]u_sync[./]first_stage(\$|\[|$)",
}


def fail(message):
    print(f"RESET PORT CHECK FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    args = parser.parse_args()

    try:
        outputs = read_lef_outputs(args.lef)
        netlist = read_netlist(args.netlist)
    except (OSError, NetlistError, ValueError, IndexError) as error:
        fail(f"cannot read the inputs: {error}")

    # loads of every net bit
    loads = defaultdict(list)
    for instance in netlist.instances:
        if instance.cell not in outputs:
            fail(f"{instance.name}: cell {instance.cell} is in no LEF given")
        for pin, expression in instance.pins.items():
            if pin not in outputs[instance.cell]:
                for bit in netlist.bits(expression):
                    if bit is not None:
                        loads[bit].append((instance, pin))
    for left, right in netlist.assigns:
        for target, source in zip(netlist.bits(left), netlist.bits(right)):
            if source is not None:
                loads[source].append(("assign", target))

    problems = []

    # asynchronous set and clear pins
    flops = [instance for instance in netlist.instances if FLOP.match(instance.cell)]
    if not flops:
        fail(f"no flops in {args.netlist}")
    for instance in netlist.instances:
        pins = [pin for pin in instance.pins if pin in ASYNCHRONOUS_PINS]
        if pins:
            problems.append(f"{instance.name} ({instance.cell}) has the asynchronous pin {pins[0]}")

    # fan-out of each reset input through buffers
    reached = {}
    for port, pattern in RESETS.items():
        if netlist.ports.get(port) != "input":
            fail(f"{port} is not an input of {netlist.module}")
        sinks = []
        nets = [port]
        seen = set()
        while nets:
            net = nets.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in loads.get(net, []):
                if load == "assign":
                    nets.append(pin)
                elif REPEATER.match(load.cell):
                    for output in outputs[load.cell]:
                        for bit in netlist.bits(load.pins.get(output, [])):
                            if bit is not None:
                                nets.append(bit)
                else:
                    sinks.append((load, pin))
        if not sinks:
            problems.append(f"{port} reaches no register")
        for load, pin in sinks:
            if not (FLOP.match(load.cell) and pin == "D" and re.match(pattern, load.name)):
                problems.append(f"{port} reaches {load.name} ({load.cell}) pin {pin}")
        if len(sinks) > 1:
            problems.append(f"{port} reaches {len(sinks)} pins instead of one")
        reached[port] = ", ".join(f"{load.name}/{pin}" for load, pin in sinks)

    if problems:
        for problem in problems[:20]:
            print(f"  {problem}")
        fail(f"{len(problems)} problem(s), the first: {problems[0]}")
    print(f"RESET PORT CHECK PASS: no asynchronous set or clear among {len(flops)} flops; "
          + "; ".join(f"{port} reaches only {sinks}" for port, sinks in reached.items()))


if __name__ == "__main__":
    main()
