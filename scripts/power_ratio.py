#!/usr/bin/env python3
import argparse
import sys


def read_result(path):
    result = {}
    with open(path) as source:
        for line in source:
            key, _, value = line.strip().partition(" ")
            result[key] = value
    if "standard_cell_watts" not in result:
        raise ValueError(f"no standard-cell power in {path}")
    result["standard_cell_watts"] = float(result["standard_cell_watts"])
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("idle")
    parser.add_argument("load")
    parser.add_argument("--limit", type=float, default=15.0, help="largest idle share of full-load power in percent")
    args = parser.parse_args()

    try:
        idle = read_result(args.idle)
        load = read_result(args.load)
    except (OSError, ValueError) as error:
        print(f"IDLE POWER FAIL: {error}")
        return 1
    if load["standard_cell_watts"] <= 0.0:
        print("IDLE POWER FAIL: no full-load power")
        return 1

    print(f"idle power: netlist {load.get('netlist')}, parasitics {load.get('parasitics')}")
    print(f"idle power: idle {idle['standard_cell_watts'] * 1e3:.3f} mW from {idle.get('activity')}")
    print(f"idle power: full load {load['standard_cell_watts'] * 1e3:.3f} mW from {load.get('activity')}")
    ratio = 100.0 * idle["standard_cell_watts"] / load["standard_cell_watts"]
    verdict = "PASS" if ratio <= args.limit else "FAIL"
    print(f"IDLE POWER {verdict}: idle standard-cell power {ratio:.1f}% of full load "
          f"({idle['standard_cell_watts'] * 1e3:.3f} of {load['standard_cell_watts'] * 1e3:.3f} mW, at most {args.limit:g}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
