Interface specification
=======================

The engine ``tcx`` receives 64B/66B blocks of up to 20 Ethernet clients on its
west edge, transcodes each client's stream into 513-bit blocks and sends them,
with a CRC-16 over every group of four, to the ODU mapper on its east edge. A
control ring on the north edge programs it. This document states what is seen
at the ports and through the ring registers, in enough detail to verify the
engine from outside.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period (``func``)
     - period (``shift``)
     - ports on it
   * - ``clk``
     - 1.0 ns (``tcx``), 0.909 ns (``tcx_g11``)
     - 10 ns
     - ``ing_*``, ``egr_*``, ``rst_n``, scan chains 0 to 6
   * - ``ring_clk``
     - 4.0 ns, at most 6.67 ns (``tcx``) or 6.06 ns (``tcx_g11``)
     - 10 ns
     - ``ring_*``, scan chain 7

The block comes in two grades with the same ports and behaviour in cycles:
``tcx`` at 1.0 GHz and ``tcx_g11`` at 1.1 GHz. The two clocks are
asynchronous to each other. Every register samples on the
rising edge.

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Both are
active low and asynchronous to the clocks. Each passes through a two-flop
synchronizer in its own domain on both edges, so that the domain's internal
reset rises and falls only at rising edges of its clock. The synchronizer's
output changes at the second rising edge of the clock after the reset input
changes, or at the third if the first edge falls inside the synchronizer's
setup window. The ring's internal reset follows that output at once, and the
core's 23 ``clk`` cycles later, so that the ring can refuse accesses before
the core is in reset (section Reset behaviour). The edge at which the internal
reset rises is called TA (core) or RA (ring), and the edge at which it falls
T0 (core) or R0 (ring). TA is therefore the 25th rising edge of ``clk`` after
``rst_n`` falls and T0 the 25th after it rises (either the 26th in the case
above),
and RA and R0 are the second (or third) rising edge of ``ring_clk``. Up to TA
the domain works as usual, except that the core takes no new ring access
from TA - 22 on. A reset must stay asserted for at least 16 cycles of ``clk``
(core) or 4 cycles of ``ring_clk`` (ring), with the clock running. These
lengths are counted from the fall of the reset input and include the up to
three edges of the synchronizer, so that reset reaches every register behind
a clock gate.

``scan_mode`` holds both internal resets inactive and is 0 in normal
operation. ``scan_en`` switches every scan flop to shift and opens every clock
gate. In mode ``func`` both are 0. In mode ``shift`` both are 1 and each clock
shifts its own chains, seven on ``clk`` and one on ``ring_clk``. Scan flops
have a single inverted output, so every chain inverts at each stage.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     -
     - core reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock
   * - ``ring_rst_n``
     - in
     - 1
     -
     - ring reset, active low
   * - ``ing_valid``
     - in
     - 4
     - ``clk``
     - lane valid, bit k for lane k
   * - ``ing_client``
     - in
     - 5
     - ``clk``
     - client of the word, 0 to 19
   * - ``ing_block``
     - in
     - 264
     - ``clk``
     - lane k in bits 66k+65 to 66k
   * - ``egr_valid``
     - out
     - 1
     - ``clk``
     - a 513-bit block is presented
   * - ``egr_block``
     - out
     - 513
     - ``clk``
     - the 513-bit block
   * - ``egr_crc``
     - out
     - 16
     - ``clk``
     - CRC state after this block
   * - ``egr_client``
     - out
     - 5
     - ``clk``
     - client of the block
   * - ``egr_last``
     - out
     - 1
     - ``clk``
     - fourth block of a CRC group
   * - ``egr_credit``
     - in
     - 1
     - ``clk``
     - one credit returned in each cycle it is high
   * - ``ring_in_data``
     - in
     - 8
     - ``ring_clk``
     - ring byte from the previous engine
   * - ``ring_in_frame``
     - in
     - 1
     - ``ring_clk``
     - first byte of a frame
   * - ``ring_out_data``
     - out
     - 8
     - ``ring_clk``
     - ring byte to the next engine
   * - ``ring_out_frame``
     - out
     - 1
     - ``ring_clk``
     - first byte of a frame
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``scan_mode``
     - in
     - 1
     -
     - test mode, holds the internal resets inactive
   * - ``scan_in``
     - in
     - 8
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     -
     - scan chain outputs

Every input except the clocks is captured by a register next to its edge, and
every output is driven by one. Ingress pins are on the west edge, egress pins
and ``egr_credit`` on the east edge, and the ring, scan, clock and reset pins
on the north edge. The pin orders for both neighbours are part of the hand-off.

