#!/usr/bin/env python3
# No tool computes a functional patch, so the logic between a change's free
# inputs and its compared points is simulated against the function before
# and after the change, and the edits are the ties, rewires and spare gates
# that make it compute the new one.
import argparse
import gzip
import importlib.util
import random
import re
import sys
from collections import defaultdict
from itertools import combinations
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import NetlistError, read_netlist  # noqa: E402

PATTERNS = 2048
ARRIVAL_STEP = 10.0
MASK = (1 << PATTERNS) - 1
CONSTANT = {0: "eco_constant_0", 1: "eco_constant_1"}
GATES = {
    "xor": lambda a, b: a ^ b,
    "xnor": lambda a, b: ~(a ^ b),
    "and": lambda a, b: a & b,
    "or": lambda a, b: a | b,
    "nand": lambda a, b: ~(a & b),
    "nor": lambda a, b: ~(a | b),
}
NEW_CELLS = {"xor": "XOR2xp5_ASAP7_75t_R", "xnor": "XNOR2xp5_ASAP7_75t_R", "and": "AND2x2_ASAP7_75t_R",
             "or": "OR2x2_ASAP7_75t_R", "nand": "NAND2xp5_ASAP7_75t_R", "nor": "NOR2xp33_ASAP7_75t_R"}
SPARE = re.compile(r"spare_(?P<cluster>.+)_(?P<kind>[a-z]+)(?P<number>\d+)")


def fail(message):
    print(f"ECO EDITS FAIL: {message}")
    sys.exit(1)


def ones(word):
    return bin(word & MASK).count("1")


# the arrival estimate has ideal wires and one table point an arc, so it is
# compared in steps of 10 ps
def step(arrival):
    return round(arrival / ARRIVAL_STEP)


class CellLibrary:
    def __init__(self, paths):
        self.functions = {}
        self.outputs = defaultdict(set)
        self.inputs = defaultdict(set)
        self.sequential = set()
        self.states = {}
        self.next_state = {}
        self.delays = {}
        for path in paths:
            opener = gzip.open if str(path).endswith(".gz") else open
            with opener(path, "rt") as source:
                self.read(source)

    def read(self, source):
        cell = pin = direction = related = table = None
        rows = None
        for line in source:
            stripped = line.strip()
            if rows is not None:
                rows.extend(re.findall(r'"([^"]*)"', stripped))
                if ")" in re.sub(r'"[^"]*"', "", stripped):
                    self.delay_row(cell, related, pin, rows)
                    rows = None
                continue
            match = re.match(r'related_pin\s*:\s*"?(\w+)"?', stripped)
            if match:
                related = match.group(1)
                continue
            match = re.match(r"(\w+)\s*\(.*\{$", stripped)
            if match:
                table = match.group(1)
            if stripped.startswith("values") and table in ("cell_rise", "cell_fall") and related and pin:
                rows = re.findall(r'"([^"]*)"', stripped)
                if ")" in re.sub(r'"[^"]*"', "", stripped).replace("values (", "", 1):
                    self.delay_row(cell, related, pin, rows)
                    rows = None
                continue
            match = re.match(r'cell\s*\(\s*"?([\w.]+)"?\s*\)', stripped)
            if match:
                cell, pin = match.group(1), None
                continue
            if cell is None:
                continue
            if re.match(r"(ff|latch|statetable)\s*\(", stripped) or "clock_gating_integrated_cell" in stripped:
                self.sequential.add(cell)
            match = re.match(r'ff\s*\(\s*"?(\w+)"?\s*,\s*"?(\w+)"?\s*\)', stripped)
            if match:
                self.states[cell] = match.groups()
                pin = None
                continue
            match = re.match(r'next_state\s*:\s*"([^"]*)"', stripped)
            if match:
                self.next_state[cell] = python_expression(match.group(1))
                continue
            match = re.match(r'pin\s*\(\s*"?(\w+)"?\s*\)', stripped)
            if match:
                pin, direction, related = match.group(1), None, None
                continue
            match = re.match(r"direction\s*:\s*(\w+)", stripped)
            if match and pin:
                direction = match.group(1)
                if direction == "output":
                    self.outputs[cell].add(pin)
                elif direction == "input":
                    self.inputs[cell].add(pin)
                continue
            match = re.match(r'function\s*:\s*"([^"]*)"', stripped)
            if match and pin and direction == "output":
                self.functions[(cell, pin)] = python_expression(match.group(1))

    # one delay an arc, at 20 ps input slew and 2.88 fF load, to rank forms
    def delay_row(self, cell, related, pin, rows):
        if len(rows) < 3:
            return
        value = float(rows[2].split(",")[1])
        key = (cell, related, pin)
        self.delays[key] = max(self.delays.get(key, 0.0), value)

    def delay(self, cell, related, pin):
        if (cell, related, pin) in self.delays:
            return self.delays[(cell, related, pin)]
        arcs = [value for (name, _, output), value in self.delays.items() if name == cell and output == pin]
        return max(arcs, default=20.0)

    def register_inverts(self, cell, pin):
        # True when the output is the complement of the value clocked in at D
        if cell not in self.states or cell not in self.next_state or (cell, pin) not in self.functions:
            return None
        if "D" not in self.inputs[cell]:
            return None
        state, complement = self.states[cell]
        seen = []
        for value in (0, -1):
            arguments = {name: 0 for name in self.inputs[cell]}
            arguments["D"] = value
            stored = eval(self.next_state[cell], {}, arguments)
            seen.append(eval(self.functions[(cell, pin)], {}, {state: stored, complement: ~stored}) & 1)
        return {(0, 1): False, (1, 0): True}.get(tuple(seen))


