#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "scripts"))
import check_spares as spares_check  # noqa: E402
from netlist import layout_name, read_netlist, verilog_expression, verilog_name  # noqa: E402

REACH_KIND = "xor"


class CaseError(Exception):
    pass


def instance_text(instance, pins):
    connections = ",\n    ".join(f".{pin}({verilog_expression(expression)})" for pin, expression in pins.items())
    return f"{instance.cell} {verilog_name(instance.name)} ({connections});"


def rewrite_netlist(netlist, replaced, wires=()):
    # replaced maps an instance name to its new text, or to "" to drop it
    pieces = []
    position = netlist.instances[0].start
    pieces.append(netlist.text[:position])
    pieces.extend(f"wire {verilog_name(wire)};\n " for wire in wires)
    for instance in netlist.instances:
        if instance.name not in replaced:
            continue
        pieces.append(netlist.text[position:instance.start])
        pieces.append(replaced[instance.name])
        position = instance.end
        if not replaced[instance.name] and netlist.text[position:position + 1] == "\n":
            position += 1
    pieces.append(netlist.text[position:])
    return "".join(pieces)


def rewrite_def(text, keep_component, nets_pattern=None):
    start = re.search(r"^COMPONENTS\s+(\d+)\s*;[^\n]*\n", text, re.M)
    end = re.search(r"^END COMPONENTS", text, re.M)
    if not start or not end:
        raise CaseError("the DEF has no COMPONENTS section")
    kept, statement = [], []
    for line in text[start.end():end.start()].splitlines(keepends=True):
        statement.append(line)
        if line.rstrip().endswith(";"):
            result = keep_component("".join(statement))
            if result is not None:
                kept.append(result)
            statement = []
    if statement:
        raise CaseError("COMPONENTS ends inside a statement")
    body = (text[:start.start()] + f"COMPONENTS {len(kept)} ;\n" + "".join(kept) + text[end.start():])
    if nets_pattern is not None:
        nets = re.search(r"^NETS\s+\d+\s*;.*?^END NETS", body, re.S | re.M)
        if nets:
            section = re.sub(nets_pattern, "", nets.group())
            body = body[:nets.start()] + section + body[nets.end():]
    return body


def component_name(statement):
    words = statement.split()
    return words[1].replace("\\", "") if len(words) > 1 else ""


def link(path, target):
    if path.exists() or path.is_symlink():
        path.unlink()
    os.symlink(Path(target).resolve(), path)


def write_case(folder, expected, def_text=None, netlist_text=None, def_file=None, netlist_file=None, edits=None):
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "used.tsv").unlink(missing_ok=True)
    if edits is not None:
        rows = "".join(f"{instance}\t{pin}\t{net}\n" for instance, pin, net in edits)
        (folder / "used.tsv").write_text("instance\tpin\tnet\n" + rows)
    if def_text is None:
        link(folder / "tcx.def", def_file)
    else:
        (folder / "tcx.def").unlink(missing_ok=True)
        (folder / "tcx.def").write_text(def_text)
    if netlist_text is None:
        link(folder / "tcx.v", netlist_file)
    else:
        (folder / "tcx.v").unlink(missing_ok=True)
        (folder / "tcx.v").write_text(netlist_text)
    (folder / "expected").write_text(expected + "\n")
    print(f"spare cases: {folder.name}: expect '{expected}'")


def nearby_repeaters(design, netlist, component):
    # inverters and buffers off the clock tree, nearest first
    instances = {instance.name: instance for instance in netlist.instances}
    found = []
    for name, placed in design["components"].items():
        instance = instances.get(name)
        if (instance is None or name.startswith(("spare_", "clk")) or placed["x"] is None
                or not re.match(r"^(INV|BUF)\w*_ASAP7_75t_\w+$", instance.cell) or "A" not in instance.pins):
            continue
        found.append((abs(placed["x"] - component["x"]) + abs(placed["y"] - component["y"]), name))
    if not found:
        raise CaseError("no inverter or buffer near a spare")
    return [instances[name] for _, name in sorted(found)]