Block format
------------

Each ingress lane carries one 66-bit block. In lane k, bits 66k+1 to 66k are
the sync header and bits 66k+65 to 66k+2 the 64-bit payload. Bit 66k+1 holds
the first sync-header bit on the line and bit 66k the second, so the codes
below read as IEEE 802.3 clause 49 writes them. Payload bit 0 is the first
payload bit on the line, and payload bits 7 to 0 hold the block type of a
control block.

.. list-table::
   :header-rows: 1

   * - sync header
     - block
   * - ``2'b01``
     - data block
   * - ``2'b10``
     - control block
   * - ``2'b00``, ``2'b11``
     - header error

A control block must carry one of the 15 block types of IEEE 802.3 clause 49.
Each is given a 4-bit code for the 513-bit block:

.. list-table::
   :header-rows: 1

   * - block type
     - code
   * - 0x1E
     - 0x0
   * - 0x2D
     - 0x1
   * - 0x33
     - 0x2
   * - 0x66
     - 0x3
   * - 0x55
     - 0x4
   * - 0x78
     - 0x5
   * - 0x4B
     - 0x6
   * - 0x87
     - 0x7
   * - 0x99
     - 0x8
   * - 0xAA
     - 0x9
   * - 0xB4
     - 0xA
   * - 0xCC
     - 0xB
   * - 0xD2
     - 0xC
   * - 0xE1
     - 0xD
   * - 0xFF
     - 0xE

A block with a header error, or a control block with any other type, is
replaced by an error block before it is stored: a control block of type 0x1E
whose eight 7-bit control characters are all 0x1E (payload bits 7 to 0 are
0x1E, and bits 7i+14 to 7i+8 are 0x1E for i = 0 to 7). The replacement is
counted in HEADER_ERRORS of the client for a header error, and in TYPE_ERRORS
for a control block with an invalid type.

Ingress
-------

A word is presented in every cycle in which ``ing_valid`` is not zero. Lanes
must be valid from lane 0 upwards, so the legal values of ``ing_valid`` are
``4'b0001``, ``4'b0011``, ``4'b0111`` and ``4'b1111``, carrying one to four
blocks. There is no backpressure. A word is checked in this order:

#. ``ing_valid`` is not one of the legal values: the word is dropped. It is
   counted in LANE_ERRORS of its client if the client is enabled, and in
   UNPROVISIONED_WORDS otherwise.
#. ``ing_client`` is 20 or more, or the client is disabled: the word is
   dropped and counted in UNPROVISIONED_WORDS.
#. The client's queue is full: the word is dropped and counted in
   DROPPED_WORDS of the client.
#. Otherwise the word is accepted. Its blocks are checked and replaced as the
   block format says, stored as one entry of the client's queue, and counted in
   RX_BLOCKS.

Each client has a queue in its own region of the 128-entry ingress buffer,
from entry BASE to entry BASE + SIZE - 1, which CLIENT_CONFIG sets. A queue
holds at most SIZE words, whatever their number of lanes. Regions of enabled
clients must not overlap, and BASE + SIZE must not exceed 128. The engine does
not check either rule.

Blocks of a client are transcoded in arrival order: words in the order they
were accepted, and within a word lane 0 first.

Throughput
----------

The engine issues at most one slot per ``clk`` cycle. A slot takes one word
from one client's queue, so a word with fewer than four lanes still uses a
whole slot. With every client backlogged with full words and enough credits
the engine transcodes four blocks per cycle, 4.0 G blocks/s at 1.0 GHz. Clients
of 240 Gb/s in all, with 100 ppm, send 3.7504 G blocks/s, which need 0.9376 G
slots/s as full words. The remaining 62 M slots/s (6.2% of all slots) carry the
extra slots that partial words take. A mix that needs more slots than that
fills the queues and loses words, which are counted in DROPPED_WORDS.

Calendar and scheduling
-----------------------

The calendar has two banks of ``CAL_DEPTH`` entries (160 in this design). Each
entry names a client and is either dedicated to it or shared. The active bank
issues one entry per cycle, from entry 0 to its length less one, and then wraps
to entry 0. The ring writes only the inactive bank (entries and length). A
bank of length 0 is empty. When the active bank is empty the engine is idle.

In each cycle in which the active bank is not empty and the credit count is
not zero, the current entry is used and the pointer advances. The slot goes to:

#. the entry's client, if the entry is dedicated and that client's queue is
   not empty;
