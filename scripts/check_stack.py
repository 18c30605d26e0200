#!/usr/bin/env python3
"""Hold a platform, LEF files or GDS files to the layers up to the top layer."""

import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

REQUIRED = [
    "config.mk",
    "setRC.tcl",
    "fastroute.tcl",
    "openRoad/make_tracks.tcl",
    "KLayout/asap7.lyt",
    "KLayout/asap7.lyp",
    "drc/asap7.lydrc",
    "rcx_patterns.rules",
]
SCRIPT_SUFFIXES = (".tcl", ".mk", ".cfg", ".sdc")
IGNORED_SUFFIXES = (".v", ".sv", ".lib", ".lib.gz", ".db")
GDS_SUFFIXES = (".gds", ".gds.gz", ".gds2", ".oas")
TOKEN = re.compile(r"[A-Za-z_][A-Za-z0-9_]*")


class Unreadable(Exception):
    pass


class Stack:
    def __init__(self, reference, top_layer):
        self.reference = reference
        tech = find_tech_lef(reference)
        layers, routing = lef_layers(read_text(tech))
        if top_layer not in routing:
            raise Unreadable(f"{top_layer} is no routing layer of {tech}")
        self.top_layer = top_layer
        self.removed = layers[layers.index(top_layer) + 1:]
        if not self.removed:
            raise Unreadable(f"{tech} has no layer above {top_layer}")
        self.kept_levels = routing.index(top_layer) + 1
        self.reference_tech = tech
        self.gds_layers = self.gds_numbers()

    def gds_numbers(self):
        lyt = os.path.join(self.reference, "KLayout", "asap7.lyt")
        found = {}
        for name, suffix, number, datatype in layer_map(lyt):
            if name in self.removed:
                found.setdefault(number, name)
        if not found:
            raise Unreadable(f"the layer map of {lyt} gives no GDS layer for {', '.join(self.removed)}")
        return found


def read_text(path):
    try:
        with open(path, "rb") as handle:
            return handle.read().decode("utf-8")
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"{path}: {error}")


def find_tech_lef(platform):
    folder = os.path.join(platform, "lef")
    names = sorted(name for name in os.listdir(folder) if "_tech_" in name and name.endswith(".lef")) if os.path.isdir(folder) else []
    if len(names) != 1:
        raise Unreadable(f"expected one technology LEF under {folder}, found {len(names)}")
    return os.path.join(folder, names[0])


def strip_comment(line, marker="#"):
    index = line.find(marker)
    return line if index < 0 else line[:index]


def lef_layers(text):
    layers, routing, current = [], [], None
    for line in text.splitlines():
        words = strip_comment(line).split()
        if not words:
            continue
        if words[0] == "LAYER" and not line[:1].isspace() and len(words) > 1:
            current = words[1]
            layers.append(current)
        elif current and words[:2] == ["TYPE", "ROUTING"]:
            routing.append(current)
        elif words[0] == "END" and current and words[1:2] == [current]:
            current = None
    if not layers or not routing:
        raise Unreadable("no LAYER definitions found")
    return layers, routing


def lef_blocks(text):
    blocks, current = [], None
    for line in text.splitlines():
        words = strip_comment(line).split()
        if current is None:
            if words and words[0] in ("LAYER", "VIA", "VIARULE", "MACRO", "NONDEFAULTRULE", "SITE") and not line[:1].isspace():
                if len(words) < 2:
                    raise Unreadable(f"unnamed {words[0]}")
                current = (words[0], words[1], [line])
            continue
        current[2].append(line)
        if words[:2] == ["END", current[1]]:
            blocks.append((current[0], current[1], "\n".join(current[2])))
            current = None
    if current is not None:
        raise Unreadable(f"{current[0]} {current[1]} has no END")
    return blocks


def layer_map(lyt):
    try:
        root = ElementTree.parse(lyt).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise Unreadable(f"{lyt}: {error}")
    text = root.findtext("reader-options/lefdef/layer-map")
    if not text or "layer_map(" not in text:
        raise Unreadable(f"{lyt} has no LEF/DEF layer map")
    entries = []
    for entry in re.findall(r"'([^']*)'", text):
        match = re.fullmatch(r"\s*([^ .:]+)(\.\S+)?\s*:\s*(\d+)/(\d+)\s*", entry)
        if not match:
            raise Unreadable(f"{lyt}: unread layer map entry '{entry}'")
        entries.append((match.group(1), match.group(2) or "", int(match.group(3)), int(match.group(4))))
    return entries


