#!/usr/bin/env python3
"""Write small placed DEFs of tcx for the floorplan check: one good, the rest with one fault each."""

import os
import pathlib
import sys

HERE = pathlib.Path(__file__).resolve().parent
PINS = HERE.parents[2] / "flow" / "pins"
OUT = pathlib.Path(sys.argv[1]) if len(sys.argv) > 1 else HERE.parents[2] / "build" / "floorplan_cases"
DBU = 1000
MARGIN = 2.16
CORE_W, CORE_H = 193.374, 121.23
DIE_W, DIE_H = CORE_W + 2 * MARGIN, CORE_H + 2 * MARGIN
ROW_H, SITE_W = 0.27, 0.054

# macro rows as the floorplan lays them out, with x spans on a 196 um core
# and C marking a channel before a macro
GROUPS = [
    ("u_ingress_buffer", "fakeregfile_128x64", 8.36, 33.6, "south", 22, 90, "MY C-R0 MY C-R0 MY"),
    ("u_counters", "fakeregfile_64x64", 8.36, 28.0, "south", 100, 142, "R0 MY C-R0"),
    ("u_context", "fakeregfile_64x64", 8.36, 28.0, "north", 22, 138,
     "R0 MY C-R0 MY C-R0 MY C-R0 MY C-R0"),
]
DEF_ORIENT = {"R0": "N", "MY": "FN"}
# the south row is turned upside down
SOUTH_ORIENT = {"R0": "FS", "MY": "S"}


def um(value):
    return int(round(value * DBU))


def macros():
    scale = CORE_W / 196.0
    placed, channels = [], []
    for group, master, width, height, edge, span_lx, span_ux, slots in GROUPS:
        slots = slots.split()
        span_lx = MARGIN + span_lx * scale
        span_ux = MARGIN + span_ux * scale
        count = sum(slot.startswith("C-") for slot in slots)
        channel = (span_ux - span_lx - len(slots) * width) / max(1, count)
        y = MARGIN if edge == "south" else MARGIN + CORE_H - height
        y = (y // 0.048) * 0.048 if edge == "north" else y
        x = span_lx
        for index, slot in enumerate(slots):
            if slot.startswith("C-"):
                channels.append((x, x + channel, edge, height))
                x += channel
            name = f"{group}.g_ram\\[{index}\\].u_ram.u_macro"
            orient = slot[-2:]
            if edge == "south":
                orient = SOUTH_ORIENT[orient]
            placed.append((name, master, x, y, orient))
            x += width
        if group == "u_ingress_buffer":
            ingress_ux = x
        if group == "u_counters":
            channels.append((ingress_ux, span_lx, "south", 28.0))
    return placed, channels


def pins(moved=None):
    moved = moved or {}
    lines = []
    for edge in ("west", "east", "north"):
        order = [line.split() for line in (PINS / f"{edge}.txt").read_text().splitlines()]
        for index, (name, layer) in enumerate(order):
            step = (index + 0.5) / len(order)
            if edge == "north":
                x, y = MARGIN + (138 + 26 * step) * CORE_W / 196, DIE_H
            else:
                x, y = (0.0 if edge == "west" else DIE_W), MARGIN + step * CORE_H
            x, y = moved.get(name, (x, y))
            half = {"M4": 12, "M5": 12, "M6": 16}[layer]
            shape = f"( -{half} -42 ) ( {half} 42 )" if layer == "M5" else f"( -35 -{half} ) ( 35 {half} )"
            inputs = ("ing_", "ring_in", "scan_in", "scan_en", "scan_mode", "clk", "rst_n",
                      "ring_clk", "ring_rst_n", "egr_credit")
            direction = "INPUT" if name.startswith(inputs) else "OUTPUT"
            lines.append(f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL "
                         f"+ PORT + LAYER {layer} {shape} + FIXED ( {um(x)} {um(y)} ) N ;")
    return lines


def chains():
    """Two scan flops a chain in the central band, chain 7 on ring_clk."""
    flops, nets = [], []
    for chain in range(8):
        names = [f"chain{chain}_flop{k}" for k in range(2)]
        for k, name in enumerate(names):
            flops.append((name, "SDFHx1_ASAP7_75t_R", 40 + 16 * chain + 4 * k, 60.48))
        nets.append(f"    - scan_in[{chain}] ( PIN scan_in[{chain}] ) ( {names[0]} SI ) ;")
        nets.append(f"    - q{chain}_0 ( {names[0]} QN ) ( {names[1]} SI ) ( {names[1]} D ) ;")
        nets.append(f"    - scan_out[{chain}] ( PIN scan_out[{chain}] ) ( {names[1]} QN ) ;")
        clock = "ring_clk" if chain == 7 else "clk"
        nets.append(f"    - d{chain} ( PIN {clock} ) ( {names[0]} CLK ) ( {names[1]} CLK ) ;")
    return flops, nets


def write(name, placed, channels, flops, nets, pin_lines):
    # the chains' clock nets share the clock ports, so merge them per port
    merged, clock_loads = [], {"clk": [], "ring_clk": []}
    for net in nets:
        if net.startswith("    - d"):
            words = net.split()
            clock_loads[words[4]].append(" ".join(words[6:-1]))
        else:
            merged.append(net)
    for clock, loads in clock_loads.items():
        merged.append(f"    - {clock} ( PIN {clock} ) {' '.join(loads)} ;")

    rows = int(round(CORE_H / ROW_H))
    sites = int(round(CORE_W / SITE_W))
    text = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN tcx ;",
            f"UNITS DISTANCE MICRONS {DBU} ;", f"DIEAREA ( 0 0 ) ( {um(DIE_W)} {um(DIE_H)} ) ;",
            f"ROW ROW_0 asap7sc7p5t {um(MARGIN)} {um(MARGIN)} N DO {sites} BY 1 STEP {um(SITE_W)} 0 ;",
            f"ROW ROW_{rows - 1} asap7sc7p5t {um(MARGIN)} {um(MARGIN + (rows - 1) * ROW_H)} FS "
            f"DO {sites} BY 1 STEP {um(SITE_W)} 0 ;",
            f"COMPONENTS {len(placed) + len(flops)} ;"]
    for inst, master, x, y, orient in placed:
        text.append(f"    - {inst} {master} + FIXED ( {um(x)} {um(y)} ) {DEF_ORIENT.get(orient, orient)} ;")
    for inst, master, x, y in flops:
        text.append(f"    - {inst} {master} + PLACED ( {um(x)} {um(y)} ) N ;")
    text.append("END COMPONENTS")
    text.append(f"PINS {len(pin_lines)} ;")
    text += pin_lines
    text.append("END PINS")
    text.append(f"BLOCKAGES {len(channels)} ;")
    for lx, ux, edge, height in channels:
        ly, uy = (MARGIN, MARGIN + height + 2) if edge == "south" else (MARGIN + CORE_H - height - 2,
                                                                        MARGIN + CORE_H)
        text.append(f"    - PLACEMENT RECT ( {um(lx)} {um(ly)} ) ( {um(ux)} {um(uy)} ) ;")
    text.append("END BLOCKAGES")
    text.append("SPECIALNETS 0 ;")
    text.append("END SPECIALNETS")
    text.append(f"NETS {len(merged)} ;")
    text += merged
    text += ["END NETS", "END DESIGN", ""]
    (OUT / f"{name}.def").write_text("\n".join(text))


