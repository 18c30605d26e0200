#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import NetlistError, layout_name, read_netlist  # noqa: E402

# spare mix of every cluster
MIX = [
    ("inv", "INVx1", 2),
    ("buf", "BUFx2", 1),
    ("hold", "HB1xp67", 2),
    ("nand", "NAND2xp5", 2),
    ("nor", "NOR2xp33", 2),
    ("and", "AND2x2", 1),
    ("or", "OR2x2", 1),
    ("xor", "XOR2xp5", 1),
    ("xnor", "XNOR2xp5", 1),
    ("aoi", "AOI22xp5", 1),
    ("oai", "OAI22xp5", 1),
    ("flop", "SDFHx1", 1),
    ("ringflop", "SDFHx1", 1),
    ("tiehi", "TIEHIx1", 1),
    ("tielo", "TIELOx1", 1),
]
SUFFIX = "_ASAP7_75t_R"
MASTERS = {kind: cell + SUFFIX for kind, cell, _ in MIX}
COUNTS = {kind: count for kind, _, count in MIX}
TIES = {"tiehi": "H", "tielo": "L"}
FLOPS = {"flop": "clk", "ringflop": "ring_clk"}
SCAN_ENABLE = "scan_en"

SPARE = re.compile(r"^spare_(c\d+)_([a-z]+)(\d+)$")
CLOCK_REPEATER = re.compile(r"^(BUF|INV|CKINV)\w*_ASAP7_75t_\w+$")
ENABLE_REPEATER = re.compile(r"^(BUF|HB|INV)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*$")
CLOCK_GATE = re.compile(r"^ICG\w*$")
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP")

HALO = 2.0
MOUTH_DEPTH = 12.0
MOUTH_SIDE = 2.0
# a north macro can sit part of a track below the core edge
EDGE_TOLERANCE = 0.5
SHOWN = 20


class InputError(Exception):
    pass


# LEF: classes, sizes and pin directions of the masters, sizes of the sites

