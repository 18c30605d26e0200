#!/usr/bin/env python3
# A copy of a netlist whose core reset also clears a flop asynchronously, as a
# reset synchronizer with an asynchronous clear would.
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()
end = text.rindex("endmodule")
flop = ("  DFFASRHQNx1_ASAP7_75t_R reset_case_clear (.CLK(clk), .D(1'b1), .RESETN(rst_n), "
        ".SETN(1'b1), .QN(reset_case_clear_qn));\n")
with open(target, "w") as handle:
    handle.write(text[:end] + "  wire reset_case_clear_qn;\n" + flop + text[end:])