#. otherwise, the enabled client whose queue is not empty and whose region has
   the fewest free entries (SIZE less the words queued), the lowest client
   number breaking a tie;
#. no one, if every queue is empty. No slot is issued and no credit is used.

When the credit count is zero, the pointer holds and no slot is issued.

A switch request (register CAL_SWITCH) takes effect at the next wrap of the
active bank: the cycle after the last entry is used, entry 0 of the other bank
is used. If the active bank is empty the switch takes effect in the next
cycle. The switch pending flag in ENGINE_STATUS is set from the write until
the switch has taken effect. A CAL_SWITCH write while a switch is pending has
no further effect.

While a switch is pending the inactive bank is the one about to become active,
so the ring does not write it: a write of CAL_ENTRY or CAL_LENGTH then gets
SWITCH_PENDING and is not executed. Software waits until bit 1 of
ENGINE_STATUS is 0, or repeats the write until it gets OK, and the write then
goes to the new inactive bank, the one that was active before the switch.
Reads of CAL_ENTRY and CAL_LENGTH while a switch is pending return the bank
about to become active. The ring sees the flag fall up to three ``ring_clk``
cycles after the core, so a write just after the switch has taken effect may
still get SWITCH_PENDING; a write that gets OK never finds a switch pending in
the core.

Software gives each client the whole entries that its rate with 100 ppm fills
(one entry is worth 4000 / ``CAL_DEPTH`` million blocks per second, 25 at 160
entries) and leaves the rest shared.

513-bit block
-------------

Every eight consecutive blocks of a client form one 513-bit block. A slot adds
up to four blocks to the at most seven that the client holds from earlier
slots. When the client then has eight or more, the first eight leave as one
513-bit block and the rest, at most three, stay held. A slot emits at most one
513-bit block. Held blocks stay in the engine until later words of the same
client complete them, and are discarded when the client is disabled or
reconfigured.

Bit 0 of ``egr_block`` is the first bit on the line. Let c be the number of
control blocks among the eight (0 to 8).

- Bit 0 is the flag, 1 when c is 0 and 0 otherwise.
- The remaining 512 bits form eight fields. Field j occupies bits 64j+64 to
  64j+1.
- Fields 0 to c-1 carry the control blocks in their order, fields c to 7 the
  data blocks in their order.
- A data block's field is its payload (payload bit 0 in bit 64j+1).
- A control block's field is its payload with bits 7 to 0 replaced by a byte
  whose bit 0 is 1 if another control block follows in a later field, bits 3
  to 1 are the block's position (0 to 7) among the eight, and bits 7 to 4 are
  its block type code.

This format is the engine's own and is not the 513B code of ITU-T G.709
Annex B, whose flag polarity and type codes differ.

CRC
---

A CRC-16 with generator x^16 + x^12 + x^5 + 1 (0x1021) runs over each group
of four consecutive 513-bit blocks of a client, bit 0 of each block first.
Before the first bit of a group the register is 0xFFFF. For each bit b the
register r becomes ``((r << 1) & 0xFFFF) ^ (((r >> 15) ^ b) ? 0x1021 : 0)``.
There is no reflection and no final inversion.

``egr_crc`` is the register after the block on ``egr_block``. ``egr_last`` is
1 on the fourth block of each group, where ``egr_crc`` is the group's CRC.
Groups are counted per client from the time the client is enabled or
reconfigured.

Egress and credits
------------------

``egr_valid`` is high for one cycle for each 513-bit block, and ``egr_block``,
``egr_crc``, ``egr_client`` and ``egr_last`` belong to it in that cycle. In
cycles with ``egr_valid`` low, ``egr_last`` is 0 and the other three outputs
keep the values of the last block. ``egr_block``, ``egr_crc`` and
``egr_client`` are not reset and are unknown until the first block.

The mapper grants credits, one for each block it can take. The engine keeps a
credit count, which is 0 after a core reset and is loaded by a ring write of
CREDIT_COUNT. The scheduler sees in cycle n + 1 the count of cycle n:

- less 1 if a slot was issued in cycle n (the slot reserves a credit);
- plus 1 if the slot issued in cycle n - 3 emits no block or was cancelled
  (its reservation is released);
- plus 1 if ``egr_credit`` was high in cycle n - 1.

A ring write of CREDIT_COUNT sets the count instead, and the changes of that
cycle are lost, so software loads the count only while the engine is idle. The
count is 8 bits wide, and the mapper never holds more than 255 credits.

