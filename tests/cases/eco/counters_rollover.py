# RX_BLOCKS and TX_BLOCKS (words 0 and 1) roll over at 2^32 instead of
# stopping at all ones, the error counts still stop. The points are the
# write data of the counter memories and the snapshot registers, the free
# inputs the modify stage's registers.
WORDS = 6
ROLLING = (0, 1)
ACCUMULATED = {0: (29, 7), 1: (24, 5), 2: (19, 5), 3: (12, 7), 4: (5, 7), 5: (0, 5)}
PREFIX = "eco_rollover"

COMPARED = [
    (r"u_counters\.g_ram\[(\d)\]\.u_ram\.u_macro/wdata_in\[(\d+)\]",
     lambda match: (f"w{2 * int(match.group(1)) + int(match.group(2)) // 32}", int(match.group(2)) % 32)),
    (r"u_counters\.snapshot_counters\[(\d+)\]\$_DFF_P_/D",
     lambda match: (f"w{int(match.group(1)) // 32}", int(match.group(1)) % 32)),
]

SOURCES = [
    (r"u_counters\.modify_data\[(\d+)\]\$_DFF_P_", "data"),
    (r"u_counters\.modify_accumulated\[(\d+)\]\$_DFF_P_", "accumulated"),
    (r"u_counters\.modify_clear\$_DFF_P_", "clear"),
]


def stored_value(generator):
    kind = generator.randrange(6)
    if kind == 0:
        return generator.getrandbits(32)
    if kind in (1, 2):
        return 0xFFFFFF00 | generator.getrandbits(8)
    if kind == 3:
        return 0xFFFFFFFF - generator.randrange(130)
    if kind == 4:
        return (0xFFFFFF00 | generator.getrandbits(8)) & ~(1 << generator.randrange(8, 32))
    return generator.getrandbits(8)


# words near all ones, so that most samples carry into the upper 24 bits
def inputs(generator):
    stored = [stored_value(generator) for _ in range(WORDS)]
    added = [generator.getrandbits(ACCUMULATED[w][1]) for w in range(WORDS)]
    clear = int(generator.randrange(8) == 0)
    return {
        "data": sum(value << (32 * w) for w, value in enumerate(stored)),
        "accumulated": sum(value << ACCUMULATED[w][0] for w, value in enumerate(added)),
        "clear": clear,
    }


def counters(state, rolling):
    result = {}
    for w, (low, width) in ACCUMULATED.items():
        stored = (state["data"] >> (32 * w)) & 0xFFFFFFFF
        added = (state["accumulated"] >> low) & ((1 << width) - 1)
        if state["clear"]:
            value = added
        elif stored + added > 0xFFFFFFFF:
            value = (stored + added) & 0xFFFFFFFF if w in rolling else 0xFFFFFFFF
        else:
            value = stored + added
        result[f"w{w}"] = value
    return result


def before(state):
    return counters(state, ())


def after(state):
    return counters(state, ROLLING)


# The carry out of the low byte selects when a point's last gate is rewired,
# because the upper 24 bits are a carry select in the RTL.
def select(state):
    result = {}
    for w, (low, width) in ACCUMULATED.items():
        stored = (state["data"] >> (32 * w)) & 0xFF
        added = (state["accumulated"] >> low) & ((1 << width) - 1)
        result[f"w{w}"] = 0xFFFFFFFF if stored + added > 0xFF else 0
    return result