def python_expression(function):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    if re.search(r"[^\w\s~&|^()]", text):
        raise ValueError(f"unread Liberty function {function!r}")
    # a constant 1 is all ones, so that it holds in every sample position
    text = re.sub(r"\b1\b", "(-1)", text)
    return compile(text, function, "eval")


class Design:
    """A flat netlist as single-bit pins, which edits change in place."""

    def __init__(self, netlist, library):
        self.library = library
        alias = {}
        for left, right in netlist.assigns:
            for target, source in zip(netlist.bits(left), netlist.bits(right)):
                if target and source:
                    alias[target] = source

        def resolve(bit):
            while bit in alias:
                bit = alias[bit]
            return bit

        self.cells = {}
        self.pins = {}
        self.driver = {}
        self.loads = defaultdict(set)
        for instance in netlist.instances:
            self.cells[instance.name] = instance.cell
            self.pins[instance.name] = {}
            for pin, expression in instance.pins.items():
                bits = list(reversed(netlist.bits(expression)))
                for index, bit in enumerate(bits):
                    if bit is None:
                        continue
                    name = pin if len(bits) == 1 else f"{pin}[{index}]"
                    self.connect(instance.name, name, resolve(bit))

    def is_output(self, instance, pin):
        cell = self.cells[instance]
        if cell in self.library.outputs:
            return pin in self.library.outputs[cell]
        return pin.split("[")[0].endswith("_out")

    def connect(self, instance, pin, net):
        old = self.pins[instance].get(pin)
        if old is not None:
            if self.is_output(instance, pin):
                del self.driver[old]
            else:
                self.loads[old].discard((instance, pin))
        self.pins[instance][pin] = net
        if self.is_output(instance, pin):
            self.driver[net] = (instance, pin)
        else:
            self.loads[net].add((instance, pin))

    def combinational(self, net):
        if net not in self.driver:
            return False
        instance, pin = self.driver[net]
        cell = self.cells[instance]
        return (cell, pin) in self.library.functions and cell not in self.library.sequential

    def inputs(self, instance):
        return {pin: net for pin, net in self.pins[instance].items() if not self.is_output(instance, pin)}

    def output_nets(self, instance):
        return [net for pin, net in self.pins[instance].items() if self.is_output(instance, pin)]

    def order(self, outputs):
        ordered, state = [], {}
        for start in outputs:
            stack = [(start, False)]
            while stack:
                net, expanded = stack.pop()
                if expanded:
                    state[net] = "done"
                    ordered.append(net)
                    continue
                if state.get(net) == "open":
                    raise ValueError(f"combinational loop through {net}")
                if state.get(net) == "done":
                    continue
                if not self.combinational(net):
                    state[net] = "done"
                    continue
                state[net] = "open"
                stack.append((net, True))
                stack.extend((source, False) for source in self.inputs(self.driver[net][0]).values())
        return ordered

    def leaves(self, ordered):
        return {source for net in ordered for source in self.inputs(self.driver[net][0]).values()
                if not self.combinational(source)}

    def arrivals(self, ordered):
        arrival = {}
        for net in ordered:
            instance, output = self.driver[net]
            cell = self.cells[instance]
            arrival[net] = max((arrival.get(source, 0.0) + self.library.delay(cell, pin, output)
                                for pin, source in self.inputs(instance).items()), default=0.0)
        return arrival

    def evaluate(self, ordered, values, forced=None):
        values = dict(values)
        forced = forced or {}
        for net in ordered:
            if net in forced:
                values[net] = forced[net]
                continue
            instance, pin = self.driver[net]
            arguments = {}
            for input_pin, source in self.inputs(instance).items():
                arguments[input_pin] = forced.get((instance, input_pin), values.get(source, 0))
            values[net] = eval(self.library.functions[(self.cells[instance], pin)], {}, arguments)
        return values

    def fanin(self, net):
        found, stack = set(), [net]
        while stack:
            net = stack.pop()
            if net in found or not self.combinational(net):
                continue
            found.add(net)
            stack.extend(self.inputs(self.driver[net][0]).values())
        return found

    def fanout(self, instance, inside):
        found, stack = set(), list(self.output_nets(instance))
        while stack:
            net = stack.pop()
            if net in found or net not in inside:
                continue
            found.add(net)
            for load, _ in self.loads[net]:
                stack.extend(self.output_nets(load))
        return found

    def unloaded(self, candidates):
        # cells of the candidates whose output reaches no load any more
        freed = set()
        changed = True
        while changed:
            changed = False
            for net in candidates:
                instance = self.driver.get(net, (None,))[0]
                if instance is None or instance in freed or not self.combinational(net):
                    continue
                if all(load[0] in freed for load in self.loads[net]):
                    freed.add(instance)
                    changed = True
        return freed


