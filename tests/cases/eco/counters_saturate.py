# RX_BLOCKS and TX_BLOCKS (words 0 and 1) stop at all ones again, as in
# release 1.0, on a netlist in which they roll over at 2^32.
from counters_rollover import COMPARED, ROLLING, SOURCES, counters, inputs, select  # noqa: F401

PREFIX = "eco_saturate"


def before(state):
    return counters(state, ROLLING)


def after(state):
    return counters(state, ())