After a core reset the mapper may still hold blocks of this engine and owe
credits for them, and the engine cannot tell such a late credit from a new
one. Software therefore loads CREDIT_COUNT after a core reset only once the
mapper has emptied its buffer of the blocks that this engine sent before the
reset and has returned or discarded every credit for them; the value loaded
is the mapper's whole free space for this engine. Credits that arrive between
T0 and the load are overwritten by the load. A credit for an old block that
arrives after the load would stay in the count for good, and a load while the
mapper still holds old blocks would let the engine send more blocks than the
mapper can take.

A slot issued in cycle t presents its block on ``egr_valid`` in cycle t + 6. If
the mapper returns the credit L cycles after it sees ``egr_valid`` (L is 0 or
more), the credit can be used again in cycle t + 8 + L. The minimum initial
count for one slot per cycle, even if every slot emitted a block, is therefore
8 + L. At full load of full words every other slot of a client emits, so
fewer credits suffice there, but the count must not be loaded below 8 + L.

Control ring
------------

The engines of a line card form a daisy chain on ``ring_clk``. Each engine
passes every byte on with a delay of exactly two ``ring_clk`` cycles: a byte
sampled on ``ring_in_data`` and ``ring_in_frame`` at rising edge k is sampled
by the next engine at rising edge k + 2. An engine changes only the bytes of
the frames addressed to it, and the hop byte of every frame.

Frame format
~~~~~~~~~~~~

A frame is nine bytes long, ``ring_in_frame`` being 1 with byte 0 and 0 with
the others. Bytes outside a frame pass unchanged. A new ``ring_in_frame``
inside a frame starts a new frame, and the unfinished one is ignored.

.. list-table::
   :header-rows: 1

   * - byte
     - content
   * - 0
     - hop count
   * - 1
     - operation
   * - 2, 3
     - register address, bits 15 to 8, then 7 to 0
   * - 4 to 7
     - data, bits 31 to 24 first
   * - 8
     - status, written by the addressed engine

A frame whose hop byte is 0 on arrival is addressed to this engine. Every
engine passes the hop byte on decreased by one (modulo 256), so the engine k
places after the sender is addressed with hop count k.

.. list-table::
   :header-rows: 1

   * - operation
     - meaning
   * - 0x01
     - write: data to the register
   * - 0x02
     - read: post a read of the register
   * - 0x03
     - collect: return the data of the posted read in bytes 4 to 7
   * - other
     - nothing, the frame passes unchanged but for the hop byte

One access at a time crosses to the core. Writes and posted reads are started
when the status byte has passed, and only with status OK. A posted read
completes some cycles later, and its data is held until a collect frame takes
it or a later read replaces it.

.. list-table::
   :header-rows: 1

   * - status
     - name
     - meaning
   * - 0x01
     - OK
     - write or read started; collect returns data
   * - 0x02
     - BUSY
     - an earlier access has not completed; the frame is not executed
   * - 0x03
     - NOT_READY
     - the core is in reset, about to enter it or initialising, or the
       posted read was lost to a core reset
   * - 0x04
     - PENDING
     - collect: the posted read has not completed yet
   * - 0x05
     - ADDRESS_ERROR
     - no such register, a write to a read-only register or a read of a
       write-only one (all reported in the frame itself), or, on collect, a
       counter word that the last snapshot does not hold
   * - 0x06
     - NOTHING
     - collect: no read has been posted since the last collect
   * - 0x07
     - SWITCH_PENDING
     - a write of CAL_ENTRY or CAL_LENGTH while a bank switch is pending; the
       frame is not executed

The status of a write or read is the first of ADDRESS_ERROR, NOT_READY, BUSY
and SWITCH_PENDING that applies, and OK otherwise.

The core is initialising for 8 ``clk`` cycles after T0. Accesses that need the
core get NOT_READY while it is in reset or initialising, and from shortly
after TA - 22, when it announces a reset (section Reset behaviour). A collect
does not need the core.

Register map
~~~~~~~~~~~~