# A change module defines:
#   COMPARED   (pattern, point) pairs. A pattern matches "instance/pin" of a
#              load, and the point, a function of the match, gives (name, bit).
#   SOURCES    (pattern, variable) pairs for the free inputs. A pattern matches
#              a register's instance name, a macro's "instance/pin" or a port
#              bit, and its first group, if any, is the bit. A function of the
#              match may give (variable, bit) instead of the variable.
#   inputs(generator)            one input state, {variable: value}
#   before(state), after(state)  {name: value} at the compared points
#   select(state)                optional, {name: value}, the signal that
#                                selects when a point's last gate is rewired
#   PREFIX                       optional, the stem of new cell and net names
# Values are unsigned, bit n of a value being bit n of the name or variable.
def load_change(path):
    # sibling modules of the change can be imported by it
    sys.path.insert(0, str(path.resolve().parent))
    specification = importlib.util.spec_from_file_location(path.stem, path)
    change = importlib.util.module_from_spec(specification)
    specification.loader.exec_module(change)
    for name in ("COMPARED", "SOURCES", "inputs", "before", "after"):
        if not hasattr(change, name):
            fail(f"the change {path} defines no {name}")
    return change


def mapped(entry, match):
    pattern, target = entry
    if callable(target):
        return target(match)
    return target, int(match.group(1)) if match.groups() else 0


def pack(states, function, what):
    words = defaultdict(int)
    names = set()
    for position, state in enumerate(states):
        for name, value in function(state).items():
            if value < 0:
                fail(f"{what} gives {name} = {value}, not an unsigned value")
            names.add(name)
            bit = 0
            while value:
                if value & 1:
                    words[(name, bit)] |= 1 << position
                value >>= 1
                bit += 1
    return words, names


class Round:
    def __init__(self, change, generator):
        self.states = [change.inputs(generator) for _ in range(PATTERNS)]
        self.before, self.names = pack(self.states, change.before, "before")
        self.after, after_names = pack(self.states, change.after, "after")
        self.names |= after_names
        self.inputs, _ = pack(self.states, lambda state: state, "an input state")
        self.selects = pack(self.states, change.select, "select")[0] if hasattr(change, "select") else {}


class Cone:
    """The logic between the change's free inputs and its compared points."""

    def __init__(self, design, change, rounds, seed):
        self.design = design
        self.change = change
        generator = random.Random(seed)
        self.rounds = [Round(change, generator) for _ in range(rounds)]
        self.points = defaultdict(list)
        for instance in sorted(design.pins):
            for pin in sorted(design.pins[instance]):
                if design.is_output(instance, pin):
                    continue
                text = f"{instance}/{pin}"
                for entry in change.COMPARED:
                    match = re.fullmatch(entry[0], text)
                    if match:
                        self.points[mapped(entry, match)].append((instance, pin))
                        break
        if not self.points:
            fail("no pin of the netlist matches the change's compared points")
        found = {name for name, _ in self.points}
        names = set().union(*(samples.names for samples in self.rounds))
        if found - names:
            fail(f"the change gives no value for {', '.join(sorted(found - names))}")
        if names - found:
            fail(f"no pin of the netlist matches {', '.join(sorted(names - found))}")
        self.refresh()

    def refresh(self):
        design = self.design
        self.targets = {key: [(instance, pin, design.pins[instance][pin]) for instance, pin in loads]
                        for key, loads in self.points.items()}
        self.outputs = sorted({net for loads in self.targets.values() for _, _, net in loads})
        self.ordered = design.order(self.outputs)
        self.inside = set(self.ordered)
        for net in self.ordered:
            instance, pin = design.driver[net]
            missing = set(design.library.functions[(design.cells[instance], pin)].co_names) \
                - set(design.inputs(instance))
            if missing:
                fail(f"{instance} ({design.cells[instance]}) has no net on {', '.join(sorted(missing))}")
        self.leaves = design.leaves(self.ordered)
        self.values = [self.sources(samples) for samples in self.rounds]
        self.arrival = design.arrivals(self.ordered)

    def source(self, net):
        design = self.design
        if net in CONSTANT.values():
            return "constant", -1 if net == CONSTANT[1] else 0
        inverted = False
        if net not in design.driver:
            name = net
        else:
            instance, pin = design.driver[net]
            cell = design.cells[instance]
            if cell in design.library.sequential:
                name = instance
                inverted = design.library.register_inverts(cell, pin)
                if inverted is None:
                    fail(f"the polarity of {instance}/{pin} ({cell}) is not read from its Liberty function")
            else:
                name = f"{instance}/{pin}"
        for entry in self.change.SOURCES:
            match = re.fullmatch(entry[0], name)
            if match:
                variable, bit = mapped(entry, match)
                return "input", variable, bit, inverted
        fail(f"the logic reads {net} from {name}, outside the change's free inputs")

    def sources(self, samples):
        values = {}
        for net in self.leaves:
            role = self.source(net)
            if role[0] == "constant":
                values[net] = role[1]
            else:
                _, variable, bit, inverted = role
                word = samples.inputs.get((variable, bit), 0)
                values[net] = word ^ MASK if inverted else word
        return values

    def wrong(self, forced=None, reference="after", rounds=None):
        count, points = 0, set()
        for values, samples in zip(self.values[:rounds], self.rounds[:rounds]):
            result = self.design.evaluate(self.ordered, values, forced)
            goal = samples.after if reference == "after" else samples.before
            for key, loads in self.targets.items():
                for _, _, net in loads:
                    difference = (result[net] ^ goal.get(key, 0)) & MASK
                    if difference:
                        count += ones(difference)
                        points.add(key)
        return count, points

    def functions(self):
        return self.design.evaluate(self.ordered, self.values[0])


