#!/usr/bin/env python3
import argparse
import bisect
import contextlib
import gzip
import io
import json
import re
import sys
import time
from collections import Counter, defaultdict, deque
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_spares import Connectivity, InputError, find_spares, read_def, read_lef  # noqa: E402
from hold_classes import CLASS_ORDER, buffer_class, class_rank, read_table  # noqa: E402
from netlist import NetlistError, read_netlist  # noqa: E402

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
FIGURES = ["power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
           "leakage_power_mw", "internal_power_mw", "switching_power_mw"]
CLOCK_PORTS = ["clk", "ring_clk"]
TOTAL_TOLERANCE_MW = 0.001
SPLIT_TOLERANCE_MW = 0.01
NOMINAL_SLEW_PS = 40.0
CAPACITANCE_UNITS = {"ff": 1e-15, "pf": 1e-12}
REBUILT_TOLERANCE = 0.01
GROUP_NUMBER = {"tree": 1, "gate": 2, "flop": 3, "hold": 4, "spare": 5, "repair": 6, "flop_inverter": 7, "logic": 8}
TOP_CELLS = 15

ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
SETTING = re.compile(r"^set ::so::(\w+) (.*)$")
BUFFER_OR_INVERTER = re.compile(r"^(BUF|INV|CKINV|HB)\w*$")
INVERTER = re.compile(r"^(INV|CKINV)\w*$")
REPAIR = re.compile(r"^(rebuffer|load_slew|port_buffer_|split|wire|max_length|clone)\d+$")
REBUILT = re.compile(r"^remap\d+$")
REPAIR_ORIGIN = {
    "rebuffer": "timing repair (rebufferN)",
    "load_slew": "slew and load repair (load_slewN)",
    "port_buffer_": "port buffers (port_buffer_N)",
}
PHYSICAL = (("FILLER", "fill"), ("TAPCELL", "tap"), ("DECAP", "decap"))


class BreakdownError(Exception):
    pass


def base_cell(cell):
    return cell.split("_ASAP7")[0]


def read_text(path, what):
    try:
        if str(path).endswith(".gz"):
            with gzip.open(path, "rt") as stream:
                return stream.read()
        return Path(path).read_text()
    except OSError as error:
        raise BreakdownError(f"cannot read {what} {path}: {error.strerror or error}")


# sign-off power run

def read_figures(path):
    try:
        report = json.loads(read_text(path, "the sign-off report"))
    except json.JSONDecodeError as error:
        raise BreakdownError(f"{path} is no JSON: {error}")
    figures = report.get("figures", {})
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise BreakdownError(f"{path} has no figure {', '.join(missing)}")
    notes = report.get("checks", {}).get("power", {}).get("notes", [])
    found = {name: float(figures[name]) for name in FIGURES}
    if isinstance(figures.get("cell_area_um2"), (int, float)):
        found["cell_area_um2"] = float(figures["cell_area_um2"])
    return report.get("name", "?"), found, notes


def read_power_table(path):
    lines = read_text(path, "the power table").splitlines()
    if not lines:
        raise BreakdownError(f"{path} is empty")
    header = lines[0].split("\t")
    missing = [column for column in COLUMNS if column not in header]
    if missing:
        raise BreakdownError(f"{path} has no column {', '.join(missing)}")
    index = [header.index(column) for column in COLUMNS]
    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != len(header):
                raise ValueError
            name, cell = fields[index[0]], fields[index[1]]
            internal, switching, leakage, total = (float(fields[column]) for column in index[2:])
        except ValueError:
            raise BreakdownError(f"{path} line {number} is not parsed: {line[:80]!r}")
        if name in rows:
            raise BreakdownError(f"{path} line {number}: {name} is listed twice")
        if abs(total - internal - switching - leakage) > 1e-12 + 1e-6 * abs(total):
            raise BreakdownError(f"{path} line {number}: total_w of {name} is not the sum of its parts")
        rows[name] = (cell, internal, switching, leakage)
    if not rows:
        raise BreakdownError(f"{path} lists no instance")
    return rows


def read_run_settings(folder):
    settings = {}
    for line in read_text(folder / "power.tcl", "the power script").splitlines():
        match = SETTING.match(line)
        if match:
            settings[match.group(1)] = re.findall(r'"([^"]*)"', match.group(2))
    for name in ("libs", "annotate"):
        if not settings.get(name):
            raise BreakdownError(f"{folder / 'power.tcl'} sets no ::so::{name}")
    log = read_text(folder / "power.log", "the power log")
    if "SCRIPT FINISHED" not in log or re.search(r"^Error:", log, re.M):
        raise BreakdownError(f"{folder / 'power.log'}: the power run did not finish")
    lost = sorted(set(re.findall(r"^NO LIBERTY (\S+)$", log, re.M)))
    if lost:
        raise BreakdownError(f"{folder / 'power.log'}: no Liberty for {', '.join(lost)}")
    return settings


def read_activity(path):
    activity = {}
    lines = read_text(path, "the activity").splitlines()
    for number, line in enumerate(lines, 1):
        match = ACTIVITY.match(line)
        if match:
            try:
                activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                raise BreakdownError(f"{path} line {number} is not parsed: {line[:80]!r}")
            continue
        # the script ends with the loop that applies the table
        if line.startswith("foreach") and "set_power_pin_activity" in "\n".join(lines[number - 1:]):
            break
        raise BreakdownError(f"{path} line {number} is not parsed: {line[:80]!r}")
    if not activity:
        raise BreakdownError(f"{path} sets no activity")
    return activity


def read_sign_off_groups(path):
    # the sign-off's own grouping, later lines taking precedence as it reads them
    groups = {}
    for group, name in re.findall(r"^GROUP (\w+) (\S+)$", read_text(path, "the clock log"), re.M):
        groups[name] = group
    if not groups:
        raise BreakdownError(f"{path} has no GROUP line")
    return groups


# flop clock pins in Liberty

LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []

    def all(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(text):
    # The INVBUF libraries end some simple attributes at the line end without a
    # semicolon (area), which the timer accepts, so one is added here.
    text = re.sub(r"^([ \t]*\w+[ \t]*:[^;{}\n]*?)[ \t]*$", r"\1;", text, flags=re.M)
    words = [word for word in LIBERTY_TOKEN.findall(text)
             if not (word.isspace() or word.startswith("/*") or word == "\\\n")]
    position = 0

    def value(word):
        return word[1:-1] if word.startswith('"') else word

    def statement_list(group):
        nonlocal position
        while position < len(words) and words[position] != "}":
            name = words[position]
            if words[position + 1] == ":":
                end = words.index(";", position)
                group.attributes[name] = " ".join(value(word) for word in words[position + 2:end])
                position = end + 1
            elif words[position + 1] == "(":
                end = words.index(")", position)
                arguments = [value(word) for word in words[position + 2:end] if word != ","]
                position = end + 1
                if words[position] == "{":
                    child = Group(name, arguments)
                    position += 1
                    statement_list(child)
                    position += 1
                    group.groups.append(child)
                else:
                    group.attributes[name] = arguments
                    if words[position] == ";":
                        position += 1
            else:
                raise BreakdownError(f"Liberty not parsed near '{' '.join(words[position:position + 6])}'")

    top = Group("file", [])
    try:
        statement_list(top)
    except (ValueError, IndexError):
        raise BreakdownError(f"Liberty not parsed near '{' '.join(words[position:position + 6])}'")
    return top


def numbers(values):
    return [float(number) for text in values for number in text.replace(",", " ").split()]


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.names[0], {}) if group.names else {}
        self.values = numbers(group.attributes.get("values", []))
        index = group.attributes.get("index_1") or template.get("index_1")
        if "index_2" in group.attributes or "index_2" in template:
            raise BreakdownError(f"a clock pin power table on two axes ({group.names[0]}) is not read")
        if template.get("variable_1", "input_transition_time") != "input_transition_time":
            raise BreakdownError(f"a clock pin power table on {template['variable_1']} is not read")
        self.index = numbers(index) if index and len(self.values) > 1 else []
        if self.index and len(self.index) != len(self.values):
            raise BreakdownError(f"a power table has {len(self.index)} indices and {len(self.values)} values")

    def at(self, slew):
        if not self.index:
            return self.values[0] if self.values else 0.0
        # linear, and beyond the ends extrapolated as the timer does
        lower = max(0, min(len(self.index) - 2, bisect.bisect_right(self.index, slew) - 1))
        x0, x1 = self.index[lower:lower + 2]
        y0, y1 = self.values[lower:lower + 2]
        return y0 + (y1 - y0) * (slew - x0) / (x1 - x0)


class ClockPin:
    def __init__(self, pin, groups):
        self.pin = pin
        self.groups = groups  # (when or None, rise table or None, fall table or None)


