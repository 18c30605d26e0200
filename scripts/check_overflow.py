#!/usr/bin/env python3
import argparse
import os
import re
import sys

VARIABLES = ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER", "MIN_CLK_ROUTING_LAYER", "ROUTING_LAYER_ADJUSTMENT",
             "FASTROUTE_TCL", "GLOBAL_ROUTE_ARGS")
COMMANDS = ("set_global_routing_region_adjustment", "dbObstruction_create")
COLUMNS = ["kind", "item", "value"]
ASSIGNMENT = re.compile(r"^\s*(?:override\s+)?(?:export\s+)?(\w+)\s*(\?=|:=|=)\s*(.*?)\s*$")
STRIPS = re.compile(r"^tcx route: (\d+) (\S+) strips over register file pin margins")
ANTENNAS = re.compile(r"\] Found (\d+) antenna violations")
LINES = (re.compile(r"^violation type: (\w+) congestion$"), re.compile(r"^\tsrcs: .*$"),
         re.compile(r"^\tcomment: capacity:(\d+) usage:(\d+) congestion:(\d+)$"),
         re.compile(r"^\tbbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)$"))


class Unreadable(Exception):
    pass


def fail(message):
    print(f"OVERFLOW FAIL: {message}")
    sys.exit(1)


def logical_lines(path):
    with open(path) as stream:
        text = stream.read().replace("\\\n", " ")
    return [" ".join(line.split()) for line in text.splitlines() if line.strip() and not line.lstrip().startswith("#")]


# The design's settings are read before the platform's, as the flow does, so
# a platform ?= gives way to them.
def read_variables(design, platform):
    values = {}
    for path in (design, platform):
        for line in logical_lines(path):
            match = ASSIGNMENT.match(line)
            if match and match.group(1) in VARIABLES:
                name, operator, value = match.groups()
                if operator != "?=" or name not in values:
                    values[name] = value
    return values


def layer_range(text):
    match = re.fullmatch(r"([A-Za-z]+)(\d+)(?:-([A-Za-z]+)(\d+))?", text)
    if not match or (match.group(3) and match.group(3) != match.group(1)):
        raise Unreadable(f"layer range {text} cannot be read")
    first = int(match.group(2))
    last = int(match.group(4) or first)
    return [f"{match.group(1)}{number}" for number in range(first, last + 1)]


def read_settings(args):
    variables = read_variables(args.config, os.path.join(args.platform, "config.mk"))
    rows = {("variable", name): variables.get(name, "unset") for name in VARIABLES}

    def resolve(text):
        def value(match):
            if match.group(1) not in variables:
                raise Unreadable(f"{match.group(1)} is set in neither configuration")
            return variables[match.group(1)]
        return re.sub(r"\$::env\((\w+)\)", value, text)

    for path in [os.path.join(args.platform, "fastroute.tcl")] + args.script:
        lines = logical_lines(path)
        # the layer of an obstruction is looked up apart from it
        obstructs = any("dbObstruction_create" in line for line in lines)
        for line in lines:
            words = line.split()
            if words[0] in ("set_global_routing_layer_adjustment", "set_routing_layers"):
                words = resolve(line).split()
            if words[0] == "set_global_routing_layer_adjustment":
                if len(words) != 3:
                    raise Unreadable(f"{path}: {line}")
                for layer in layer_range(words[1]):
                    rows[("adjustment", layer)] = f"{float(words[2]):g}"
            elif words[0] == "set_routing_layers":
                if len(words) != 3 or words[1] not in ("-signal", "-clock"):
                    raise Unreadable(f"{path}: {line}")
                layer_range(words[2])
                rows[("layers", words[1][1:])] = words[2]
            elif any(command in line for command in COMMANDS) or (obstructs and "findLayer" in line):
                rows[("command", f"{path}: {line}")] = "present"

    # strip count from the stage log
    strips = [STRIPS.match(line) for line in logical_lines(args.log)]
    strips = [match for match in strips if match]
    if len(strips) != 1:
        raise Unreadable(f"{args.log} reports the strips over the register file pins {len(strips)} times, not once")
    rows[("strips", strips[0].group(2))] = strips[0].group(1)
    return rows


def read_reference(path):
    with open(path) as stream:
        lines = stream.read().splitlines()
    if not lines or not lines[0].startswith("# generated"):
        raise Unreadable("first line does not say how it was generated")
    if len(lines) < 2 or lines[1].split("\t") != COLUMNS:
        raise Unreadable("second line is not the column header")
    rows = {}
    for number, line in enumerate(lines[2:], 3):
        fields = line.split("\t")
        if len(fields) != 3 or fields[0] not in ("variable", "adjustment", "layers", "command", "strips"):
            raise Unreadable(f"line {number} cannot be read: {line}")
        rows[(fields[0], fields[1])] = fields[2]
    return rows


