#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from pathlib import Path

FLAVOURS = ("R", "L", "SL")
MODULE = re.compile(r"^module\s+(\w+)", re.M)


def strip_modules(text, patterns):
    kept = []
    position = 0
    for match in MODULE.finditer(text):
        name = match.group(1)
        if not any(fnmatch.fnmatch(name, pattern) for pattern in patterns):
            continue
        end = text.find("endmodule", match.end())
        if end < 0:
            raise ValueError(f"module {name} has no endmodule")
        kept.append(text[position:match.start()])
        position = end + len("endmodule")
    kept.append(text[position:])
    return "".join(kept)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, type=Path, help="the platform's verilog/stdcell folder")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--without", action="append", default=[], metavar="PATTERN",
                        help="leave out modules matching PATTERN (R name)")
    args = parser.parse_args()

    # dff.v repeats flops of the sequential file for another simulator
    sources = sorted(args.kit.glob("asap7sc7p5t_*_RVT_*.v"))
    groups = {re.sub(r"_RVT_.*", "", path.name) for path in sources}
    if groups != {"asap7sc7p5t_AO", "asap7sc7p5t_INVBUF", "asap7sc7p5t_OA", "asap7sc7p5t_SEQ", "asap7sc7p5t_SIMPLE"}:
        print(f"cell models: unexpected model files in {args.kit}: {sorted(groups)}", file=sys.stderr)
        return 1
    empty = args.kit / "empty.v"
    if not empty.is_file():
        print(f"cell models: no {empty}", file=sys.stderr)
        return 1

    # The kit models the RVT cells only. LVT and SLVT cells behave the same,
    # so their models are the RVT text with the suffix changed.
    args.out.mkdir(parents=True, exist_ok=True)
    listing = []
    for flavour in FLAVOURS:
        for source in sources:
            text = strip_modules(source.read_text(), args.without)
            if flavour != "R":
                text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
            target = args.out / source.name.replace("_RVT_", f"_{flavour}VT_")
            target.write_text(text)
            listing.append(target)
    listing.append(empty)

    modules = sum(len(MODULE.findall(path.read_text())) for path in listing)
    (args.out / "cells.f").write_text("".join(f"{path.resolve()}\n" for path in listing))
    print(f"cell models: {modules} modules in {len(listing)} files under {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