def check_lef(path, stack, faults):
    text = read_text(path)
    try:
        blocks = lef_blocks(text)
    except Unreadable as error:
        raise Unreadable(f"{path}: {error}")
    found = len(faults)
    for kind, name, body in blocks:
        if kind == "LAYER" and name in stack.removed:
            faults.append(f"{path}: defines LAYER {name}")
            continue
        for line in body.splitlines()[1:]:
            words = strip_comment(line).split()
            if words[:1] == ["LAYER"] and len(words) > 1 and words[1] in stack.removed:
                faults.append(f"{path}: {kind} {name} uses {words[1]}")
                break
    if len(faults) > found:
        return
    # a removed layer named anywhere else, such as in a property string
    for number, line in enumerate(text.splitlines(), 1):
        hits = [word for word in TOKEN.findall(strip_comment(line)) if word in stack.removed]
        if hits:
            faults.append(f"{path}:{number}: names {', '.join(hits)}")


def check_tech_kept(path, stack, faults):
    # the cut may take the removed layers and what uses them, and nothing else
    derived = {(kind, name): body for kind, name, body in lef_blocks(read_text(path))}
    for kind, name, body in lef_blocks(read_text(stack.reference_tech)):
        uses = {strip_comment(line).split()[1] for line in body.splitlines()[1:]
                if strip_comment(line).split()[:1] == ["LAYER"] and len(strip_comment(line).split()) > 1}
        if (kind == "LAYER" and name in stack.removed) or uses & set(stack.removed):
            continue
        if (kind, name) not in derived:
            faults.append(f"{path}: {kind} {name} of the reference is missing")
        elif derived[(kind, name)].split() != body.split():
            faults.append(f"{path}: {kind} {name} differs from the reference")


def check_script(path, stack, faults):
    for number, line in enumerate(read_text(path).splitlines(), 1):
        hits = [word for word in TOKEN.findall(strip_comment(line)) if word in stack.removed]
        if hits:
            faults.append(f"{path}:{number}: names {', '.join(hits)}")


def check_lyt(path, stack, faults):
    for name, suffix, number, datatype in layer_map(path):
        if name in stack.removed or number in stack.gds_layers:
            faults.append(f"{path}: layer map holds {name}{suffix} : {number}/{datatype}")
    root = ElementTree.parse(path).getroot()
    for connection in root.iter("connection"):
        hits = [word for word in (connection.text or "").split(",") if word.strip() in stack.removed]
        if hits:
            faults.append(f"{path}: connection {connection.text} uses {', '.join(hits)}")
    for symbol in root.iter("symbols"):
        name, _, value = (symbol.text or "").partition("=")
        numbers = [int(found) for found in re.findall(r"(\d+)/\d+", value)]
        if name.strip() in stack.removed or set(numbers) & set(stack.gds_layers):
            faults.append(f"{path}: symbol {symbol.text}")


def check_lyp(path, stack, faults):
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise Unreadable(f"{path}: {error}")
    for properties in root.iter("properties"):
        source = properties.findtext("source") or ""
        name = properties.findtext("name") or ""
        match = re.match(r"\s*(\d+)/", source)
        words = TOKEN.findall(name)
        if (match and int(match.group(1)) in stack.gds_layers) or set(words) & set(stack.removed):
            faults.append(f"{path}: layer properties for {name.strip() or source}")


def check_deck(path, stack, faults):
    # the kit's rule deck still applies, so it must be the kit's own
    reference = os.path.join(stack.reference, "drc", os.path.basename(path))
    if not os.path.isfile(reference):
        raise Unreadable(f"{path}: no deck of that name under {stack.reference}/drc")
    with open(path, "rb") as derived, open(reference, "rb") as kit:
        if derived.read() != kit.read():
            faults.append(f"{path}: differs from the kit's rule deck")