Registers are 32 bits wide. Unused bits read as 0 and are ignored on write.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - 0x0000
     - ENGINE_STATUS
     - R
     - bit 0 active bank, bit 1 switch pending, bits 15 to 8 ``CAL_DEPTH``
   * - 0x0001
     - CAL_SWITCH
     - W
     - any write requests a bank switch
   * - 0x0002
     - CAL_LENGTH
     - RW
     - bits 7 to 0, length of the inactive bank; values above ``CAL_DEPTH``
       are stored as ``CAL_DEPTH``
   * - 0x0003
     - ACTIVE_LENGTH
     - R
     - bits 7 to 0, length of the active bank
   * - 0x0004
     - CREDIT_COUNT
     - RW
     - bits 7 to 0, the credit count
   * - 0x0005
     - UNPROVISIONED_WORDS
     - RC
     - bits 15 to 0, words dropped for a disabled or unknown client,
       saturating, cleared by a read
   * - 0x0100 + c
     - CLIENT_CONFIG (c = 0 to 19)
     - RW
     - bit 0 ENABLE, bits 14 to 8 BASE, bits 23 to 16 SIZE (0 to 128)
   * - 0x1000 + e
     - CAL_ENTRY (e = 0 to ``CAL_DEPTH`` - 1)
     - RW
     - entry e of the inactive bank: bits 4 to 0 client, bit 8 dedicated
   * - 0x2000 + 8c + w
     - COUNTER (c = 0 to 19, w = 0 to 5)
     - R
     - counter w of client c

An RC register is read-only, and a read returns its value and clears it.
UNPROVISIONED_WORDS is RC from release 2.1. In release 2.0 and earlier it is R,
and only a core reset clears it.

Every write of CLIENT_CONFIG restarts the client: its queue is emptied, its
held blocks and group position are discarded, and its counters are cleared.
Slots of that client issued in the cycle of the write or in the two cycles
before it are cancelled and release their credits. Blocks already past the transcoder
leave as usual. A client written with ENABLE 0 drops its words from the next
cycle on.

A CAL_ENTRY or CAL_LENGTH write reads back as written until the bank becomes
active. A read of CAL_ENTRY returns the inactive bank's entry.

Counters
~~~~~~~~

Each client has six 32-bit counters. RX_BLOCKS and TX_BLOCKS count modulo
2^32: after 0xFFFFFFFF comes 0 and counting goes on, so software that reads
them at least once between two wraps (about 2.75 s for RX_BLOCKS of a
100GBASE-R client) can take differences. The four error counters stop at
0xFFFFFFFF. In release 1.0 all six counters stop at 0xFFFFFFFF.

.. list-table::
   :header-rows: 1

   * - w
     - counter
     - counts
   * - 0
     - RX_BLOCKS
     - blocks of accepted words
   * - 1
     - TX_BLOCKS
     - 513-bit blocks sent
   * - 2
     - DROPPED_WORDS
     - words dropped because the queue was full
   * - 3
     - HEADER_ERRORS
     - blocks replaced for a header error
   * - 4
     - TYPE_ERRORS
     - control blocks replaced for an invalid type
   * - 5
     - LANE_ERRORS
     - words dropped for an illegal ``ing_valid``

The counters are kept in memory and updated in a fixed rotation over the
clients, one client per cycle. A posted read of word 0 of client c takes a
snapshot of all six counters of c at its next turn, at most 24 cycles after
the request reaches the core, and returns word 0. Reads of words 1 to 5 of the
same client return the rest of that snapshot and complete at once. A read of
words 1 to 5 of a client other than the last snapshot's, or before any
snapshot, gets ADDRESS_ERROR. An event is in the counters at the latest 48
cycles after the word or block that caused it crossed the port.

UNPROVISIONED_WORDS is a single 16-bit count for the whole engine, which stops
at 0xFFFF. A read returns the count and clears it at the ``clk`` edge at which
the core captures the read data. A word counted at that same edge is counted
after the clear, so the count becomes 1 and no word is lost. A read at 0xFFFF
returns 0xFFFF, and counting restarts from 0. Reads of 0x0105, 0x1005 and
0x2005 are on other pages and do not clear it. In release 2.0 and earlier a
read leaves the count unchanged.

Every read of 0x0005 clears the count. Software must therefore read
UNPROVISIONED_WORDS from one place only and pass the value on to any other
user, and a task that reads a range of engine registers must leave 0x0005 out
of it.

Reset behaviour
---------------