def point_name(key):
    return f"{key[0]}[{key[1]}]"


def unate_groups(library, cell, pin, inputs):
    """Groups of an AND of ORs or an OR of ANDs in which each pin occurs once."""
    rows = 1 << len(inputs)
    full = (1 << rows) - 1
    columns = {}
    for index, name in enumerate(inputs):
        columns[name] = sum(1 << row for row in range(rows) if row >> index & 1)
    table = eval(library.functions[(cell, pin)], {}, columns) & full

    def increasing(table):
        for index, name in enumerate(inputs):
            shifted = table >> (1 << index)
            if table & ~shifted & ~columns[name] & full:
                return False
        return True

    if increasing(table):
        inverted = False
    elif increasing(table ^ full):
        inverted, table = True, table ^ full
    else:
        return None
    forms = []
    for form in ("and", "or"):
        groups = []
        for size in range(1, len(inputs) + 1):
            for subset in combinations(inputs, size):
                if any(set(group) <= set(subset) for group in groups):
                    continue
                rows_set = full
                for name in subset:
                    rows_set &= (columns[name] ^ full) if form == "and" else columns[name]
                if (form == "and" and not table & rows_set) or (form == "or" and not rows_set & ~table & full):
                    groups.append(subset)
        if sorted(name for group in groups for name in group) != sorted(inputs):
            continue
        rebuilt = full if form == "and" else 0
        for group in groups:
            term = 0 if form == "and" else full
            for name in group:
                term = term | columns[name] if form == "and" else term & columns[name]
            rebuilt = rebuilt & term if form == "and" else rebuilt | term
        if rebuilt == table:
            forms.append((form, sorted(sorted(group) for group in groups)))
    return inverted, forms


def gate_of_kind(library, cell, kind):
    inputs = sorted(library.inputs[cell])
    outputs = sorted(library.outputs[cell])
    if len(inputs) != 2 or len(outputs) != 1 or (cell, outputs[0]) not in library.functions:
        return False
    table = eval(library.functions[(cell, outputs[0])], {}, {inputs[0]: 0b1100, inputs[1]: 0b1010})
    return (table ^ GATES[kind](0b1100, 0b1010)) & 0b1111 == 0


class Spares:
    def __init__(self, path, design):
        text = Path(path).read_text()
        units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
        section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END\s+COMPONENTS", text, re.S | re.M)
        if not units or not section:
            fail(f"{path} has no units or no COMPONENTS section")
        self.scale = int(units.group(1))
        self.location = {}
        for entry in section.group(1).split(";"):
            words = entry.split()
            if not words:
                continue
            if words[0] != "-":
                fail(f"unparsed component in {path}: {' '.join(words[:4])}")
            placed = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            if placed:
                self.location[words[1].replace("\\", "")] = (int(placed.group(1)), int(placed.group(2)))
        self.free = defaultdict(list)
        for name in sorted(self.location):
            match = SPARE.fullmatch(name)
            if not match or match.group("kind") not in GATES:
                continue
            if name not in design.cells:
                fail(f"spare {name} of the DEF is not in the netlist")
            if not gate_of_kind(design.library, design.cells[name], match.group("kind")):
                fail(f"spare {name} ({design.cells[name]}) is not a two-input {match.group('kind')} gate")
            if any(design.loads[net] for net in design.output_nets(name)):
                continue
            self.free[match.group("kind")].append(name)
        print(f"eco edits: {sum(len(names) for names in self.free.values())} unused spare gates in {path}: "
              + ", ".join(f"{kind} {len(self.free[kind])}" for kind in GATES))

    def nearest(self, kind, instance):
        if instance not in self.location:
            fail(f"{instance} is not placed in the DEF")
        x, y = self.location[instance]
        choices = [(abs(self.location[name][0] - x) + abs(self.location[name][1] - y), name)
                   for name in self.free.get(kind, ())]
        if not choices:
            return None, None
        distance, name = min(choices)
        return name, distance / self.scale

    def take(self, kind, name):
        self.free[kind].remove(name)


