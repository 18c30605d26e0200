#!/usr/bin/env python3
"""Hold a floorplanned or placed tcx layout (DEF) to the floorplan and scan targets."""

import argparse
import os
import pathlib
import re
import sys

# floorplan targets of the design
UTILIZATION = 0.46
UTILIZATION_TOLERANCE = 0.02
# the 1.1 GHz grade's window runs from the same low end up to the share that
# its cell area goal and the macros take of the frozen core
CELL_AREA_GOAL = {"tcx_g11": 7264.0}
ASPECT = 1.6
ASPECT_TOLERANCE = 0.05
DIE = (0.0, 0.0, 197.694, 125.550)
CORE = (2.160, 2.160, 195.534, 123.390)
HALO = 2.0
MIN_CHANNEL = 8.0
MACRO_ORIENTS = {"N": "R0", "FN": "MY"}
# the south row is turned upside down, data pins to the north
SOUTH_ORIENTS = {"FS": "MX", "S": "R180"}
MIN_LAYER = "M2"
MAX_LAYER = "M7"
STACK_ABOVE_M7 = {"V7", "M8", "V8", "M9", "V9", "Pad"}
EDGE_LAYERS = {"west": {"M4", "M6"}, "east": {"M4", "M6"}, "north": {"M5"}}
CLK_CHAINS = 7
CHAIN_CLOCKS = ["clk"] * CLK_CHAINS + ["ring_clk"]

SCAN_FLOP = re.compile(r"^SDFHx\d+_ASAP7_75t_[A-Z]+$")
CLOCK_INPUTS = ("CLK", "A")


class InputError(Exception):
    pass


def port_edge(name):
    if name.startswith("ing_"):
        return "west"
    if name.startswith("egr_"):
        return "east"
    return "north"


# LEF: sizes, pin directions and pin sides of the masters, layer order

def read_lef(path, lef):
    try:
        text = pathlib.Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read LEF {path}: {error}")
    macro = pin = None
    layer_block = None
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        if macro is None and words[0] == "LAYER" and len(words) == 2 and layer_block is None:
            layer_block = words[1]
            lef["layers"].append(words[1])
        elif layer_block is not None and words[:2] == ["END", layer_block]:
            layer_block = None
        elif words[0] == "SITE" and len(words) == 2 and macro is None:
            lef["current_site"] = words[1]
        elif words[0] == "SIZE" and macro is None and "current_site" in lef:
            lef["sites"][lef.pop("current_site")] = (float(words[1]), float(words[3]))
        elif words[0] == "MACRO" and len(words) == 2:
            macro = {"name": words[1], "pins": {}, "class": "", "size": None}
            lef["macros"][words[1]] = macro
        elif macro is not None and pin is None:
            if words[0] == "CLASS":
                macro["class"] = words[1]
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"direction": "INPUT", "use": "SIGNAL", "box": None}
                macro["pins"][words[1]] = pin
                pin_name = words[1]
            elif words[:2] == ["END", macro["name"]]:
                if macro["size"] is None:
                    raise InputError(f"{path}:{number}: macro {macro['name']} has no SIZE")
                macro = None
        elif pin is not None:
            if words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif words[0] == "USE":
                pin["use"] = words[1]
            elif words[0] == "RECT":
                box = [float(value) for value in words[1:5]]
                old = pin["box"]
                pin["box"] = box if old is None else [min(old[0], box[0]), min(old[1], box[1]),
                                                     max(old[2], box[2]), max(old[3], box[3])]
            elif words[:2] == ["END", pin_name]:
                pin = None


# DEF: outline, rows, components, pins, blockages, nets and wiring layers

def def_statements(text, section):
    match = re.search(rf"^\s*{section}\s+\d+\s*;(.*?)^\s*END\s+{section}\b", text, re.S | re.M)
    if not match:
        raise InputError(f"DEF has no {section} section")
    statement = []
    for word in match.group(1).split():
        if word == ";":
            if statement:
                yield statement
            statement = []
        else:
            statement.append(word)
    if statement:
        raise InputError(f"DEF {section}: statement without end: {' '.join(statement[:8])}")


