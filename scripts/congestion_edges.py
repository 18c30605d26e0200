#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from collections import Counter, defaultdict

HORIZONTAL_LAYERS = ("M2", "M4", "M6")
VERTICAL_LAYERS = ("M3", "M5", "M7")
ROW_HEIGHT_UM = 0.27
CLUSTER_GAP_UM = 3.0
NEAR_MACRO_UM = 10.0
EDGE = re.compile(r"capacity:(\d+) usage:(\d+) congestion:(\d+)")
BOX = re.compile(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)")


def fail(message):
    print(f"GRT OVERFLOW FAIL: {message}")
    sys.exit(1)


def open_input(path):
    try:
        return open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def read_text(path):
    with open_input(path) as stream:
        return stream.read()


def read_report(path):
    edges = []
    for index, block in enumerate(read_text(path).split("violation type: ")[1:], 1):
        sources = re.search(r"srcs:(.*)", block)
        usage = EDGE.search(block)
        box = BOX.search(block)
        if not (sources and usage and box):
            fail(f"{path}: entry {index} is no gcell edge of a congestion report")
        capacity, used, congestion = map(int, usage.groups())
        edges.append({
            "direction": block.split()[0].lower(),
            "nets": [net[4:] for net in sources.group(1).split() if net.startswith("net:")],
            "capacity": capacity, "usage": used, "congestion": congestion,
            "box": [float(value) for value in box.groups()[:4]], "layer": box.group(5)})
    return edges


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in read_text(path).splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, sizes, wanted):
    layout = {"units": 1000.0, "die": None, "rows": [], "macros": [], "connections": defaultdict(list),
              "clock_nets": set()}
    section = None
    current = None
    with open_input(path) as stream:
        for line in stream:
            units = layout["units"]
            if line.startswith("UNITS DISTANCE MICRONS"):
                layout["units"] = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                layout["die"] = [float(value) / units for value in re.findall(r"-?\d+", line)]
            elif line.startswith("ROW "):
                words = line.split()
                x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                layout["rows"].append((x / units, y / units, (x + count * step) / units, y / units + ROW_HEIGHT_UM))
            elif line.startswith(("COMPONENTS", "NETS")):
                section = line.split()[0]
            elif line.startswith("END "):
                section = None
                current = None
            elif section == "COMPONENTS":
                match = re.match(r"\s*- (\S+) (fakeregfile\S+) .*\( (-?\d+) (-?\d+) \) (\S+)", line)
                if match:
                    name, master, x, y, orient = match.groups()
                    if master not in sizes:
                        fail(f"macro {name} is a {master}, which no LEF given defines")
                    width, height = sizes[master]
                    if orient in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    x, y = int(x) / units, int(y) / units
                    layout["macros"].append({"name": name.replace("\\", ""), "master": master,
                                             "box": (x, y, x + width, y + height)})
            elif section == "NETS":
                match = re.match(r"\s*- (\S+)", line)
                if match:
                    current = match.group(1) if match.group(1) in wanted else None
                if current is not None:
                    head = line.split(" + ")[0] if not line.lstrip().startswith("+") else ""
                    for instance, _ in re.findall(r"\( (\S+) (\S+) \)", head):
                        layout["connections"][current].append(instance)
                    if "USE CLOCK" in line:
                        layout["clock_nets"].add(current)
                    if line.lstrip().startswith("+") or line.rstrip().endswith(";"):
                        current = None
    if layout["die"] is None or not layout["rows"]:
        fail(f"{path} has no die area or no rows")
    return layout


def read_guides(path, wanted, units):
    guides = defaultdict(list)
    net = None
    with open_input(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) == 1 and words[0] not in ("(", ")"):
                net = words[0] if words[0] in wanted else None
            elif len(words) == 5 and net:
                guides[net].append(tuple(int(value) / units for value in words[:4]) + (words[4],))
    return guides


def unit_of(name):
    plain = name.replace("\\", "")
    match = re.match(r"(u_[A-Za-z0-9_]+)\.", plain)
    if match:
        return match.group(1)
    match = re.search(r"_(u_[a-z0-9_]+?)_{1,2}\d+_?$", plain)
    return match.group(1) if match else None


def net_kind(net, layout):
    if net in layout["clock_nets"] or net.startswith("clknet_"):
        return "clock"
    unit = unit_of(net)
    if unit:
        return unit
    counts = Counter(filter(None, (unit_of(instance) for instance in layout["connections"].get(net, []))))
    if not counts:
        return "top level"
    return counts.most_common(1)[0][0]


