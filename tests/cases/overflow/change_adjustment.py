#!/usr/bin/env python3
# A copy of the platform's router settings in which one layer keeps a
# different share of its tracks, and an empty stage-end report beside it, so
# that the settings alone can fail the check.
import argparse
import os
import shutil
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("platform", help="platform folder with config.mk and fastroute.tcl")
    parser.add_argument("output", help="folder for the copy")
    parser.add_argument("--layer", default="M6")
    parser.add_argument("--adjustment", type=float, default=0.35)
    parser.add_argument("--report", default="congestion_post_recover_power.rpt")
    args = parser.parse_args()

    os.makedirs(args.output, exist_ok=True)
    for name in ("config.mk", "fastroute.tcl"):
        source = os.path.join(args.platform, name)
        if not os.path.isfile(source):
            print(f"change adjustment: no {source}", file=sys.stderr)
            return 1
        shutil.copy(source, args.output)
    with open(os.path.join(args.output, "fastroute.tcl"), "a") as stream:
        stream.write(f"set_global_routing_layer_adjustment {args.layer} {args.adjustment}\n")
    open(os.path.join(args.output, args.report), "w").close()
    print(f"change adjustment: {args.layer} at {args.adjustment} in {args.output}/fastroute.tcl, "
          f"empty {args.report} beside it")
    return 0


if __name__ == "__main__":
    sys.exit(main())
