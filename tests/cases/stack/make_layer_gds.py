#!/usr/bin/env python3
"""Write a one-cell GDS with a single rectangle on a named metal layer."""

import argparse
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def gds_layer(platform, name):
    lyt = os.path.join(platform, "KLayout", "asap7.lyt")
    text = ElementTree.parse(lyt).getroot().findtext("reader-options/lefdef/layer-map") or ""
    for entry in re.findall(r"'([^']*)'", text):
        match = re.fullmatch(r"\s*([^ .:]+)\s*:\s*(\d+)/(\d+)\s*", entry)
        if match and match.group(1) == name:
            return int(match.group(2)), int(match.group(3))
    sys.exit(f"make_layer_gds: {name} has no drawing layer in {lyt}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--layer", default="M8")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    number, datatype = gds_layer(arguments.reference, arguments.layer)
    layout = db.Layout()
    layout.dbu = 0.00025
    cell = layout.create_cell("stack_case")
    cell.shapes(layout.layer(number, datatype)).insert(db.DBox(0.0, 0.0, 2.0, 0.04))
    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    layout.write(arguments.output)
    print(f"make_layer_gds: {arguments.output} has one {arguments.layer} shape on {number}/{datatype}")


if __name__ == "__main__":
    main()
