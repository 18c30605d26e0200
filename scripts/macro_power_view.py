#!/usr/bin/env python3
import argparse
import re
import sys


def fail(message):
    print(f"macro power view: {message}")
    sys.exit(1)


def strip_groups(text, name):
    # drops every "name(...) { ... }" group, braces matched
    pattern = re.compile(r"\b" + name + r"\s*\([^)]*\)\s*\{")
    pieces = []
    position = 0
    count = 0
    for match in pattern.finditer(text):
        if match.start() < position:
            continue
        depth = 1
        cursor = match.end()
        while depth:
            if cursor >= len(text):
                fail(f"unbalanced braces in a {name} group")
            depth += {"{": 1, "}": -1}.get(text[cursor], 0)
            cursor += 1
        pieces.append(text[position:match.start()])
        position = cursor
        count += 1
    pieces.append(text[position:])
    return "".join(pieces), count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()
    text, groups = strip_groups(text, "internal_power")
    if groups == 0:
        fail(f"no internal_power group in {args.source}")
    text, leakages = re.subn(r"(\bcell_leakage_power\s*:\s*)[0-9.eE+-]+", r"\g<1>0", text)
    if leakages != 1:
        fail(f"{leakages} cell_leakage_power attributes in {args.source}, one expected")
    if re.search(r"\b(internal_power|rise_power|fall_power|leakage_power)\s*\(", text):
        fail("a power group is left")
    with open(args.target, "w") as handle:
        handle.write(text)
    print(f"macro power view: {args.target} without {groups} internal power groups and with no leakage")


if __name__ == "__main__":
    main()