def read_lef(paths):
    masters, sites = {}, {}
    for path in paths:
        try:
            lines = Path(path).read_text().splitlines()
        except OSError as error:
            raise InputError(f"cannot read LEF {path}: {error}")
        macro = pin = site = None
        for line in lines:
            words = line.split("#", 1)[0].replace(";", " ").split()
            if not words:
                continue
            if macro is None and site is None:
                if words[0] == "MACRO" and len(words) == 2:
                    macro = {"name": words[1], "class": "", "size": None, "pins": {}}
                    masters[words[1]] = macro
                elif words[0] == "SITE" and len(words) == 2:
                    site = words[1]
            elif site is not None:
                if words[0] == "SIZE":
                    sites[site] = (float(words[1]), float(words[3]))
                elif words == ["END", site]:
                    site = None
            elif pin is not None:
                if words[0] == "DIRECTION":
                    macro["pins"][pin]["direction"] = words[1]
                elif words[0] == "USE":
                    macro["pins"][pin]["use"] = words[1]
                elif words == ["END", pin]:
                    pin = None
            elif words[0] == "CLASS":
                macro["class"] = " ".join(words[1:])
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and len(words) == 2:
                pin = words[1]
                macro["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
            elif words == ["END", macro["name"]]:
                if macro["size"] is None:
                    raise InputError(f"{path}: macro {macro['name']} has no SIZE")
                macro = None
    if not masters:
        raise InputError("no MACRO in the LEF files given")
    return masters, sites


# DEF: units, rows, components and placement blockages; nets are skipped

SKIPPED = ("VIAS", "NONDEFAULTRULES", "PINS", "PINPROPERTIES", "SPECIALNETS", "NETS", "REGIONS", "GROUPS",
           "SCANCHAINS", "FILLS", "STYLES", "SLOTS", "PROPERTYDEFINITIONS")


def read_def(path):
    design = {"dbu": None, "rows": [], "components": {}, "blockages": []}
    declared = {}
    section = None
    statement = []
    ended = False
    try:
        source = open(path)
    except OSError as error:
        raise InputError(f"cannot read DEF {path}: {error}")
    with source:
        for number, line in enumerate(source, 1):
            if section in SKIPPED:
                if line.lstrip().startswith("END"):
                    words = line.split()
                    if words[:2] == ["END", section]:
                        section = None
                continue
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if section is not None and words[:2] == ["END", section]:
                if statement:
                    raise InputError(f"{path}:{number}: {section} ends inside a statement")
                section = None
                continue
            if section is None and not statement:
                if words[0] in SKIPPED:
                    section = words[0]
                    continue
                if words[0] in ("COMPONENTS", "BLOCKAGES"):
                    if len(words) != 3 or not words[1].isdigit():
                        raise InputError(f"{path}:{number}: unparsed section head '{line.strip()}'")
                    section = words[0]
                    declared[section] = int(words[1])
                    continue
                if words == ["END", "DESIGN"]:
                    ended = True
                    break
            statement.extend(words)
            if statement[-1] != ";":
                continue
            words, statement = statement[:-1], []
            if section == "COMPONENTS":
                read_component(design, words, path, number)
            elif section == "BLOCKAGES":
                read_blockage(design, words, path, number)
            elif words[0] == "UNITS":
                if words[1:3] != ["DISTANCE", "MICRONS"] or len(words) != 4:
                    raise InputError(f"{path}:{number}: unparsed UNITS")
                design["dbu"] = float(words[3])
            elif words[0] == "ROW":
                design["rows"].append(read_row(design, words, path, number))
    if not ended:
        raise InputError(f"{path}: no END DESIGN, the file is cut short")
    if section is not None or statement:
        raise InputError(f"{path}: {section or 'a statement'} is not closed")
    if design["dbu"] is None:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS")
    if not design["rows"]:
        raise InputError(f"{path}: no ROW")
    for name, count in declared.items():
        found = len(design["components"]) if name == "COMPONENTS" else design.pop("blockage_statements", 0)
        if found != count:
            raise InputError(f"{path}: {name} declares {count} and lists {found}")
    if "COMPONENTS" not in declared:
        raise InputError(f"{path}: no COMPONENTS section")
    return design


def to_um(design, word, path, number):
    if design["dbu"] is None:
        raise InputError(f"{path}:{number}: coordinates before UNITS")
    try:
        return int(word) / design["dbu"]
    except ValueError:
        raise InputError(f"{path}:{number}: '{word}' is not a coordinate")


def read_row(design, words, path, number):
    # ROW name site x y orient [DO nx BY ny [STEP sx sy]] [+ PROPERTY ...]
    if len(words) < 6:
        raise InputError(f"{path}:{number}: unparsed ROW")
    row = {"name": words[1], "site": words[2], "x": to_um(design, words[3], path, number),
           "y": to_um(design, words[4], path, number), "nx": 1, "ny": 1, "sx": 0.0, "sy": 0.0}
    rest = words[6:]
    if rest[:1] == ["DO"]:
        if len(rest) < 4 or rest[2] != "BY":
            raise InputError(f"{path}:{number}: unparsed ROW {words[1]}")
        row["nx"], row["ny"] = int(rest[1]), int(rest[3])
        rest = rest[4:]
        if rest[:1] == ["STEP"]:
            row["sx"] = to_um(design, rest[1], path, number)
            row["sy"] = to_um(design, rest[2], path, number)
            rest = rest[3:]
    if rest and rest[0] != "+":
        raise InputError(f"{path}:{number}: unparsed ROW {words[1]}")
    return row


def read_component(design, words, path, number):
    if words[0] != "-" or len(words) < 3:
        raise InputError(f"{path}:{number}: unparsed component '{' '.join(words[:6])}'")
    component = {"master": words[2], "status": "UNPLACED", "x": None, "y": None, "orient": None}
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
            if len(words) < index + 6 or words[index + 1] != "(" or words[index + 4] != ")":
                raise InputError(f"{path}:{number}: unparsed placement of {words[1]}")
            component.update(status=word, x=to_um(design, words[index + 2], path, number),
                             y=to_um(design, words[index + 3], path, number), orient=words[index + 5])
    design["components"][words[1].replace("\\", "")] = component


def read_blockage(design, words, path, number):
    design["blockage_statements"] = design.get("blockage_statements", 0) + 1
    if words[:2] != ["-", "PLACEMENT"]:
        return
    if "POLYGON" in words:
        raise InputError(f"{path}:{number}: placement blockage polygons are not read")
    if "PARTIAL" in words:
        return
    boxes = []
    for index, word in enumerate(words):
        if word == "RECT":
            if len(words) < index + 9 or words[index + 1] != "(" or words[index + 5] != "(":
                raise InputError(f"{path}:{number}: unparsed placement blockage")
            corners = [to_um(design, words[index + k], path, number) for k in (2, 3, 6, 7)]
            boxes.append([min(corners[0], corners[2]), min(corners[1], corners[3]),
                          max(corners[0], corners[2]), max(corners[1], corners[3])])
    if not boxes:
        raise InputError(f"{path}:{number}: placement blockage without RECT")
    design["blockages"].extend(boxes)


def outline(component, master):
    width, height = master["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


# macro channels and their mouths
# A channel is the gap between two neighbouring macros of one core edge,
# over the lower macro's height and the halo. Its mouth is the 12 um in
# front of it, widened by 2 um on each side, as is the channel.

def core_box(design, sites):
    boxes = []
    for row in design["rows"]:
        if row["site"] not in sites:
            raise InputError(f"row {row['name']}: site {row['site']} is in no LEF given")
        width, height = sites[row["site"]]
        boxes.append((row["x"], row["y"], row["x"] + (row["nx"] - 1) * row["sx"] + width,
                      row["y"] + (row["ny"] - 1) * row["sy"] + height))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def find_channels(design, masters, sites):
    core = core_box(design, sites)
    edges = {"south": [], "north": []}
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if not master["class"].startswith("BLOCK") or component["x"] is None:
            continue
        box = outline(component, master)
        if abs(box[1] - core[1]) <= EDGE_TOLERANCE:
            edges["south"].append((box, name))
        elif abs(box[3] - core[3]) <= EDGE_TOLERANCE:
            edges["north"].append((box, name))
        else:
            print(f"check_spares: macro {name} stands off the south and north core edges, so it opens no channel")

    channels = []
    for edge, macros in edges.items():
        macros.sort()
        number = 0
        for (west, west_name), (east, east_name) in zip(macros, macros[1:]):
            if east[0] - west[2] <= 1e-6:
                continue
            number += 1
            depth = min(west[3] - west[1], east[3] - east[1]) + HALO
            lx, ux = west[2] - MOUTH_SIDE, east[0] + MOUTH_SIDE
            if edge == "south":
                channel = (lx, core[1], ux, core[1] + depth)
                mouth = (lx, channel[3], ux, channel[3] + MOUTH_DEPTH)
            else:
                channel = (lx, core[3] - depth, ux, core[3])
                mouth = (lx, channel[1] - MOUTH_DEPTH, ux, channel[1])
            gap = (west[2], channel[1], east[0], channel[3])
            blocked = any(abs(box[0] - gap[0]) < 0.01 and abs(box[2] - gap[2]) < 0.01
                          and box[1] <= gap[1] + 0.01 and box[3] >= gap[3] - 0.01 for box in design["blockages"])
            channels.append({"label": f"{edge} {number}", "west": west_name, "east": east_name,
                             "channel": channel, "mouth": mouth, "blocked": blocked})
    return channels


def check_mouths(channels, clusters, masters, faults):
    for channel in channels:
        lx, ly, ux, uy = channel["mouth"]
        blocked = "" if channel["blocked"] else ", no hard placement blockage over the channel"
        print(f"check_spares: channel {channel['label']} between {channel['west']} and {channel['east']}, "
              f"mouth x {lx:.3f} to {ux:.3f}, y {ly:.3f} to {uy:.3f}{blocked}")
    for cluster, members in sorted(clusters.items()):
        for channel in channels:
            for part in ("channel", "mouth"):
                inside = sorted(name for name, spare in members.items() if spare["component"]["x"] is not None
                                and overlaps(outline(spare["component"], masters[spare["component"]["master"]]),
                                             channel[part]))
                if not inside:
                    continue
                lx, ly, ux, uy = channel[part]
                where = "the mouth of channel" if part == "mouth" else "channel"
                more = f" and {len(inside) - 1} more" if len(inside) > 1 else ""
                faults.append(f"cluster {cluster} in {where} {channel['label']} (x {lx:.3f} to {ux:.3f}, "
                              f"y {ly:.3f} to {uy:.3f}): {inside[0]}{more}")


# netlist connectivity: every net bit with its pins, drivers and loads

class Connectivity:
    def __init__(self, netlist, masters):
        self.netlist = netlist
        self.masters = masters
        self.parent = {}
        self.constant = set()
        self.pins = defaultdict(list)
        self.unknown = []

        for left, right in netlist.assigns:
            targets, sources = netlist.bits(left), netlist.bits(right)
            if len(targets) != len(sources):
                raise InputError(f"assign of {len(sources)} bits to {len(targets)}")
            for target, source in zip(targets, sources):
                if source is None:
                    self.constant.add(target)
                else:
                    self.union(target, source)
        self.constant = {self.find(bit) for bit in self.constant}

        for name, direction in netlist.ports.items():
            for bit in self.port_bits(name):
                role = {"input": "driver", "output": "load"}.get(direction, "both")
                self.pins[self.find(bit)].append(("port", name, role))

        for instance in netlist.instances:
            master = masters.get(instance.cell)
            if master is None:
                self.unknown.append(f"{instance.name}: master {instance.cell} is in no LEF given")
                continue
            for pin, expression in instance.pins.items():
                bits = netlist.bits(expression)
                if pin in master["pins"]:
                    names = [pin] * len(bits)
                else:
                    # a bus pin, most significant bit first as in the connection
                    indices = sorted((int(name[len(pin) + 1:-1]) for name in master["pins"]
                                      if re.fullmatch(rf"{re.escape(pin)}\[\d+\]", name)), reverse=True)
                    if len(indices) != len(bits):
                        self.unknown.append(f"{instance.name}: {instance.cell} has no pin {pin} "
                                            f"of {len(bits)} bits")
                        continue
                    names = [f"{pin}[{index}]" for index in indices]
                for name, bit in zip(names, bits):
                    if bit is None:
                        continue
                    direction = master["pins"][name]["direction"]
                    role = {"OUTPUT": "driver", "INPUT": "load"}.get(direction, "both")
                    self.pins[self.find(bit)].append((instance, name, role))

    def port_bits(self, name):
        if name in self.netlist.vectors:
            high, low = self.netlist.vectors[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while bit != root:
            self.parent[bit], bit = root, self.parent.get(bit, root)
        return root

    def union(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            self.parent[a] = b

    def net_of(self, instance, pin):
        # None when the pin is left out or empty, "constant" for a literal
        expression = instance.pins.get(pin)
        if not expression:
            return None
        bits = self.netlist.bits(expression)
        if len(bits) != 1:
            raise InputError(f"{instance.name}/{pin}: {len(bits)} bits on a one-bit pin")
        if bits[0] is None:
            return "constant"
        return self.find(bits[0])

    def drivers(self, net, but=None):
        return [entry for entry in self.pins.get(net, []) if entry[2] != "load" and entry[0] is not but]

    def loads(self, net, but=None):
        return [entry for entry in self.pins.get(net, []) if entry[2] != "driver" and entry[0] is not but]

    def input_pin(self, instance):
        inputs = [pin for pin, entry in self.masters[instance.cell]["pins"].items()
                  if entry["direction"] == "INPUT" and entry["use"] == "SIGNAL"]
        return inputs[0] if len(inputs) == 1 else None

    def trace(self, net, port, repeater):
        # walk from a net back to its port through the repeaters only,
        # returning the fault or None and the number of inversions
        inversions = 0
        seen = set()
        while True:
            if net in seen:
                return "a loop", inversions
            seen.add(net)
            if net in self.constant:
                return "a constant", inversions
            drivers = self.drivers(net)
            if not drivers:
                return f"undriven net {net}", inversions
            if len(drivers) > 1:
                return f"net {net} with {len(drivers)} drivers", inversions
            owner, pin, _ = drivers[0]
            if owner == "port":
                return (None if pin == port else f"port {pin}"), inversions
            base = owner.cell.split("_ASAP7")[0]
            if CLOCK_GATE.match(base):
                return f"clock gate {owner.name}", inversions
            if not repeater.match(owner.cell):
                return f"{owner.cell} {owner.name}", inversions
            source = self.input_pin(owner)
            if source is None or source not in owner.pins:
                return f"{owner.name} without its input", inversions
            inversions += bool(INVERTER.match(base))
            net = self.net_of(owner, source)
            if net in (None, "constant"):
                return f"{owner.name} with its input {'tied' if net else 'open'}", inversions


def describe(entries):
    names = [f"port {pin}" if owner == "port" else f"{owner.name}/{pin}" for owner, pin, _ in entries[:3]]
    more = f" and {len(entries) - 3} more" if len(entries) > 3 else ""
    return ", ".join(names) + more


# the spares of the netlist and the DEF, by cluster

def find_spares(netlist, design, faults):
    spares = {}
    for instance in netlist.instances:
        if not instance.name.startswith("spare_"):
            continue
        match = SPARE.match(instance.name)
        if not match:
            faults.append(f"{instance.name}: name not of the form spare_<cluster>_<kind><n>")
            continue
        cluster, kind, number = match.group(1), match.group(2), int(match.group(3))
        if kind not in MASTERS:
            faults.append(f"{instance.name}: unknown spare kind {kind}")
            continue
        spares[instance.name] = {"instance": instance, "cluster": cluster, "kind": kind, "number": number}

    placed = {name for name in design["components"] if name.startswith("spare_")}
    for name in sorted(set(spares) - placed):
        faults.append(f"{name}: in the netlist, not in the DEF")
    for name in sorted(placed - set(spares)):
        faults.append(f"{name}: in the DEF, not in the netlist")
    for name in sorted(set(spares) & placed):
        component = design["components"][name]
        spares[name]["component"] = component
        if component["master"] != spares[name]["instance"].cell:
            faults.append(f"{name}: {component['master']} in the DEF, {spares[name]['instance'].cell} in the netlist")
        if component["status"] != "FIXED":
            faults.append(f"{name}: {component['status']}, not FIXED")
    return {name: spare for name, spare in spares.items() if "component" in spare}


# the ECO's edit list: instance, pin and the net after the edit

def read_edits(path):
    edits = {}
    header = False
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise InputError(f"cannot read the edit list {path}: {error}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = line.split("\t")
        if not header:
            if fields != ["instance", "pin", "net"]:
                raise InputError(f"{path}:{number}: the header must be instance, pin, net")
            header = True
            continue
        if len(fields) != 3 or not all(field.strip() for field in fields):
            raise InputError(f"{path}:{number}: unparsed row '{line.strip()}'")
        instance, pin, net = (field.strip() for field in fields)
        if pin in edits.get(instance, {}):
            raise InputError(f"{path}:{number}: {instance}/{pin} is listed twice")
        edits.setdefault(instance, {})[pin] = net
    if not header:
        raise InputError(f"{path}: no header line instance, pin, net")
    return edits


def same_net(connectivity, net, listed):
    # a listed name is in layout form, so an escaped netlist name matches it too
    if listed is None or net in (None, "constant"):
        return False
    return net in (connectivity.find(listed), connectivity.find("\\" + listed))


def net_label(net):
    return "-" if net is None else "constant" if net == "constant" else layout_name(net)


def check_used(connectivity, spares, edits, faults):
    used = {}
    for name, pins in sorted(edits.items()):
        if name not in spares:
            if name.startswith("spare_"):
                faults.append(f"{name}: in the edit list, not a placed spare of the layout")
            continue
        spare = spares[name]
        instance = spare["instance"]
        master = connectivity.masters[instance.cell]
        for pin, net in sorted(pins.items()):
            if pin not in master["pins"]:
                faults.append(f"{name}/{pin}: no such pin of {instance.cell}, the edit list gives {net}")
                continue
            actual = connectivity.net_of(instance, pin)
            if not same_net(connectivity, actual, net):
                where = "open" if actual is None else f"on {net_label(actual)}"
                faults.append(f"{name}/{pin}: {where}, not on {net} as the edit list gives")
        used[name] = spare
        connections = " ".join(f"{pin}={net_label(connectivity.net_of(instance, pin))}"
                               for pin, entry in sorted(master["pins"].items()) if entry["use"] == "SIGNAL")
        print(f"check_spares: used {name} {instance.cell} in cluster {spare['cluster']}: {connections}")
    return used


def check_mix(clusters, faults):
    for cluster, members in sorted(clusters.items()):
        by_kind = defaultdict(list)
        for spare in members.values():
            by_kind[spare["kind"]].append(spare)
        for kind, expected in COUNTS.items():
            found = by_kind.get(kind, [])
            numbers = sorted(spare["number"] for spare in found)
            if numbers != list(range(expected)):
                listed = ", ".join(f"{kind}{number}" for number in numbers) or "none"
                wanted = f"{kind}0" if expected == 1 else f"{kind}0 to {kind}{expected - 1}"
                faults.append(f"cluster {cluster}: {kind} spares {listed}, expected {wanted}")
            for spare in found:
                if spare["instance"].cell != MASTERS[kind]:
                    faults.append(f"{spare['instance'].name}: {spare['instance'].cell}, expected {MASTERS[kind]}")

    numbers = sorted(int(cluster[1:]) for cluster in clusters)
    missing = sorted(set(range(numbers[-1] + 1)) - set(numbers)) if numbers else []
    if missing:
        faults.append(f"clusters c00 to c{numbers[-1]:02d} without {', '.join(f'c{n:02d}' for n in missing)}")


def check_ties(connectivity, clusters, faults, edits=None):
    # edits maps an instance to its listed pins and nets, None without --used
    listed = edits or {}
    for cluster, members in sorted(clusters.items()):
        ties = {}
        for name, spare in members.items():
            if spare["kind"] in TIES:
                net = connectivity.net_of(spare["instance"], TIES[spare["kind"]])
                if net not in (None, "constant"):
                    ties[net] = spare["instance"]

        # every input of a gate and the D of a flop on a tie of its own
        # cluster, but for the pins that the edit list gives
        for name, spare in sorted(members.items()):
            kind, instance = spare["kind"], spare["instance"]
            if kind in TIES:
                continue
            master = connectivity.masters[instance.cell]
            edited = listed.get(name, {})
            found, uses = [], []
            if kind in FLOPS:
                inputs = ["D"]
            else:
                inputs = [pin for pin, entry in master["pins"].items()
                          if entry["direction"] == "INPUT" and entry["use"] == "SIGNAL"]
            for pin in inputs:
                if pin in edited:
                    continue
                net = connectivity.net_of(instance, pin)
                if net is None:
                    found.append(f"{name}/{pin}: floating")
                    continue
                if net == "constant" or net in connectivity.constant:
                    found.append(f"{name}/{pin}: tied to a constant, not to a tie cell of {cluster}")
                    continue
                drivers = connectivity.drivers(net)
                if not drivers:
                    found.append(f"{name}/{pin}: floating on undriven net {net}")
                elif len(drivers) > 1 or net not in ties or drivers[0][0] is not ties[net]:
                    found.append(f"{name}/{pin}: driven by {describe(drivers)}, not by a tie cell of {cluster}")
                    uses.append(pin)
            for pin, entry in master["pins"].items():
                if kind in FLOPS or entry["direction"] != "OUTPUT" or pin in edited:
                    continue
                net = connectivity.net_of(instance, pin)
                if net is None or net == "constant":
                    continue
                others = [item for item in connectivity.pins[net] if item[0] is not instance]
                if others:
                    found.append(f"{name}/{pin}: loaded by {describe(others)}")
                    uses.append(pin)
            if uses and edits is not None and name not in listed:
                faults.append(f"{name}: used in the layout, not in the edit list ({', '.join(uses)})")
            faults.extend(found)

        # the ties feed nothing but their own cluster's spare inputs
        allowed = set()
        for spare in members.values():
            if spare["kind"] in FLOPS:
                allowed.add((spare["instance"].name, "D"))
            elif spare["kind"] not in TIES:
                pins = connectivity.masters[spare["instance"].cell]["pins"]
                allowed.update((spare["instance"].name, pin) for pin, entry in pins.items()
                               if entry["direction"] == "INPUT")
        for net, tie in ties.items():
            strays = [entry for entry in connectivity.loads(net, but=tie)
                      if entry[0] == "port" or ((entry[0].name, entry[1]) not in allowed and not same_net(
                          connectivity, net, listed.get(layout_name(entry[0].name), {}).get(entry[1])))]
            if strays:
                faults.append(f"{tie.name}: tie net {net} also feeds {describe(strays)}")


def check_flops(connectivity, spares, faults, edits=None):
    listed = edits or {}
    for name, spare in sorted(spares.items()):
        kind, instance = spare["kind"], spare["instance"]
        if kind not in FLOPS:
            continue
        found = []

        enable = connectivity.net_of(instance, "SE")
        if enable in (None, "constant"):
            found.append(("SE", f"{name}/SE: {'floating' if enable is None else 'tied'}, not on {SCAN_ENABLE}"))
        else:
            # the resizer buffers scan_en with inverter pairs as well as buffers
            fault, inversions = connectivity.trace(enable, SCAN_ENABLE, ENABLE_REPEATER)
            if fault:
                found.append(("SE", f"{name}/SE: reaches {fault}, not port {SCAN_ENABLE} through buffers"))
            elif inversions % 2:
                found.append(("SE", f"{name}/SE: {SCAN_ENABLE} through an odd number of inverters ({inversions})"))

        scan_in = connectivity.net_of(instance, "SI")
        if scan_in is None or (scan_in != "constant" and not connectivity.drivers(scan_in, but=instance)):
            found.append(("SI", f"{name}/SI: floating"))
        elif scan_in == "constant" or scan_in in connectivity.constant:
            found.append(("SI", f"{name}/SI: tied to a constant, not in a scan chain"))
        elif connectivity.trace(scan_in, SCAN_ENABLE, ENABLE_REPEATER)[0] is None:
            found.append(("SI", f"{name}/SI: on {SCAN_ENABLE}, not in a scan chain"))

        clock = connectivity.net_of(instance, "CLK")
        port = FLOPS[kind]
        if clock in (None, "constant"):
            found.append(("CLK", f"{name}/CLK: {'floating' if clock is None else 'tied'}, not on {port}"))
        else:
            fault, inversions = connectivity.trace(clock, port, CLOCK_REPEATER)
            if fault:
                found.append(("CLK", f"{name}/CLK: reaches {fault}, not port {port} through clock buffers"))
            elif inversions % 2:
                found.append(("CLK", f"{name}/CLK: {port} through an odd number of inverters ({inversions}), "
                                     f"so the flop takes the falling edge"))

        output = connectivity.net_of(instance, "QN")
        if output in (None, "constant") or not connectivity.loads(output, but=instance):
            found.append(("QN", f"{name}/QN: drives nothing, so the flop is in no scan chain"))

        # a pin that the edit list gives is checked against the list instead
        edited = listed.get(name, {})
        faults.extend(message for pin, message in found if pin not in edited)


# reach: the farthest sampled site from the nearest spare of each kind

def nearest_on_line(xs, candidates, y, limit=float("inf")):
    # xs sorted; candidates sorted by x as (x, y, name); largest distance
    # to the nearest candidate over xs, with its x, that candidate and the
    # number of xs farther than the limit
    count = len(xs)
    left = [(float("inf"), None)] * count
    right = [(float("inf"), None)] * count
    best, owner, index = float("inf"), None, 0
    for position, x in enumerate(xs):
        while index < len(candidates) and candidates[index][0] <= x:
            value = abs(candidates[index][1] - y) - candidates[index][0]
            if value < best:
                best, owner = value, candidates[index][2]
            index += 1
        left[position] = (best + x, owner)
    best, owner, index = float("inf"), None, len(candidates) - 1
    for position in range(count - 1, -1, -1):
        x = xs[position]
        while index >= 0 and candidates[index][0] >= x:
            value = abs(candidates[index][1] - y) + candidates[index][0]
            if value < best:
                best, owner = value, candidates[index][2]
            index -= 1
        right[position] = (best - x, owner)
    worst = (-1.0, None, None)
    over = 0
    for position, x in enumerate(xs):
        distance, owner = min(left[position], right[position], key=lambda item: item[0])
        over += distance > limit
        if distance > worst[0]:
            worst = (distance, x, owner)
    return worst + (over,)


def sample_lines(design, masters, sites, step, halo):
    blocked = []
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if master["class"].startswith("BLOCK") and component["x"] is not None:
            box = outline(component, master)
            blocked.append([box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo])
    blocked.extend(design["blockages"])

    lines = []
    sampled = excluded = 0
    for row in design["rows"]:
        if row["site"] not in sites:
            raise InputError(f"row {row['name']}: site {row['site']} is in no LEF given")
        width, height = sites[row["site"]]
        for j in range(row["ny"]):
            y = row["y"] + j * row["sy"] + height / 2
            indices = sorted(set(range(0, row["nx"], step)) | {row["nx"] - 1})
            spans = [(box[0], box[2]) for box in blocked if box[1] < y < box[3]]
            xs = []
            for index in indices:
                x = row["x"] + index * row["sx"] + width / 2
                if any(low < x < high for low, high in spans):
                    excluded += 1
                else:
                    xs.append(x)
            sampled += len(xs)
            if xs:
                lines.append((row["name"], y, xs))
    return lines, sampled, excluded, len(blocked)


def check_reach(design, masters, sites, spares, limit, step, faults, used=()):
    lines, sampled, excluded, boxes = sample_lines(design, masters, sites, step, HALO)
    if sampled == 0:
        raise InputError("no standard-cell site left to sample")
    width = sites[design["rows"][0]["site"]][0]
    print(f"check_spares: reach sampled at one site in {step} and both ends of every row, "
          f"{sampled} sites, {excluded} more inside {boxes} macro halos ({HALO:g} um) and placement blockages")
    print(f"check_spares: a site between two samples can lie up to {step * width / 2:.2f} um farther out")

    centres = defaultdict(list)
    for name, spare in spares.items():
        component = spare["component"]
        if component["x"] is None:
            continue
        box = outline(component, masters[component["master"]])
        centres[spare["kind"]].append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2, name))

    def farthest(candidates):
        worst = (-1.0, None, None, None, None)
        over = 0
        for row_name, y, xs in lines:
            distance, x, owner, count = nearest_on_line(xs, candidates, y, limit)
            over += count
            if distance > worst[0]:
                worst = (distance, x, y, row_name, owner)
        return worst, over

    results = []
    for kind, _, _ in MIX:
        candidates = sorted(centres.get(kind, []))
        if not candidates:
            faults.append(f"reach of {kind}: no placed spare of the kind")
            continue
        (distance, x, y, row_name, owner), over = farthest(candidates)
        verdict = f"over {limit:g} um at {over} sampled sites" if over else f"within {limit:g} um"
        print(f"check_spares: reach of {kind:5s} {distance:6.2f} um at ({x:.3f}, {y:.3f}) in {row_name}, "
              f"nearest {owner}, {verdict}")
        if over:
            faults.append(f"reach of {kind}: {distance:.2f} um at ({x:.3f}, {y:.3f}) in {row_name}, "
                          f"over {limit:g} um at {over} sampled sites")
        results.append(distance)

        # The ECO takes its spares by design, so a reach over the limit
        # without them is a note for the next fix, not a fault.
        taken = sum(1 for candidate in candidates if candidate[2] in used)
        if not taken:
            continue
        unused = [candidate for candidate in candidates if candidate[2] not in used]
        if not unused:
            print(f"check_spares: note: reach of {kind} without the {taken} used: no unused spare of the kind left")
            continue
        (distance, x, y, row_name, owner), over = farthest(unused)
        label = "note: " if over else ""
        verdict = f"over {limit:g} um at {over} sampled sites" if over else f"within {limit:g} um"
        print(f"check_spares: {label}reach of {kind} without the {taken} used: {distance:.2f} um at "
              f"({x:.3f}, {y:.3f}) in {row_name}, nearest {owner}, {verdict}")
    return max(results) if results else None


def write_report(path, clusters, masters):
    lines = ["cluster\tx\ty\tcells\tringflop"]
    for cluster, members in sorted(clusters.items()):
        boxes = [outline(spare["component"], masters[spare["component"]["master"]])
                 for spare in members.values() if spare["component"]["x"] is not None]
        if boxes:
            x = (min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2
            y = (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2
            place = f"{x:.3f}\t{y:.3f}"
        else:
            place = "-\t-"
        ring = "yes" if any(spare["kind"] == "ringflop" for spare in members.values()) else "no"
        lines.append(f"{cluster}\t{place}\t{len(members)}\t{ring}")
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(lines) + "\n")


def write_list(path, spares, connectivity, used=None):
    lines = ["instance\tmaster\tx_um\ty_um\torient\tconnections" + ("" if used is None else "\tused")]
    for name, spare in sorted(spares.items()):
        instance, component = spare["instance"], spare["component"]
        pins = connectivity.masters[instance.cell]["pins"]
        connections = []
        for pin, entry in sorted(pins.items()):
            if entry["use"] != "SIGNAL":
                continue
            net = connectivity.net_of(instance, pin)
            connections.append(f"{pin}={net if net is not None else '-'}")
        mark = "" if used is None else "\tyes" if name in used else "\tno"
        lines.append(f"{name}\t{instance.cell}\t{component['x']:.3f}\t{component['y']:.3f}\t"
                     f"{component['orient']}\t{' '.join(connections)}{mark}")
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(lines) + "\n")


def run(args):
    edits = read_edits(args.used) if args.used else None
    masters, sites = read_lef(args.lef)
    design = read_def(args.def_file)
    try:
        netlist = read_netlist(args.netlist)
    except OSError as error:
        raise InputError(f"cannot read netlist {args.netlist}: {error}")
    print(f"check_spares: {args.def_file}, {len(design['components'])} components")
    print(f"check_spares: {args.netlist}, module {netlist.module}, {len(netlist.instances)} instances")

    unknown = sorted({component["master"] for component in design["components"].values()} - set(masters))
    if unknown:
        raise InputError(f"DEF masters in no LEF given: {', '.join(unknown[:5])}")
    connectivity = Connectivity(netlist, masters)
    if connectivity.unknown:
        raise InputError(f"{len(connectivity.unknown)} netlist pins not read: {'; '.join(connectivity.unknown[:3])}")

    faults = []
    spares = find_spares(netlist, design, faults)
    clusters = defaultdict(dict)
    for name, spare in spares.items():
        clusters[spare["cluster"]][name] = spare
    if not spares:
        faults.append("no spare cells")
    if not clusters:
        faults.append("no spare clusters")

    # counts
    placed_cells = sum(1 for component in design["components"].values()
                       if masters[component["master"]]["class"].startswith("CORE")
                       and masters[component["master"]]["class"] not in PHYSICAL_CLASSES
                       and component["status"] in ("PLACED", "FIXED"))
    kinds = Counter((spare["kind"], spare["instance"].cell) for spare in spares.values())
    rings = sorted(cluster for cluster, members in clusters.items()
                   if any(spare["kind"] == "ringflop" for spare in members.values()))
    names = sorted(clusters)
    span = f", {names[0]} to {names[-1]}" if names else ""
    print(f"check_spares: {len(clusters)} clusters{span}, {len(rings)} with a ring flop")
    order = [kind for kind, _, _ in MIX]
    for (kind, cell), count in sorted(kinds.items(), key=lambda item: (order.index(item[0][0]), item[0][1])):
        print(f"check_spares: {kind:8s} {cell:22s} {count:5d}")
    share = 100.0 * len(spares) / placed_cells if placed_cells else 0.0
    print(f"check_spares: {len(spares)} spares, {share:.2f}% of {placed_cells} placed standard cells "
          f"(fill, decap and tap cells left out)")
    if not placed_cells:
        faults.append("no placed standard cells")
    if clusters and not rings:
        faults.append("no cluster holds a ring flop")

    # used spares
    used = {}
    if edits is not None:
        rows = sum(len(pins) for pins in edits.values())
        print(f"check_spares: edit list {args.used}, {rows} rows on {len(edits)} instances")
        used = check_used(connectivity, spares, edits, faults)
        print(f"check_spares: {len(used)} spares used by the edit list")

    # structure and connections
    check_mix(clusters, faults)
    check_ties(connectivity, clusters, faults, edits)
    check_flops(connectivity, spares, faults, edits)

    # channels and mouths
    channels = find_channels(design, masters, sites)
    check_mouths(channels, clusters, masters, faults)

    # reach
    worst = (check_reach(design, masters, sites, spares, args.max_distance, args.site_step, faults, used)
             if spares else None)

    if args.report:
        write_report(args.report, clusters, masters)
        print(f"check_spares: clusters written to {args.report}")
    if args.list:
        write_list(args.list, spares, connectivity, None if edits is None else used)
        print(f"check_spares: {len(spares)} spares listed in {args.list}")

    for fault in faults:
        print(f"check_spares: fault: {fault}")
    if faults:
        shown = "; ".join(faults[:SHOWN])
        more = f"; and {len(faults) - SHOWN} more listed above" if len(faults) > SHOWN else ""
        print(f"SPARES FAIL: {len(faults)} fault{'' if len(faults) == 1 else 's'}: {shown}{more}")
        return 1
    taken = "" if edits is None else f", {len(used)} used as the edit list gives"
    print(f"SPARES PASS: {len(spares)} spares in {len(clusters)} clusters, {len(rings)} with a ring flop, "
          f"none in the {len(channels)} macro channels or their mouths, every sampled site within {worst:.2f} um "
          f"of a spare of every kind (at most {args.max_distance:g}){taken}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--netlist", required=True, help="final Verilog netlist")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--report", help="TSV file for the cluster table")
    parser.add_argument("--list", help="TSV file listing each spare with its place and connections")
    parser.add_argument("--used", help="the ECO's edit list, TSV of instance, pin and net")
    parser.add_argument("--max-distance", type=float, default=25.0, help="reach of every kind in um")
    parser.add_argument("--site-step", type=int, default=20, help="sample every this many sites of a row")
    args = parser.parse_args()
    if args.site_step < 1:
        parser.error("--site-step must be at least 1")

    try:
        return run(args)
    except (InputError, NetlistError, ValueError, IndexError, KeyError) as error:
        print(f"SPARES FAIL: input not read: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