def read_def(path):
    try:
        text = pathlib.Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read DEF {path}: {error}")
    design = {"components": {}, "pins": {}, "blockages": [], "nets": {}, "layers": set(),
              "rows": []}

    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;",
                    text, re.M)
    if not units or not die:
        raise InputError("DEF has no UNITS or no rectangular DIEAREA")
    dbu = float(units.group(1))
    design["dbu"] = dbu
    design["die"] = [int(value) / dbu for value in die.groups()]

    for match in re.finditer(r"^\s*ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)"
                             r"\s+STEP\s+(\d+)\s+(\d+)\s*;", text, re.M):
        _, site, x, y, _, count_x, count_y, step_x, step_y = match.groups()
        design["rows"].append((site, int(x) / dbu, int(y) / dbu, int(count_x), int(count_y),
                               int(step_x) / dbu, int(step_y) / dbu))
    if not design["rows"]:
        raise InputError("DEF has no ROW")

    for words in def_statements(text, "COMPONENTS"):
        if words[0] != "-" or len(words) < 3:
            raise InputError(f"DEF COMPONENTS: unreadable '{' '.join(words[:6])}'")
        component = {"master": words[2], "status": "UNPLACED", "x": None, "y": None, "orient": None}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                component.update(status=word, x=int(words[index + 2]) / dbu,
                                 y=int(words[index + 3]) / dbu, orient=words[index + 5])
        design["components"][words[1]] = component

    for words in def_statements(text, "PINS"):
        if words[0] != "-":
            raise InputError(f"DEF PINS: unreadable '{' '.join(words[:6])}'")
        pin = {"layer": None, "box": None, "x": None, "y": None, "use": "SIGNAL",
               "direction": "INPUT"}
        for index, word in enumerate(words):
            if word == "LAYER":
                pin["layer"] = words[index + 1]
                pin["box"] = [int(words[index + k]) / dbu for k in (3, 4, 7, 8)]
            elif word in ("PLACED", "FIXED", "COVER"):
                pin["x"] = int(words[index + 2]) / dbu
                pin["y"] = int(words[index + 3]) / dbu
            elif word == "USE":
                pin["use"] = words[index + 1]
            elif word == "DIRECTION":
                pin["direction"] = words[index + 1]
        design["pins"][words[1]] = pin

    if re.search(r"^\s*BLOCKAGES\s+\d+\s*;", text, re.M):
        for words in def_statements(text, "BLOCKAGES"):
            if words[:3] == ["-", "PLACEMENT", "+"] or words[:2] == ["-", "PLACEMENT"]:
                numbers = [word for word in words if re.fullmatch(r"-?\d+", word)]
                if len(numbers) < 4:
                    raise InputError(f"DEF BLOCKAGES: unreadable '{' '.join(words)}'")
                box = [int(value) / dbu for value in numbers[-4:]]
                design["blockages"].append([min(box[0], box[2]), min(box[1], box[3]),
                                            max(box[0], box[2]), max(box[1], box[3])])
            elif words[:2] == ["-", "LAYER"]:
                design["layers"].add(words[2])

    for section in ("NETS", "SPECIALNETS"):
        for words in def_statements(text, section):
            if words[0] != "-":
                raise InputError(f"DEF {section}: unreadable '{' '.join(words[:6])}'")
            connections = []
            index = 2
            while index + 3 < len(words) and words[index] == "(":
                connections.append((words[index + 1], words[index + 2]))
                index += 4
            for position, word in enumerate(words):
                if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and position + 1 < len(words):
                    design["layers"].add(words[position + 1])
                elif word == "LAYER" and position + 1 < len(words):
                    design["layers"].add(words[position + 1])
            if section == "NETS":
                design["nets"][words[1]] = connections

    if re.search(r"^\s*VIAS\s+\d+\s*;", text, re.M):
        for words in def_statements(text, "VIAS"):
            for position, word in enumerate(words):
                if word == "LAYERS":
                    design["layers"].update(words[position + 1:position + 4])
                elif word in ("RECT", "POLYGON"):
                    design["layers"].add(words[position + 1])
    return design


