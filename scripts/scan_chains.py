#!/usr/bin/env python3
import argparse
import re
import sys

CLOCKS = ["clk"] * 7 + ["ring_clk"]


def read_chains(path):
    chains = {}
    current = None
    with open(path) as source:
        for number, line in enumerate(source, 1):
            line = line.strip()
            if not line:
                continue
            header = re.fullmatch(r"chain (\d+) (\S+) (\d+)", line)
            if header:
                chain, clock, count = int(header.group(1)), header.group(2), int(header.group(3))
                if chain in chains:
                    raise ValueError(f"line {number}: chain {chain} listed twice")
                current = chains[chain] = {"clock": clock, "count": count, "flops": []}
            elif current is None or " " in line:
                raise ValueError(f"line {number}: unparsed '{line}'")
            else:
                current["flops"].append(line)
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chains", help="chain report of the stitching step")
    parser.add_argument("--plusargs", required=True, help="file for the bench's chain lengths")
    args = parser.parse_args()

    try:
        chains = read_chains(args.chains)
    except (OSError, ValueError) as error:
        print(f"SCAN CHECK FAIL: cannot read {args.chains}: {error}")
        return 1

    faults = []
    if sorted(chains) != list(range(len(CLOCKS))):
        faults.append(f"chains {sorted(chains)}, expected 0 to {len(CLOCKS) - 1}")
    seen = {}
    for chain, entry in sorted(chains.items()):
        if chain < len(CLOCKS) and entry["clock"] != CLOCKS[chain]:
            faults.append(f"chain {chain} on {entry['clock']}, expected {CLOCKS[chain]}")
        if entry["count"] != len(entry["flops"]):
            faults.append(f"chain {chain} announces {entry['count']} flops and lists {len(entry['flops'])}")
        for flop in entry["flops"]:
            if flop in seen:
                faults.append(f"{flop} in chains {seen[flop]} and {chain}")
            seen[flop] = chain
    if faults:
        for fault in faults:
            print(f"scan chains: {fault}")
        print(f"SCAN CHECK FAIL: {len(faults)} faults in {args.chains}")
        return 1

    with open(args.plusargs, "w") as output:
        for chain, entry in sorted(chains.items()):
            output.write(f"+chain_length_{chain}={entry['count']}\n")
    print("scan chains: " + ", ".join(f"{chain}: {entry['count']}" for chain, entry in sorted(chains.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
