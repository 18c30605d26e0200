#!/usr/bin/env python3
# a clock report whose clk insertion minimum is 2 ps later
import re
import sys

text = open(sys.argv[1]).read()
moved, count = re.subn(r"(clock clk: \d+ registers, insertion delay min )([\d.]+)",
                       lambda match: f"{match.group(1)}{float(match.group(2)) + 2:.1f}", text, count=1)
if count != 1:
    sys.exit("move_insertion: no clk insertion line")
open(sys.argv[2], "w").write(moved)
