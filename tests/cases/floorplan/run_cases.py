#!/usr/bin/env python3
"""Run the floorplan check on each case and compare with the expected verdict."""

import argparse
import pathlib
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parents[2]

# case, stage, exit code, line the check must print
CASES = [
    ("good", "place", 0, "floorplan check passed"),
    ("good", "floorplan", 1, "FAIL utilization: 18.0%"),
    ("wide_die", "place", 1, "FAIL outline: die and core 0.000 0.000 198.694 125.550"),
    ("turned_macro", "place", 1, "FAIL macro orientation: u_context.g_ram\\[3\\].u_ram.u_macro S"),
    ("pin_on_north_edge", "place", 1, "FAIL pin side: ing_block[5] on the north edge"),
    ("chain_on_wrong_clock", "place", 1, "FAIL scan chain: chain 7 on ring_clk"),
    ("cell_in_channel", "place", 1, "FAIL channel: u_context.g_ram\\[1\\].u_ram.u_macro pins east"),
    ("truncated", "place", 2, "FAIL input: DEF has no PINS section"),
    ("missing", "place", 2, "FAIL input: cannot read DEF"),
]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", default=str(ROOT / "build" / "platform" / "asap7_m7"))
    args = parser.parse_args()

    cases = ROOT / "build" / "floorplan_cases"
    cases.mkdir(parents=True, exist_ok=True)
    subprocess.run([sys.executable, str(HERE / "make_cases.py"), str(cases)], check=True)
    mismatches = 0
    for case, stage, code, line in CASES:
        result = subprocess.run(
            [sys.executable, str(ROOT / "scripts" / "check_floorplan.py"), "--stage", stage,
             "--def", str(cases / f"{case}.def"), "--platform", args.platform,
             "--config", str(ROOT / "flow" / "config.mk")],
            capture_output=True, text=True)
        printed = result.stdout.splitlines()
        matched = result.returncode == code and any(text.startswith(line) for text in printed)
        print(f"{'ok  ' if matched else 'MISS'} {case} ({stage}): exit {result.returncode}, expected {code}, '{line}'")
        if not matched:
            mismatches += 1
            print("\n".join(f"     {text}" for text in printed if not text.startswith("PASS")))
    print(f"{len(CASES) - mismatches} of {len(CASES)} cases as expected")
    return 1 if mismatches else 0


if __name__ == "__main__":
    sys.exit(main())