# The stage's final route is the last one in its log, and it must be the one
# that wrote the report. Antenna repair after it reroutes the nets it gives
# diodes, so the report then no longer shows the final route. The router's
# own count, where a pattern for it is given, is taken from the lines after
# that route; it prints none when no edge is over.
def final_route(log, report, figure):
    lines = logical_lines(log)
    routes = [number for number, line in enumerate(lines) if re.match(r"global_route( |$)", line)]
    if not routes:
        raise Unreadable(f"{log} runs no global route")
    last = lines[routes[-1]].split()
    after = lines[routes[-1] + 1:]
    counts = [int(match.group(1)) for match in (re.search(figure, line) for line in after) if match] if figure else []
    count = counts[-1] if counts else (0 if figure else None)
    if "-congestion_report_file" not in last:
        return f"the stage's last global route writes no congestion report: {' '.join(last)}", count
    written = last[last.index("-congestion_report_file") + 1]
    if os.path.basename(written) != os.path.basename(report):
        name = os.path.basename(report)
        return f"the stage's last global route writes {os.path.basename(written)}, not {name}", count
    for line in after:
        match = ANTENNAS.search(line)
        if match and int(match.group(1)):
            return (f"antenna repair found {match.group(1)} violations after the last report, "
                    f"which then does not show the final route"), count
    return None, count


def read_report(path):
    edges = []
    fields = []
    with open(path) as stream:
        lines = [(number, line.rstrip("\n")) for number, line in enumerate(stream, 1) if line.strip()]
    for number, line in lines:
        match = LINES[len(fields)].match(line)
        if not match:
            raise Unreadable(f"line {number} of {path} cannot be read: {line.strip()}")
        fields.append(match)
        if len(fields) < len(LINES):
            continue
        capacity, usage = int(fields[2].group(1)), int(fields[2].group(2))
        x0, y0, x1, y1, layer = fields[3].groups()
        # edges of the router's two-dimensional grid come with no layer
        where = "layer not named" if layer == "-" else f"layer {layer}"
        edges.append(f"{fields[0].group(1).lower()} edge ({float(x0):.2f}, {float(y0):.2f})-"
                     f"({float(x1):.2f}, {float(y1):.2f}), {where}, usage {usage} of {capacity}")
        fields = []
    if fields:
        raise Unreadable(f"{path} ends inside an edge")
    return edges


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", help="the last congestion report of the global route stage")
    parser.add_argument("--log", required=True, help="log of the global route stage")
    parser.add_argument("--platform", required=True, help="platform folder with config.mk and fastroute.tcl")
    parser.add_argument("--config", required=True, help="the design's flow settings")
    parser.add_argument("--script", action="append", default=[], help="hook of the stage that can reserve tracks")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--reference", help="settings of the released layout")
    action.add_argument("--write", help="write the reference from these settings")
    parser.add_argument("--source", default="", help="release and run of the settings, for the reference's first line")
    parser.add_argument("--figure", help="pattern of the router's count of edges over capacity in the log, "
                        "the count in its first group")
    args = parser.parse_args()

    try:
        settings = read_settings(args)
    except (OSError, ValueError, Unreadable) as error:
        fail(f"cannot read the router's settings: {error}")

    if args.write:
        if not args.source:
            fail("--write needs --source, the release and run of the settings")
        with open(args.write, "w") as stream:
            stream.write(f"# generated by scripts/check_overflow.py --write from {args.source}\n")
            stream.write("\t".join(COLUMNS) + "\n")
            stream.writelines(f"{kind}\t{item}\t{value}\n" for (kind, item), value in sorted(settings.items()))
        print(f"OVERFLOW SETTINGS WRITTEN: {len(settings)} settings to {args.write}")
        return 0

    # The router writes no congestion report when no edge is over capacity
    # and leaves an older one as it was, so the stage must start from empty
    # reports for a missing one to mean a stage that never ran.
    if not args.report:
        fail("no congestion report given")
    if not os.path.isfile(args.report):
        fail(f"no {args.report}; the stage must empty its congestion reports when it starts")
    try:
        reference = read_reference(args.reference)
    except (OSError, Unreadable) as error:
        fail(f"cannot read {args.reference}: {error}")

    # settings
    problems = []
    for key in sorted(set(settings) | set(reference)):
        ours, theirs = settings.get(key, "absent"), reference.get(key, "absent")
        if ours != theirs:
            problems.append(f"{key[0]} {key[1]} is {ours}, the reference has {theirs}")
    for problem in problems:
        print(problem)

    # final route
    try:
        late, count = final_route(args.log, args.report, args.figure and re.compile(args.figure))
        edges = read_report(args.report)
    except (OSError, ValueError, IndexError, re.error, Unreadable) as error:
        fail(f"cannot read the stage's final route: {error}")
    if late:
        print(late)
        problems.append(late)
    if count is not None and count != len(edges):
        problems.append(f"the stage log counts {count} edges over capacity where the report lists {len(edges)}")
        print(problems[-1])
    for edge in edges:
        print(edge)

    name = os.path.basename(args.report)
    counted = "" if count is None else f", {count} in the stage log"
    if edges or problems:
        fail(f"{len(edges)} gcell edges over capacity in {name}{counted}" + (": " + "; ".join(edges) if edges else "")
             + (f"; also {problems[0]}" if problems else "")
             + (f" and {len(problems) - 1} more" if len(problems) > 1 else ""))
    print(f"OVERFLOW PASS: 0 gcell edges over capacity in {name}{counted}, {len(settings)} router settings "
          f"equal {args.reference}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
