#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+')
PREFIXES = ("ing_", "egr_", "egr_credit", "ring_in_", "ring_out_")
CORNERS = {"slow": "SS", "fast": "FF"}


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.complex = {}
        self.children = []

    def find(self, kind):
        return [child for child in self.children if child.kind == kind]


def fail(message):
    print(f"LIBERTY PORTS FAIL: {message}")
    sys.exit(1)


def read_liberty(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    root = Group("root", [])
    stack = [root]
    index = 0
    while index < len(tokens):
        name = tokens[index]
        index += 1
        if name == "}":
            stack.pop()
            continue
        if name == ";":
            continue
        if tokens[index] == ":":
            stack[-1].attributes[name] = tokens[index + 1].strip('"')
            index += 2
        elif tokens[index] == "(":
            if ")" not in tokens[index:index + 1000]:
                raise ValueError(f"unclosed '(' after '{name}'")
            end = tokens.index(")", index)
            args = [token.strip('"') for token in tokens[index + 1:end] if token != ","]
            index = end + 1
            if index < len(tokens) and tokens[index] == "{":
                group = Group(name, args)
                stack[-1].children.append(group)
                stack.append(group)
                index += 1
            else:
                stack[-1].complex.setdefault(name, []).append(args)
        else:
            raise ValueError(f"unexpected '{tokens[index]}' after '{name}'")
    if len(stack) != 1:
        raise ValueError("unbalanced braces")
    libraries = root.find("library")
    if len(libraries) != 1:
        raise ValueError("no single library group")
    return libraries[0]


def numbers(args):
    return [[float(value) for value in arg.split(",")] for arg in args]


def interpolate(axis, values, point):
    if len(axis) == 1:
        return values[0]
    for low in range(len(axis) - 1):
        if point <= axis[low + 1] or low == len(axis) - 2:
            break
    x0, x1 = axis[low], axis[low + 1]
    return values[low] + (values[low + 1] - values[low]) * (point - x0) / (x1 - x0)


def table_value(table, templates, point):
    # the table at one point, given as {variable: value}
    values = numbers(table.complex["values"][0])
    if table.args[0] == "scalar":
        return values[0][0]
    template = templates[table.args[0]]
    variables = [template.attributes[f"variable_{n}"] for n in (1, 2) if f"variable_{n}" in template.attributes]
    axes = []
    for n, variable in enumerate(variables, 1):
        index = table.complex.get(f"index_{n}") or template.complex[f"index_{n}"]
        axes.append((numbers(index[0])[0], point[variable]))
    if len(axes) == 1:
        return interpolate(axes[0][0], [row[0] for row in values] if len(values) > 1 else values[0], axes[0][1])
    rows = [interpolate(axes[1][0], row, axes[1][1]) for row in values]
    return interpolate(axes[0][0], rows, axes[0][1])


def read_budgets(path):
    # period, uncertainties, load and port delays of a plain constraints file
    clocks = {}
    uncertainty = {}
    delays = []
    load = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "create_clock":
            clocks[words[words.index("-name") + 1]] = float(words[words.index("-period") + 1])
        elif words[0] == "set_clock_uncertainty":
            for clock in re.findall(r"\w+", line.split("get_clocks", 1)[1]):
                uncertainty[(clock, words[1][1:])] = float(words[2])
        elif words[0] == "set_load":
            load = float(words[1])
        elif words[0] in ("set_input_delay", "set_output_delay"):
            clock = words[words.index("-clock") + 1]
            side = "max" if "-max" in words else "min"
            value = float(words[words.index(f"-{side}") + 1])
            patterns = re.search(r"get_ports (?:\{([^}]*)\}|(\S+?)\])", line).group(1, 2)
            patterns = (patterns[0] or patterns[1]).split()
            expression = "|".join(re.escape(pattern).replace(r"\*", ".*") for pattern in patterns)
            delays.append((words[0][4:-6], clock, side, value, re.compile(f"^({expression})$")))
    if not clocks or not delays or load is None:
        raise ValueError("no clocks, port delays or load")
    return clocks, uncertainty, delays, load


def port_delay(delays, port, direction, side):
    found = [(clock, value) for kind, clock, bound, value, pattern in delays
             if kind == direction and bound == side and pattern.match(port)]
    if len(found) != 1:
        raise ValueError(f"{port}: {len(found)} {direction} delays -{side}")
    return found[0]


def group_name(port):
    return re.sub(r"\[\d+\]$", "", port)


def corner_times(library, budgets, slew):
    clocks, uncertainty, delays, load = budgets
    templates = {group.args[0]: group for group in library.find("lu_table_template")}
    cells = [cell for cell in library.find("cell") if cell.args == ["tcx"]]
    if len(cells) != 1:
        raise ValueError("no cell tcx")
    pins = cells[0].find("pin") + [pin for bus in cells[0].find("bus") for pin in bus.find("pin")]
    groups = {}
    for pin in pins:
        port = pin.args[0]
        if not port.startswith(PREFIXES):
            continue
        direction = pin.attributes["direction"]

        # A timer adds an output pin's own capacitance to the net it drives,
        # and the model's load axes start there.
        point = {"related_pin_transition": slew, "constrained_pin_transition": slew, "input_net_transition": slew,
                 "total_output_net_capacitance": load + float(pin.attributes.get("capacitance", 0.0))}
        clock, _ = port_delay(delays, port, direction, "max")
        arcs = {}
        for timing in pin.find("timing"):
            if timing.attributes.get("related_pin") != clock:
                continue
            kind = timing.attributes["timing_type"]
            if kind == "rising_edge":
                kind = "early_edge" if "sdf_cond" in timing.attributes else "late_edge"
            tables = [child for child in timing.children if child.kind in
                      ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall")]
            times = [table_value(table, templates, point) for table in tables]
            if times:
                arcs.setdefault(kind, []).append(max(times) if kind != "early_edge" else min(times))

        # limits from the budgets, all counted from the clock port
        period = clocks[clock]
        setup_uncertainty = uncertainty.get((clock, "setup"), 0.0)
        hold_uncertainty = uncertainty.get((clock, "hold"), 0.0)
        if direction == "input":
            needed = {"setup_rising": ("setup", max), "hold_rising": ("hold", max)}
            limits = {"setup": period - port_delay(delays, port, "input", "max")[1] - setup_uncertainty,
                      "hold": port_delay(delays, port, "input", "min")[1] - hold_uncertainty}
        else:
            needed = {"late_edge": ("late", max), "early_edge": ("early", min)}
            limits = {"late": period - port_delay(delays, port, "output", "max")[1] - setup_uncertainty,
                      "early": hold_uncertainty - port_delay(delays, port, "output", "min")[1]}
        entry = groups.setdefault(group_name(port), {"clock": clock, "direction": direction, "limits": limits,
                                                     "times": {}, "ports": 0})
        entry["ports"] += 1
        for kind, (label, pick) in needed.items():
            if kind not in arcs:
                raise ValueError(f"{port}: no {kind} arc against {clock}")
            value = pick(arcs[kind])
            entry["times"][label] = pick(entry["times"].get(label, value), value)
            tighter = max if label == "early" else min
            entry["limits"][label] = tighter(entry["limits"][label], limits[label])
    return groups


def order(name):
    return (max(number for number, prefix in enumerate(PREFIXES) if name.startswith(prefix)), name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("handoff", help="folder of the hand-off views (build/GRADE/handoff)")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--slew", type=float, default=20.0, help="clock and data transition at the ports in ps")
    args = parser.parse_args()

    results = {}
    loads = set()
    for corner in CORNERS:
        liberty = Path(args.handoff) / f"tcx_{corner}.lib"
        constraints = Path(args.handoff) / f"tcx_{args.mode}_{corner}.sdc"
        try:
            library = read_liberty(liberty)
            budgets = read_budgets(constraints)
            loads.add(budgets[3])
            results[corner] = corner_times(library, budgets, args.slew)
        except (OSError, KeyError, IndexError, ValueError, AttributeError) as error:
            fail(f"cannot read {liberty} with {constraints}: {error}")
        if library.attributes.get("time_unit") != "1ps":
            fail(f"{liberty}: time unit {library.attributes.get('time_unit')}, not 1ps")
    if set(results["slow"]) != set(results["fast"]) or not results["slow"]:
        fail("the corners list different port groups")

    # setup and the latest clock to output must stay under their limits,
    # hold under its limit and the earliest clock to output above its own
    failures = []
    rows = []
    for name in sorted(results["slow"], key=order):
        for corner, label in CORNERS.items():
            entry = results[corner][name]
            cells = []
            for kind in ("setup", "hold", "late", "early"):
                if kind not in entry["times"]:
                    cells.append("")
                    continue
                time, limit = entry["times"][kind], entry["limits"][kind]
                cells.append(f"{time:.0f} / {limit:.0f}")
                if (time < limit) if kind == "early" else (time > limit):
                    failures.append(f"{name} at {corner}: {kind} {time:.1f} ps against {limit:.1f} ps")
            rows.append([f"``{name}``" + (f" ({entry['ports']})" if entry["ports"] > 1 else ""),
                         f"``{entry['clock']}``", label] + cells)

    loads_text = " and ".join(f"{load:g}" for load in sorted(loads))
    print(f"liberty ports: {args.slew:g} ps transitions, {loads_text} fF beyond each output, mode {args.mode}")
    print(".. list-table:: Port times of the Liberty views of run RUN in ps, each against its limit")
    print("   :header-rows: 1\n")
    header = ["ports", "clock", "corner", "setup", "hold", "clock to output, latest", "clock to output, earliest"]
    for row in [header] + rows:
        print("\n".join([f"   * - {row[0]}"] + [f"     - {cell}".rstrip() for cell in row[1:]]))
    print()
    for failure in failures:
        print(f"liberty ports: {failure}")
    if failures:
        fail(f"{len(failures)} port times outside the budgets")
    print(f"LIBERTY PORTS PASS: {len(results['slow'])} port groups within the budgets at "
          f"{' and '.join(CORNERS.values())}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