def library_cells(paths, wanted):
    # ("register", its ClockPin) or ("gate", None) for the wanted cells that are either,
    # and the supply voltage and input pin capacitances of every wanted cell
    kinds = {}
    inputs = {}
    for path in paths:
        text = read_text(path, "Liberty")
        supplies = {name: float(volts) for name, volts in
                    re.findall(r'voltage_map\s*\(\s*"?(\w+)"?\s*,\s*([-+.\deE]+)\s*\)', text)}
        unit = re.search(r'capacitive_load_unit\s*\(\s*([.\d]+)\s*,\s*"?(\w+)"?\s*\)', text)
        if not unit or unit.group(2).lower() not in CAPACITANCE_UNITS:
            raise BreakdownError(f"{path} has no capacitive_load_unit in ff or pf")
        farads = float(unit.group(1)) * CAPACITANCE_UNITS[unit.group(2).lower()]
        starts = [(match.start(), match.group(1))
                  for match in re.finditer(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', text, re.M)]
        templates = {}
        for match in re.finditer(r'(?:power_lut_template|lu_table_template)\s*\(\s*"?(\w+)"?\s*\)\s*\{([^}]*)\}', text):
            body = match.group(2)
            template = {key: re.findall(r'"([^"]*)"', found.group(1)) for key in ("index_1", "index_2")
                        if (found := re.search(rf"\b{key}\s*\(([^)]*)\)", body))}
            if found := re.search(r"variable_1\s*:\s*(\w+)", body):
                template["variable_1"] = found.group(1)
            templates[match.group(1)] = template
        for number, (start, name) in enumerate(starts):
            if name not in wanted or name in inputs:
                continue
            end = starts[number + 1][0] if number + 1 < len(starts) else len(text)
            body = text[start:end]
            inputs[name] = input_pins(name, body, supplies, farads)
            if "clock_gating_integrated_cell" in body:
                kinds[name] = ("gate", None)
            elif re.search(r"\b(ff|latch)\s*\(", body):
                kinds[name] = ("register", clock_pin(name, body, templates))
    return kinds, inputs


def input_pins(name, body, supplies, farads):
    # (volts or None, {pin: capacitance in F}), the larger of rise and fall as the
    # timer takes for its max load
    cell = parse_liberty(body).all("cell")
    if not cell:
        raise BreakdownError(f"Liberty cell {name} is not parsed")
    cell = cell[0]
    power = [pin for pin in cell.all("pg_pin") if pin.attributes.get("pg_type") == "primary_power"]
    volts = supplies.get(power[0].attributes.get("voltage_name")) if len(power) == 1 else None
    pins = {}
    for pin in cell.all("pin"):
        attributes = pin.attributes
        if attributes.get("direction") != "input":
            continue
        values = [attributes.get(key, attributes.get("capacitance")) for key in ("rise_capacitance", "fall_capacitance")]
        try:
            pins[pin.names[0]] = max(float(value) for value in values) * farads
        except (TypeError, ValueError):
            raise BreakdownError(f"Liberty cell {name}: input pin {pin.names[0]} has no capacitance")
    return volts, pins


def clock_pin(name, body, templates):
    cell = parse_liberty(body).all("cell")
    if not cell:
        raise BreakdownError(f"Liberty cell {name} is not parsed")
    cell = cell[0]
    state = (cell.all("ff") + cell.all("latch"))[0]
    clocked = state.attributes.get("clocked_on") or state.attributes.get("enable") or ""
    pins = re.findall(r"\w+", clocked)
    if len(pins) != 1:
        raise BreakdownError(f"Liberty cell {name}: clock '{clocked}' is not one pin")
    for pin in cell.all("pin"):
        if pin.names == pins:
            groups = []
            for power in pin.all("internal_power"):
                tables = {group.kind: Table(group, templates) for group in power.groups}
                groups.append((power.attributes.get("when"), tables.get("rise_power"), tables.get("fall_power")))
            return ClockPin(pins[0], groups)
    raise BreakdownError(f"Liberty cell {name} has no pin {pins[0]}")


# when conditions, as duties of independent pins

def condition_duty(text, duty_of):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'()*&+|^]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def alternatives():
        value = product()
        while peek() in ("+", "|"):
            take()
            other = product()
            value = value + other - value * other
        return value

    def product():
        value = exclusive()
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            other = exclusive()
            value = value * other
        return value

    def exclusive():
        value = factor()
        while peek() == "^":
            take()
            other = factor()
            value = value * (1 - other) + other * (1 - value)
        return value

    def factor():
        word = take() if peek() is not None else None
        if word == "!":
            value = 1 - factor()
        elif word == "(":
            value = alternatives()
            if take() != ")":
                raise BreakdownError(f"condition '{text}' is not parsed")
        elif word in ("0", "1"):
            value = float(word)
        elif word and re.fullmatch(r"[A-Za-z_]\w*", word):
            value = duty_of(word)
        else:
            raise BreakdownError(f"condition '{text}' is not parsed")
        while peek() == "'":
            take()
            value = 1 - value
        return value

    result = alternatives()
    if position != len(tokens):
        raise BreakdownError(f"condition '{text}' is not parsed")
    return result


# layout and netlist

def physical_kind(cell):
    for prefix, kind in PHYSICAL:
        if cell.startswith(prefix):
            return kind
    return None


def read_slews(path):
    slews = {}
    lines = read_text(path, "the clock pin slews").splitlines()
    if not lines or lines[0].split("\t") != ["instance", "pin", "slew_rise_ps", "slew_fall_ps"]:
        raise BreakdownError(f"{path} has not the columns instance, pin, slew_rise_ps, slew_fall_ps")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            slews[fields[0]] = (float(fields[2]), float(fields[3]))
        except (IndexError, ValueError):
            raise BreakdownError(f"{path} line {number} is not parsed: {line[:80]!r}")
    return slews


def read_spare_list(path):
    lines = read_text(path, "the spare list").splitlines()
    header = lines[0].split("\t") if lines else []
    if "instance" not in header:
        raise BreakdownError(f"{path} has no column instance")
    # the list of a base layout has no used column: no spare is in use
    used = header.index("used") if "used" in header else None
    spares = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header) or (used is not None and fields[used] not in ("yes", "no")):
            raise BreakdownError(f"{path} line {number} is not parsed: {line[:80]!r}")
        spares[fields[header.index("instance")]] = used is not None and fields[used] == "yes"
    return spares


def read_clock_nets(path):
    # drivers and loads of the DEF nets marked USE CLOCK
    nets = {}
    inside = False
    statement = []
    try:
        source = open(path)
    except OSError as error:
        raise BreakdownError(f"cannot read DEF {path}: {error.strerror}")
    with source:
        for line in source:
            if not inside:
                inside = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            if not statement and not line.lstrip().startswith("-"):
                continue
            statement.append(line)
            if ";" not in line:
                continue
            text = " ".join(statement)
            statement = []
            if "+ USE CLOCK" not in text:
                continue
            head = text.split("+", 1)[0]
            name = head.split()[1].replace("\\", "")
            nets[name] = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
    if not inside:
        raise BreakdownError(f"{path} has no NETS section")
    return nets


def read_net_caps(path):
    # {(instance, output pin): (pin capacitance, wire capacitance) in F}
    caps = {}
    lines = read_text(path, "the net capacitances").splitlines()
    if not lines or lines[0].split("\t") != ["instance", "pin", "pin_cap_ff", "wire_cap_ff"]:
        raise BreakdownError(f"{path} has not the columns instance, pin, pin_cap_ff, wire_cap_ff")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            caps[(fields[0], fields[1])] = (float(fields[2]) * 1e-15, float(fields[3]) * 1e-15)
        except (IndexError, ValueError):
            raise BreakdownError(f"{path} line {number} is not parsed: {line[:80]!r}")
    if not caps:
        raise BreakdownError(f"{path} lists no output pin")
    return caps


def load_hold_table(path):
    # the hold class reader reports its own failure and exits
    captured = io.StringIO()
    try:
        with contextlib.redirect_stdout(captured):
            return read_table(str(path))
    except SystemExit:
        raise BreakdownError(captured.getvalue().strip().replace("HOLD CLASSES FAIL: ", "hold table: "))


def trace_clocks(connectivity, masters, kinds):
    # the cells between each clock port and the clock pins it reaches
    tree = {}
    for port in CLOCK_PORTS:
        start = connectivity.find(port)
        if not any(owner == "port" and pin == port for owner, pin, _ in connectivity.pins.get(start, [])):
            raise BreakdownError(f"the netlist has no clock port {port}")
        queue = deque([(start, 1)])
        seen = {start}
        while queue:
            net, level = queue.popleft()
            for owner, pin, _ in connectivity.loads(net):
                if owner == "port" or masters[owner.cell]["class"].startswith("BLOCK"):
                    continue
                if kinds.get(owner.cell, ("",))[0] == "register":
                    continue
                if owner.name in tree and tree[owner.name][0] != port:
                    raise BreakdownError(f"{owner.name} is in the trees of both {tree[owner.name][0]} and {port}")
                tree.setdefault(owner.name, (port, level))
                for output, entry in masters[owner.cell]["pins"].items():
                    if entry["direction"] != "OUTPUT":
                        continue
                    following = connectivity.net_of(owner, output)
                    if following not in (None, "constant") and following not in seen:
                        seen.add(following)
                        queue.append((following, level + 1))
    return tree


# sums

class Sum:
    def __init__(self):
        self.count = 0
        self.area = 0.0
        self.parts = [0.0, 0.0, 0.0]
        self.removable = 0.0

    def add(self, area, parts, pin_switching, count=1):
        self.count += count
        self.area += area
        self.parts = [total + part for total, part in zip(self.parts, parts)]
        self.removable += parts[0] + parts[2] + pin_switching

    @property
    def total(self):
        return sum(self.parts)


class Breakdown:
    def __init__(self, rows, areas, pin_switching):
        self.rows = rows
        self.areas = areas
        self.pin_switching = pin_switching
        self.lines = []  # (depth, label, Sum)

    def sum(self, names):
        total = Sum()
        for name in names:
            total.add(self.areas[name], self.rows[name][1:], self.pin_switching[name])
        return total

    def line(self, depth, label, names=None, total=None):
        self.lines.append((depth, label, total if total is not None else self.sum(names)))
        return self.lines[-1][2]

    def split(self, depth, names, key, order=None, label=str):
        parts = defaultdict(list)
        for name in names:
            parts[key(name)].append(name)
        for part in (order(parts) if order else sorted(parts)):
            self.line(depth, label(part), parts[part])


def milliwatts(watts):
    return watts * 1e3


def table_text(lines, first="group"):
    header = (f"{first:<52} {'cells':>7} {'area um2':>10} {'internal mW':>12} {'switching mW':>12} "
              f"{'leakage mW':>11} {'total mW':>10} {'removable mW':>13}")
    text = [header, "-" * len(header)]
    for depth, label, total in lines:
        area = "" if total.area is None else f"{total.area:10.2f}"
        count = "" if total.count is None else f"{total.count:7d}"
        internal, switching, leakage = (milliwatts(part) for part in total.parts)
        text.append(f"{'  ' * depth + label:<52} {count:>7} {area:>10} {internal:12.5f} {switching:12.5f} "
                    f"{leakage:11.5f} {milliwatts(total.total):10.5f} {milliwatts(total.removable):13.5f}")
    return text


def rst_table(title, lines):
    table = [f".. list-table:: {title}", "   :header-rows: 1", "",
             "   * - group", "     - part", "     - cells", "     - area (um2)", "     - internal (mW)",
             "     - switching (mW)", "     - leakage (mW)", "     - total (mW)", "     - removable (mW)"]
    for depth, label, total in lines:
        cells = [f"   * - {'' if depth else label}", f"     - {label if depth else ''}",
                 f"     - {'' if total.count is None else f'{total.count:,}'}",
                 f"     - {'' if total.area is None else f'{total.area:.2f}'}"]
        table += [cell.rstrip() for cell in cells]
        table += [f"     - {milliwatts(part):.4f}" for part in total.parts]
        table.append(f"     - {milliwatts(total.total):.4f}")
        table.append(f"     - {milliwatts(total.removable):.4f}")
    return table


def run(args):
    started = time.time()
    folder = Path(args.power)
    run_name, figures, notes = read_figures(args.signoff_report)
    rows = read_power_table(folder / "instances.tsv")
    settings = read_run_settings(folder)
    activity = read_activity(settings["annotate"][0])
    sign_off_groups = read_sign_off_groups(folder / "clocks.log")

    masters, _ = read_lef(args.lef)
    design = read_def(args.def_file)
    netlist = read_netlist(args.netlist)
    connectivity = Connectivity(netlist, masters)
    if connectivity.unknown:
        raise BreakdownError(f"{len(connectivity.unknown)} netlist pins not read: {'; '.join(connectivity.unknown[:3])}")
    clock_nets = read_clock_nets(args.def_file)

    # the three views name the same instances
    components = design["components"]
    if set(components) != set(rows):
        only = sorted(set(components) ^ set(rows))
        raise BreakdownError(f"the DEF and the power table differ in {len(only)} instances, such as {only[0]}")
    instances = {instance.name: instance for instance in netlist.instances}
    missing = [name for name, component in components.items()
               if name not in instances and not physical_kind(component["master"])]
    if missing:
        raise BreakdownError(f"{len(missing)} logic instances of the DEF are not in the netlist, such as {missing[0]}")
    for name, component in components.items():
        if rows[name][0] != component["master"]:
            raise BreakdownError(f"{name} is {component['master']} in the DEF and {rows[name][0]} in the power table")
    unknown = sorted({component["master"] for component in components.values()} - set(masters))
    if unknown:
        raise BreakdownError(f"no LEF given for {', '.join(unknown[:5])}")
    areas = {name: masters[component["master"]]["size"][0] * masters[component["master"]]["size"][1]
             for name, component in components.items()}
    cell_of = {name: row[0] for name, row in rows.items()}

    # cell kinds from Liberty
    kinds, inputs = library_cells(settings["libs"], set(cell_of.values()))
    registers = {name for name, cell in cell_of.items() if kinds.get(cell, ("",))[0] == "register"}
    gates = {name for name, cell in cell_of.items() if kinds.get(cell, ("",))[0] == "gate"}
    clock_pin_of = {name: kinds[cell_of[name]][1] for name in registers}
    macros = {name for name, component in components.items() if masters[component["master"]]["class"].startswith("BLOCK")}
    physical = {name for name, component in components.items() if physical_kind(component["master"])}

    # clock network
    tree = trace_clocks(connectivity, masters, kinds)
    tree_cells = {name for name in tree if name not in gates}
    drivers = {inst for pins in clock_nets.values() for inst, pin in pins
               if inst != "PIN" and inst in components
               and masters[components[inst]["master"]]["pins"].get(pin, {}).get("direction") == "OUTPUT"}
    untraced = sorted(drivers - set(tree))
    unmarked = sorted(set(tree) - drivers)
    odd_tree = sorted(name for name in tree_cells if not BUFFER_OR_INVERTER.match(base_cell(cell_of[name])))

    # spares and hold cells
    spare_used = read_spare_list(args.spares)
    faults = []
    found = find_spares(netlist, design, faults)
    if faults:
        raise BreakdownError(f"spares: {faults[0]}")
    if set(found) != set(spare_used):
        only = sorted(set(found) ^ set(spare_used))
        raise BreakdownError(f"the spare list and the layout differ in {len(only)} spares, such as {only[0]}")
    spares = set(found)
    hold_table = load_hold_table(args.hold_table)
    pattern = re.compile(hold_table["view"]["pattern"])
    holds = {name for name in components if pattern.match(name)}
    if holds != set(hold_table["buffers"]):
        only = sorted(holds ^ set(hold_table["buffers"]))
        raise BreakdownError(f"the hold table and the layout differ in {len(only)} hold cells, such as {only[0]}; "
                             "the table is of another layout")
    hold_class = {name: buffer_class(data["ends"], hold_table["endpoints"])
                  for name, data in hold_table["buffers"].items()}

    # groups, in order of precedence
    group = {}
    for name in components:
        if name in macros:
            group[name] = "macro"
        elif name in physical:
            group[name] = "physical"
        elif name in spares:
            group[name] = "spare"
        elif name in gates:
            group[name] = "gate"
        elif name in tree_cells:
            group[name] = "tree"
        elif name in registers:
            group[name] = "flop"
        elif name in holds:
            group[name] = "hold"
    flop_outputs = set()
    for name in registers:
        for pin, entry in masters[cell_of[name]]["pins"].items():
            net = connectivity.net_of(instances[name], pin) if entry["direction"] == "OUTPUT" else None
            if net not in (None, "constant"):
                flop_outputs.add(net)
    for name in components:
        if name in group:
            continue
        base = base_cell(cell_of[name])
        source = connectivity.net_of(instances[name], "A") if INVERTER.match(base) else None
        if source in flop_outputs:
            group[name] = "flop_inverter"
        elif REPAIR.match(name) and BUFFER_OR_INVERTER.match(base):
            group[name] = "repair"
        else:
            group[name] = "logic"
    members = defaultdict(list)
    for name, key in group.items():
        members[key].append(name)

    # flop clock pin estimate
    slews = read_slews(args.slews) if args.slews else {}
    unannotated = set()
    clock_pin_watts = {}
    pin_activity = defaultdict(dict)
    for key, entry in activity.items():
        instance, _, pin = key.rpartition(".")
        if instance in registers:
            pin_activity[instance][pin] = entry
    for name in registers:
        pin = clock_pin_of[name]
        if args.slews and name not in slews:
            raise BreakdownError(f"{args.slews} has no slew of {name}/{pin.pin}")
        rise, fall = slews.get(name, (args.nominal_slew, args.nominal_slew))
        key = f"{name}.{pin.pin}"
        if key not in activity:
            raise BreakdownError(f"the activity has no entry for {name}/{pin.pin}")
        density = activity[key][0]

        def duty_of(port):
            entry = activity.get(f"{name}.{port}")
            if entry is None:
                unannotated.add(f"{name}/{port}")
                return 0.0
            return entry[1]

        energy = 0.0
        for when, rise_table, fall_table in pin.groups:
            duty = condition_duty(when, duty_of) if when else 1.0
            energy += duty * ((rise_table.at(rise) if rise_table else 0.0) + (fall_table.at(fall) if fall_table else 0.0)) / 2
        # Liberty energy is in fJ, the density in transitions per second
        clock_pin_watts[name] = energy * 1e-15 * density
    over = sorted(name for name in members["flop"] if clock_pin_watts[name] > rows[name][1] * (1 + 1e-6))

    # Where only the clock pin toggles, the cell's whole internal power is its clock pin's,
    # so these flops show how close the estimate comes to the timer.
    quiet = [name for name in members["flop"] if activity[f"{name}.{clock_pin_of[name].pin}"][0] > 0
             and all(density == 0 for key, (density, _) in pin_activity[name].items() if key != clock_pin_of[name].pin)]
    quiet_error = max((abs(clock_pin_watts[name] - rows[name][1]) / rows[name][1] for name in quiet if rows[name][1]),
                      default=0.0)

    # input pin switching
    # A removed cell leaves the net it drove switching on the next driver, so it
    # saves its internal power, its leakage and the charge of its own input pins.
    pin_switching = {}
    volts_of = {}
    outside = 0.0
    for name in components:
        pin_switching[name] = 0.0
        if name in macros or name in physical:
            continue
        volts, capacitances = inputs.get(cell_of[name], (None, {}))
        if volts is None:
            raise BreakdownError(f"no supply voltage in Liberty for {cell_of[name]}")
        volts_of[name] = volts
        for pin, farads in capacitances.items():
            net = connectivity.net_of(instances[name], pin)
            if net in (None, "constant"):
                continue
            if f"{name}.{pin}" not in activity:
                raise BreakdownError(f"the activity has no entry for {name}/{pin}")
            watts = 0.5 * farads * volts ** 2 * activity[f"{name}.{pin}"][0]
            pin_switching[name] += watts
            drivers = connectivity.drivers(net, instances[name])
            if not any(owner != "port" and owner.name not in macros for owner, _, _ in drivers):
                outside += watts

    # switching rebuilt from pin and wire capacitance
    net_caps = read_net_caps(args.net_caps)
    rebuilt = {}
    pin_caps = [0.0, 0.0]
    for name, volts in volts_of.items():
        instance = instances[name]
        parts = []
        for pin, entry in masters[cell_of[name]]["pins"].items():
            net = connectivity.net_of(instance, pin) if entry["direction"] == "OUTPUT" else None
            if net in (None, "constant"):
                continue
            if (name, pin) not in net_caps:
                raise BreakdownError(f"{args.net_caps} has no capacitance for {name}/{pin}")
            if f"{name}.{pin}" not in activity:
                raise BreakdownError(f"the activity has no entry for {name}/{pin}")
            loads = [(owner, load) for owner, load, _ in connectivity.loads(net, instance)]
            if not loads or any(owner == "port" or load not in inputs.get(owner.cell, (None, {}))[1]
                                for owner, load in loads):
                parts = None
                break
            loads_cap = sum(inputs[owner.cell][1][load] for owner, load in loads)
            parts.append((loads_cap, net_caps[(name, pin)], activity[f"{name}.{pin}"][0], volts))
        if parts and rows[name][2] > 0:
            rebuilt[name] = (parts, sum(0.5 * (pins + wire) * volts ** 2 * density
                                        for pins, (_, wire), density, volts in parts))
            pin_caps[0] += sum(pins for pins, _, _, _ in parts)
            pin_caps[1] += sum(timer for _, (timer, _), _, _ in parts)
    if not rebuilt:
        raise BreakdownError("no cell drives only standard-cell pins, so the switching is not rebuilt")
    rebuilt_total = sum(watts for _, watts in rebuilt.values())
    timer_total = sum(rows[name][2] for name in rebuilt)
    deviation = {name: watts / rows[name][2] - 1 for name, (_, watts) in rebuilt.items()}
    worst = max(deviation, key=lambda name: abs(deviation[name]))

    # table
    book = Breakdown(rows, areas, pin_switching)
    book.line(0, "1 clock tree buffers and inverters", members["tree"])
    book.split(1, members["tree"], lambda name: tree[name][0], lambda parts: [port for port in CLOCK_PORTS if port in parts])
    book.line(0, "2 clock gates (ICG)", members["gate"])
    book.split(1, members["gate"], lambda name: tree.get(name, ("not reached from a clock port",))[0],
               lambda parts: [port for port in CLOCK_PORTS if port in parts] + sorted(set(parts) - set(CLOCK_PORTS)))
    flops = book.line(0, "3 flops", members["flop"])
    estimate = Sum()
    estimate.count, estimate.area = flops.count, None
    estimate.parts = [sum(clock_pin_watts[name] for name in members["flop"]), 0.0, 0.0]
    rest = Sum()
    rest.count, rest.area = flops.count, None
    rest.parts = [flops.parts[0] - estimate.parts[0], flops.parts[1], flops.parts[2]]
    estimate.removable = estimate.total
    rest.removable = flops.removable - estimate.removable
    book.line(1, "a clock pin internal (estimate)", total=estimate)
    book.line(1, "b data pins, output and leakage", total=rest)
    book.line(0, "4 hold cells", members["hold"])
    book.split(1, members["hold"], lambda name: hold_class[name],
               lambda parts: sorted(set(parts) | set(CLASS_ORDER), key=class_rank), lambda part: f"class {part}")
    book.split(1, members["hold"], lambda name: base_cell(cell_of[name]), label=lambda part: f"cell {part}")
    book.line(0, "5 spares", members["spare"])
    book.split(1, members["spare"],
               lambda name: ("used" if spare_used[name] else "unused",
                             "flops" if name in registers else "other cells"),
               lambda parts: sorted(parts, key=lambda part: (part[0] != "unused", part[1])),
               lambda part: f"{part[0]}, {part[1]}")
    book.line(0, "6 repair buffers and inverters", members["repair"])
    book.split(1, members["repair"], lambda name: base_cell(cell_of[name]),
               lambda parts: sorted(parts, key=lambda cell: (cell[:3] != "BUF", cell[:2] != "HB", len(cell), cell)),
               lambda part: f"size {part}")
    book.split(1, members["repair"], lambda name: REPAIR_ORIGIN.get(REPAIR.match(name).group(1), REPAIR.match(name).group(1)),
               label=lambda part: f"origin {part}")
    book.line(0, "7 inverters on flop outputs", members["flop_inverter"])
    book.split(1, members["flop_inverter"],
               lambda name: "named by timing repair" if REPAIR.match(name) or REBUILT.match(name) else "from synthesis")
    book.line(0, "8 other logic", members["logic"])

    def unit(name):
        if name.startswith("u_") and "." in name:
            return name.split(".")[0]
        return "top level, rebuilt by timing repair" if REBUILT.match(name) else "top level, other"

    book.split(1, members["logic"], unit)
    physical_sum = book.line(0, "fill, tap and decap", members["physical"])
    book.split(1, members["physical"], lambda name: physical_kind(cell_of[name]),
               lambda parts: [kind for _, kind in PHYSICAL])
    cells = [name for name in components if name not in macros]
    standard = book.line(0, "standard cells", cells)
    table_macros = book.sum(macros)

    # checks against the sign-off
    mapping = {
        "clock": members["tree"] + members["gate"],
        "sequential": members["flop"] + [name for name in members["spare"] if name in registers],
        "combinational": (members["hold"] + [name for name in members["spare"] if name not in registers]
                          + members["repair"] + members["flop_inverter"] + members["logic"] + members["physical"]),
    }
    checks = [
        ("power_mw - macro_power_mw", "groups 1 to 8 and fill", milliwatts(standard.total),
         figures["power_mw"] - figures["macro_power_mw"], TOTAL_TOLERANCE_MW),
        ("clock_power_mw", "groups 1 and 2", milliwatts(book.sum(mapping["clock"]).total),
         figures["clock_power_mw"], SPLIT_TOLERANCE_MW),
        ("sequential_power_mw", "group 3 and the spare flops", milliwatts(book.sum(mapping["sequential"]).total),
         figures["sequential_power_mw"], SPLIT_TOLERANCE_MW),
        ("combinational_power_mw", "groups 4 to 8 without the spare flops, and fill",
         milliwatts(book.sum(mapping["combinational"]).total), figures["combinational_power_mw"], SPLIT_TOLERANCE_MW),
        ("leakage_power_mw", "leakage of every group and of the register-file rows",
         milliwatts(standard.parts[2] + table_macros.parts[2]), figures["leakage_power_mw"], SPLIT_TOLERANCE_MW),
        ("internal_power_mw", "internal of every group and of the register-file rows",
         milliwatts(standard.parts[0] + table_macros.parts[0]), figures["internal_power_mw"], SPLIT_TOLERANCE_MW),
        ("switching_power_mw", "switching of every group and of the register-file rows",
         milliwatts(standard.parts[1] + table_macros.parts[1]), figures["switching_power_mw"], SPLIT_TOLERANCE_MW),
    ]
    if sum(len(names) for names in mapping.values()) != len(cells):
        raise BreakdownError("the mapping to the sign-off's groups does not hold every standard cell once")
    membership = []
    for key, names in mapping.items():
        theirs = {name for name in cells if sign_off_groups.get(name, "combinational") == key}
        ours = set(names)
        if theirs != ours:
            membership.append(f"{key}: {len(ours - theirs)} here only, such as {sorted(ours - theirs)[:3]}, "
                              f"{len(theirs - ours)} in the sign-off's only, such as {sorted(theirs - ours)[:3]}")

    # report
    report = [f"Standard-cell power of {run_name} by group",
              "",
              f"power run   {folder}",
              f"activity    {settings['annotate'][0]}"]
    report += [f"            {note}" for note in notes if "activity" in note]
    report += [f"layout      {args.def_file}",
               f"netlist     {args.netlist}",
               f"hold table  {args.hold_table}",
               f"spare list  {args.spares}",
               f"slews       {args.slews or f'none, {args.nominal_slew:g} ps at every flop clock pin'}",
               ""]
    report += table_text(book.lines)
    logic_area = standard.area - physical_sum.area
    report += ["",
               f"Without fill and tap cells the standard cells cover {logic_area:.2f} um2 "
               f"(the sign-off's cell_area_um2 is {figures.get('cell_area_um2', float('nan')):.2f} um2).",
               f"The register files are in no group. Their rows of the power table hold {milliwatts(table_macros.total):.5f} mW, "
               f"and macro_power_mw ({figures['macro_power_mw']:.5f} mW)",
               "adds the power that the design states for them. Fill, tap and decap cells have no Liberty power.",
               "The switching power of a clock tree cell includes the charge of the flop clock pins it drives, while",
               "the internal power of those pins stays with the flops (row 3a).",
               "The removable column is what removing the cells would save: their internal power, their leakage and",
               "the switching of their own input pins, which is half the pin capacitance times the square of the supply",
               "voltage times the transition density at the pin. The nets that the cells drive keep switching on the",
               "next driver. A group's removable power can exceed its total, because the charge of its input pins is",
               "billed to the cells that drive them (the clock pins of flops and clock gates to group 1). Row 3a",
               "counts the clock pin's internal power alone, so the switching of the flops' pins is in row 3b.",
               "",
               "Sign-off figures rebuilt from the groups, in mW:",
               "",
               f"{'figure':<26} {'from':<56} {'groups':>10} {'sign-off':>10} {'difference':>11}"]
    failed = []
    for figure, source, ours, theirs, tolerance in checks:
        report.append(f"{figure:<26} {source:<56} {ours:10.5f} {theirs:10.5f} {ours - theirs:+11.6f}")
        if abs(ours - theirs) > tolerance:
            failed.append(f"{figure} is {theirs:.5f} mW, the groups give {ours:.5f} mW "
                          f"(difference {ours - theirs:+.5f}, at most {tolerance:g})")
    report.append("")
    if membership:
        report += ["Instances that the sign-off's clocks.log groups otherwise:"] + [f"  {line}" for line in membership]
    else:
        report.append("Every standard cell is in the same sign-off group as in the power run's clocks.log.")
    report.append(f"The trace from {' and '.join(CLOCK_PORTS)} reaches {len(tree_cells)} tree cells and "
                  f"{len(gates & set(tree))} clock gates, and the DEF marks {len(clock_nets)} nets USE CLOCK.")
    if untraced:
        report.append(f"{len(untraced)} drivers of USE CLOCK nets are not reached from a clock port: {', '.join(untraced[:5])}.")
    if unmarked:
        report.append(f"{len(unmarked)} traced cells drive no USE CLOCK net: {', '.join(unmarked[:5])}.")
    if odd_tree:
        report.append(f"{len(odd_tree)} tree cells are neither buffers nor inverters: {', '.join(odd_tree[:5])}.")

    # removable power
    driven = milliwatts(sum(pin_switching.values()) - outside)
    supplies = " and ".join(f"{volts:g} V" for volts in sorted(set(volts_of.values())))
    report += ["",
               f"Input pin capacitances are read from the power run's Liberty, the larger of rise and fall, at {supplies}.",
               f"The input pins of the standard cells switch {milliwatts(sum(pin_switching.values())):.5f} mW, "
               f"{driven:.5f} mW of it on nets driven by standard cells,",
               f"within the {milliwatts(standard.parts[1]):.5f} mW switching of the standard cells, and "
               f"{milliwatts(outside):.5f} mW on nets from ports and register files."]
    if driven > milliwatts(standard.parts[1]):
        failed.append(f"input pins on nets from standard cells switch {driven:.5f} mW, more than the "
                      f"{milliwatts(standard.parts[1]):.5f} mW switching of the standard cells")
    negative = [(label, total) for _, label, total in book.lines if total.removable < 0]
    if negative:
        label, total = negative[0]
        failed.append(f"{len(negative)} rows have a negative removable power, such as '{label}' "
                      f"({milliwatts(total.removable):.5f} mW)")
    low = [(label, total) for _, label, total in book.lines
           if total.removable < total.parts[0] + total.parts[2] - 1e-12]
    if low:
        label, total = low[0]
        failed.append(f"{len(low)} rows have less removable power than internal and leakage power, such as "
                      f"'{label}' ({milliwatts(total.removable):.5f} against "
                      f"{milliwatts(total.parts[0] + total.parts[2]):.5f} mW)")

    # switching rebuilt
    difference = rebuilt_total / timer_total - 1
    close = sum(abs(value) <= REBUILT_TOLERANCE for value in deviation.values())
    report += ["",
               "The same pin capacitances and the timer's wire capacitance rebuild the switching power of the "
               f"{len(rebuilt)} cells",
               "whose nets reach standard-cell pins alone, as half the net capacitance times the square of the voltage",
               f"times the density at the driver. They give {milliwatts(rebuilt_total):.5f} mW and the power table "
               f"{milliwatts(timer_total):.5f} mW ({100 * difference:+.3f}%, at most {100 * REBUILT_TOLERANCE:g}%).",
               f"{close} cells are within {100 * REBUILT_TOLERANCE:g}%, and the farthest is {worst} "
               f"({100 * deviation[worst]:+.2f}%), because the timer takes",
               "the larger of rise and fall over the sum of a net's pins and this rebuild over each pin. Their nets' pins",
               f"hold {pin_caps[0] * 1e15:.1f} fF here and {pin_caps[1] * 1e15:.1f} fF in the timer. "
               "The cell of each group that switches most on a single output:",
               "",
               f"{'group':<6} {'instance':<40} {'cell':<22} {'pins fF':>8} {'wire fF':>8} {'per ns':>7} "
               f"{'rebuilt uW':>11} {'table uW':>10} {'difference':>10}"]
    for key in ("tree", "gate", "flop", "hold", "repair", "flop_inverter", "logic"):
        single = [name for name in members[key] if name in rebuilt and len(rebuilt[name][0]) == 1]
        if not single:
            continue
        name = max(single, key=lambda name: rows[name][2])
        (pins, (_, wire), density, _), = rebuilt[name][0]
        report.append(f"{GROUP_NUMBER[key]:<6} {name:<40} {base_cell(cell_of[name]):<22} {pins * 1e15:8.3f} "
                      f"{wire * 1e15:8.3f} {density / 1e9:7.3f} {rebuilt[name][1] * 1e6:11.4f} {rows[name][2] * 1e6:10.4f} "
                      f"{100 * deviation[name]:+9.2f}%")
    if abs(difference) > REBUILT_TOLERANCE:
        failed.append(f"switching rebuilt from pin and wire capacitance is {milliwatts(rebuilt_total):.5f} mW on "
                      f"{len(rebuilt)} cells, the power table gives {milliwatts(timer_total):.5f} mW "
                      f"({100 * difference:+.2f}%, at most {100 * REBUILT_TOLERANCE:g}%)")

    # flop clock pins
    source = "its propagated slew in the power session" if args.slews else f"{args.nominal_slew:g} ps"
    densities = Counter(activity[f"{name}.{clock_pin_of[name].pin}"][0] for name in members["flop"])
    spare_flops = [name for name in members["spare"] if name in registers]
    report += ["",
               "Row 3a is an estimate, since the power table is not split by pin. Each internal_power group of a",
               f"flop's clock pin is read at {source}, rise and fall tables at the",
               "rising and falling slew, and the mean of the two is weighted by the probability of the group's when",
               "condition, which is taken from the duties of the cell's pins in the run's activity as if the pins",
               "were independent. The sum times the transition density of the clock pin in the same activity is",
               "the pin's power. The density is counted over the workload window, so a flop behind a clock gate",
               "counts at the rate its gate let through.",
               f"Clock pin densities: {', '.join(f'{count} flops at {density / 1e9:g}/ns' for density, count in densities.most_common(5))}"
               f"{', and others' if len(densities) > 5 else ''}.",
               f"On the {len(quiet)} flops whose clock alone toggles, the estimate is {milliwatts(sum(clock_pin_watts[name] for name in quiet)):.5f} mW "
               f"and their internal power {milliwatts(sum(rows[name][1] for name in quiet)):.5f} mW,",
               f"{100 * quiet_error:.2g}% apart at most for one flop.",
               f"The {len(spare_flops)} spare flops, estimated the same way, spend {milliwatts(sum(clock_pin_watts[name] for name in spare_flops)):.5f} mW "
               f"of their {milliwatts(book.sum(spare_flops).parts[0]):.5f} mW internal power on the clock pin."]
    if unannotated:
        report.append(f"{len(unannotated)} pins in when conditions have no activity and count as 0: "
                      f"{', '.join(sorted(unannotated)[:5])}.")
    if over:
        report.append(f"For {len(over)} flops the estimate exceeds the cell's whole internal power: {', '.join(over[:5])}.")

    # cell types
    by_cell = defaultdict(list)
    for name in cells:
        by_cell[cell_of[name]].append(name)
    ranked = sorted(by_cell, key=lambda cell: -book.sum(by_cell[cell]).total)[:TOP_CELLS]
    report += ["", f"Top {TOP_CELLS} cell types by total power:", "",
               f"{'cell':<26} {'cells':>7} {'area um2':>10} {'internal mW':>12} {'switching mW':>12} "
               f"{'leakage mW':>11} {'total mW':>10} {'share':>7}"]
    for cell in ranked:
        total = book.sum(by_cell[cell])
        internal, switching, leakage = (milliwatts(part) for part in total.parts)
        report.append(f"{cell:<26} {total.count:7d} {total.area:10.2f} {internal:12.5f} {switching:12.5f} "
                      f"{leakage:11.5f} {milliwatts(total.total):10.5f} {100 * total.total / standard.total:6.2f}%")

    # clock tree by size and level
    report += ["", "Clock tree by cell and by level. A level counts the stages from the port, clock gates included;",
               "the root buffer is level 1.", ""]
    sizes = Breakdown(rows, areas, pin_switching)
    for port in CLOCK_PORTS:
        names = [name for name in members["tree"] + members["gate"] if tree.get(name, ("",))[0] == port]
        sizes.line(0, port, names)
        sizes.split(1, names, lambda name: base_cell(cell_of[name]),
                    lambda parts: sorted(parts, key=lambda cell: (cell[:3] != "BUF", len(cell), cell)),
                    lambda part: f"cell {part}")
        sizes.split(1, names, lambda name: tree[name][1], label=lambda part: f"level {part}")
    report += table_text(sizes.lines, "clock, cell or level")

    if failed:
        verdict = f"POWER BREAKDOWN FAIL: {'; '.join(failed)}"
    else:
        verdict = (f"POWER BREAKDOWN PASS: {len(cells)} standard cells in 8 groups and fill give "
                   f"{milliwatts(standard.total):.5f} mW, power_mw - macro_power_mw is "
                   f"{figures['power_mw'] - figures['macro_power_mw']:.5f} mW (within {TOTAL_TOLERANCE_MW:g}); "
                   f"clock, sequential, combinational, leakage, internal and switching agree within {SPLIT_TOLERANCE_MW:g} mW; "
                   f"removable power of every row at least its internal and leakage, input pins within the switching, "
                   f"switching rebuilt within {100 * REBUILT_TOLERANCE:g}%")
    report += ["", f"run time {time.time() - started:.1f} s", verdict]
    text = "\n".join(report) + "\n"
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text(text)
    if args.rst:
        Path(args.rst).parent.mkdir(parents=True, exist_ok=True)
        table = rst_table(f"Standard-cell power of {run_name} by group", book.lines)
        table += ["", ".. list-table:: Sign-off figures rebuilt from the groups", "   :header-rows: 1", "",
                  "   * - figure", "     - from", "     - groups (mW)", "     - sign-off (mW)", "     - difference (mW)"]
        for figure, source, ours, theirs, _ in checks:
            table += [f"   * - ``{figure}``", f"     - {source}", f"     - {ours:.5f}", f"     - {theirs:.5f}",
                      f"     - {ours - theirs:+.6f}"]
        Path(args.rst).write_text("\n".join(table) + "\n")
    print(text, end="")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Standard-cell power of a sign-off power run, by group.")
    parser.add_argument("--power", required=True, help="the sign-off's power folder")
    parser.add_argument("--signoff-report", required=True, help="report.json of the same run")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--netlist", required=True, help="final Verilog netlist")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--spares", required=True, help="the hand-off spare list")
    parser.add_argument("--hold-table", required=True, help="hold class table of the same layout")
    parser.add_argument("--slews", help="clock pin slews from power_breakdown.tcl")
    parser.add_argument("--net-caps", required=True, help="net capacitances at output pins from power_breakdown.tcl")
    parser.add_argument("--nominal-slew", type=float, default=NOMINAL_SLEW_PS,
                        help="clock pin slew in ps where no slew table is given")
    parser.add_argument("--report", help="plain text report")
    parser.add_argument("--rst", help="RST table for a run record")
    args = parser.parse_args()
    try:
        return run(args)
    except (BreakdownError, InputError, NetlistError) as error:
        print(f"POWER BREAKDOWN FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
