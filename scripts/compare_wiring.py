#!/usr/bin/env python3
import argparse
import gc
import re
import sys
import time

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
SECTION = re.compile(r"^(VIAS|NONDEFAULTRULES|SPECIALNETS|NETS)\s+(\d+)\s*;", re.M)
SHOWN = 10
DEFAULT_SIZE = ("default", "default")


class DefError(Exception):
    pass


def fail(message):
    print(f"WIRING FAIL: {message}")
    sys.exit(1)


def number(token, where):
    try:
        return int(token)
    except ValueError:
        try:
            value = float(token)
        except ValueError:
            raise DefError(f"{where}: '{token}' is not a number") from None
        return int(value) if value.is_integer() else value


def statements(body, header, section):
    # statements of a section, each a token list after its '-'
    parts = body.split(";")
    if parts[-1].strip():
        raise DefError(f"{section}: last statement has no ';'")
    result = []
    for part in parts[:-1]:
        tokens = part.split()
        if not tokens or tokens[0] != "-":
            raise DefError(f"{section}: '{' '.join(tokens[:3])}' where a statement should start")
        result.append(tokens[1:])
    if len(result) != header:
        raise DefError(f"{section}: {len(result)} statements, the header says {header}")
    return result


class Layout:
    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            text = handle.read()
        if not text.rstrip().endswith("\nEND DESIGN"):
            raise DefError("no END DESIGN, the file is cut short")
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
        self.units = int(units.group(1)) if units else None
        self.via_layers = {}
        self.rules = {}
        self.vias = {}
        self.nets = {}
        self.clock = set()
        self.pins = {}
        for match in SECTION.finditer(text):
            name = match.group(1)
            end = text.find(f"\nEND {name}", match.end())
            if end < 0:
                raise DefError(f"no END {name}")
            body = text[match.end():end]
            found = statements(body, int(match.group(2)), name)
            if name == "VIAS":
                self.read_vias(found)
            elif name == "NONDEFAULTRULES":
                self.read_rules(found)
            else:
                for tokens in found:
                    self.read_net(tokens, name == "SPECIALNETS")

    def read_vias(self, found):
        for tokens in found:
            name = tokens[0]
            self.vias[name] = " ".join(tokens[1:])
            if "LAYERS" in tokens:
                index = tokens.index("LAYERS")
                bottom, top = tokens[index + 1], tokens[index + 3]
                self.via_layers[name] = {bottom: top, top: bottom}

    def read_rules(self, found):
        for tokens in found:
            widths = {}
            index = 1
            while index < len(tokens):
                if tokens[index] == "LAYER":
                    layer = tokens[index + 1]
                    width = number(tokens[tokens.index("WIDTH", index) + 1], f"rule {tokens[0]}")
                    extension = width / 2
                    stop = tokens.index("+", index + 2) if "+" in tokens[index + 2:] else len(tokens)
                    if "WIREEXT" in tokens[index:stop]:
                        extension = number(tokens[tokens.index("WIREEXT", index) + 1], f"rule {tokens[0]}")
                    widths[layer] = (width, extension)
                index += 1
            self.rules[tokens[0]] = widths

    def read_net(self, tokens, special):
        name = tokens[0]
        key = (special, name)
        if key in self.nets:
            raise DefError(f"net {name} given twice")
        where = f"net {name}"
        pins = set()
        index = 1
        count = len(tokens)

        # connections
        while index < count and tokens[index] != "+":
            token = tokens[index]
            if token == "MUSTJOIN":
                index += 1
                token = tokens[index]
            if token != "(" or index + 3 >= count:
                raise DefError(f"{where}: '{token}' in the pin list")
            pins.add((tokens[index + 1], tokens[index + 2]))
            index += 3
            if tokens[index] == "+" and tokens[index + 1] == "SYNTHESIZED":
                index += 2
            if tokens[index] != ")":
                raise DefError(f"{where}: pin ({tokens[index - 2]} {tokens[index - 1]}) not closed")
            index += 1

        # options and wiring
        shapes = set()
        rule = None
        wiring = []
        while index < count:
            if tokens[index] != "+":
                raise DefError(f"{where}: '{tokens[index]}' where an option should start")
            option = tokens[index + 1] if index + 1 < count else ""
            index += 2
            if option in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                start = index
                index = self.skip_wiring(tokens, index, special)
                wiring.append((start, index, None))
            elif option == "SHIELD" and special:
                start = index + 1
                index = self.skip_wiring(tokens, start, special)
                wiring.append((start, index, tokens[start - 1]))
            elif option == "USE":
                if tokens[index] == "CLOCK":
                    self.clock.add(key)
                index += 1
            elif option == "NONDEFAULTRULE":
                rule = tokens[index]
                index += 1
            elif option in ("SOURCE", "WEIGHT", "ESTCAP", "PATTERN", "FREQUENCY", "ORIGINAL", "SHIELDNET",
                            "XTALK", "VOLTAGE"):
                index += 1
            elif option == "FIXEDBUMP":
                pass
            elif option == "PROPERTY":
                index += 2
            elif option in ("RECT", "POLYGON", "VIA") and special:
                index = self.read_patch(tokens, index, option, shapes, where)
            else:
                raise DefError(f"{where}: option '+ {option}' is not read")
            if index > count:
                raise DefError(f"{where}: option '+ {option}' cut short")

        widths = self.rules.get(rule, {}) if rule else {}
        if rule and rule not in self.rules:
            raise DefError(f"{where}: no rule {rule}")
        for start, stop, shield in wiring:
            self.read_wiring(tokens, start, stop, special, widths, shield, shapes, where)
        self.nets[key] = frozenset(shapes)
        self.pins[key] = frozenset(pins)

    def skip_wiring(self, tokens, index, special):
        # wiring runs to the next option, but the '+ SHAPE' and '+ STYLE' of special wiring belong to it
        count = len(tokens)
        while True:
            try:
                index = tokens.index("+", index)
            except ValueError:
                return count
            if special and index + 1 < count and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
                index += 3
                continue
            return index

    def read_wiring(self, tokens, index, stop, special, widths, shield, shapes, where):
        while index < stop:
            layer = tokens[index]
            index += 1
            attributes = [shield] if special else []
            sizes = widths
            if special:
                sizes = number(tokens[index], where)
                index += 1
            elif tokens[index] == "TAPER":
                sizes = {}
                index += 1
            elif tokens[index] == "TAPERRULE":
                sizes = self.rules.get(tokens[index + 1])
                if sizes is None:
                    raise DefError(f"{where}: no rule {tokens[index + 1]}")
                index += 2
            style = 0
            while index < stop and tokens[index] in ("+", "STYLE"):
                if tokens[index] == "STYLE":
                    style = number(tokens[index + 1], where)
                    index += 2
                    continue
                keyword, value = tokens[index + 1], tokens[index + 2]
                if keyword == "STYLE":
                    style = number(value, where)
                elif keyword in ("SHAPE", "MASK"):
                    attributes.append(f"{keyword} {value}")
                else:
                    raise DefError(f"{where}: '+ {keyword}' in wiring")
                index += 3
            attributes = tuple(attributes)
            index = self.read_path(tokens, index, stop, layer, sizes, style, attributes, shapes, where)
            if index < stop:
                if tokens[index] != "NEW":
                    raise DefError(f"{where}: '{tokens[index]}' in wiring")
                index += 1

    def read_path(self, tokens, index, stop, layer, sizes, style, attributes, shapes, where):
        # special wiring has one width and no extension, regular wiring the
        # width of its rule on each layer and half of it as extension
        special = not isinstance(sizes, dict)
        width, extension = (sizes, 0) if special else sizes.get(layer, DEFAULT_SIZE)
        last = None
        explicit = False
        mask = 0
        while index < stop:
            token = tokens[index]
            if token == "NEW":
                break
            if token == "MASK":
                mask = tokens[index + 1]
                index += 2
                continue
            if token == "(":
                x, y = tokens[index + 1], tokens[index + 2]
                if tokens[index + 3] == ")":
                    end = extension
                    explicit = False
                    index += 4
                elif tokens[index + 4] == ")":
                    end = number(tokens[index + 3], where)
                    explicit = True
                    index += 5
                else:
                    raise DefError(f"{where}: point ( {' '.join(tokens[index + 1:index + 5])} ...")
                if last is None and (x == "*" or y == "*"):
                    raise DefError(f"{where}: first point ( {x} {y} ) has '*'")
                try:
                    x = last[0] if x == "*" else int(x)
                    y = last[1] if y == "*" else int(y)
                except ValueError:
                    x, y = number(x, where), number(y, where)
                point = (x, y, end)
                if last is not None:
                    if (last[0], last[1], str(last[2])) <= (x, y, str(end)):
                        shapes.add(("wire", layer, width, style, mask, attributes) + last + point)
                    else:
                        shapes.add(("wire", layer, width, style, mask, attributes) + point + last)
                last = point
                mask = 0
                continue
            if last is None:
                raise DefError(f"{where}: '{token}' before the first point")
            if token == "VIRTUAL":
                if tokens[index + 1] != "(" or tokens[index + 4] != ")":
                    raise DefError(f"{where}: VIRTUAL point")
                x = last[0] if tokens[index + 2] == "*" else number(tokens[index + 2], where)
                y = last[1] if tokens[index + 3] == "*" else number(tokens[index + 3], where)
                last = (x, y, extension)
                explicit = False
                index += 5
                continue
            if token == "RECT":
                if tokens[index + 1] != "(" or tokens[index + 6] != ")":
                    raise DefError(f"{where}: RECT")
                corners = [number(value, where) for value in tokens[index + 2:index + 6]]
                x1, x2 = sorted((last[0] + corners[0], last[0] + corners[2]))
                y1, y2 = sorted((last[1] + corners[1], last[1] + corners[3]))
                shapes.add(("rect", layer, mask, attributes, x1, y1, x2, y2))
                mask = 0
                index += 7
                continue

            # a via, with its orientation and array
            orient = "N"
            index += 1
            if index < stop and tokens[index] in ORIENTS:
                orient = tokens[index]
                index += 1
            columns = rows = 1
            step_x = step_y = 0
            if index < stop and tokens[index] == "DO":
                if tokens[index + 2] != "BY" or tokens[index + 4] != "STEP":
                    raise DefError(f"{where}: via array of {token}")
                columns, rows = number(tokens[index + 1], where), number(tokens[index + 3], where)
                step_x, step_y = number(tokens[index + 5], where), number(tokens[index + 6], where)
                index += 7
            for column in range(columns):
                for row in range(rows):
                    shapes.add(("via", token, orient, mask, attributes,
                                last[0] + column * step_x, last[1] + row * step_y))
            mask = 0
            if layer in self.via_layers.get(token, {}):
                layer = self.via_layers[token][layer]
            else:
                layer = f"{layer}>{token}"
            if not special:
                width, extension = sizes.get(layer, DEFAULT_SIZE)
                if not explicit:
                    last = (last[0], last[1], extension)
        return index

    def read_patch(self, tokens, index, option, shapes, where):
        mask = 0
        name = tokens[index]
        index += 1
        if tokens[index] == "+" and tokens[index + 1] == "MASK":
            mask = tokens[index + 2]
            index += 3
        orient = "N"
        if option == "VIA" and tokens[index] in ORIENTS:
            orient = tokens[index]
            index += 1
        points = []
        while index < len(tokens) and tokens[index] == "(":
            if tokens[index + 3] != ")":
                raise DefError(f"{where}: point of + {option}")
            points.append((number(tokens[index + 1], where), number(tokens[index + 2], where)))
            index += 4
        if option == "RECT":
            if len(points) != 2:
                raise DefError(f"{where}: + RECT with {len(points)} points")
            (x1, y1), (x2, y2) = points
            shapes.add(("rect", name, mask, (), min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif option == "POLYGON":
            if len(points) < 3:
                raise DefError(f"{where}: + POLYGON with {len(points)} points")
            turn = points.index(min(points))
            shapes.add(("polygon", name, mask, tuple(points[turn:] + points[:turn])))
        else:
            if not points:
                raise DefError(f"{where}: + VIA without a point")
            for x, y in points:
                shapes.add(("via", name, orient, mask, (), x, y))
        return index


def read_edits(path):
    edits = []
    header = None
    with open(path) as handle:
        for number_, line in enumerate(handle, 1):
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if header is None:
                header = [field.strip().lower() for field in fields]
                if header != ["instance", "pin", "net"]:
                    raise DefError(f"{path}:{number_}: header is not instance, pin, net")
                continue
            if len(fields) != 3 or not all(field.strip() for field in fields):
                raise DefError(f"{path}:{number_}: not three fields")
            edits.append(tuple(field.strip() for field in fields))
    if header is None:
        raise DefError(f"{path}: no header")
    return edits


def plain(name):
    return name.replace("\\", "")


def describe(shape):
    kind = shape[0]
    if kind == "wire":
        _, layer, width, style, mask, attributes, x1, y1, e1, x2, y2, e2 = shape
        extra = f" width {width}"
        if (e1, e2) != ("default", "default"):
            extra += f" extension {e1} {e2}"
        if style:
            extra += f" style {style}"
        if mask:
            extra += f" mask {mask}"
        return f"{layer} wire ({x1} {y1})-({x2} {y2}){extra}"
    if kind == "via":
        return f"via {shape[1]} at ({shape[5]} {shape[6]})"
    if kind == "rect":
        return f"{shape[1]} rect ({shape[4]} {shape[5]})-({shape[6]} {shape[7]})"
    return f"{shape[1]} polygon at {shape[3][0]}"


def label(key):
    special, name = key
    return f"{name} (special)" if special else name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--edits", required=True)
    parser.add_argument("--report")
    args = parser.parse_args()
    began = time.time()

    # the shapes are millions of small tuples and hold no cycles, and
    # collecting would rescan them over and over
    gc.disable()

    try:
        edits = read_edits(args.edits)
    except (OSError, UnicodeDecodeError, DefError) as error:
        fail(f"cannot read the edit list: {error}")
    layouts = []
    for path in (args.start, args.eco):
        try:
            layouts.append(Layout(path))
        except (OSError, UnicodeDecodeError, DefError) as error:
            fail(f"cannot read {path}: {error}")
        except (IndexError, ValueError) as error:
            fail(f"cannot read {path}: statement cut short ({error})")
    start, eco = layouts
    for layout in layouts:
        if not layout.nets:
            fail(f"no nets in {layout.path}")
    if start.units != eco.units:
        fail(f"units differ, {start.units} and {eco.units} per um")
    redefined = sorted(name for name in start.vias if name in eco.vias and start.vias[name] != eco.vias[name])
    if redefined:
        fail(f"via {redefined[0]} is defined differently in {args.eco}")
    print(f"wiring: {args.start} has {len(start.nets)} nets, {args.eco} has {len(eco.nets)} "
          f"({time.time() - began:.1f} s to read)")

    # pins and nets of the edit list
    wanted = {(plain(instance), pin) for instance, pin, _ in edits}

    def pin_nets(layout):
        nets = {}
        for key, pins in layout.pins.items():
            if key[0]:
                continue
            for instance, pin in pins:
                lookup = (plain(instance), pin)
                if lookup in wanted:
                    nets.setdefault(lookup, set()).add(key[1])
        return nets

    start_pins, eco_pins = pin_nets(start), pin_nets(eco)
    net_names = {plain(key[1]): key[1] for layout in layouts for key in layout.nets}
    changed = set()
    unapplied = []
    listed = {}
    for instance, pin, net in edits:
        lookup = (plain(instance), pin)
        if listed.setdefault(lookup, net) != net:
            fail(f"pin {instance}/{pin} is listed on two nets")
        net = net_names.get(plain(net), net)
        changed.add(net)
        if lookup not in start_pins and lookup not in eco_pins:
            fail(f"pin {instance}/{pin} of the edit list is on no net of either layout")
        changed.update(start_pins.get(lookup, ()))
        on = eco_pins.get(lookup, set())
        if on != {net}:
            unapplied.append(f"{instance}/{pin} on {', '.join(sorted(on)) or 'no net'}, not on {net}")

    # nets to compare
    keys = set(start.nets) | set(eco.nets)
    differing = []
    compared = clocks = 0
    for key in keys:
        if key[1] in changed:
            continue
        compared += 1
        clock = key in start.clock or key in eco.clock
        clocks += clock
        if key not in eco.nets:
            differing.append((not clock, key, "missing from the ECO layout"))
            continue
        if key not in start.nets:
            differing.append((not clock, key, "new in the ECO layout"))
            continue
        problems = []
        before, after = start.nets[key], eco.nets[key]
        if before != after:
            gone, added = sorted(before - after, key=repr), sorted(after - before, key=repr)
            detail = f"{len(gone)} shapes gone, {len(added)} added"
            if gone:
                detail += f", first gone {describe(gone[0])}"
            if added:
                detail += f", first added {describe(added[0])}"
            problems.append(detail)
        if start.pins[key] != eco.pins[key]:
            lost = sorted(start.pins[key] - eco.pins[key])
            gained = sorted(eco.pins[key] - start.pins[key])
            problems.append(f"pins lost {' '.join('/'.join(pin) for pin in lost) or 'none'}, "
                            f"gained {' '.join('/'.join(pin) for pin in gained) or 'none'}")
        if problems:
            differing.append((not clock, key, "; ".join(problems)))
    differing.sort()
    present = sorted(name for name in changed if (False, name) in keys or (True, name) in keys)
    seconds = time.time() - began

    if args.report:
        with open(args.report, "w") as report:
            report.write("net\tclock\tresult\tdetail\n")
            for name in sorted(changed):
                state = "changed" if name in present else "changed, in neither layout"
                clock = (False, name) in start.clock or (False, name) in eco.clock
                report.write(f"{name}\t{'yes' if clock else 'no'}\t{state}\t-\n")
            for not_clock, key, detail in differing:
                report.write(f"{label(key)}\t{'no' if not_clock else 'yes'}\tdiffers\t{detail}\n")
            for line in unapplied:
                report.write(f"-\t-\tedit not applied\t{line}\n")

    for not_clock, key, detail in differing[:SHOWN]:
        print(f"wiring: {'clock net' if not not_clock else 'net'} {label(key)} differs: {detail}")
    for line in unapplied[:SHOWN]:
        print(f"wiring: edit not applied, {line}")
    counts = (f"{compared} nets compared, {clocks} clock nets compared, {len(changed)} nets changed (expected), "
              f"{len(differing)} nets differing")
    if differing or unapplied:
        first = ", ".join(("clock net " if not not_clock else "") + label(key)
                          for not_clock, key, _ in differing[:3])
        message = counts + (f", first {first}" if first else "")
        if unapplied:
            message += f", {len(unapplied)} edits not applied"
        fail(message)
    print(f"WIRING PASS: {counts}, {len(edits)} edits applied ({seconds:.1f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