def check_rules(path, stack, faults):
    counted = False
    for number, line in enumerate(read_text(path).splitlines(), 1):
        match = re.match(r"LayerCount\s+(\d+)", line)
        if match:
            counted = True
            if int(match.group(1)) > stack.kept_levels:
                faults.append(f"{path}:{number}: LayerCount {match.group(1)} counts layers above {stack.top_layer}")
            continue
        match = re.match(r"Metal\s+(\d+)(.*)", line)
        if match:
            levels = [int(match.group(1))] + [int(found) for found in re.findall(r"\d+", match.group(2))]
            if max(levels) > stack.kept_levels:
                faults.append(f"{path}:{number}: {line.strip()} reaches above {stack.top_layer}")
    if not counted:
        raise Unreadable(f"{path} has no LayerCount")


def check_gds(path, stack, faults):
    try:
        import klayout.db as db
    except ImportError as error:
        raise Unreadable(f"klayout.db is not available to {sys.executable}: {error}")
    if not os.path.isfile(path):
        raise Unreadable(f"{path}: no such file")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Unreadable(f"{path}: {error}")
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in stack.gds_layers:
            continue
        count, first = 0, None
        for cell in layout.each_cell():
            shapes = cell.shapes(index).size()
            if shapes and first is None:
                first = cell.name
            count += shapes
        if count:
            faults.append(f"{path}: {count} shapes on {info.layer}/{info.datatype} ({stack.gds_layers[info.layer]}), first in cell {first}")


def check_platform(folder, stack, faults):
    if not os.path.isdir(folder):
        raise Unreadable(f"{folder}: no such platform")
    for name in REQUIRED:
        if not os.path.isfile(os.path.join(folder, name)):
            raise Unreadable(f"{folder}: missing {name}")
    tech = find_tech_lef(folder)
    read = 0
    for root, folders, files in os.walk(folder):
        folders.sort()
        for name in sorted(files):
            path = os.path.join(root, name)
            if name.endswith(".lef"):
                check_lef(path, stack, faults)
            elif name.endswith(SCRIPT_SUFFIXES):
                check_script(path, stack, faults)
            elif name.endswith(".lyt"):
                check_lyt(path, stack, faults)
            elif name.endswith(".lyp"):
                check_lyp(path, stack, faults)
            elif name.endswith(".lydrc"):
                check_deck(path, stack, faults)
            elif name.endswith(".rules"):
                check_rules(path, stack, faults)
            elif name.endswith(GDS_SUFFIXES):
                check_gds(path, stack, faults)
            elif name.endswith(IGNORED_SUFFIXES):
                continue
            else:
                check_script(path, stack, faults)
            read += 1
    if os.path.realpath(tech) != os.path.realpath(stack.reference_tech):
        check_tech_kept(tech, stack, faults)
    return read


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--reference", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"),
                        help="platform whose layer order and layer map name the forbidden layers")
    parser.add_argument("--top-layer", default="M7")
    parser.add_argument("--platform", action="append", default=[], help="derived platform folder")
    parser.add_argument("--lef", action="append", default=[], help="LEF file")
    parser.add_argument("--gds", action="append", default=[], help="GDS or OASIS file")
    arguments = parser.parse_args()
    if not (arguments.platform or arguments.lef or arguments.gds):
        parser.error("give at least one --platform, --lef or --gds")

    faults = []
    try:
        stack = Stack(arguments.reference, arguments.top_layer)
        layers = ", ".join(f"{stack.gds_layers[number]} {number}" for number in sorted(stack.gds_layers))
        print(f"check_stack: forbidden above {stack.top_layer}: {', '.join(stack.removed)} (GDS layers {layers})")
        read = 0
        for folder in arguments.platform:
            read += check_platform(folder, stack, faults)
        for path in arguments.lef:
            check_lef(path, stack, faults)
            read += 1
        for path in arguments.gds:
            check_gds(path, stack, faults)
            read += 1
    except (Unreadable, OSError) as error:
        print(f"check_stack: FAIL, cannot check: {error}")
        return 1

    for fault in faults:
        print(f"check_stack: {fault}")
    if faults:
        print(f"check_stack: FAIL, {len(faults)} faults in {read} files")
        return 1
    print(f"check_stack: PASS, {read} files")
    return 0


if __name__ == "__main__":
    sys.exit(main())