def move_into_mouth(design, masters, sites, spares, def_text):
    # the cluster nearest to a mouth, moved by whole sites and row pairs so
    # that its rows keep their orientation
    channels = spares_check.find_channels(design, masters, sites)
    if not channels:
        raise CaseError("no macro channel in the layout")
    row = design["rows"][0]
    width, height = sites[row["site"]]
    boxes = defaultdict(list)
    for name, spare in spares.items():
        boxes[spare["cluster"]].append(spares_check.outline(spare["component"], masters[spare["component"]["master"]]))
    best = None
    for cluster, members in sorted(boxes.items()):
        x = (min(box[0] for box in members) + max(box[2] for box in members)) / 2
        y = (min(box[1] for box in members) + max(box[3] for box in members)) / 2
        for channel in channels:
            mouth = channel["mouth"]
            dx, dy = (mouth[0] + mouth[2]) / 2 - x, (mouth[1] + mouth[3]) / 2 - y
            if best is None or abs(dx) + abs(dy) < best[0]:
                best = (abs(dx) + abs(dy), cluster, channel, dx, dy)
    _, cluster, channel, dx, dy = best
    shift_x = round(dx / width) * round(width * design["dbu"])
    shift_y = round(dy / (2 * height)) * round(2 * height * design["dbu"])
    moved = [[box[0] + shift_x / design["dbu"], box[1] + shift_y / design["dbu"],
              box[2] + shift_x / design["dbu"], box[3] + shift_y / design["dbu"]] for box in boxes[cluster]]
    if not any(spares_check.overlaps(box, channel["mouth"]) for box in moved):
        raise CaseError(f"cluster {cluster} moved by {shift_x} {shift_y} misses the mouth of channel "
                        f"{channel['label']}")
    names = {name for name, spare in spares.items() if spare["cluster"] == cluster}

    def shift(statement):
        if component_name(statement) not in names:
            return statement
        changed, count = re.subn(r"(\+\s*(?:PLACED|FIXED)\s*\(\s*)(-?\d+)\s+(-?\d+)",
                                 lambda match: f"{match.group(1)}{int(match.group(2)) + shift_x} "
                                               f"{int(match.group(3)) + shift_y}", statement)
        if count != 1:
            raise CaseError(f"{component_name(statement)}: no placement to move")
        return changed

    return cluster, channel, shift_x, shift_y, rewrite_def(def_text, shift)


# the cluster whose loss leaves the farthest site

def cluster_to_remove(design, masters, sites, spares, limit, connectivity):
    lines, _, _, _ = spares_check.sample_lines(design, masters, sites, 20, spares_check.HALO)
    centres = {}
    for name, spare in spares.items():
        if spare["kind"] == REACH_KIND:
            box = spares_check.outline(spare["component"], masters[spare["component"]["master"]])
            centres[name] = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2, name, spare["cluster"])

    everything = sorted(centre[:3] for centre in centres.values())
    start = max(spares_check.nearest_on_line(xs, everything, y)[0] for _, y, xs in lines)
    if start > limit:
        raise CaseError(f"the input is not a clean case: a site lies {start:.2f} um from the nearest {REACH_KIND} spare")

    best = None
    for cluster in sorted({spare["cluster"] for spare in spares.values()}):
        if not splice_possible(cluster, spares, connectivity):
            continue
        candidates = sorted(centre[:3] for centre in centres.values() if centre[3] != cluster)
        worst = max(spares_check.nearest_on_line(xs, candidates, y)[0] for _, y, xs in lines)
        if best is None or worst > best[0]:
            best = (worst, cluster)
    if best is None or best[0] <= limit:
        raise CaseError(f"no cluster whose removal puts a site over {limit:g} um from a {REACH_KIND} spare")
    return best[1], best[0]


def splice_possible(cluster, spares, connectivity):
    # the chain is closed over a removed flop only where the flop feeds cells
    for spare in spares.values():
        if spare["cluster"] != cluster or spare["kind"] not in spares_check.FLOPS:
            continue
        output = connectivity.net_of(spare["instance"], "QN")
        if output in (None, "constant"):
            continue
        if any(owner == "port" for owner, _, _ in connectivity.pins[output]):
            return False
        assigned = {connectivity.find(bit) for left, _ in connectivity.netlist.assigns
                    for bit in connectivity.netlist.bits(left)}
        if output in assigned:
            return False
    return True


