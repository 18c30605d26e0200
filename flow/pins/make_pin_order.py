#!/usr/bin/env python3
"""Write the pin order of tcx's west, east and north edges, one port bit and its layer a line."""

import argparse
import pathlib

LANES = 4
LANE_BITS = 66

PORTS = {
    "west": {"ing_valid": 4, "ing_client": 5, "ing_block": 264},
    "east": {"egr_valid": 1, "egr_block": 513, "egr_crc": 16, "egr_client": 5,
             "egr_last": 1, "egr_credit": 1},
    "north": {"clk": 1, "rst_n": 1, "ring_clk": 1, "ring_rst_n": 1,
              "ring_in_data": 8, "ring_in_frame": 1, "ring_out_data": 8,
              "ring_out_frame": 1, "scan_en": 1, "scan_mode": 1,
              "scan_in": 8, "scan_out": 8},
}


def bus(name, width):
    return [f"{name}[{i}]" for i in range(width)]


def bits(ports):
    return {bit for name, width in ports.items()
            for bit in (bus(name, width) if width > 1 else [name])}


def west_order():
    # each lane keeps its 66 bits together and starts with its own valid bit;
    # the client id sits between lanes 1 and 2, next to the centre of the edge
    order = []
    for lane in range(LANES):
        if lane == 2:
            order += bus("ing_client", 5)
        order.append(f"ing_valid[{lane}]")
        order += [f"ing_block[{LANE_BITS * lane + bit}]" for bit in range(LANE_BITS)]
    return order


def east_order():
    # block halves at the ends; the control bits and the CRC face the
    # centre of the edge, where the encoder and CRC logic sit
    return (bus("egr_block", 513)[:256]
            + ["egr_valid", "egr_last"] + bus("egr_client", 5) + ["egr_credit"]
            + bus("egr_crc", 16)
            + bus("egr_block", 513)[256:])


def north_order():
    return (bus("scan_in", 8) + ["scan_en", "scan_mode", "rst_n", "clk",
                                 "ring_clk", "ring_rst_n", "ring_in_frame"]
            + bus("ring_in_data", 8) + bus("ring_out_data", 8)
            + ["ring_out_frame"] + bus("scan_out", 8))


def with_layers(order, layers):
    return [f"{pin} {layers[i % len(layers)]}" for i, pin in enumerate(order)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=pathlib.Path(__file__).resolve().parent, type=pathlib.Path)
    args = parser.parse_args()

    # neighbouring pins alternate between metals, listed from south to north
    # on the west and east edges and from west to east on the north edge
    edges = {
        "west": with_layers(west_order(), ["M4", "M6"]),
        "east": with_layers(east_order(), ["M4", "M6"]),
        "north": with_layers(north_order(), ["M5"]),
    }
    for edge, lines in edges.items():
        pins = [line.split()[0] for line in lines]
        if len(pins) != len(set(pins)) or set(pins) != bits(PORTS[edge]):
            raise SystemExit(f"{edge} edge: order does not list each port bit exactly once")

    for edge, lines in edges.items():
        (args.out / f"{edge}.txt").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