# A guide counts on an edge when it runs across one border of the reported
# gcell in the edge's direction. Either border can be the one reported, so
# the side with more nets is taken.
def crossing(edge, side, guides):
    x0, y0, x1, y1 = edge["box"]
    found = {}
    for net in edge["nets"]:
        for gx0, gy0, gx1, gy1, layer in guides.get(net, []):
            if edge["direction"] == "horizontal":
                border = x1 if side == "high" else x0
                if layer in HORIZONTAL_LAYERS and gx0 < border - 1e-6 and gx1 > border + 1e-6 \
                        and gy0 < y1 - 1e-6 and gy1 > y0 + 1e-6:
                    found[net] = layer
            else:
                border = y1 if side == "high" else y0
                if layer in VERTICAL_LAYERS and gy0 < border - 1e-6 and gy1 > border + 1e-6 \
                        and gx0 < x1 - 1e-6 and gx1 > x0 + 1e-6:
                    found[net] = layer
    return found


def distance(box, other):
    dx = max(other[0] - box[2], box[0] - other[2], 0.0)
    dy = max(other[1] - box[3], box[1] - other[3], 0.0)
    return (dx * dx + dy * dy) ** 0.5


def clusters(edges):
    groups = []
    for edge in sorted(edges, key=lambda edge: (edge["box"][0], edge["box"][1])):
        joined = [group for group in groups
                  if any(distance(edge["box"], member["box"]) <= CLUSTER_GAP_UM for member in group)]
        merged = [edge]
        for group in joined:
            merged.extend(group)
            groups.remove(group)
        groups.append(merged)
    return sorted(groups, key=lambda group: -len(group))


def picture(path, layout, edges):
    scale = 6.0
    die = layout["die"]
    rows = layout["rows"]
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[3] for row in rows))
    height = die[3] * scale

    def rect(box, style):
        return (f'<rect x="{box[0] * scale:.1f}" y="{height - box[3] * scale:.1f}" '
                f'width="{(box[2] - box[0]) * scale:.1f}" height="{(box[3] - box[1]) * scale:.1f}" {style}/>')

    shapes = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{die[2] * scale:.0f}" height="{height:.0f}">',
              rect(die, 'fill="white" stroke="black"'),
              rect(core, 'fill="#f4f4f4" stroke="#888888"')]
    for macro in layout["macros"]:
        shapes.append(rect(macro["box"], 'fill="#9db8d9" stroke="#30507a"'))
        match = re.match(r"u_(\w+)\.g_ram\[(\d+)\]", macro["name"])
        words = (match.group(1).replace("_buffer", ""), match.group(2)) if match else (macro["name"],)
        x0, y0, x1, y1 = macro["box"]
        for offset, word in zip((0, 11), words):
            shapes.append(f'<text x="{(x0 + x1) / 2 * scale:.1f}" y="{height - (y0 + y1) / 2 * scale + offset:.1f}" '
                          f'font-size="10" font-family="DejaVu Sans" text-anchor="middle">{word}</text>')
    # edges are drawn 0.8 um larger on each side, since a gcell is too small to see
    for edge in edges:
        x0, y0, x1, y1 = edge["box"]
        colour = "#d62728" if edge["direction"] == "horizontal" else "#2ca02c"
        shapes.append(rect((x0 - 0.8, y0 - 0.8, x1 + 0.8, y1 + 0.8), f'fill="{colour}" stroke="none"'))
    shapes.append(f'<text x="8" y="{height - 8:.0f}" font-size="12" font-family="DejaVu Sans">'
                  f'{len(edges)} overflowing gcell edges (red horizontal, green vertical), enlarged by 0.8 um</text>')
    shapes.append("</svg>")
    with open(path, "w") as stream:
        stream.write("\n".join(shapes) + "\n")
    subprocess.run(["convert", path, re.sub(r"\.svg$", "", path) + ".png"], check=True)