def main():
    placed, channels = macros()
    flops, nets = chains()
    write("good", placed, channels, flops, nets, pins())

    # a context macro turned R180
    turned = [(n, m, x, y, "S" if "u_context.g_ram\\[3\\]" in n else o) for n, m, x, y, o in placed]
    write("turned_macro", turned, channels, flops, nets, pins())

    # an ingress data pin on the north edge
    write("pin_on_north_edge", placed, channels, flops, nets, pins({"ing_block[5]": (150.0, DIE_H)}))

    # chain 7 clocked by clk
    crossed = [net.replace("- d7 ( PIN ring_clk )", "- d7 ( PIN clk )") for net in nets]
    write("chain_on_wrong_clock", placed, channels, flops, crossed, pins())

    # a flop in the middle of the first channel of the context row
    lx, ux, _, _ = [channel for channel in channels if channel[2] == "north"][0]
    intruder = flops + [("stray_flop", "SDFHx1_ASAP7_75t_R", (lx + ux) / 2, 110.0)]
    write("cell_in_channel", placed, channels, intruder, nets, pins())

    # the good layout on a die one micron wider than the frozen outline
    good = (OUT / "good.def").read_text()
    wide = f"DIEAREA ( 0 0 ) ( {um(DIE_W)} {um(DIE_H)} ) ;"
    assert wide in good
    (OUT / "wide_die.def").write_text(good.replace(wide, f"DIEAREA ( 0 0 ) ( {um(DIE_W + 1.0)} {um(DIE_H)} ) ;"))

    # the good layout cut off after 4000 characters
    (OUT / "truncated.def").write_text(good[:4000])


if __name__ == "__main__":
    main()