class Search:
    def __init__(self, design, cone, spares, prefix):
        self.design = design
        self.cone = cone
        self.spares = spares
        self.prefix = prefix
        self.edits = []
        self.start_cells = {design.driver[net][0] for net in cone.ordered}
        self.inside = self.start_cells | {load[0] for loads in cone.targets.values() for load in loads}

    # ties, each the one that leaves the fewest wrong samples
    def ties(self, count, wrong):
        design, cone = self.design, self.cone
        while wrong:
            fanin = set()
            for key in wrong:
                for _, _, net in cone.targets[key]:
                    fanin |= design.fanin(net)
            best = None
            for tier in ("net", "pin"):
                for net in sorted(fanin):
                    if tier == "net":
                        if any(load[0] not in self.inside for load in design.loads[net]):
                            continue
                        choices = [net]
                    else:
                        choices = sorted(load for load in design.loads[net] if load[0] in self.inside)
                    for choice in choices:
                        for constant in (0, MASK):
                            trial_count, trial_wrong = cone.wrong({choice: constant}, rounds=1)
                            if trial_wrong - wrong or trial_count >= count:
                                continue
                            if best is None or trial_count < best[0]:
                                best = (trial_count, trial_wrong, choice, constant)
                if best:
                    break
            if best is None:
                break
            count, wrong, choice, constant = best
            value = 1 if constant else 0
            loads = [choice] if isinstance(choice, tuple) else sorted(design.loads[choice])
            for instance, pin in loads:
                self.edits.append(("tie", value, instance, pin, design.pins[instance][pin]))
                design.connect(instance, pin, CONSTANT[value])
            cone.refresh()
            print(f"eco edits: {len(loads)} load pins of {choice if isinstance(choice, str) else '/'.join(choice)} "
                  f"tied to {value}, {count} wrong samples left on {len(wrong)} points")
        return count, wrong

    def functions(self, values, blocked):
        """Distinct functions of the usable nets, each with its earliest arrival and first net by name."""
        found = {}
        for net, word in values.items():
            if net in blocked or net in CONSTANT.values():
                continue
            word &= MASK
            if word in (0, MASK):
                continue
            arrival = self.cone.arrival.get(net, 0.0)
            entry = found.get(word)
            if entry is None:
                found[word] = (arrival, net)
            else:
                found[word] = (min(entry[0], arrival), min(entry[1], net))
        return found

    # single pins moved to existing nets, each move mending at least one point
    def rewires(self, wrong):
        design, cone = self.design, self.cone
        while wrong:
            values = cone.functions()
            samples = cone.rounds[0]
            fanin = set()
            for key in wrong:
                for _, _, net in cone.targets[key]:
                    fanin |= design.fanin(net)
            trials = []
            for instance in sorted({design.driver[net][0] for net in fanin}):
                fanout = design.fanout(instance, cone.inside)
                subset = [net for net in cone.ordered if net in fanout]
                affected = [(key, net) for key, loads in cone.targets.items()
                            for _, _, net in loads if net in fanout]
                functions = self.functions(values, fanout)
                for pin, old in sorted(design.inputs(instance).items()):
                    results = [design.evaluate(subset, values, {(instance, pin): constant}) for constant in (0, MASK)]
                    keep_low, keep_high = MASK, MASK
                    misses = []
                    for key, net in affected:
                        goal = samples.after.get(key, 0)
                        low, high = (results[0][net] ^ goal) & MASK, (results[1][net] ^ goal) & MASK
                        if key in wrong:
                            misses.append((key, low, high))
                        else:
                            keep_low &= ~low
                            keep_high &= ~high
                    need_high, need_low = MASK & ~keep_low, MASK & ~keep_high
                    if need_high & need_low or not misses:
                        continue
                    for word, (_, name) in functions.items():
                        if word & need_low or ~word & need_high & MASK or word == values.get(old, 0) & MASK:
                            continue
                        mended = {key for key, low, high in misses if not (word & high) | (~word & low & MASK)}
                        if mended:
                            left = sum(ones((word & high) | (~word & low)) for _, low, high in misses)
                            trials.append((-len(mended), left, instance, pin, name, old))
            applied = False
            before_wrong = cone.wrong()[1]
            for _, _, instance, pin, net, old in sorted(trials)[:20]:
                design.connect(instance, pin, net)
                cone.refresh()
                now_wrong = cone.wrong()[1]
                if now_wrong < before_wrong:
                    self.edits.append(("connect", instance, pin, net, old))
                    print(f"eco edits: {instance}/{pin} moved from {old} to {net}, "
                          f"{len(now_wrong)} points left wrong")
                    wrong = cone.wrong(rounds=1)[1]
                    applied = True
                    break
                design.connect(instance, pin, old)
                cone.refresh()
            if not applied:
                break
        return wrong

    @staticmethod
    def exact(functions, target, care):
        target &= care
        matches = [entry for word, entry in functions.items() if word & care == target]
        return min(matches) if matches else None

    def gate_pairs(self, functions, target, care, limit=8):
        """Two-input gates of existing nets that give the target where it matters, earliest first."""
        target &= care
        entries = sorted((arrival, name, word) for word, (arrival, name) in functions.items())
        masked = defaultdict(list)
        for arrival, name, word in entries:
            masked[word & care].append((arrival, name))
        found = []
        for kind in ("xor", "xnor"):
            flip = 0 if kind == "xor" else MASK
            for arrival, name, word in entries:
                partners = [entry for entry in masked.get((word ^ target ^ flip) & care, ()) if entry[1] != name]
                if partners:
                    found.append((kind, (arrival, name), partners[0]))
        # AND and OR pairs are sought among the 200 earliest nets that cover
        # the target, to bound the quadratic search
        for kind in ("and", "or", "nand", "nor"):
            wanted = target if kind in ("and", "or") else ~target & care
            if kind in ("and", "nand"):
                covering = [entry for entry in entries if not wanted & ~entry[2] & care][:200]
                test = lambda one, other: (one[2] & other[2] & care) == wanted
            else:
                covering = [entry for entry in entries if not entry[2] & ~wanted & care][:200]
                test = lambda one, other: ((one[2] | other[2]) & care) == wanted
            for one, other in combinations(covering, 2):
                if test(one, other):
                    found.append((kind, one[:2], other[:2]))
        # of two inputs, the later one takes the second pin
        pairs = {}
        for kind, one, other in found:
            one, other = sorted((one, other))
            cell = NEW_CELLS[kind]
            delay = max(self.design.library.delay(cell, pin, "Y") for pin in ("A", "B"))
            arrival = max(one[0], other[0]) + delay
            pairs[(kind, one, other)] = (step(arrival), list(GATES).index(kind), one, other, kind, arrival)
        return [entry[2:] for entry in sorted(pairs.values())[:limit]]

    def add_gate(self, kind, first, second, stem, feeds):
        design = self.design
        spare, distance = None, None
        if self.spares:
            spare, distance = self.spares.nearest(kind, feeds)
            if spare is None:
                return None
            name, cell = spare, design.cells[spare]
        else:
            name, cell = f"{stem}_{kind}", NEW_CELLS[kind]
            design.cells[name] = cell
            design.pins[name] = {}
        inputs = sorted(design.library.inputs[cell])
        outputs = sorted(design.library.outputs[cell])
        if len(inputs) != 2 or len(outputs) != 1:
            fail(f"{name} ({cell}) is not a two-input gate")
        saved = dict(design.pins[name])
        net = f"{stem}_{kind}_y"
        connections = {inputs[0]: first, inputs[1]: second, outputs[0]: net}
        for pin, value in connections.items():
            design.connect(name, pin, value)
        return {"kind": kind, "name": name, "cell": cell, "spare": spare, "distance": distance,
                "connections": connections, "saved": saved, "net": net}

    def remove_gate(self, gate):
        design = self.design
        name = gate["name"]
        for pin, net in list(design.pins[name].items()):
            if design.is_output(name, pin):
                del design.driver[net]
            else:
                design.loads[net].discard((name, pin))
        design.pins[name] = {}
        if gate["spare"]:
            for pin, net in gate["saved"].items():
                design.connect(name, pin, net)
        else:
            del design.cells[name]
            del design.pins[name]

    # A point that no tie or single move mends has its last gate rewired as a
    # select: a net that has both polarities picks between two data nets, one
    # of which may come from a new gate. Of the forms found, the one whose
    # inputs arrive first is taken, so that the latest signal of the point
    # passes one gate. Failing that, one new gate of two existing nets drives
    # one pin of the point's logic.
    def gates(self, wrong):
        design, cone = self.design, self.cone
        missing = set()
        for key in sorted(wrong):
            if key not in cone.wrong()[1]:
                continue
            drivers = {design.driver.get(net, (None,))[0] for _, _, net in cone.targets[key]}
            instance = drivers.pop() if len(drivers) == 1 else None
            if instance is None or not design.combinational(cone.targets[key][0][2]):
                fail(f"point {point_name(key)} is not driven by one gate of the logic")
            cell = design.cells[instance]
            output = design.output_nets(instance)[0]
            shape = unate_groups(design.library, cell, design.driver[output][1], sorted(design.inputs(instance)))
            done = False
            inverted, shapes = shape if shape else (False, [])
            for form, groups in shapes:
                for first, second in combinations([group for group in groups if len(group) >= 2], 2):
                    kept = [group for group in groups if group not in (first, second)]
                    done = self.select(key, instance, inverted, form, first, second, kept, missing)
                    if done:
                        break
                if done:
                    break
            if not done:
                done = self.insert(key, missing)
            if not done:
                if missing:
                    fail(f"point {point_name(key)}: no unused spare of kind {', '.join(sorted(missing))}")
                fail(f"point {point_name(key)}: no select form of its last gate {instance} ({cell}) "
                     f"and no single new gate mends it")

    def insert(self, key, missing):
        design, cone = self.design, self.cone
        values = cone.functions()
        samples = cone.rounds[0]
        wrong_before = cone.wrong()[1]
        fanin = set()
        for _, _, net in cone.targets[key]:
            fanin |= design.fanin(net)
        instances = sorted({design.driver[net][0] for net in fanin},
                           key=lambda instance: (-cone.arrival[design.output_nets(instance)[0]], instance))
        stem = f"{self.prefix}_{key[0]}_b{key[1]}"
        for instance in instances:
            fanout = design.fanout(instance, cone.inside)
            subset = [net for net in cone.ordered if net in fanout]
            affected = [(point, net) for point, loads in cone.targets.items() for _, _, net in loads if net in fanout]
            functions = None
            for pin, old in sorted(design.inputs(instance).items()):
                results = [design.evaluate(subset, values, {(instance, pin): constant}) for constant in (0, MASK)]
                keep_low, keep_high = MASK, MASK
                for point, net in affected:
                    if point != key and point in wrong_before:
                        continue
                    goal = samples.after.get(point, 0)
                    keep_low &= ~(results[0][net] ^ goal)
                    keep_high &= ~(results[1][net] ^ goal)
                need_high, need_low = MASK & ~keep_low, MASK & ~keep_high
                if need_high & need_low:
                    continue
                if functions is None:
                    functions = self.functions(values, fanout)
                for one, other, kind, arrival in self.gate_pairs(functions, need_high, need_high | need_low):
                    gate = self.add_gate(kind, one[1], other[1], stem, instance)
                    if gate is None:
                        missing.add(kind)
                        continue
                    design.connect(instance, pin, gate["net"])
                    cone.refresh()
                    now = cone.wrong()[1]
                    if key not in now and now <= wrong_before:
                        self.record_gate(gate, instance)
                        self.edits.append(("connect", instance, pin, gate["net"], old))
                        print(f"eco edits: point {point_name(key)}: one gate added on {instance}/{pin}, "
                              f"inputs at {arrival:.0f} ps")
                        return True
                    design.connect(instance, pin, old)
                    self.remove_gate(gate)
                    cone.refresh()
        return False

    def record_gate(self, gate, instance):
        connections = [f"{pin}={net}" for pin, net in gate["connections"].items()]
        self.edits.append(("add", gate["cell"], gate["name"], *connections, gate["spare"] or "new"))
        if gate["spare"]:
            print(f"eco edits: spare {gate['name']} ({gate['cell']}) taken as {gate['kind']}, "
                  f"{gate['distance']:.1f} um from {instance}")
            self.spares.take(gate["kind"], gate["name"])

    def select_forms(self, functions, target, care, hint):
        pairs = []
        for word, (arrival, name) in functions.items():
            other = functions.get(word ^ MASK)
            if not other or not word & care or not ~word & care & MASK:
                continue
            if hint is None or word == hint:
                pairs.append((max(arrival, other[0]), word, name, other[1]))
        pairs.sort()
        for with_gate in (False, True):
            forms = []
            best = None
            for select_arrival, word, true_net, false_net in pairs:
                if best is not None and step(select_arrival) > best:
                    break
                high_care, low_care = care & word, care & ~word & MASK
                high = self.exact(functions, target, high_care)
                low = self.exact(functions, target, low_care)
                if not with_gate:
                    if high and low:
                        arrival = max(select_arrival, high[0], low[0])
                        forms.append(((step(arrival), -step(select_arrival), 0, 0, true_net),
                                      arrival, true_net, false_net, high[1], low[1], None))
                elif (high is None) != (low is None):
                    existing = high or low
                    side = "high" if high is None else "low"
                    for one, other, kind, gate_arrival in self.gate_pairs(
                            functions, target, low_care if side == "low" else high_care):
                        arrival = max(select_arrival, existing[0], gate_arrival)
                        rank = (step(arrival), -step(select_arrival), step(gate_arrival), list(GATES).index(kind),
                                true_net, one[1], other[1])
                        forms.append((rank, arrival, true_net, false_net, existing[1], existing[1],
                                      (kind, one[1], other[1], side)))
                if forms:
                    best = min(form[0][0] for form in forms)
            if forms:
                return [form[1:] for form in sorted(forms, key=lambda form: form[0])]
        return []

    def select(self, key, instance, inverted, form, first, second, kept, missing):
        design, cone = self.design, self.cone
        values = cone.functions()
        goal = cone.rounds[0].after.get(key, 0)
        target = goal ^ MASK if inverted else goal
        inputs = design.inputs(instance)
        held = MASK if form == "and" else 0
        for group in kept:
            term = 0 if form == "and" else MASK
            for pin in group:
                term = term | values[inputs[pin]] if form == "and" else term & values[inputs[pin]]
            held = held & term if form == "and" else held | term
        held &= MASK
        if form == "and":
            if target & ~held & MASK:
                return False
            care = held
        else:
            if held & ~target & MASK:
                return False
            care = ~held & MASK
        functions = self.functions(values, design.fanout(instance, cone.inside))
        stem = f"{self.prefix}_{key[0]}_b{key[1]}"
        wrong_before = cone.wrong()[1]
        hint = cone.rounds[0].selects.get(key) if cone.rounds[0].selects else None
        forms = self.select_forms(functions, target, care, hint)
        if hint is not None and not forms:
            print(f"eco edits: point {point_name(key)}: the change's select has no form, any net may select")
            forms = self.select_forms(functions, target, care, None)
        for arrival, true_net, false_net, high, low, gate_form in forms:
            gate = None
            if gate_form:
                kind, one, other, side = gate_form
                gate = self.add_gate(kind, one, other, stem, instance)
                if gate is None:
                    missing.add(kind)
                    continue
                if side == "high":
                    high = gate["net"]
                else:
                    low = gate["net"]
            if form == "and":
                plan_first = [false_net] + [high] * (len(first) - 1)
                plan_second = [true_net] + [low] * (len(second) - 1)
            else:
                plan_first = [true_net] + [high] * (len(first) - 1)
                plan_second = [false_net] + [low] * (len(second) - 1)
            plan = dict(zip(list(first) + list(second), plan_first + plan_second))
            saved = {pin: inputs[pin] for pin in plan}
            for pin, net in plan.items():
                design.connect(instance, pin, net)
            cone.refresh()
            now = cone.wrong()[1]
            if key not in now and now <= wrong_before:
                if gate:
                    self.record_gate(gate, instance)
                for pin, net in plan.items():
                    if net != saved[pin]:
                        self.edits.append(("connect", instance, pin, net, saved[pin]))
                print(f"eco edits: point {point_name(key)}: {true_net} selects in {instance}, "
                      f"inputs at {arrival:.0f} ps, {'one gate added' if gate else 'no gate added'}")
                return True
            for pin, net in saved.items():
                design.connect(instance, pin, net)
            if gate:
                self.remove_gate(gate)
            cone.refresh()
        return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--liberty", nargs="+", required=True, type=Path)
    parser.add_argument("--change", required=True, type=Path)
    parser.add_argument("--def", dest="layout", type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--rounds", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    paths = [arguments.netlist, arguments.change, *arguments.liberty]
    for path in paths + ([arguments.layout] if arguments.layout else []):
        if not path.is_file():
            fail(f"no file {path}")
    change = load_change(arguments.change)
    library = CellLibrary(arguments.liberty)
    design = Design(read_netlist(arguments.netlist), library)
    cone = Cone(design, change, arguments.rounds, arguments.seed)
    print(f"eco edits: {len(cone.ordered)} cells between {len(cone.leaves)} sources "
          f"and {len(cone.outputs)} compared nets ({len(cone.points)} points)")

    _, wrong = cone.wrong(reference="before")
    if wrong:
        fail(f"the netlist does not match the change's starting function on {len(wrong)} points")
    print("eco edits: the netlist matches the change's starting function")
    count, wrong = cone.wrong(rounds=1)
    names = sorted({name for name, _ in wrong})
    print(f"eco edits: the change moves {len(wrong)} points, of {', '.join(names) if names else 'none'}")
    spares = Spares(arguments.layout, design) if arguments.layout else None
    search = Search(design, cone, spares, getattr(change, "PREFIX", "eco"))

    count, wrong = search.ties(count, wrong)
    wrong = search.rewires(wrong)
    if wrong:
        print(f"eco edits: {len(wrong)} points left for new gates")
    search.gates(wrong)

    count, wrong = cone.wrong()
    if wrong:
        fail(f"the edits leave {len(wrong)} points wrong")
    _, moved = cone.wrong(reference="before")
    print(f"eco edits: the edits give the new function on {len(cone.rounds) * PATTERNS} samples, "
          f"and differ from the old on {len(moved)} points")

    freed = design.unloaded({net for net, (instance, _) in design.driver.items() if instance in search.start_cells})
    with open(arguments.out, "w") as table:
        for edit in search.edits:
            fields = edit if edit[0] == "add" else (*edit, "-")
            table.write("\t".join(str(field) for field in fields) + "\n")
        for instance in sorted(freed):
            table.write(f"freed\t{design.cells[instance]}\t{instance}\t-\n")
    edits = search.edits
    ties = sum(1 for edit in edits if edit[0] == "tie")
    taken = sum(1 for edit in edits if edit[0] == "add" and edit[-1] != "new")
    added = sum(1 for edit in edits if edit[0] == "add" and edit[-1] == "new")
    connects = sum(1 for edit in edits if edit[0] == "connect")
    print(f"eco edits: {ties} pins tied, {connects} pins reconnected, {taken} spares taken, "
          f"{added} new cells, {len(freed)} cells freed")
    print(f"ECO EDITS PASS: {len(edits)} edits in {arguments.out}"
          + (", metal only" if not added else f", {added} new cells"))


if __name__ == "__main__":
    try:
        main()
    except (NetlistError, ValueError, OSError) as error:
        fail(str(error))