def main():
    parser = argparse.ArgumentParser(description="Overflowing gcell edges of global routing by cluster, "
                                     "with their guide layers, nearby macros and nets.")
    parser.add_argument("--report", required=True, help="congestion report of global routing")
    parser.add_argument("--guide", required=True, help="route guides of the same run")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True, help="LEF of a macro master")
    parser.add_argument("--text", required=True)
    parser.add_argument("--svg")
    args = parser.parse_args()

    edges = read_report(args.report)
    wanted = {net for edge in edges for net in edge["nets"]}
    layout = read_def(args.def_file, read_sizes(args.lef), wanted)
    guides = read_guides(args.guide, wanted, layout["units"])
    if wanted and not guides:
        fail(f"no net of the report has a route guide in {args.guide}")
    macros = layout["macros"]
    if not macros:
        fail(f"{args.def_file} places no register file")

    die = layout["die"]
    rows = layout["rows"]
    lines = [f"die {die[2]:.2f} x {die[3]:.2f} um, core ({min(row[0] for row in rows):.2f}, "
             f"{min(row[1] for row in rows):.2f}) to ({max(row[2] for row in rows):.2f}, "
             f"{max(row[3] for row in rows):.2f}) um", "macros:"]
    for macro in sorted(macros, key=lambda macro: (macro["box"][1], macro["box"][0])):
        box = macro["box"]
        lines.append(f"  {macro['name']} {macro['master']} ({box[0]:.2f}, {box[1]:.2f}) "
                     f"to ({box[2]:.2f}, {box[3]:.2f})")

    # layers and units of each edge
    layer_total = Counter()
    for edge in edges:
        high, low = crossing(edge, "high", guides), crossing(edge, "low", guides)
        chosen = high if len(high) >= len(low) else low
        edge["layers"] = Counter(chosen.values())
        layer_total.update(edge["layers"])
        edge["kinds"] = Counter(net_kind(net, layout) for net in edge["nets"])
    groups = clusters(edges)

    directions = Counter(edge["direction"] for edge in edges)
    lines += ["", f"{args.report}: {len(edges)} edges in {len(groups)} clusters, "
              + ", ".join(f"{count} {direction}" for direction, count in directions.items())
              + ", layers " + ", ".join(sorted({edge["layer"] for edge in edges})),
              "nets over the edges by guide layer: "
              + ", ".join(f"{layer} {count}" for layer, count in sorted(layer_total.items())),
              "cluster  edges  H/V   x (um)           y (um)           capacity  usage  nearest macro (um)"]

    # clusters
    for number, group in enumerate(groups, 1):
        box = (min(e["box"][0] for e in group), min(e["box"][1] for e in group),
               max(e["box"][2] for e in group), max(e["box"][3] for e in group))
        horizontal = sum(e["direction"] == "horizontal" for e in group)
        near = sorted((min(distance(edge["box"], macro["box"]) for edge in group), macro["name"]) for macro in macros)
        nearest = "; ".join(f"{name} {gap:.1f}" for gap, name in near if gap <= NEAR_MACRO_UM) \
            or f"none within {NEAR_MACRO_UM:.0f} ({near[0][1]} {near[0][0]:.1f})"
        if number == 1:
            largest = f"the largest {len(group)} edges, nearest {near[0][1]} at {near[0][0]:.1f} um"
        lines.append(f"{number:7d}  {len(group):5d}  {horizontal}/{len(group) - horizontal:<3d} "
                     f"{box[0]:6.2f} - {box[2]:6.2f}  {box[1]:6.2f} - {box[3]:6.2f}  "
                     f"{'/'.join(str(e['capacity']) for e in group):>8}  "
                     f"{'/'.join(str(e['usage']) for e in group):>5}  {nearest}")
        kinds = Counter()
        layers = Counter()
        for edge in group:
            kinds.update(edge["kinds"])
            layers.update(edge["layers"])
        lines.append("         nets: " + ", ".join(f"{kind} {count}" for kind, count in kinds.most_common())
                     + "; guide layers: " + ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items())))
        nets = {net for edge in group for net in edge["nets"]}
        macro_names = {macro["name"] for macro in macros}
        to_macro = Counter()
        for net in nets:
            for name in macro_names & {instance.replace("\\", "") for instance in layout["connections"].get(net, [])}:
                to_macro[name] += 1
        on_pins = sorted(to_macro.items(), key=lambda item: (-item[1], item[0]))
        lines.append(f"         distinct nets {len(nets)}, on a macro pin: "
                     + (", ".join(f"{name} {count}" for name, count in on_pins) or "none"))
        clocks = sorted(net for net in nets if net_kind(net, layout) == "clock")
        if clocks:
            lines.append("         clock nets: " + " ".join(clocks))

    # edges
    lines.append("edge  H/V  gcell x (um)     gcell y (um)     capacity  usage  guide layers           nets")
    for number, edge in enumerate(sorted(edges, key=lambda edge: (edge["box"][0], edge["box"][1])), 1):
        x0, y0, x1, y1 = edge["box"]
        layers = ", ".join(f"{layer} {count}" for layer, count in sorted(edge["layers"].items()))
        kinds = ", ".join(f"{kind} {count}" for kind, count in edge["kinds"].most_common())
        lines.append(f"{number:4d}  {edge['direction'][0].upper():3s}  {x0:6.2f} - {x1:6.2f}  {y0:6.2f} - {y1:6.2f}  "
                     f"{edge['capacity']:8d}  {edge['usage']:5d}  {layers:21s}  {kinds}")
    # the report can list an edge whose usage is within its capacity
    odd = [edge for edge in edges if edge["usage"] <= edge["capacity"]]
    if odd:
        lines.append(f"edges whose reported usage does not exceed the capacity: {len(odd)} ("
                     + "; ".join(f"{e['direction']} at ({e['box'][0]:.2f}, {e['box'][1]:.2f}) "
                                 f"capacity {e['capacity']} usage {e['usage']}" for e in odd) + ")")
    # nets without a guide
    missing = sorted(wanted - set(guides))
    if missing:
        lines.append(f"nets of the report without a route guide: {len(missing)} ({' '.join(missing)})")
    lines.append(f"GRT OVERFLOW: {len(edges)} edges in {len(groups)} clusters" + (f", {largest}" if groups else ""))

    text = "\n".join(lines) + "\n"
    with open(args.text, "w") as stream:
        stream.write(text)
    print(text, end="")
    if args.svg:
        picture(args.svg, layout, edges)


if __name__ == "__main__":
    main()
