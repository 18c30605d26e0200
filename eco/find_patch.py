#!/usr/bin/env python3
# No tool computes a functional patch, so the 1.0 netlist's counter logic is
# simulated against the arithmetic before and after the change, and the
# edits are the ties and the one gate that make it match the new one.
import argparse
import gzip
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
from netlist import read_netlist  # noqa: E402

WORDS = 6
ROLLING = (0, 1)
ACCUMULATED = {0: (29, 7), 1: (24, 5), 2: (19, 5), 3: (12, 7), 4: (5, 7), 5: (0, 5)}
REGISTER = re.compile(r"^(u_counters\.\w+)(?:\[(\d+)\])?\$_DFF_P_$")
RAM = "u_counters.g_ram[{}].u_ram.u_macro"
SNAPSHOT = "u_counters.snapshot_counters[{}]$_DFF_P_"
PATTERNS = 2048
MASK = (1 << PATTERNS) - 1
CONSTANT = {0: "eco_constant_0", 1: "eco_constant_1"}
NEW_CELLS = {"xnor": "XNOR2xp5_ASAP7_75t_R", "xor": "XOR2xp5_ASAP7_75t_R"}


def fail(message):
    print(f"ECO PATCH FAIL: {message}")
    sys.exit(1)


class CellLibrary:
    def __init__(self, paths):
        self.functions = {}
        self.outputs = defaultdict(set)
        self.sequential = set()
        for path in paths:
            opener = gzip.open if str(path).endswith(".gz") else open
            with opener(path, "rt") as source:
                self.read(source)

    def read(self, source):
        cell = pin = direction = None
        for line in source:
            stripped = line.strip()
            match = re.match(r'cell\s*\(\s*"?([\w.]+)"?\s*\)', stripped)
            if match:
                cell, pin = match.group(1), None
                continue
            if cell is None:
                continue
            if re.match(r"(ff|latch|statetable)\s*\(", stripped) or "clock_gating_integrated_cell" in stripped:
                self.sequential.add(cell)
            match = re.match(r'pin\s*\(\s*"?(\w+)"?\s*\)', stripped)
            if match:
                pin, direction = match.group(1), None
                continue
            match = re.match(r"direction\s*:\s*(\w+)", stripped)
            if match and pin:
                direction = match.group(1)
                if direction == "output":
                    self.outputs[cell].add(pin)
                continue
            match = re.match(r'function\s*:\s*"([^"]*)"', stripped)
            if match and pin and direction == "output":
                self.functions[(cell, pin)] = python_expression(match.group(1))


def python_expression(function):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    if re.search(r"[^\w\s~&|^()]", text):
        raise ValueError(f"unread Liberty function {function!r}")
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

    def add(self, instance, cell, connections):
        self.cells[instance] = cell
        self.pins[instance] = {}
        for pin, net in connections.items():
            self.connect(instance, pin, net)

    def combinational(self, net):
        if net not in self.driver:
            return False
        instance, pin = self.driver[net]
        cell = self.cells[instance]
        return (cell, pin) in self.library.functions and cell not in self.library.sequential

    def inputs(self, instance):
        return {pin: net for pin, net in self.pins[instance].items() if not self.is_output(instance, pin)}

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


def leaf_role(design, net):
    if net in CONSTANT.values():
        return ("constant", 1 if net == CONSTANT[1] else 0)
    if net not in design.driver:
        return ("port", net)
    instance, pin = design.driver[net]
    cell = design.cells[instance]
    if cell.startswith("TIELO"):
        return ("constant", 0)
    if cell.startswith("TIEHI"):
        return ("constant", 1)
    match = REGISTER.match(instance)
    if match:
        return ("register", match.group(1), int(match.group(2) or 0), pin.startswith("QN"))
    return ("other", instance, pin)


def counters_next(stored, added, clear, rolling):
    if clear:
        return added
    total = stored + added
    if total > 0xFFFFFFFF:
        return total & 0xFFFFFFFF if rolling else 0xFFFFFFFF
    return total


