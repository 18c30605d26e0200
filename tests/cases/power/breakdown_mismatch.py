#!/usr/bin/env python3
# A copy of a sign-off report.json with power_mw raised by 0.1 mW, which the
# power breakdown must refuse.
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("output")
    parser.add_argument("--add-mw", type=float, default=0.1)
    args = parser.parse_args()

    with open(args.report) as stream:
        report = json.load(stream)
    figures = report.get("figures", {})
    if not isinstance(figures.get("power_mw"), (int, float)):
        print(f"breakdown mismatch: no power_mw in {args.report}", file=sys.stderr)
        return 1
    before = figures["power_mw"]
    figures["power_mw"] = before + args.add_mw
    with open(args.output, "w") as stream:
        json.dump(report, stream, indent=1)
    print(f"breakdown mismatch: power_mw {before:.5f} made {figures['power_mw']:.5f} mW in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