def read_settings(path):
    settings = {}
    try:
        text = pathlib.Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read flow settings {path}: {error}")
    for line in text.splitlines():
        match = re.match(r"^\s*(?:export\s+)?([A-Z_0-9]+)\s*[?:]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_tcl_setting(path, name):
    try:
        text = pathlib.Path(path).read_text()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    match = re.search(rf"^set\s+{name}\s+(\S+)\s*$", text, re.M)
    if not match:
        raise InputError(f"{path} sets no {name}")
    return float(match.group(1))


def read_pin_order(folder, edge):
    path = pathlib.Path(folder) / f"{edge}.txt"
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise InputError(f"cannot read pin order {path}: {error}")
    order = []
    for line in lines:
        words = line.split()
        if len(words) != 2:
            raise InputError(f"{path}: unreadable line '{line}'")
        order.append(words[0])
    return order


# geometry

def outline(component, master):
    width, height = master["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


def overlaps(a, b, margin=0.0):
    return (a[0] < b[2] + margin and b[0] < a[2] + margin
            and a[1] < b[3] + margin and b[1] < a[3] + margin)


def contains(outer, inner, slack=0.001):
    return (outer[0] <= inner[0] + slack and outer[1] <= inner[1] + slack
            and outer[2] >= inner[2] - slack and outer[3] >= inner[3] - slack)


def pin_side(master, orient):
    """Edge (west or east) of a macro that holds its signal pins."""
    width = master["size"][0]
    boxes = [pin["box"] for pin in master["pins"].values()
             if pin["use"] not in ("POWER", "GROUND") and pin["box"]]
    if not boxes:
        return None
    centre = sum((box[0] + box[2]) / 2 for box in boxes) / len(boxes)
    side = "west" if centre < width / 2 else "east"
    if orient in ("FN", "S"):
        side = "east" if side == "west" else "west"
    return side


class Report:
    def __init__(self):
        self.failures = 0

    def item(self, passed, name, text):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {text}")
        if not passed:
            self.failures += 1

    def note(self, name, text):
        print(f"NOTE {name}: {text}")


def check(design, lef, settings, fp_settings, pin_folder, stage):
    report = Report()
    masters = lef["macros"]
    components = design["components"]
    for name, component in components.items():
        if component["master"] not in masters:
            raise InputError(f"component {name}: master {component['master']} is in no LEF")

    site = design["rows"][0][0]
    if site not in lef["sites"]:
        raise InputError(f"row site {site} is in no LEF")
    site_width, row_height = lef["sites"][site]
    core = [min(row[1] for row in design["rows"]), min(row[2] for row in design["rows"]),
            max(row[1] + row[3] * site_width for row in design["rows"]),
            max(row[2] + row_height for row in design["rows"])]
    die = design["die"]
    core_width, core_height = core[2] - core[0], core[3] - core[1]

    macros, cells = {}, {}
    for name, component in components.items():
        master = masters[component["master"]]
        if master["class"].startswith("BLOCK"):
            macros[name] = component
        elif not component["master"].startswith("FILLER"):
            cells[name] = component

    # utilization and outline
    cell_area = sum(masters[c["master"]]["size"][0] * masters[c["master"]]["size"][1] for c in cells.values())
    macro_area = sum(masters[c["master"]]["size"][0] * masters[c["master"]]["size"][1] for c in macros.values())
    utilization = (cell_area + macro_area) / (core_width * core_height)
    text = (f"{100 * utilization:.1f}% ({len(cells)} cells {cell_area:.0f} um2, {len(macros)} macros "
            f"{macro_area:.0f} um2, core {core_width:.3f} x {core_height:.3f} um)")
    grade = os.environ.get("TCX_GRADE", "")
    if grade not in ("tcx", "tcx_g11"):
        raise InputError(f"TCX_GRADE is '{grade}', not tcx or tcx_g11")
    low, high = UTILIZATION - UTILIZATION_TOLERANCE, UTILIZATION + UTILIZATION_TOLERANCE
    if grade in CELL_AREA_GOAL:
        high = (CELL_AREA_GOAL[grade] + macro_area) / (core_width * core_height)
    if stage == "floorplan":
        report.item(low <= utilization <= high, "utilization",
                    f"{text}, grade {grade} window {100 * low:.1f} to {100 * high:.1f}%")
    else:
        report.note("utilization", text)
    frozen = " ".join(f"{value:.3f}" for value in DIE + CORE)
    drawn = " ".join(f"{value:.3f}" for value in list(die) + core)
    report.item(all(abs(a - b) < 0.0005 for a, b in zip(list(die) + core, DIE + CORE)), "outline",
                f"die and core {drawn}, frozen {frozen}")
    configured = [float(value) for value in (settings.get("DIE_AREA", "") + " " + settings.get("CORE_AREA", "")).split()]
    report.item(len(configured) == 8 and all(abs(a - b) < 0.0005 for a, b in zip(configured, DIE + CORE)),
                "outline settings", f"DIE_AREA and CORE_AREA {' '.join(map(str, configured)) or 'unset'}, frozen {frozen}")
    aspect = core_width / core_height
    report.item(abs(aspect - ASPECT) <= ASPECT_TOLERANCE, "aspect",
                f"{aspect:.3f}, wide west to east, target {ASPECT} +- {ASPECT_TOLERANCE}")
    report.item(fp_settings["utilization"] == UTILIZATION and fp_settings["aspect"] == ASPECT,
                "outline targets",
                f"floorplan script at {fp_settings['utilization']} utilization, aspect {fp_settings['aspect']}")

    # macros: orientation, rows flush with the south or north core edge
    if len(macros) != 17:
        report.item(False, "macros", f"{len(macros)} macros, 17 expected")
    for name, component in sorted(macros.items()):
        if component["status"] != "FIXED":
            report.item(False, "macro placement", f"{name} is {component['status']}, not FIXED")
            continue
        box = outline(component, masters[component["master"]])
        south = abs(box[1] - core[1]) < row_height
        north = abs(core[3] - box[3]) < row_height
        orients = SOUTH_ORIENTS if south else MACRO_ORIENTS
        report.item(component["orient"] in orients, "macro orientation",
                    f"{name} {component['orient']}, {' or '.join(orients)} in its row")
        inside = contains(core, box)
        report.item(inside and (south or north), "macro flush",
                    f"{name} at {box[0]:.3f} {box[1]:.3f}, "
                    + ("south edge" if south else "north edge" if north else "off both core edges")
                    + ("" if inside else ", outside the core"))

    # keep-outs: halos and pin channels free of cells, channels blocked
    # Fill stands in the channels of a routed layout, whose keep-outs were
    # checked at placement.
    if stage != "routed":
        placed = [(name, outline(c, masters[c["master"]])) for name, c in cells.items()
                  if c["status"] != "UNPLACED"]
        halo = min(float(settings.get("MACRO_ROWS_HALO_X", 0)), float(settings.get("MACRO_ROWS_HALO_Y", 0)))
        report.item(halo >= HALO, "halo setting", f"rows kept {halo} um from the macros, target {HALO} um")
        boxes = {name: outline(c, masters[c["master"]]) for name, c in macros.items()
                 if c["status"] == "FIXED"}
        for name, box in sorted(boxes.items()):
            intruders = [cell for cell, cell_box in placed if overlaps(box, cell_box, HALO - 0.001)]
            report.item(not intruders, "halo", f"{name}: {len(intruders)} cells within {HALO} um"
                        + (f", first {intruders[0]}" if intruders else ""))
        for name, box in sorted(boxes.items()):
            side = pin_side(masters[macros[name]["master"]], macros[name]["orient"])
            if side is None:
                continue
            facing = [(other, other_box) for other, other_box in boxes.items() if other != name
                      and other_box[1] < box[3] and box[1] < other_box[3]
                      and (other_box[0] >= box[2] if side == "east" else other_box[2] <= box[0])]
            if not facing:
                continue
            other, other_box = min(facing, key=lambda item: abs(item[1][0] - box[0]))
            lx, ux = (box[2], other_box[0]) if side == "east" else (other_box[2], box[0])
            channel = [lx, max(box[1], other_box[1]), ux, min(box[3], other_box[3])]
            intruders = [cell for cell, cell_box in placed if overlaps(channel, cell_box)]
            blocked = any(contains(blockage, channel) for blockage in design["blockages"])
            report.item(ux - lx >= MIN_CHANNEL and not intruders and blocked, "channel",
                        f"{name} pins {side} to {other}: {ux - lx:.2f} um, {len(intruders)} cells, "
                        + ("blocked" if blocked else "no placement blockage"))

    # pins: edge and layer by name, order of the pin files
    signal_pins = {name: pin for name, pin in design["pins"].items()
                   if pin["use"] not in ("POWER", "GROUND")}
    by_edge = {"west": [], "east": [], "north": [], "south": []}
    side_faults = 0
    for name, pin in sorted(signal_pins.items()):
        if pin["x"] is None:
            report.item(False, "pin side", f"{name} is not placed")
            side_faults += 1
            continue
        distances = {"west": pin["x"] - die[0], "east": die[2] - pin["x"],
                     "south": pin["y"] - die[1], "north": die[3] - pin["y"]}
        edge = min(distances, key=distances.get)
        by_edge[edge].append((pin["y"] if edge in ("west", "east") else pin["x"], name))
        expected = port_edge(name)
        if edge != expected or pin["layer"] not in EDGE_LAYERS[expected]:
            report.item(False, "pin side", f"{name} on the {edge} edge on {pin['layer']}, "
                        f"{expected} on {' or '.join(sorted(EDGE_LAYERS[expected]))} expected")
            side_faults += 1
    report.item(side_faults == 0, "pin sides",
                f"{len(signal_pins)} pins, {side_faults} on a wrong edge or layer")
    for edge in ("west", "east", "north"):
        placed_order = [name for _, name in sorted(by_edge[edge])]
        order = read_pin_order(pin_folder, edge)
        report.item(placed_order == order, "pin order",
                    f"{edge}: {len(placed_order)} pins, {len(order)} in {edge}.txt"
                    + ("" if placed_order == order else ", order differs"))

    # routing layers
    report.item(settings.get("MIN_ROUTING_LAYER") == MIN_LAYER and settings.get("MAX_ROUTING_LAYER") == MAX_LAYER,
                "routing layers", f"{settings.get('MIN_ROUTING_LAYER')} to {settings.get('MAX_ROUTING_LAYER')}, "
                f"target {MIN_LAYER} to {MAX_LAYER}")
    layers = lef["layers"]
    above = set(STACK_ABOVE_M7)
    if MAX_LAYER in layers:
        above |= set(layers[layers.index(MAX_LAYER) + 1:])
    used = sorted(design["layers"] & above)
    report.item(not used, "no shape above M7", f"layers used above {MAX_LAYER}: {', '.join(used) or 'none'}")
    stack = sorted(set(layers) & above)
    report.item(not stack, "technology stack", f"layers above {MAX_LAYER} in the LEF: {', '.join(stack) or 'none'}")

    if stage == "place":
        check_scan(design, lef, report)

    print(f"{'floorplan check passed' if report.failures == 0 else f'floorplan check failed: {report.failures} items'}")
    return report.failures


# scan chains: traced from each scan_in port through buffers and inverters

def check_scan(design, lef, report):
    masters = lef["macros"]
    components = design["components"]
    pins_of = {}
    for net, connections in design["nets"].items():
        for owner, pin in connections:
            pins_of[(owner, pin)] = net

    def is_scan(name):
        return name in components and SCAN_FLOP.match(components[name]["master"])

    def pin_direction(owner, pin):
        if owner == "PIN":
            return "OUTPUT" if design["pins"][pin]["direction"] == "INPUT" else "INPUT"
        return masters[components[owner]["master"]]["pins"].get(pin, {}).get("direction", "INPUT")

    def repeater(owner):
        master = masters[components[owner]["master"]]
        inputs = [p for p, d in master["pins"].items() if d["direction"] == "INPUT" and d["use"] == "SIGNAL"]
        outputs = [p for p, d in master["pins"].items() if d["direction"] == "OUTPUT"]
        if len(inputs) == 1 and len(outputs) == 1 and re.match(r"^(BUF|INV|HB|CKINV)", master["name"]):
            return outputs[0]
        # the AND with scan_en in front of each scan_out
        if owner.startswith("scan_out_gate_") and re.match(r"^AND2", master["name"]) and len(outputs) == 1:
            return outputs[0]
        return None

    def scan_loads(net):
        found, seen, todo = [], set(), [net]
        while todo:
            current = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            for owner, pin in design["nets"].get(current, []):
                if owner == "PIN":
                    if pin.startswith("scan_out["):
                        found.append(("PIN", pin))
                elif pin == "SI" and is_scan(owner):
                    found.append((owner, pin))
                elif pin_direction(owner, pin) == "INPUT":
                    output = repeater(owner)
                    if output and (owner, output) in pins_of:
                        todo.append(pins_of[(owner, output)])
        return found

    driver_cache = {}

    def clock_root(flop):
        owner, pin = flop, "CLK"
        for _ in range(64):
            net = pins_of.get((owner, pin))
            if net is None:
                return None
            if net not in driver_cache:
                driver_cache[net] = [(o, p) for o, p in design["nets"][net]
                                     if pin_direction(o, p) == "OUTPUT"]
            drivers = driver_cache[net]
            if len(drivers) != 1:
                return None
            owner, driver_pin = drivers[0]
            if owner == "PIN":
                return driver_pin
            inputs = [p for p in CLOCK_INPUTS if p in masters[components[owner]["master"]]["pins"]]
            if not inputs:
                return None
            pin = inputs[0]
        return None

    sync_prefixes = {match.group(1) for name in components
                     for match in [re.match(r"^(.*)[./]first_stage(\\?\[|\$|$)", name)] if match}

    def is_synchronizer(name):
        return "u_sync" in name or any(name.startswith(prefix + sep) for prefix in sync_prefixes
                                       for sep in "./")

    scan_flops = {name for name in components if is_scan(name)}
    chained = set()
    lengths = []
    for chain, clock in enumerate(CHAIN_CLOCKS):
        port = f"scan_in[{chain}]"
        if port not in design["pins"] or ("PIN", port) not in pins_of:
            report.item(False, "scan chain", f"chain {chain}: no net on {port}")
            continue
        net = pins_of[("PIN", port)]
        order, problem = [], None
        while problem is None:
            loads = scan_loads(net)
            if len(loads) != 1:
                problem = f"{len(loads)} scan loads after {order[-1] if order else port}"
                break
            owner, pin = loads[0]
            if owner == "PIN":
                if pin != f"scan_out[{chain}]":
                    problem = f"ends on {pin}"
                break
            if owner in chained or owner in order:
                problem = f"{owner} is reached twice"
                break
            order.append(owner)
            net = pins_of.get((owner, "QN"))
            if net is None:
                problem = f"{owner} QN drives nothing"
        wrong_clock = [flop for flop in order if clock_root(flop) != clock]
        chained.update(order)
        lengths.append(len(order))
        synchronizers = [flop for flop in order if is_synchronizer(flop)]
        if problem is None and synchronizers:
            problem = f"holds synchronizer flop {synchronizers[0]}"
        report.item(problem is None and not wrong_clock and order, "scan chain",
                    f"chain {chain} on {clock}: {len(order)} flops from {port}"
                    + (f", {problem}" if problem else f" to scan_out[{chain}]")
                    + (f", {len(wrong_clock)} not on {clock}, first {wrong_clock[0]}" if wrong_clock else ""))
    loose = sorted(scan_flops - chained)
    report.item(not loose, "scan coverage", f"{len(chained)} of {len(scan_flops)} scan flops in the chains"
                + (f", first left out {loose[0]}" if loose else ""))
    clk_lengths = lengths[:CLK_CHAINS]
    if len(clk_lengths) == CLK_CHAINS:
        report.item(max(clk_lengths) - min(clk_lengths) <= 1, "scan balance",
                    f"clk chains {min(clk_lengths)} to {max(clk_lengths)} flops")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--stage", choices=("floorplan", "place", "routed"), required=True)
    parser.add_argument("--platform", required=True, help="platform folder with lef/")
    parser.add_argument("--config", required=True, help="the flow's config.mk")
    parser.add_argument("--pins", help="pin order folder (default: pins/ beside the config)")
    args = parser.parse_args()

    try:
        lef = {"macros": {}, "layers": [], "sites": {}}
        lef_files = sorted(pathlib.Path(args.platform, "lef").glob("*.lef"))
        tech = [path for path in lef_files if "tech" in path.name]
        if len(tech) != 1:
            raise InputError(f"{args.platform}/lef holds {len(tech)} technology LEFs, one expected")
        for path in tech + [path for path in lef_files if path not in tech]:
            read_lef(path, lef)
        settings = read_settings(args.config)
        flow_folder = pathlib.Path(args.config).parent
        fp_settings = {name: read_tcl_setting(flow_folder / "floorplan.tcl", name)
                       for name in ("utilization", "aspect")}
        pin_folder = args.pins or flow_folder / "pins"
        design = read_def(args.def_file)
        failures = check(design, lef, settings, fp_settings, pin_folder, args.stage)
    except (InputError, KeyError, ValueError, IndexError) as error:
        print(f"FAIL input: {error}")
        print("floorplan check failed: input unreadable")
        return 2
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
