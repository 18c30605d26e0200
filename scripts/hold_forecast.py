#!/usr/bin/env python3
import argparse
import math
import statistics
import sys
from collections import Counter

MIN_INSTANCES = 10


def fail(message):
    print(f"HOLD FORECAST FAIL: {message}")
    sys.exit(1)


def write_report(path, lines):
    report = "\n".join(lines) + "\n"
    with open(path, "w") as stream:
        stream.write(report)
    print(report, end="")


def read_table(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    view = None
    endpoints = {}
    buffers = {}
    for index, line in enumerate(lines, 1):
        fields = line.split("\t")
        try:
            if fields[0] == "view":
                view = {"layout": fields[1], "parasitics": fields[2], "constraints": fields[3],
                        "worst": float(fields[4]), "limit": float(fields[5])}
            elif fields[0] == "endpoint":
                slack = float(fields[3])
                if fields[1] not in endpoints or slack < endpoints[fields[1]]["slack"]:
                    endpoints[fields[1]] = {"class": fields[2], "slack": slack, "net": fields[6]}
            elif fields[0] == "buffer":
                delays = [float(value) for value in fields[3:]]
                if delays:
                    buffers[fields[1]] = {"master": fields[2], "delay": min(delays)}
        except (IndexError, ValueError):
            fail(f"{path} line {index} is no line of a hold endpoint table")
    if view is None:
        fail(f"{path} is no hold endpoint table (no view line)")
    if not endpoints:
        fail(f"{path} lists no endpoints")
    return view, endpoints, buffers


def main():
    parser = argparse.ArgumentParser(description="Hold endpoints under a repair target and the hold buffers "
                                     "that an ECO needs to raise them.")
    parser.add_argument("table", help="endpoint table of scripts/hold_endpoints.tcl")
    parser.add_argument("--target", type=float, default=10.0, help="hold slack to repair to (ps)")
    parser.add_argument("--report", required=True)
    parser.add_argument("--stacked", action="store_true",
                        help="a deficit beyond one buffer takes as many buffers as it needs, for a flow's repair")
    args = parser.parse_args()

    view, endpoints, buffers = read_table(args.table)
    if args.target > view["limit"]:
        fail(f"the target of {args.target:g} ps lies above the table's limit of {view['limit']:g} ps")

    # buffer delay
    # The fastest master with enough instances in place sets the delay, and its
    # lower quartile is taken, so that one buffer covers a deficit with room.
    delays = {}
    for data in buffers.values():
        delays.setdefault(data["master"], []).append(data["delay"])
    frequent = {master: sorted(values) for master, values in delays.items() if len(values) >= MIN_INSTANCES}
    if not frequent:
        fail(f"no hold buffer master has {MIN_INSTANCES} instances in place, so no buffer delay is measured")
    unit = min(frequent, key=lambda master: statistics.median(frequent[master]))
    buffer_delay = frequent[unit][len(frequent[unit]) // 4]

    # endpoints under the target
    under = {name: data for name, data in endpoints.items() if data["slack"] < args.target}
    nets = {data["net"] for data in under.values()}
    classes = Counter(data["class"] for data in under.values())
    deficits = {name: args.target - data["slack"] for name, data in under.items()}

    lines = [
        f"{'table':<12}{args.table}",
        f"{'layout':<12}{view['layout']}",
        f"{'parasitics':<12}{view['parasitics']}",
        f"{'constraints':<12}{view['constraints']}",
        f"{'worst hold':<12}{view['worst']:.2f} ps",
        "",
        "hold buffers in place, smaller of the rise and fall arc delay with the early derate (ps)",
        f"{'master':<22} {'count':>5} {'lower quartile':>14} {'median':>7}",
    ]
    for master, values in sorted(delays.items()):
        ordered = sorted(values)
        lines.append(f"{master:<22} {len(ordered):>5} {ordered[len(ordered) // 4]:>14.2f} "
                     f"{statistics.median(ordered):>7.2f}")
    lines += [
        "",
        f"endpoints under {args.target:g} ps: {len(under)}, driving nets {len(nets)}",
        "classes: " + (", ".join(f"{name} {count}" for name, count in classes.most_common()) or "none"),
    ]

    if under:
        worst = max(deficits, key=deficits.get)
        largest = deficits[worst]
        bins = Counter(int(deficit) for deficit in deficits.values())
        lines += ["", f"{'deficit (ps)':<13} {'endpoints':>9}"]
        for low in range(math.floor(largest) + 1):
            lines.append(f"{f'{low}-{low + 1}':<13} {bins.get(low, 0):>9}")
        lines += ["", f"largest deficit: {largest:.2f} ps at {worst}",
                  f"median deficit: {statistics.median(deficits.values()):.2f} ps"]
        if args.stacked:
            count = sum(math.ceil(deficit / buffer_delay) for deficit in deficits.values())
            stacked = Counter(math.ceil(deficit / buffer_delay) for deficit in deficits.values())
            lines += ["", f"{'buffers':<13} {'endpoints':>9}"]
            lines += [f"{depth:<13} {stacked[depth]:>9}" for depth in sorted(stacked)]
            lines.append(f"HOLD FORECAST: {count} buffers for {len(under)} endpoints under {args.target:g} ps, "
                         f"each deficit in steps of one {unit}, {buffer_delay:.2f} ps")
            write_report(args.report, lines)
            return
        if largest > buffer_delay:
            write_report(args.report, lines)
            fail(f"largest deficit {largest:.2f} ps at {worst} exceeds the delay of one {unit}, "
                 f"{buffer_delay:.2f} ps, so one buffer per endpoint does not repair it")
        lines.append(f"one hold buffer per endpoint, since the largest deficit of {largest:.2f} ps is under the "
                     f"delay of one {unit}, {buffer_delay:.2f} ps (lower quartile of {len(frequent[unit])} in place)")
    lines.append(f"HOLD FORECAST: {len(under)} buffers for {len(under)} endpoints under {args.target:g} ps")
    write_report(args.report, lines)


if __name__ == "__main__":
    main()