def stored_value(generator):
    kind = generator.randrange(6)
    if kind == 0:
        return generator.getrandbits(32)
    if kind in (1, 2):
        return 0xFFFFFF00 | generator.getrandbits(8)
    if kind == 3:
        return 0xFFFFFFFF - generator.randrange(130)
    if kind == 4:
        return (0xFFFFFF00 | generator.getrandbits(8)) & ~(1 << generator.randrange(8, 32))
    return generator.getrandbits(8)


class Samples:
    def __init__(self, generator):
        self.cases = []
        for _ in range(PATTERNS):
            stored = [stored_value(generator) for _ in range(WORDS)]
            added = [generator.getrandbits(ACCUMULATED[w][1]) for w in range(WORDS)]
            self.cases.append((stored, added, int(generator.randrange(8) == 0)))
        self.old = self.counters(())
        self.new = self.counters(ROLLING)

    def pack(self, function):
        word = 0
        for position, case in enumerate(self.cases):
            word |= (function(*case) & 1) << position
        return word

    def counters(self, rolling):
        return {(w, bit): self.pack(lambda stored, added, clear, w=w, bit=bit:
                                    counters_next(stored[w], added[w], clear, w in rolling) >> bit)
                for w in range(WORDS) for bit in range(32)}

    def sources(self, design, leaves):
        values = {}
        for net in leaves:
            role = leaf_role(design, net)
            if role[0] == "constant":
                values[net] = -role[1]
                continue
            if role[0] != "register" or role[1] not in ("u_counters.modify_data", "u_counters.modify_accumulated",
                                                         "u_counters.modify_clear"):
                fail(f"the counter logic reads {net} ({role}), not only its pipeline registers")
            _, register, index, inverted = role
            if register == "u_counters.modify_data":
                w, bit = 2 * (index // 64) + (index % 64) // 32, index % 32
                values[net] = self.pack(lambda stored, added, clear: (stored[w] >> bit) ^ inverted)
            elif register == "u_counters.modify_accumulated":
                w = next(w for w, (low, width) in ACCUMULATED.items() if low <= index < low + width)
                bit = index - ACCUMULATED[w][0]
                values[net] = self.pack(lambda stored, added, clear: (added[w] >> bit) ^ inverted)
            else:
                values[net] = self.pack(lambda stored, added, clear: clear ^ inverted)
        return values


class Counters:
    """The counter words as the design computes them."""

    def __init__(self, design, samples):
        self.design = design
        self.samples = samples
        self.refresh()

    def refresh(self):
        design = self.design
        self.targets = defaultdict(list)
        for ram in range(3):
            for index in range(64):
                pin = f"wdata_in[{index}]"
                net = design.pins[RAM.format(ram)].get(pin)
                if net is None:
                    fail(f"{RAM.format(ram)} has no {pin}")
                self.targets[(2 * ram + index // 32, index % 32)].append((RAM.format(ram), pin, net))
        for index in range(32 * WORDS):
            name = SNAPSHOT.format(index)
            if name not in design.pins:
                fail(f"no register {name}")
            self.targets[(index // 32, index % 32)].append((name, "D", design.pins[name]["D"]))
        self.outputs = sorted({net for loads in self.targets.values() for _, _, net in loads})
        self.ordered = design.order(self.outputs)
        self.values = [samples.sources(design, design.leaves(self.ordered)) for samples in self.samples]

    def wrong(self, forced=None, reference="new", rounds=None):
        count, bits = 0, set()
        for values, samples in zip(self.values[:rounds], self.samples[:rounds]):
            result = self.design.evaluate(self.ordered, values, forced)
            goal = samples.new if reference == "new" else samples.old
            for key, loads in self.targets.items():
                for _, _, net in loads:
                    difference = (result[net] ^ goal[key]) & MASK
                    if difference:
                        count += bin(difference).count("1")
                        bits.add(key)
        return count, bits

    def functions(self):
        return self.design.evaluate(self.ordered, self.values[0])


def exact_net(values, candidates, goal):
    for net in sorted(candidates):
        if net in values and (values[net] & MASK) == goal:
            return net
    return None


def find_net(design, values, candidates, goal):
    # a net of the goal's function, else one of its complement
    for polarity in (0, MASK):
        for net in sorted(candidates):
            if net in values and (values[net] & MASK) == goal ^ polarity:
                return net, bool(polarity)
    return None, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("--liberty", nargs="+", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--rounds", type=int, default=4)
    arguments = parser.parse_args()

    library = CellLibrary(arguments.liberty)
    design = Design(read_netlist(arguments.netlist), library)
    generator = random.Random(1)
    counters = Counters(design, [Samples(generator) for _ in range(arguments.rounds)])
    print(f"eco patch: {len(counters.ordered)} cells between {len(design.leaves(counters.ordered))} sources "
          f"and {len(counters.outputs)} counter nets")

    _, wrong = counters.wrong(reference="old")
    if wrong:
        fail(f"the netlist does not match the 1.0 arithmetic on {len(wrong)} counter bits")
    print("eco patch: the netlist matches the 1.0 arithmetic")
    count, wrong = counters.wrong(rounds=1)
    print(f"eco patch: the change moves {len(wrong)} counter bits, of words {sorted({w for w, _ in wrong})}")
    start_cells = {counters.design.driver[net][0] for net in counters.ordered}
    edits = []

    # ties, each the one that leaves the fewest wrong samples
    inside = start_cells | {load[0] for loads in counters.targets.values() for load in loads}
    while wrong:
        fanin = set()
        for key in wrong:
            for _, _, net in counters.targets[key]:
                fanin |= design.fanin(net)
        best = None
        for tier in ("net", "pin"):
            for net in sorted(fanin):
                if tier == "net":
                    if any(load[0] not in inside for load in design.loads[net]):
                        continue
                    choices = [net]
                else:
                    choices = sorted(load for load in design.loads[net] if load[0] in inside)
                for choice in choices:
                    for constant in (0, MASK):
                        trial_count, trial_wrong = counters.wrong({choice: constant}, rounds=1)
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
            edits.append(("tie", value, instance, pin, design.pins[instance][pin]))
            design.connect(instance, pin, CONSTANT[value])
        counters.refresh()
        print(f"eco patch: {len(loads)} load pins of {choice if isinstance(choice, str) else '/'.join(choice)} "
              f"tied to {value}, {count} wrong samples left on {len(wrong)} bits")

    # bits that ties cannot mend: stored bit XOR (carry AND lower bits all ones)
    for w, bit in sorted(wrong):
        if bit < 8:
            fail(f"no tie mends bit {bit} of word {w}")
        samples = counters.samples[0]
        values = counters.functions()
        candidates = set(values)
        carry, carry_inverted = find_net(design, values, candidates, samples.pack(
            lambda stored, added, clear: ((stored[w] & 0xFF) + added[w]) >> 8))
        lower, lower_inverted = find_net(design, values, candidates, samples.pack(
            lambda stored, added, clear: int((stored[w] >> 8) & ((1 << (bit - 8)) - 1) == (1 << (bit - 8)) - 1)))
        own, own_inverted = find_net(design, values, candidates, samples.pack(
            lambda stored, added, clear: stored[w] >> bit))
        running, running_inverted = find_net(design, values, candidates, samples.pack(
            lambda stored, added, clear: 1 - clear))
        if None in (carry, lower, own, running) or carry_inverted or lower_inverted:
            fail(f"bit {bit} of word {w}: carry, lower bits, stored bit or clear not found as nets")
        # A metal-only form needs the carry into the bit in both polarities.
        carry_in = samples.pack(lambda stored, added, clear: (((stored[w] & 0xFF) + added[w]) >> 8)
                                & int((stored[w] >> 8) & ((1 << (bit - 8)) - 1) == (1 << (bit - 8)) - 1))
        for polarity, label in ((0, "carry into the bit"), (MASK, "its complement")):
            net, _ = find_net(design, values, candidates, carry_in ^ polarity)
            found = net if net is not None and (values[net] & MASK) == carry_in ^ polarity else "no net"
            print(f"eco patch: bit {bit} of word {w}: {label}: {found}")
        stem = f"eco_rollover_w{w}_b{bit}"
        carry_true = exact_net(values, candidates, samples.pack(
            lambda stored, added, clear: ((stored[w] & 0xFF) + added[w]) >> 8))
        carry_false = exact_net(values, candidates, MASK ^ samples.pack(
            lambda stored, added, clear: ((stored[w] & 0xFF) + added[w]) >> 8))
        own_true = exact_net(values, candidates, samples.pack(lambda stored, added, clear: stored[w] >> bit))
        final = {design.driver[net][0] for _, _, net in counters.targets[(w, bit)]}
        instance = final.pop() if len(final) == 1 else None
        rewired = False

        # The carry arrives last, so it selects between the stored bit and
        # the stored bit XOR the lower bits' AND, made early by one new gate:
        # (~c | u) & (c | s) & ~clear in the last gate's OR-AND form.
        if instance and None not in (carry_true, carry_false, own_true) and not running_inverted:
            inputs = design.inputs(instance)
            groups = defaultdict(list)
            for pin in inputs:
                groups[pin.rstrip("0123456789")].append(pin)
            clear_pins = [pin for pin, net in inputs.items() if (values.get(net, 0) & MASK) == (values[running] & MASK)]
            or_groups = sorted(group for group, pins in groups.items() if not set(pins) & set(clear_pins))
            if len(clear_pins) == 1 and len(or_groups) == 2 and all(len(groups[g]) >= 2 for g in or_groups):
                gate = "xnor" if own_inverted else "xor"
                design.add(f"{stem}_{gate}", NEW_CELLS[gate], {"A": own, "B": lower, "Y": f"{stem}_toggled"})
                saved = dict(inputs)
                plan = {}
                first, second = (sorted(groups[g]) for g in or_groups)
                plan.update({pin: f"{stem}_toggled" for pin in first})
                plan[first[0]] = carry_false
                plan.update({pin: own_true for pin in second})
                plan[second[0]] = carry_true
                for pin, net in plan.items():
                    design.connect(instance, pin, net)
                counters.refresh()
                if (w, bit) not in counters.wrong()[1]:
                    rewired = True
                    edits.append(("add", NEW_CELLS[gate], f"{stem}_{gate}", f"A={own}", f"B={lower}", f"Y={stem}_toggled"))
                    for pin, net in plan.items():
                        if net != saved[pin]:
                            edits.append(("connect", instance, pin, net, saved[pin]))
                    print(f"eco patch: bit {bit} of word {w}: the carry selects in {instance}, one gate added")
                else:
                    for pin, net in saved.items():
                        design.connect(instance, pin, net)
                    del design.cells[f"{stem}_{gate}"]
                    for pin, net in list(design.pins[f"{stem}_{gate}"].items()):
                        if design.is_output(f"{stem}_{gate}", pin):
                            del design.driver[net]
                        else:
                            design.loads[net].discard((f"{stem}_{gate}", pin))
                    del design.pins[f"{stem}_{gate}"]
                    counters.refresh()
        if not rewired:
            fail(f"bit {bit} of word {w}: its last gate does not take the carry-select form")
        counters.refresh()

    count, wrong = counters.wrong()
    if wrong:
        fail(f"the edits leave {len(wrong)} counter bits wrong")
    count, moved = counters.wrong(reference="old")
    print(f"eco patch: the edits give the new arithmetic on {len(counters.samples) * PATTERNS} samples, "
          f"and differ from the old on {len(moved)} bits")

    freed = design.unloaded({net for net, (instance, _) in design.driver.items() if instance in start_cells})
    with open(arguments.out, "w") as table:
        for edit in edits:
            table.write("\t".join(str(field) for field in edit) + "\n")
        for instance in sorted(freed):
            table.write(f"freed\t{design.cells[instance]}\t{instance}\n")
    ties = sum(1 for edit in edits if edit[0] == "tie")
    added = sum(1 for edit in edits if edit[0] == "add")
    print(f"eco patch: {ties} pins tied, {added} cells added, "
          f"{sum(1 for edit in edits if edit[0] == 'connect')} pins reconnected, {len(freed)} cells freed")
    print("ECO PATCH PASS")


if __name__ == "__main__":
    main()
