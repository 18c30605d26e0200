#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "scripts"))
import check_spares as spares_check  # noqa: E402
from netlist import read_netlist, verilog_expression, verilog_name  # noqa: E402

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


def write_case(folder, expected, def_text=None, netlist_text=None, def_file=None, netlist_file=None):
    folder.mkdir(parents=True, exist_ok=True)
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
        instances = {instance.name: instance for instance in netlist.instances}
        loads = []
        for name, placed in design["components"].items():
            instance = instances.get(name)
            if (instance is None or name.startswith(("spare_", "clk")) or placed["x"] is None
                    or not re.match(r"^(INV|BUF)\w*_ASAP7_75t_\w+$", instance.cell) or "A" not in instance.pins):
                continue
            loads.append((abs(placed["x"] - component["x"]) + abs(placed["y"] - component["y"]), name))
        if not loads:
            raise CaseError("no inverter or buffer to load a spare output")
        load = instances[min(loads)[1]]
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
    except (CaseError, spares_check.InputError, OSError, KeyError, IndexError, ValueError) as error:
        print(f"spare cases: not written: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
