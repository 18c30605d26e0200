#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

CLASS_ORDER = [
    "scan input",
    "input port",
    "ring domain",
    "register file data",
    "register file address",
    "register file enable",
    "other register",
    "clock gate enable",
]
SKEW_BINS = [(None, 0.0, "<0"), (0.0, 10.0, "0-10"), (10.0, 20.0, "10-20"),
             (20.0, 40.0, "20-40"), (40.0, 60.0, "40-60"), (60.0, None, ">60")]


def fail(message):
    print(f"HOLD CLASSES FAIL: {message}")
    sys.exit(1)


def number(text):
    return float(text) if text != "" else None


def read_table(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    view = None
    buffers = {}
    endpoints = {}
    slacks = {}
    for index, line in enumerate(lines, 1):
        fields = line.split("\t")
        try:
            if fields[0] == "view":
                view = {"layout": fields[1], "parasitics": fields[2], "pattern": fields[3]}
            elif fields[0] == "buffer":
                ends = [tuple(end.rsplit(":", 1)) for end in fields[4].split(" ") if end]
                buffers[fields[1]] = {"master": fields[2], "head": fields[3] == "1", "ends": ends}
            elif fields[0] == "endpoint":
                endpoints[fields[1]] = {
                    "class": fields[2], "slack": number(fields[3]), "skew": number(fields[4]),
                    "delay": number(fields[5]), "ahead": number(fields[6]),
                    "on_path": int(fields[7]) if fields[7] else 0, "start": fields[8],
                    "clock": fields[9], "reach": fields[10], "needed": number(fields[11]),
                    "hold": number(fields[12])}
            elif fields[0] == "slack":
                slacks[fields[1]] = float(fields[2])
        except (IndexError, ValueError):
            fail(f"{path} line {index} is no line of a hold class table")
    if view is None:
        fail(f"{path} is no hold class table (no view line)")
    if not buffers:
        fail(f"{path} lists no hold buffers")
    if not slacks:
        fail(f"{path} lists no endpoint slacks")
    return {"view": view, "buffers": buffers, "endpoints": endpoints, "slacks": slacks}


def inserted_buffers(logs):
    total = 0
    for path in logs:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
        found = [int(count) for count in re.findall(r"Inserted (\d+) hold buffers", text)]
        if not found and re.search(r"^tcx eco: nothing to repair", text, re.M):
            found = [0]
        if not found:
            fail(f"{path} reports no inserted hold buffers")
        total += sum(found)
    return total


def percentile(values, fraction):
    ordered = sorted(values)
    position = fraction * (len(ordered) - 1)
    low = int(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def class_rank(name):
    return (CLASS_ORDER.index(name), name) if name in CLASS_ORDER else (len(CLASS_ORDER), name)


def buffer_class(ends, endpoints):
    votes = Counter(endpoints[name]["class"] for name, _ in ends if name in endpoints)
    if not votes:
        return "other: no endpoint"
    most = max(votes.values())
    return min((name for name, count in votes.items() if count == most), key=class_rank)


def histogram(values):
    counts = []
    for low, high, _ in SKEW_BINS:
        counts.append(sum(1 for value in values
                          if (low is None or value >= low) and (high is None or value < high)))
    return counts


def mean(values):
    return sum(values) / len(values) if values else None


def text_value(value):
    return "-" if value is None else f"{value:+.1f}"


def shift(extracted, estimated, names, below=None):
    changes = [extracted["slacks"][name] - estimated["slacks"][name] for name in names
               if name in extracted["slacks"] and name in estimated["slacks"]
               and (below is None or estimated["slacks"][name] < below)]
    if not changes:
        return None
    return {"count": len(changes), "min": min(changes), "p5": percentile(changes, 0.05),
            "median": percentile(changes, 0.5)}


def parts(extracted, estimated, names):
    common = [name for name in names if name in estimated["endpoints"]
              and extracted["endpoints"][name]["needed"] is not None
              and estimated["endpoints"][name]["needed"] is not None]
    if not common:
        return None
    data = [extracted["endpoints"][name]["delay"] - estimated["endpoints"][name]["delay"] for name in common]
    clock = [estimated["endpoints"][name]["needed"] - extracted["endpoints"][name]["needed"] for name in common]
    return {"count": len(common), "data": (percentile(data, 0.05), percentile(data, 0.5)),
            "clock": (percentile(clock, 0.05), percentile(clock, 0.5))}


def shift_text(result):
    if result is None:
        return "-"
    return f"{result['min']:+.1f} / {result['p5']:+.1f} / {result['median']:+.1f} ({result['count']})"


def main():
    parser = argparse.ArgumentParser(description="Hold buffers by endpoint class, and the change of hold "
                                     "slack from estimated to extracted parasitics.")
    parser.add_argument("--routed", required=True, help="table of the final layout with the flow's SPEF")
    parser.add_argument("--estimate", required=True, help="table of the clock-tree layout with estimated parasitics")
    parser.add_argument("--routed-estimate", help="table of the final layout with estimated parasitics")
    parser.add_argument("--signoff", help="table of the final layout with the sign-off extraction")
    parser.add_argument("--routed-slow", help="table of the final layout with the flow's SPEF at SS")
    parser.add_argument("--near", type=float, default=30.0,
                        help="estimated hold slack (ps) under which an endpoint counts as near the margin")
    parser.add_argument("--log", action="append", default=[], help="flow log with the repair's buffer count")
    parser.add_argument("--report", required=True)
    parser.add_argument("--rst", required=True)
    args = parser.parse_args()

    routed = read_table(args.routed)
    estimate = read_table(args.estimate)
    same = read_table(args.routed_estimate) if args.routed_estimate else None
    signoff = read_table(args.signoff) if args.signoff else None
    slow = read_table(args.routed_slow) if args.routed_slow else None
    pairs = [("flow SPEF - tree estimate", routed, estimate)]
    if same:
        pairs.append(("flow SPEF - final estimate", routed, same))
    if signoff:
        pairs.append(("sign-off - tree estimate", signoff, estimate))
        if same:
            pairs.append(("sign-off - final estimate", signoff, same))

    buffers = routed["buffers"]
    endpoints = routed["endpoints"]
    if args.log:
        logged = inserted_buffers(args.log)
        if logged != len(buffers):
            fail(f"{len(buffers)} hold buffers match '{routed['view']['pattern']}' in "
                 f"{routed['view']['layout']}, the flow logs report {logged} inserted")
    missing = [name for name, data in buffers.items() if not data["ends"]]
    if missing:
        fail(f"{len(missing)} hold buffers reach no endpoint, the first {missing[0]}")

    # An endpoint meets hold without its chain when the delay up to the first
    # hold buffer covers the needed delay, at SS as well where it is known.
    def met(name):
        data = endpoints.get(name)
        if data is None or data["skew"] is None or data["ahead"] < data["needed"]:
            return False
        if slow and name in slow["endpoints"] and slow["endpoints"][name]["needed"] is not None:
            return slow["endpoints"][name]["ahead"] >= slow["endpoints"][name]["needed"]
        return True

    # classes
    buffer_classes = {name: buffer_class(data["ends"], endpoints) for name, data in buffers.items()}
    classes = sorted(set(CLASS_ORDER) | set(buffer_classes.values()) | {data["class"] for data in endpoints.values()},
                     key=class_rank)
    tree_stage = set(estimate["buffers"])
    rows = []
    for name in classes:
        members = [end for end, data in endpoints.items() if data["class"] == name]
        timed = [endpoints[end] for end in members if endpoints[end]["skew"] is not None]
        skews = [data["skew"] for data in timed]
        rows.append({
            "class": name,
            "buffers": sum(1 for value in buffer_classes.values() if value == name),
            "tree_stage": sum(1 for buffer, value in buffer_classes.items() if value == name and buffer in tree_stage),
            "endpoints": len(members),
            "mixed": sum(1 for buffer, value in buffer_classes.items() if value == name
                         and len({endpoints[end]["class"] for end, _ in buffers[buffer]["ends"]}) > 1),
            "histogram": histogram(skews),
            "skew": mean(skews),
            "delay": mean([data["delay"] for data in timed]),
            "ahead": mean([data["ahead"] for data in timed]),
            "ahead_min": min([data["ahead"] for data in timed], default=None),
            "on_path": mean([data["on_path"] for data in timed]),
            "needed": mean([data["needed"] for data in timed]),
            "hold": mean([data["hold"] for data in timed]),
            "slack": min([data["slack"] for data in timed], default=None),
            "met": sum(1 for end in members if met(end)),
            "margin_only": sum(1 for buffer, value in buffer_classes.items() if value == name
                               and all(met(end) for end, _ in buffers[buffer]["ends"])),
            "slow_binds": sum(1 for end in members if slow and end in slow["slacks"]
                              and end in routed["slacks"] and slow["slacks"][end] < routed["slacks"][end]),
            "slow_worst": min([slow["slacks"][end] for end in members if slow and end in slow["slacks"]],
                              default=None),
            "parts": parts(routed, same, members) if same else None,
            "shifts": [shift(extracted, estimated, members) for _, extracted, estimated in pairs],
            "near": [shift(extracted, estimated, members, args.near) for _, extracted, estimated in pairs],
        })
    every = list(endpoints)
    all_shifts = [shift(extracted, estimated, every) for _, extracted, estimated in pairs]

    # report
    lines = []
    for label, table in [("routed", routed), ("tree", estimate), ("final", same), ("sign-off", signoff)]:
        if table:
            lines.append(f"{label:<9}{table['view']['layout']}, {table['view']['parasitics']}")
    lines += [
        f"pattern  {routed['view']['pattern']}: {len(buffers)} hold buffers in "
        f"{sum(1 for data in buffers.values() if data['head'])} chains "
        f"({len(tree_stage & set(buffers))} already in the clock-tree layout), {len(endpoints)} endpoints",
        "",
        "Slack, skew and delays in ps at FF on the worst hold path of each endpoint, means over the",
        "class unless named. Tree counts the buffers already placed by the clock-tree stage, mixed",
        "those whose endpoints fall in several classes. Skew is the capture clock minus the launch",
        "clock, midway between early and late, and a port launches at the register its budget",
        "refers to. The data delay runs from the launch clock to the endpoint (delay), and up to",
        "the first hold buffer (ahead, with its least value). Chain counts the hold buffers on the",
        "path. Needed is the data delay that meets hold exactly, of which hold is the library hold",
        "time; the rest is skew with derates, uncertainty and pessimism removal as the check sees",
        "them. Worst is the least hold slack of the class.",
        "",
        f"{'class':<26} {'buffers':>7} {'tree':>5} {'ends':>5} {'mixed':>5} "
        f"{'skew <0/0-10/10-20/20-40/40-60/>60':>36} {'skew':>6} {'delay':>6} {'ahead':>6} "
        f"{'least':>6} {'chain':>5} {'needed':>6} {'hold':>6} {'worst':>6}",
    ]
    for row in rows:
        lines.append(
            f"{row['class']:<26} {row['buffers']:>7} {row['tree_stage']:>5} {row['endpoints']:>5} {row['mixed']:>5} "
            f"{'/'.join(str(count) for count in row['histogram']):>36} {text_value(row['skew']):>6} "
            f"{text_value(row['delay']):>6} {text_value(row['ahead']):>6} {text_value(row['ahead_min']):>6} "
            f"{text_value(row['on_path']):>5} {text_value(row['needed']):>6} {text_value(row['hold']):>6} "
            f"{text_value(row['slack']):>6}")
    corners = "at FF and SS" if slow else "at FF"
    lines += ["", "Without its chain (ahead against needed), met counts the endpoints that would meet hold",
              f"{corners} with no margin, and margin only the buffers that serve such endpoints alone."]
    if slow:
        lines.append(f"At SS ({slow['view']['layout']}, {slow['view']['parasitics']}), binds counts the "
                     "endpoints with less hold slack there than at FF.")
    lines += ["", f"{'class':<26} {'ends':>5} {'met':>5} {'buffers':>7} {'margin only':>11} {'binds':>5} {'worst SS':>8}"]
    for row in rows:
        lines.append(f"{row['class']:<26} {row['endpoints']:>5} {row['met']:>5} {row['buffers']:>7} "
                     f"{row['margin_only']:>11} {row['slow_binds'] if slow else '-':>5} {text_value(row['slow_worst']):>8}")
    lines += ["", "Hold slack with extracted minus estimated parasitics, min / 5th percentile / median in ps",
              "(endpoints compared). Negative is hold that extraction takes from the estimate."]
    header = f"{'class':<26}" + "".join(f" {label:>30}" for label, _, _ in pairs)
    lines.append(header)
    for row in rows:
        lines.append(f"{row['class']:<26}" + "".join(f" {shift_text(result):>30}" for result in row["shifts"]))
    lines.append(f"{'every endpoint above':<26}" + "".join(f" {shift_text(result):>30}" for result in all_shifts))
    for label, extracted, estimated in pairs:
        common = [name for name in extracted["slacks"] if name in estimated["slacks"]]
        lines.append(f"every timed endpoint, {label}: {shift_text(shift(extracted, estimated, common))}")
    lines += ["", f"The same over the endpoints that the estimate puts below {args.near:.0f} ps of hold slack, "
              "where a margin acts."]
    lines.append(header)
    for row in rows:
        lines.append(f"{row['class']:<26}" + "".join(f" {shift_text(result):>30}" for result in row["near"]))
    if same:
        lines += ["", "The same change on the final layout split into the data delay and the clock part of the",
                  "needed delay (skew, derates and pessimism removal), 5th percentile / median in ps.", "",
                  f"{'class':<26} {'data':>15} {'clock':>15} {'ends':>5}"]
        for row in rows:
            split = row["parts"]
            if split:
                lines.append(f"{row['class']:<26} {split['data'][0]:>+7.1f} / {split['data'][1]:<+5.1f} "
                             f"{split['clock'][0]:>+7.1f} / {split['clock'][1]:<+5.1f} {split['count']:>5}")
    report = "\n".join(lines) + "\n"
    with open(args.report, "w") as stream:
        stream.write(report)
    print(report, end="")

    # table for the run record
    labels = " / ".join(label for _, _, label in SKEW_BINS)
    compared = [index for index, (label, _, estimated) in enumerate(pairs) if estimated is estimate]
    table = [
        ".. list-table:: Hold buffers by endpoint class, worst hold path at FF on the routed layout",
        "   :header-rows: 1",
        "",
        "   * - class",
        "     - buffers",
        "     - endpoints",
        f"     - skew {labels} ps",
        "     - mean skew (ps)",
    ]
    for index in compared:
        source = "flow" if pairs[index][1] is routed else "sign-off"
        table.append(f"     - clock-tree estimate to {source} extraction, min / 5% / median (ps)")
    for row in rows:
        table += [
            f"   * - {row['class']}",
            f"     - {row['buffers']:,}",
            f"     - {row['endpoints']:,}",
            f"     - {' / '.join(str(count) for count in row['histogram'])}",
            f"     - {text_value(row['skew'])}",
        ]
        for index in compared:
            result = row["shifts"][index]
            table.append("     - " + ("not compared" if result is None else
                                      f"{result['min']:+.1f} / {result['p5']:+.1f} / {result['median']:+.1f}"))
    with open(args.rst, "w") as stream:
        stream.write("\n".join(table) + "\n")
    print(f"hold classes: {len(buffers)} buffers in {len(rows)} classes, report {args.report}, table {args.rst}")


if __name__ == "__main__":
    main()