A core reset alone empties the pipeline and every queue, sets the credit count
to 0, disables every client, sets both calendar banks to length 0 with bank 0
active and no switch pending, and clears UNPROVISIONED_WORDS. Blocks held for
clients are discarded and counters are not cleared (a later CLIENT_CONFIG write
clears them). The core is in reset from TA to T0. Up to TA it works as usual;
a word or credit sampled at TA or later, up to the edge before T0, is ignored:
the word is neither accepted nor counted. ``egr_valid`` and ``egr_last`` are 0
from the first edge after TA on. Events of the words and blocks that crossed
the ports in the 48 cycles before TA may be missing from the counters. The
ring keeps running. Core ready falls at TA - 22, and from then on the core
takes no new access. The ring sees core ready low through its synchronizer and
answers NOT_READY, with nothing executed, to every access that needs the core
and whose status byte passes more than one ``clk`` cycle plus three
``ring_clk`` cycles after TA - 22. For every ``ring_clk`` period that section
Clocks, resets and modes allows, that is before TA, so every such access whose
status byte passes at TA or later gets NOT_READY. An access whose status byte
passes after ``rst_n`` falls and before then, or that is in flight when
``rst_n`` falls, may return OK and be lost: a posted read then returns
NOT_READY on collect, and a write may or may not have taken effect.

From T0 on the core samples ``ing_valid`` and ``egr_credit``. A word sampled at
T0 is checked as usual and, since every client is disabled, counted in
UNPROVISIONED_WORDS. A credit sampled at T0 adds to the count. Ring accesses
that need the core get NOT_READY up to at least 8 ``clk`` cycles plus two
``ring_clk`` cycles after T0, and OK from at most 8 ``clk`` cycles plus four
``ring_clk`` cycles after T0 unless ``rst_n`` falls again before then, since
the ring sees the core ready through its two-stage synchronizer. After
power-up the core's outputs and control state are unknown up to the first
edge after TA.

A ring reset alone clears the ring's framing state and any access in
progress. The core keeps its configuration and traffic keeps flowing. The ring
is in reset from RA to R0. Up to RA it works as usual; from the first edge
after RA on ``ring_out_data`` and ``ring_out_frame`` are 0 and the ring
inputs sampled from RA on are ignored. A frame whose byte 0 is sampled at R0
is received. A write in flight at RA either takes effect with the address and
data of its frame or does not take effect at all, and a posted read's data is
lost. The first access after a ring reset waits for the
core to finish the access in flight, so it may get BUSY.

A ring reset does not clear UNPROVISIONED_WORDS. A read of it that was started
before RA (its status byte passed with OK) still reaches the core and clears
the count, although the ring reset takes its data and a collect gets NOTHING.

Colliding requests
------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - read and write of one memory address in one cycle
     - never happens to a context, buffer or counter address in use; the
       engine forwards the newer state instead
   * - ring write of CAL_ENTRY or CAL_LENGTH against issue
     - no conflict, the ring writes only the inactive bank
   * - ring write of CAL_ENTRY or CAL_LENGTH while a switch is pending
     - SWITCH_PENDING, nothing is executed; such a write therefore never
       meets the cycle in which a switch takes effect
   * - CAL_SWITCH against issue
     - the switch waits for the wrap, so every entry of the active bank is used
   * - CLIENT_CONFIG against the client's own traffic
     - the restart wins: a word of that client in the same cycle is dropped
       and not counted, the client's slots of that cycle and the two before
       are cancelled
   * - credit return against reservation or release in one cycle
     - all are applied, the count changes by their sum
   * - CREDIT_COUNT write against credit traffic
     - the write wins, the other changes in that cycle are lost
   * - counter snapshot against a counter update
     - the snapshot holds the counters including the update of that turn
   * - two accesses from the ring
     - the second gets BUSY until the first completes
   * - ring access during a core reset
     - NOT_READY, nothing is executed
   * - unprovisioned word in the cycle of a read of UNPROVISIONED_WORDS
     - the clear comes first and the word is counted after it, so the count
       becomes 1
   * - read of UNPROVISIONED_WORDS at 0xFFFF
     - the read returns 0xFFFF and the count restarts from 0, or from 1 with
       a word in that cycle
   * - read of UNPROVISIONED_WORDS and core reset in one cycle
     - never meet: the core takes no access from TA - 22 on, so a read
       clears the count at TA - 21 at the latest
   * - read of UNPROVISIONED_WORDS replaced by a later read before its collect
     - the count was cleared and the value read is lost to software. The
       collect returns the later read
   * - read of UNPROVISIONED_WORDS whose data a ring reset takes
     - the count was cleared if the read was started before RA, and the value
       read is lost to software. The collect gets NOTHING
   * - posted read lost to a core reset, then a ring reset before its
       collect
     - the collect gets NOTHING, since the ring reset clears the read state
   * - read of UNPROVISIONED_WORDS whose data a core reset takes
     - the read was in flight when ``rst_n`` fell and is lost (NOT_READY on
       collect). It may have cleared the count, and the reset clears it in
       any case