def remove_cluster(cluster, netlist, spares, connectivity):
    removed = {name for name, spare in spares.items() if spare["cluster"] == cluster}
    replaced = {name: "" for name in removed}
    rewired = {}

    # each load of a removed flop takes the flop's own scan input
    for name in sorted(removed):
        spare = spares[name]
        if spare["kind"] not in spares_check.FLOPS:
            continue
        output = connectivity.net_of(spare["instance"], "QN")
        if output in (None, "constant"):
            continue
        source = spare["instance"]
        for _ in range(len(removed) + 1):
            scan_in = connectivity.net_of(source, "SI")
            drivers = connectivity.drivers(scan_in) if scan_in not in (None, "constant") else []
            if len(drivers) == 1 and drivers[0][0] != "port" and drivers[0][0].name in removed:
                source = drivers[0][0]
                continue
            break
        expression = source.pins.get("SI", [])
        for owner, pin, role in connectivity.pins[output]:
            if owner == "port" or owner is spare["instance"] or owner.name in removed or role == "driver":
                continue
            rewired.setdefault(owner.name, (owner, dict(owner.pins)))[1][pin] = expression
    for name, (owner, pins) in rewired.items():
        replaced[name] = instance_text(owner, pins)
    return replaced, removed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="DEF that passes the spare check")
    parser.add_argument("--netlist", required=True, help="netlist that passes the spare check")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--out", required=True, help="folder for the cases")
    parser.add_argument("--max-distance", type=float, default=25.0)
    args = parser.parse_args()

    try:
        masters, sites = spares_check.read_lef(args.lef)
        design = spares_check.read_def(args.def_file)
        netlist = read_netlist(args.netlist)
        connectivity = spares_check.Connectivity(netlist, masters)
        if connectivity.unknown:
            raise CaseError(connectivity.unknown[0])
        faults = []
        spares = spares_check.find_spares(netlist, design, faults)
        if faults or not spares:
            raise CaseError(f"the input is not a clean case: {faults[0] if faults else 'no spares'}")
        def_text = Path(args.def_file).read_text()
        out = Path(args.out)
        clusters = sorted({spare["cluster"] for spare in spares.values()})

        write_case(out / "clean", "SPARES PASS", def_file=args.def_file, netlist_file=args.netlist)

        # a: a whole cluster removed
        cluster, distance = cluster_to_remove(design, masters, sites, spares, args.max_distance, connectivity)
        replaced, removed = remove_cluster(cluster, netlist, spares, connectivity)
        pattern = re.compile(rf"\(\s*spare_{cluster}_\w+\s+\S+\s*\)")
        text = rewrite_def(def_text, lambda statement: None if component_name(statement) in removed else statement,
                           pattern)
        print(f"spare cases: cluster {cluster} removed, {len(removed)} cells, "
              f"{REACH_KIND} reach {distance:.2f} um without it")
        write_case(out / "cluster_removed", f"fault: reach of {REACH_KIND}: ", def_text=text,
                   netlist_text=rewrite_netlist(netlist, replaced))

        # b: one input of a spare gate left open
        gates = sorted(name for name, spare in spares.items() if spare["kind"] == "nand")
        gate = spares[gates[0]]["instance"]
        pin = [pin for pin, entry in masters[gate.cell]["pins"].items()
               if entry["direction"] == "INPUT" and entry["use"] == "SIGNAL"][-1]
        pins = {name: expression for name, expression in gate.pins.items() if name != pin}
        write_case(out / "input_floating", f"fault: {gate.name}/{pin}: floating", def_file=args.def_file,
                   netlist_text=rewrite_netlist(netlist, {gate.name: instance_text(gate, pins)}))

        # c: the output of a spare gate loaded by a buffer or inverter nearby, off the clock tree
        gate = spares[f"spare_{clusters[min(1, len(clusters) - 1)]}_and0"]
        component = gate["component"]
        gate = gate["instance"]
        wires = []
        output = gate.pins.get("Y")
        if not output:
            wires = [f"{gate.name}_case_load"]
            output = [("name", wires[0])]
        load = nearby_repeaters(design, netlist, component)[0]
        replaced = {gate.name: instance_text(gate, {**gate.pins, "Y": output}),
                    load.name: instance_text(load, {**load.pins, "A": output})}
        write_case(out / "output_loaded", f"fault: {gate.name}/Y: loaded by {load.name}/A", def_file=args.def_file,
                   netlist_text=rewrite_netlist(netlist, replaced, wires))

        # d: a spare PLACED, not FIXED
        name = f"spare_{clusters[min(2, len(clusters) - 1)]}_xor0"
        if name not in spares:
            raise CaseError(f"no {name}")

        def unfix(statement):
            if component_name(statement) != name:
                return statement
            changed, count = re.subn(r"\+\s*FIXED\b", "+ PLACED", statement)
            if count != 1:
                raise CaseError(f"{name} is not FIXED in the DEF")
            return changed

        write_case(out / "spare_placed", f"fault: {name}: PLACED, not FIXED", def_text=rewrite_def(def_text, unfix),
                   netlist_file=args.netlist)

        # e: a spare flop's scan input put on the scan enable, out of its chain
        flop = spares[f"spare_{clusters[min(3, len(clusters) - 1)]}_flop0"]["instance"]
        write_case(out / "si_on_scan_en", f"fault: {flop.name}/SI: on {spares_check.SCAN_ENABLE}",
                   def_file=args.def_file,
                   netlist_text=rewrite_netlist(netlist, {flop.name: instance_text(flop, {**flop.pins,
                                                                                       "SI": flop.pins["SE"]})}))

        # f: a cluster moved into a channel's mouth
        cluster, channel, shift_x, shift_y, text = move_into_mouth(design, masters, sites, spares, def_text)
        print(f"spare cases: cluster {cluster} moved by {shift_x} {shift_y} DEF units into the mouth of channel "
              f"{channel['label']}")
        write_case(out / "cluster_in_mouth", f"fault: cluster {cluster} in the mouth of channel {channel['label']}",
                   def_text=text, netlist_file=args.netlist)

        # g: a spare NAND2 taken into the logic, its input on a nearby
        # repeater's output and its output driving another repeater
        spare = spares[f"spare_{clusters[min(4, len(clusters) - 1)]}_nand0"]
        gate = spare["instance"]
        load, source = nearby_repeaters(design, netlist, spare["component"])[:2]
        source_bits = netlist.bits(source.pins.get("Y", []))
        if len(source_bits) != 1 or source_bits[0] is None:
            raise CaseError(f"{source.name} has no output net")
        source_net = layout_name(source_bits[0])
        wires = [f"{gate.name}_case_out"]
        output = [("name", wires[0])]
        replaced = {gate.name: instance_text(gate, {**gate.pins, "A": source.pins["Y"], "Y": output}),
                    load.name: instance_text(load, {**load.pins, "A": output})}
        text = rewrite_netlist(netlist, replaced, wires)
        load_row = (layout_name(load.name), "A", wires[0])
        write_case(out / "spare_used_listed", "SPARES PASS", def_file=args.def_file, netlist_text=text,
                   edits=[(gate.name, "A", source_net), (gate.name, "Y", wires[0]), load_row])
        write_case(out / "spare_used_unlisted", f"fault: {gate.name}: used in the layout, not in the edit list",
                   def_file=args.def_file, netlist_text=text, edits=[load_row])

        # h: an unused spare in the edit list
        gate = spares[f"spare_{clusters[min(5, len(clusters) - 1)]}_xnor0"]["instance"]
        tie = spares_check.net_label(connectivity.net_of(gate, "A"))
        write_case(out / "listed_unused", f"fault: {gate.name}/A: on {tie}, not on {source_net} as the edit list gives",
                   def_file=args.def_file, netlist_file=args.netlist, edits=[(gate.name, "A", source_net)])
    except (CaseError, spares_check.InputError, OSError, KeyError, IndexError, ValueError) as error:
        print(f"spare cases: not written: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
