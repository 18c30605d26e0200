Design specification
====================

``tcx`` is the ingress transcoder engine of the OTN line-card processor, which
carries eight of them. It takes 64B/66B blocks from up to 20 Ethernet clients
on its west edge, queues them per client in a shared ingress buffer and serves
the clients from a calendar, one slot per ``clk`` cycle. A slot brings up to
four blocks of one client to the transcoder, which merges them with the blocks
held from that client's earlier slots and emits one 513-bit block for each
eight. A CRC-16 runs over each group of four 513-bit blocks of a client, and
the blocks leave on the east edge towards the ODU mapper. A control ring on the
north edge, on its own clock, programs the engine and reads its counters.

The block is implemented flat, as one level, on the ASAP7 PDK reduced to seven
metal layers. It runs at 1.0 GHz at the slow corner (SS, 0.63 V, 100 C) and
holds 17 SRAM macros. The requirements ask for about 50,000 placed cells, and
run R002 places 46,301 at ``CAL_DEPTH`` 160 (see Cell count and CAL_DEPTH).
The ports, formats, registers, ring protocol and reset behaviour are defined in
the Interface specification and are not repeated here. Figures called
estimates below rest on library data, hand calculation or the typical-only
macro models. Every measured figure names its run, and the runs are recorded
in runs/.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - content
   * - ingest
     - ``tcx_ingest``
     - port registers, lane, sync-header and block-type checks, error
       replacement, queue admission, buffer write, ingress counter events
   * - ingress buffer
     - ``tcx_ingress_buffer``
     - five buffer macros
   * - calendar
     - ``tcx_calendar``
     - two entry banks, bank lengths, following-entry index, entry register,
       bank switch
   * - scheduler
     - ``tcx_scheduler``
     - per-client queue state, slot owner, back-to-back flag, read addresses
   * - context
     - ``tcx_context``
     - nine context macros, context-valid flags, residue selection, write-back
       register W
   * - transcoder
     - ``tcx_transcoder``
     - merge, 513-bit encoding, credit release
   * - CRC
     - ``tcx_crc``
     - data term, state update, CRC history
   * - egress
     - ``tcx_egress``
     - egress registers, credit count
   * - counters
     - ``tcx_counters``
     - per-client accumulators, counter rotation over three macros, snapshot,
       UNPROVISIONED_WORDS
   * - registers
     - ``tcx_regs``
     - core side of ring accesses, register decode, calendar and credit
       strobes, one-hot restart and snapshot strobes
   * - control ring
     - ``tcx_ring``, ``tcx_ring_cdc``
     - framing, hop byte, status, posted reads, crossing of one access into
       the core
   * - wrappers
     - ``tcx_ram_64x64``, ``tcx_ram_128x64``, ``tcx_clock_gate``,
       ``tcx_sync``, ``tcx_reset_sync``
     - macros, ICG cell, two-flop synchronizer, reset synchronizer

A signal named ``sN_*`` belongs to stage N of its slot. It is either a
register loaded at the end of stage N-1 or logic of stage N. Cycle n ends with
the rising edge that loads the registers written in cycle n, and a value loaded
by that edge is held in cycle n + 1.

Pipeline
--------

Ingest
~~~~~~

A word reaches the ingress buffer two cycles after it is captured at the port.

.. list-table::
   :header-rows: 1

   * - stage
     - cycle
     - work
   * - port register
     - p
     - ``ing_*`` captured at the end of the cycle
   * - I0
     - p + 1
     - legal lane pattern and lane count, client decode, sync-header and
       block-type checks, error replacement, error counts
   * - I1
     - p + 2
     - restart, enable and queue-full checks, buffer write at the queue tail,
       tail advance, counter event
   * - S0 (earliest)
     - p + 3
     - the word is visible in the queue state and can be issued

The port registers have no reset, so a word sampled at T0 is checked like any
other. The I1 register carries each block as a 65-bit record (a control flag
and the payload after replacement) together with the lane count.

The admission checks in I1 use the queue state as it was registered at the
start of the cycle. A slot issued from the same queue in that cycle therefore
does not make room for the word. A word that is in I1 in the restart cycle of
its client is dropped and not counted, and a word that reaches I1 later is
checked against the new configuration. The buffer is written at the queue tail
at the end of I1, and the queue state shows the word from the next cycle, so
the read of an entry cannot meet its write on one edge. The counter event
register is loaded at the end of I1 and holds the word's events in cycle
p + 3.

Slot stages
~~~~~~~~~~~

A slot issued in cycle t presents its block on ``egr_valid`` in cycle t + 6.
Each register is loaded at the end of its row.

.. list-table::
   :header-rows: 1

   * - stage
     - cycle
     - module
     - work
   * - S0
     - t
     - ``tcx_scheduler``
     - owner choice, credit use, back-to-back flag, read of the buffer entry
       at the owner's queue head and of the nine context macros at the
       client's address
   * - S1
     - t + 1
     - ``tcx_context``
     - macro read data, selection of the held residue, cancellation by a
       restart
   * - S2
     - t + 2
     - ``tcx_transcoder``
     - merge of the held blocks with the new ones, emit decision, group
       position, cancellation by a restart
   * - S3
     - t + 3
     - ``tcx_transcoder``, ``tcx_context``
     - 513-bit encoding, residue write to context macros 0 to 7, load of W,
       credit release
   * - S4
     - t + 4
     - ``tcx_crc``
     - CRC data term of the 513 bits from a zero state
   * - S5
     - t + 5
     - ``tcx_crc``
     - CRC state update, write to context macro 8, load of history entry H0,
       load of the egress registers
   * - egress
     - t + 6
     - ``tcx_egress``
     - ``egr_*`` outputs

Only a slot that emits a 513-bit block goes on past S3. A slot that emits
nothing ends with its residue write and, if it holds a reservation, its credit
release in S3.

Merge
~~~~~

Let h be the held count (0 to 7) and n the lane count of the slot (1 to 4).
When h + n is 8 or more the slot emits. The emitted blocks are the h held
blocks followed by the first 8 - h new blocks, and the residue is the
remaining h + n - 8 new blocks. Otherwise the residue is the held blocks
followed by the new ones. In both cases the new block at residue place j has
index j - h modulo 4, so one select pattern covers both cases.

The selects are derived in parallel from the held count of both possible
sources, the S2 input register and the S2 output register. The back-to-back
flag, formed in S0 and carried to S2, picks one set late in the cycle. The
emitted block takes the stored group position p, and an emitting slot stores
p + 1 modulo 4. ``egr_last`` is set when p is 3.

Encoding
~~~~~~~~

The route from the eight block records to the eight fields of the 513-bit
block depends only on their eight control flags. It is a constant table of
one-hot selects, built at elaboration, and each field is an AND-OR of the
eight contents. A control record's low byte is replaced by its type code, its
place among the eight and the flag that another control record follows, as
the Interface specification defines (section 513-bit block).

CRC
~~~

Because the CRC is linear in the state and the data, the state after a block
is A(s) ^ T. A is the 16 x 16 matrix that advances the register over 513 zero
bits, and T is the register after the block when started from zero. Both are
computed at elaboration from the generator. T is a 513-input XOR network in
S4, and S5 only selects the start state s, applies A and adds T. A block at
group position 0 starts from 0xFFFF.

Forwarding
~~~~~~~~~~

The residue of a client (held blocks, held count and group position) is
written to context macros 0 to 7 from the S2 output register at the end of
cycle t + 3. The CRC state is written to context macro 8 at the end of S5
(cycle t + 5). Counted from the edge that registers the issue, write-back
comes three cycles later for the residue and five for the CRC state, within
the six that the requirements allow. A later slot of the same client issued d
cycles after the first reads the context at the end of its own S0, which can
come before the write-back. The newer state is then taken from a register.

.. list-table:: Residue, held count and group position
   :header-rows: 1

   * - d
     - source
   * - 1
     - S2 output register, chosen in S2 by the back-to-back flag
   * - 2
     - S2 output register, chosen in S1
   * - 3
     - write-back register W, chosen in S1
   * - 4 or more
     - context macros 0 to 7, or an empty residue at group position 0 when
       the client's context-valid flag is clear

W is a copy of the S2 output register, loaded as the residue is written.

.. list-table:: CRC start state of a block at group position 1 to 3
   :header-rows: 1

   * - d between emitting slots
     - source
   * - 1
     - cannot occur
   * - 2 to 5
     - history entry H(d - 1), the newest of H1 to H4 that belongs to the
       client
   * - 6 or more
     - context macro 8, read in S1 and carried with the slot to S5

Two emitting slots of one client are at least two cycles apart, because a slot
that emits leaves at most three blocks held and the next slot adds at most
four. S5 therefore does not need its result of the previous cycle, and H0 is
not compared. The history shifts by one entry each cycle. In the S5 cycle of a
slot, entry Hk holds the result of the S5 cycle k + 1 cycles earlier. An entry
is valid when that cycle emitted a block.

A read that would meet a write of the same address on one edge is not issued,
because the macro model leaves its result undefined. This happens at d = 3
for macros 0 to 7 and at d = 5 for macro 8, and the forwarded state is used
in both cases. The read enables therefore depend on a 5-bit compare of the S0
client with the client being written.

Restart
~~~~~~~

A CLIENT_CONFIG write takes effect in one cycle w, in which the register
unit raises ``restart_valid`` with the client number and, beside it, a 20-bit
one-hot strobe of the same client. The scheduler and the counters take their
own bit of the one-hot strobe, and the slot stages compare the client number
with the client of their slot. In that cycle:

- The client's context-valid flag is cleared. No memory is cleared.
- The scheduler treats the client's queue as empty and does not issue it.
- The client's slots in S1 and S2 are cancelled.
- W is loaded as invalid if it would take the client's residue.
- The client's queue is emptied and its ENABLE, BASE and SIZE are loaded.
- A word of the client in I1 is dropped and not counted.
- The client's accumulators are cleared, so events held in that cycle are
  lost, and its counters are marked for clearing.

A cancelled slot keeps its credit reservation and releases the credit in
S3, but it writes no context and emits no block. Slots in S3 and later leave
as usual. Their residue write cannot make the context valid again, because the
clear wins when both happen in one cycle, and the next block of the client
starts a new group from 0xFFFF. The context-valid flag is set again by the
client's next residue write. The counters are cleared at the client's next
rotation turn, where the stored values are replaced by the events counted
since the restart. Because the context-valid flags and W are clocked by the
root-gated clock, the root gate is kept open while a ring access is pending.

Credits
~~~~~~~

The credit count is 8 bits wide and runs on ``clk`` outside the root gate, so
that credits returned while the engine sleeps are counted. It changes at the
end of each cycle n as follows.

.. list-table::
   :header-rows: 1

   * - event in cycle n
     - change
   * - a slot is issued
     - -1
   * - the S2 output register holds a reserved slot that was cancelled or
       does not emit (the slot issued in cycle n - 3)
     - +1
   * - the return register is set (``egr_credit`` high in cycle n - 1)
     - +1
   * - a CREDIT_COUNT write
     - the count takes the written value and the other changes are lost

A register holds whether the new count is nonzero, and the calendar and the
scheduler use that register, and issue depends only on registers. The return
register has no reset and samples ``egr_credit`` at each edge of its gate. A
credit sampled at T0 is therefore counted.

The credit loop follows from the stages. A slot issued in cycle t appears on
``egr_valid`` in t + 6. If the mapper returns the credit L cycles later, the
return register holds it in t + 7 + L, the count takes it at the end of that
cycle, and a slot can use it in t + 8 + L. One slot per cycle therefore needs
8 + L credits when each slot emits, which is the minimum that the Interface
specification gives (section Egress and credits). A released reservation comes
back after four cycles.

Memories
--------

All macros are 1R1W on the root-gated clock, behind ``tcx_ram_64x64`` and
``tcx_ram_128x64``. Write masks are tied high. A behavioural model on the
macros' pin names stands in for them in simulation.

.. list-table::
   :header-rows: 1

   * - memory
     - macros
     - instances
     - address
     - word
   * - context
     - 9 x ``fakeregfile_64x64``
     - ``u_context/g_ram[0..8].u_ram/u_macro``
     - client (0 to 19)
     - macros 0 to 7 hold the 512-bit residue record, bits 64i + 63 to 64i in
       macro i, and macro 8 holds the CRC state
   * - ingress buffer
     - 5 x ``fakeregfile_128x64``
     - ``u_ingress_buffer/g_ram[0..4].u_ram/u_macro``
     - entry (0 to 127)
     - 320-bit entry, bits 64i + 63 to 64i in macro i
   * - counters
     - 3 x ``fakeregfile_64x64``
     - ``u_counters/g_ram[0..2].u_ram/u_macro``
     - client (0 to 19)
     - counter 2i in bits 31 to 0 and counter 2i + 1 in bits 63 to 32 of
       macro i

A block record is 65 bits wide. Bit 64 is the control flag (1 for a control
block, including a replacement block) and bits 63 to 0 are the payload after
replacement. The sync header is not stored, since the checks reduce it to the
flag.

.. list-table:: Context word of a client
   :header-rows: 1

   * - bits
     - content
   * - 454 to 0
     - seven held block records, record j in bits 65j + 64 to 65j
   * - 457 to 455
     - held count, 0 to 7
   * - 459 to 458
     - group position of the next emitted block
   * - 511 to 460
     - 0 (52 spare bits)
   * - macro 8, bits 15 to 0
     - CRC state after the client's last emitted block
   * - macro 8, bits 63 to 16
     - 0

Held records at and above the held count are undefined. The residue is
written for each valid slot and the CRC state for each emitting slot. The
two sit in different macros because they are written in different cycles, and
each macro takes one write per cycle. The nine-macro organisation is therefore
kept although 476 of the 576 bits are used.

.. list-table:: Ingress buffer entry
   :header-rows: 1

   * - bits
     - content
   * - 259 to 0
     - four block records, lane k in bits 65k + 64 to 65k
   * - 262 to 260
     - lane count, 1 to 4
   * - 319 to 263
     - 0 (57 spare bits)

The queue of a client occupies entries BASE to BASE + SIZE - 1. An entry is
written at the address of the queue tail and read at the address of the queue
head, and both wrap from BASE + SIZE - 1 to BASE. An entry is read only while
it is queued, and the queue state shows a word only from the cycle after its
write, so a buffer read never meets a write of the same entry.

Each memory takes at most one read and one write per cycle. The context macros
are read in S0 and written in S3 (macros 0 to 7) or S5 (macro 8). The buffer
is written in I1 and read in S0. The counter macros are read at a client's
turn and written two cycles later, when the rotation has moved on by two
clients, and the counter rotation does not read and write one address in one
cycle.

Calendar and scheduler
----------------------

Calendar
~~~~~~~~

Each bank holds ``CAL_DEPTH`` entries of 6 bits (client and dedicated flag) in
flops, which have no reset. The control registers are the two bank lengths,
the active-bank bit, the switch pending flag, the index of the entry that
follows the current one and the entry register, which holds the current entry
with its client also as a one-hot vector. The calendar runs on ``clk`` outside
the root gate, so that a switch can wake the engine. Each bank is behind its
own clock gate, opened only by a CAL_ENTRY write into it, and the control
registers have a third.

The entry register loads from a ``CAL_DEPTH``-to-1 multiplexer addressed by
the following-index register, or from entry 0 of the other bank when a switch
takes effect. S0 therefore sees only registers (the entry's client as a one-hot
vector and its dedicated flag), and its depth does not depend on
``CAL_DEPTH``. A second multiplexer reads the inactive bank for the ring.

In each cycle in which the active bank is not empty and the credit count is not
zero, the current entry is used, whether or not a slot is issued, and the
following entry becomes current at the end of the cycle. The entry after the
last one (index length - 1) is entry 0.

A CAL_SWITCH write lands in some cycle n. The switch takes effect at the end of
the first cycle from n on in which the last entry of the active bank is used,
or at the end of cycle n if the active bank is empty then. At that edge the
active-bank bit flips and entry 0 of the new bank becomes current. The switch
pending flag is 1 from cycle n + 1 until that edge, and stays 0 when the switch
takes effect at the end of cycle n.

A CAL_ENTRY or CAL_LENGTH write goes to the bank that is inactive in its own
cycle. A length above ``CAL_DEPTH`` is stored as ``CAL_DEPTH``. The ring
refuses these writes with SWITCH_PENDING while a switch is pending (see
Ring). A switch takes effect either in the cycle of its own CAL_SWITCH write
or while the flag is set, so no entry or length write lands in a switch
cycle, and the new bank's entry 0 and length are taken from its registers.

Scheduler
~~~~~~~~~

The scheduler runs on ``clk_root`` and holds the queue state of each client in
registers.

.. list-table::
   :header-rows: 1

   * - register
     - width
     - after a core reset
     - after a CLIENT_CONFIG write
   * - enable
     - 1
     - 0
     - ENABLE
   * - base
     - 7
     - 0
     - BASE
   * - size
     - 8
     - 0
     - SIZE
   * - head, tail
     - 7
     - 0
     - BASE
   * - free count
     - 8
     - 0
     - SIZE
   * - not empty
     - 1
     - 0
     - 0
   * - full
     - 1
     - 1
     - 1 if SIZE is 0

A push from I1 decreases the free count and advances the tail, and a pop by S0
increases the free count and advances the head. Both can happen to one client
in the same cycle. The restart cycle loads the new values at its end. The state
of each client is behind a clock gate opened by a restart, a push or a pop, and
its head behind a second one, opened only by a restart or a pop. Both outcomes
of a pop are prepared and the late pop selects between them.

In cycle t, S0 decides from registers alone. A client is eligible when its
queue is not empty and it is not restarted in cycle t. The slot goes to the
entry's client if the current entry is dedicated and that client is eligible.
Otherwise it goes to the eligible client with the lowest free count, the lower
client number winning a tie, which a matrix of 190 pairwise comparisons of the
8-bit free counts decides. A slot is issued when the active bank is not empty,
the credit count is not zero, some client is eligible and the core is not in
reset. The issue terms do not depend on the comparisons, so the winner reaches
the queue state through one AND-OR gate and a final select. Since the queue
flags are registers updated by each pop, an emptied queue is not chosen.

.. list-table::
   :header-rows: 1

   * - output
     - meaning in cycle t
   * - ``s0_valid``
     - a slot is issued
   * - ``s0_client``
     - the owner, which also addresses the nine context macros
   * - ``s0_back_to_back``
     - a slot was also issued to the owner in cycle t - 1
   * - buffer read enable and address
     - ``s0_valid`` and the owner's head, sampled by the macros at the end of
       cycle t

The owner's head and free count change at the end of cycle t.

Capacity
~~~~~~~~

One slot per cycle with four blocks gives 4.0 G blocks/s at any
``CAL_DEPTH``. A 64B/66B stream of 10 Gb/s carries 156.25 M blocks/s, so
240 Gb/s of clients with 100 ppm need 3.7504 G blocks/s. One entry is worth
4000 / ``CAL_DEPTH`` M blocks/s, which is 25 M blocks/s at ``CAL_DEPTH`` 160.
``CAL_DEPTH`` therefore changes only the granularity of dedicated rates, not
the capacity.

.. list-table:: Entries per client at ``CAL_DEPTH`` 160
   :header-rows: 1

   * - client rate
     - M blocks/s with 100 ppm
     - whole entries
     - entries to carry the rate alone
   * - 10G
     - 156.27
     - 6
     - 7
   * - 40G
     - 625.06
     - 25
     - 26
   * - 100G
     - 1,562.66
     - 62
     - 63

.. list-table:: Mixes of 240 Gb/s at ``CAL_DEPTH`` 160
   :header-rows: 1

   * - client mix
     - whole entries dedicated
     - shared entries
     - entries for a dedicated-only calendar
   * - 2 x 40G and 16 x 10G
     - 2 x 25 + 16 x 6 = 146
     - 14
     - 2 x 26 + 16 x 7 = 164
   * - 1 x 100G and 14 x 10G
     - 62 + 14 x 6 = 146
     - 14
     - 63 + 14 x 7 = 161

A dedicated-only calendar would need 164 or 161 entries and cannot hold either
mix in 160. The calendar is work-conserving instead, and shared entries and
dedicated entries whose client has no word go to the backlogged client with the
least free space. Each mix needs 3,750.4 M blocks/s, of which the 146 dedicated
entries carry 3,650 M. The remaining 100 M blocks/s fit in the 350 M blocks/s of
the 14 shared entries. The 250 M blocks/s left over, about 62 M slots/s, are
the spare slots that the Interface specification (section Throughput) gives to
partial words.

Counters
--------

Counter events come from the counter event register of ingest (received
blocks, header and type errors, dropped words, lane errors, unprovisioned
words) and from the egress register (sent blocks). The events of a word
captured at the end of cycle p are held in cycle p + 3, and a sent block in the
cycle of its ``egr_valid``. Header and type errors are taken from accepted words
only, because only their blocks are stored and replaced. Each client has small
accumulators, which take the events at the end of the cycle in which they are
held.

.. list-table::
   :header-rows: 1

   * - accumulator
     - width
     - most events between two turns (20 cycles)
   * - RX_BLOCKS
     - 7
     - 80
   * - TX_BLOCKS
     - 5
     - 20
   * - DROPPED_WORDS
     - 5
     - 20
   * - HEADER_ERRORS
     - 7
     - 80
   * - TYPE_ERRORS
     - 7
     - 80
   * - LANE_ERRORS
     - 5
     - 20

A rotation on ``clk_root`` visits one client per cycle, from 0 to 19. When the
client visited in cycle r has events, a pending clear or a pending snapshot
request, its counters are read and its accumulators move to the fetch register
at the end of cycle r. The events held in cycle r stay in the accumulators for
the next turn. The read data is registered beside the fetch register at the
end of cycle r + 1, which keeps the macro outputs off the carry paths. In cycle
r + 2 the sums are formed and written at its end. The low byte is added
directly and the upper 24 bits are chosen between the stored and the
incremented value, which keeps the adder short. For RX_BLOCKS and TX_BLOCKS
(words 0 and 1) the sum is kept modulo 2^32, and for the error counters a sum
above 0xFFFFFFFF is stored as 0xFFFFFFFF. Release 1.0 stores 0xFFFFFFFF for
all six words. An event is written to the counter memory at most 23
cycles after its event register holds it (up to 20 cycles to the client's turn
and three to the write), well within the latency of the Interface
specification (section Counters).

A read of counter word 0 of client c that the core takes in cycle a (see
Register access across the clocks) raises the client's snapshot request in
cycle a + 2. The counters are read at the client's next turn, in cycle a + 21
at the latest, even without events. The snapshot register takes the six values
written at the end of that turn's cycle r + 2, the update of the turn included,
so at the end of cycle a + 23 at the latest. Reads of words 1 to 5 are answered
from the snapshot register in the cycle of the access, with an error flag when
the snapshot belongs to another client or none has been taken since the core
reset. The collect frame reports that flag as ADDRESS_ERROR.

A restart of client c clears its accumulators at the end of the restart cycle
and sets a pending clear. At the client's next turn the accumulated values are
written in place of the sums. A core reset clears the accumulators, the pending
clears, the snapshot requests and the snapshot's valid flag, and leaves the
counter memory as it is. UNPROVISIONED_WORDS is a 16-bit saturating register on
``clk_root`` behind its own clock gate, cleared by the core reset. From release
2.1 a read of 0x0005 that the core takes in cycle a clears it at the end of
cycle a, the edge at which the read data is taken, and a word counted in cycle
a leaves it at 1 (ECO 2).

Control ring
------------

Framing
~~~~~~~

The ring side runs on ``ring_clk``. Input and output port registers give the
two-cycle pass, so a byte sampled at edge k leaves at edge k + 1 and is sampled
by the next engine at edge k + 2. Between the two registers the framing logic
counts the bytes of each frame and recognises the frame addressed to the engine
by a hop byte of 0. It changes only the bytes below, and every other byte
passes unchanged.

.. list-table::
   :header-rows: 1

   * - byte
     - frame
     - out
   * - 0
     - every frame
     - hop byte less 1
   * - 4 to 7
     - addressed collect with status OK
     - held read data, bits 31 to 24 first
   * - 8
     - addressed write, read or collect
     - status

The operation, the address and the data bits 23 to 16 and 14 to 0 of an
addressed frame are stored as they pass, because no register uses the other
data bits. The register map is checked in the frame itself. The status of a
write or read is decided as byte 8 passes, in this order of priority.

.. list-table::
   :header-rows: 1

   * - condition
     - status
   * - no such register, a write to a read-only one or a read of a write-only
       one
     - ADDRESS_ERROR
   * - core ready low, as seen in ``ring_clk``
     - NOT_READY
   * - an access in flight, or the crossing recovering from a ring reset
     - BUSY
   * - a CAL_ENTRY or CAL_LENGTH write while the switch pending flag, as seen
       in ``ring_clk``, is set
     - SWITCH_PENDING
   * - none of the above, and the access starts at the end of that cycle
     - OK

The posted read has five states. A collect frame takes its status from the
state as it is when byte 3 passes, and the state changes as byte 8 passes.

.. list-table::
   :header-rows: 1

   * - state
     - entered when
     - collect status
     - after the collect
   * - nothing
     - ring reset, collect of a completed or lost read
     - NOTHING
     - nothing
   * - pending
     - a read starts
     - PENDING
     - pending
   * - ready
     - the read completes without error
     - OK, with the data in bytes 4 to 7
     - nothing
   * - failed
     - the read completes with an error
     - ADDRESS_ERROR
     - nothing
   * - lost
     - core ready is seen low before the read completes
     - NOT_READY
     - nothing

Register access across the clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One access at a time crosses between ``ring_clk`` and ``clk`` in
``tcx_ring_cdc`` by a four-phase handshake. Each level crosses through a
``tcx_sync``. The words cross without synchronizers, because each is held
stable in its source register while the level that qualifies it crosses, and
their paths are bounded instead (see Timing exceptions).

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - taken by
   * - request
     - ring
     - core
     - ``tcx_sync``
   * - write flag, address, write data
     - ring
     - core
     - core capture register, loaded when the synchronized request is taken
   * - acknowledge, core ready, switch pending flag
     - core
     - ring
     - ``tcx_sync``
   * - read data, error flag
     - core
     - ring
     - ring result register, loaded when the synchronized acknowledge is seen

The ring side raises the request at the end of the byte 8 cycle. The core side
takes it in the first cycle in which its synchronized request is seen while the
core is ready and no access is in progress (cycle a), captures the word at the
end of cycle a, and ``tcx_regs`` performs the access in cycle a + 1. A write
lands in cycle a + 2, where its strobe is high for that cycle only. Reads other
than counter word 0 complete in cycle a + 2, and the acknowledge rises at the
end of cycle a + 2 with the read data already held. A read of counter word 0
completes two cycles after its snapshot is written, in cycle a + 25 at the
latest. The ring side drops the request when it sees the acknowledge, and the
core side drops the acknowledge when it sees the request low. A new request
waits until the acknowledge is seen low, and frames that would start one get
BUSY until then. When the ring side sees core ready low while its request is
up and not acknowledged, it drops the request and reports the access as
abandoned (section Resets).

The ring's copy of the switch pending flag decides SWITCH_PENDING. The flag
is set at the same ``clk`` edge as the acknowledge of the CAL_SWITCH write
that sets it, and both cross through one three-bit ``tcx_sync``, so the ring
sees the flag at most one ``ring_clk`` cycle after the acknowledge. The link
becomes idle at least two cycles after the acknowledge is seen (the request
falls, the done flag clears and the acknowledge must be seen low), so the
copy is current whenever a new access can start. Only a CAL_SWITCH write sets
the flag, and it comes through the same link. The copy lags the flag by up
to three ``ring_clk`` cycles when the switch takes effect, which only delays
the next calendar write.

The register unit runs on ``clk`` outside the root gate. Its strobes for
switch, length, entry and credit writes last one cycle. A CLIENT_CONFIG write
drives ``restart_valid`` with the client number and a 20-bit one-hot strobe, and
a read of counter word 0 drives a 20-bit one-hot snapshot request.

Grades
------

The block is built in two grades from one RTL and one flow. Each grade has
its own sign-off configuration, design file and locked limits, and make
selects it with ``GRADE``.

.. list-table::
   :header-rows: 1

   * - grade
     - configuration
     - ``clk``
     - ``ring_clk`` as timed
     - use
   * - 1.0 GHz
     - ``tcx`` (``design.json``)
     - 1.000 ns
     - 4.0 ns
     - releases 1.0 to 3.0
   * - 1.1 GHz
     - ``tcx_g11`` (``design_g11.json``)
     - 0.909 ns
     - 3.636 ns
     - 2.1 Tb/s in eight engines, 264 Gb/s each

The 1.1 GHz grade keeps the ports, pins, pin order, outline, feed points and
M7 straps under them, the spare clusters, the eight scan chains, CAL_DEPTH
and the four blocks a cycle. Its port budgets are those of the 1.0 GHz grade
(ingress 400 ps, credit return 450 ps, egress 500 ps, ring 1.8 ns, scan
4 ns), since the neighbours' clock-to-output and the wiring between the two
slots do not shrink with the clock. Every port is registered at the edge, so
909 - 400 - 30 = 479 ps remain inside. Crossings and the asynchronous reset
inputs are bounded by one core period, 909 ps.

The testbench runs the ring at four core periods, so at 1.1 GHz every
simulation toggles ``ring_clk`` at 3.636 ns, and the grade's constraints time
it there. The product's 250 MHz ring is covered by the unit run of the
crossing (see Control ring, which gives the bound on the ring period of each
grade). The design file of the 1.1 GHz grade sets the simulator's time
precision to 100 fs: at 1 ps the testbench's half period of 0.4545 ns rounds
to 0.455 ns, its clock runs at 0.910 ns against its own timing of 0.909 ns,
and the core and ring reset runs fail after 20 us.

The constraints read the periods from ``TCX_CLK_PS`` and ``TCX_RING_PS``,
which make exports and the sign-off configuration sets for each mode. A
reader that sets neither stops.

The register files' windows are derived again at 0.909 ns in Register file
clock window. The flow takes the grade from ``TCX_GRADE``, and the settings
that differ by grade are the windows and the recovery margins.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - from
     - setup uncertainty
     - hold uncertainty
     - domain
   * - ``clk``
     - port
     - 30 ps
     - 8 ps
     - ingest, calendar, credit count, register unit, core side of the
       crossing, root gate
   * - ``clk_root``
     - root gate on ``clk``
     - 30 ps
     - 8 ps
     - buffer, scheduler, context, transcoder, CRC, egress registers, counters
   * - ``ring_clk``
     - port
     - 120 ps
     - 8 ps
     - ring, ring side of the crossing, scan chain 7

The periods are those of the Interface specification (section Clocks, resets
and modes). Timing holds at SS (0.63 V, 100 C) with 5% OCV on cells and nets
and with extracted parasitics, and hold is also met at FF. From revision 2.0
the base keeps at least 10 ps of hold slack beyond the uncertainty at FF and
SS in both modes. The chip times the block flat, where hold inside it has
read 4 to 6 ps worse than alone, so it needs 6 ps, and a later metal-only
fix may spend the other 4 ps. The macros have typical Liberty only,
so their cell delays are derated by 10% instead of 5%. Figures that depend on
the macro timing are estimates.

Resets
~~~~~~

Each reset input passes through the two flops of a ``tcx_sync`` in its
``tcx_reset_sync``, which have no reset of their own, so that both the
assertion and the release of the internal reset fall on clock edges. The
internal reset drives synchronous resets and clock gate enables across the
whole domain, and an asynchronous assertion would reach their D and enable
pins at any time, inside their setup windows too. Static timing now covers
every path from the synchronizer's second flop, and only the path from the
port to the first flop is bounded as asynchronous. ``scan_mode`` masks each
internal reset where it leaves ``tcx_reset_sync`` (the core's behind its
delay line, together with the early copy), and test mode thereby holds both
internal resets inactive. The flops of the core's delay line are ordinary
scan flops in the chains. Inside the domain the reset acts synchronously, so that all other
flops can be mux-D scan flops (the PDK has no scan flop with an asynchronous
reset), and no flop of the design has an asynchronous set or clear. Only
control state is reset. Block data, CRC terms and the other data registers
have no reset.

The synchronizer's output changes two edges after the reset input changes, or
three when the first edge meets the input inside the setup window. The ring's
internal reset is that output, so it rises at RA and falls at R0. The core's
passes through 23 more flops, so TA and T0 come 23 cycles later, at the 25th
edge after ``rst_n`` falls or rises. The flops of this delay line shift only
while their contents differ from the synchronizer's output, behind a clock
gate of their own. An early copy of the core reset is high while the
synchronizer's output or any flop of the delay line holds the reset, so from
the edge at which the synchronizer shows ``rst_n`` low up to T0. It holds
core ready low, so that the ring side learns of a core reset before it takes
effect. After power-up the delay line holds unknown values until the
synchronizer's output has passed through it, so the core's control state is
unknown up to the first edge after TA. Every clock gate enable
includes the reset of its domain, and the root gate takes the internal reset
directly as well as through its enable flop. Every register therefore sees
the reset at the first edge of its clock after TA or RA, including one behind
the root gate and a second gate. The minimum lengths of 16 ``clk`` and 4
``ring_clk`` cycles include the three edges of the synchronizer.

The state of each domain during its reset and from T0 or R0 is given in the
Interface specification (section Reset behaviour). The port registers of
``ing_*`` and ``ring_in_*`` and the credit return register have no reset, so
the word, the frame byte or the credit sampled at T0 or R0 is processed. Core
ready is 0 from TA - 22 and 1 from the eighth ``clk`` edge after T0. After R0
the ring side raises no request for 15 ``ring_clk`` cycles and until it sees
the acknowledge low.

The delay of the core reset comes from the crossing. Core ready falls at the
first edge after the early reset rises, TA - 22. From then on the core side
takes no request, and the ring side answers NOT_READY once its synchronizer
shows core ready low, and abandons a request that is up and not
acknowledged, so that a posted read becomes lost. With a ``clk`` period T, a
``ring_clk`` period P and a delay D of core ready into the first stage of
that synchronizer, the first stage holds the low level from at most
TA - 22T + D + 2P (one ``ring_clk`` cycle to the next edge and one more when
that edge meets the setup window), and the second stage from one cycle
later. A status byte that passes after that edge gets NOT_READY, so the last
one that can get OK passes at most at TA - 22T + D + 3P. No access gets OK
at TA or later as long as

    3P + D < 22T.

The constraints bound every crossing path to one ``clk`` period (section
Timing exceptions), so D is at most T and the condition holds for P below
7T. The largest ``ring_clk`` period of the Interface specification, 20T / 3,
leaves one ``clk`` cycle for the setup window of the first stage. At the
ring's 4.0 ns the margin, with D at its bound, is 9.0 ns at 1.0 GHz and
7.1 ns at 1.1 GHz. It shrinks by 3 ns for each nanosecond of ring period
and is zero at 7T.

.. list-table::
   :header-rows: 1

   * - grade
     - ``clk`` period
     - largest ``ring_clk`` period
     - margin at the largest period
     - margin at 4.0 ns
     - zero at
   * - ``tcx``
     - 1.0 ns
     - 6.67 ns
     - 1.0 ns
     - 9.0 ns
     - 7.0 ns
   * - ``tcx_g11``
     - 0.909 ns
     - 6.06 ns
     - 0.91 ns
     - 7.1 ns
     - 6.36 ns

An abandoned request is gone long before the core side can take it again.
The ring side drops it one ``ring_clk`` cycle after it sees core ready low,
at most at TA - 22T + D + 4P. A reset of the minimum 16 ``clk`` cycles can
give T0 - TA = 15 when its fall is seen at the third edge and its rise at
the second, so the core side can take a request again from edge TA + 23.
With the request's own delay into the core side's synchronizer also bounded
to T, the dropped request is low there before edge TA + 22 for P up to
10.5T. Without delays the RTL gives an OK after TA only for P above 11T
(10.0 ns at 0.909 ns).

The unit run of the crossing (Own checks, ``check-ring-cdc``) drives
``rst_n`` through ``tcx_reset_sync`` and takes each grade at the ring's
4.0 ns, at four ``clk`` periods and at ``ring_clk`` periods up to the largest
(5.0, 5.6, 6.0 and 6.06 ns against 0.909 ns, 5.0, 5.6, 6.0, 6.6 and 6.666 ns
against 1.0 ns). At each it cuts core resets of T0 - TA = 15, 16, 17 and 24
cycles, and shorter ones, with the access asked for at a fixed ``ring_clk``
edge and the reset moved in ``clk`` cycles, so that starts fall on every edge
around TA, at 64 ``ring_clk`` phases. It checks the reset's edges against
those given above and fails a take while core ready is low, a start with
status OK at or after TA, an access reported NOT_READY that the core
performs, an abandoned access that had ended before ``rst_n`` fell, and a
request still up at the core side later than 3T + 3P after TA - 23. Every
pair must have starts within two ``ring_clk`` cycles on both sides of TA. The
run has no wire delays, so it cannot show the margin for D. Its bad case,
``check-ring-cdc-bound-case``, runs ``ring_clk`` at 12.0 ns against
0.909 ns, beyond the 11T at which the RTL first answers OK after TA, and must
fail on an access reported OK after TA.

On a ring reset the core side finishes the access it has taken. The request
word cannot change under the core side while it may still take it. The word
is held in registers that load from the frame's stored fields when an access
starts, and their gate also opens in a ring reset. The fields load on bytes 1
to 3 and 5 to 7 of an addressed frame, and of any frame while the ring is in
reset. After the status byte that raised the request, the first such byte is
byte 1 of the next frame, which is processed two ``ring_clk`` edges later at
the earliest, so a reset can reload the word with other values no earlier than
the third edge after the request rose, 12 ns later. While core ready is high
the core side takes a request within four ``clk`` cycles. A write in flight at RA is therefore
performed with its own word or not at all. The reset of at least 4 ``ring_clk`` cycles, of which
3 may lie between RA and R0, and the wait of 15 after R0 last at least 72 ns
together before the ring side can raise a new request. That covers the
longest core access, a read of counter word 0 with
26 ``clk`` cycles from its take to the acknowledge, and the return of the
acknowledge, so the core side has dropped the acknowledge before the ring side
holds a new word.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - timed
   * - ``func``
     - 0
     - 0
     - all functional paths and port budgets, on both clocks
   * - ``shift``
     - 1
     - 1
     - all paths at the shift period, with the scan flops on their scan
       inputs, so the chains from ``scan_in`` to ``scan_out``

Both inputs are held by case analysis. There are no generated clocks and no
clock multiplexers. No shift path crosses between the clocks, because each
chain stays in one domain.

Timing exceptions
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - exception
     - mode
     - reason
   * - ``set_max_delay`` of one ``clk`` period between ``clk`` and
       ``ring_clk``, both ways, without clock latency, and no hold check
     - both
     - the clocks are asynchronous, and each crossing ends in a synchronizer
       or captures a word held stable by the handshake. The bound on core
       ready carries the largest ``ring_clk`` period (section Resets)
   * - ``set_max_delay`` of one ``clk`` period from ``rst_n`` and
       ``ring_rst_n``, no hold check
     - both
     - the reset inputs are asynchronous and reach only the first flop of
       their synchronizers, so only that delay is bounded
   * - false path from ``scan_in`` and to ``scan_out``
     - ``func``
     - with ``scan_en`` at 0 no scan input is captured, and the tester reads
       ``scan_out`` only in ``shift``

Clock gating and idle power
---------------------------

The root gate drives ``clk_root``. Its enable is the internal reset ORed with a
flop on ``clk`` placed beside the gate, so the gate's early clock does not cut
the enable's cycle. The flop is set by reset, a non-empty active bank, a
requested or pending switch, a busy ingest, a busy pipeline, busy counters or a
pending ring access. Each of these is known a cycle before ``clk_root`` is
needed. A word in the ingest port register, for example, opens the gate in time
for its buffer write in I1, and a switch request opens it before the first
issue from the new bank.

Each register group with a load condition sits behind a ``tcx_clock_gate`` (an
ICG with SE on ``scan_en``), whose enable is the condition below ORed with the
reset of its domain.

From revision 3.0 synthesis also turns the load enables of registers behind
these gates into gates of their own (ICGx1), in place of the hold
multiplexers in front of their flops: 350 gates for 2,067 bits, most of them
the calendar's bank registers, which cuts about 270 um2. The synchronizers and
the ring crossing keep their clocks as written. These gates leave synthesis
with their test enable tied low, and the scan swap connects it to
``scan_en``, as on the RTL's gates. The equivalence checks take a gate as the
enable of its flops.

.. list-table::
   :header-rows: 1
   :widths: 30 10 32 28

   * - instance
     - clock
     - opened by
     - registers
   * - ``u_root_gate``
     - ``clk``
     - the root enable flop
     - all registers on ``clk_root``
   * - ``u_ingest/u_input_gate``
     - ``clk``
     - a valid lane at the port, a valid word in the port register
     - port registers
   * - ``u_ingest/u_i1_gate``
     - ``clk``
     - a valid word in the port register or in I1
     - I1 register
   * - ``u_ingest/u_event_gate``
     - ``clk``
     - a valid word in I1 or in the event register
     - counter event register
   * - ``u_calendar/g_bank_gate[b].u_gate``
     - ``clk``
     - a CAL_ENTRY write into bank b
     - entries of bank b
   * - ``u_calendar/u_control_gate``
     - ``clk``
     - an advance, a requested or pending switch, a CAL_LENGTH write
     - active-bank bit, switch pending flag, lengths, following index, entry
       register
   * - ``u_scheduler/g_client[c].u_gate``
     - ``clk_root``
     - a restart, push or pop of client c
     - configuration, tail, free count and flags of client c
   * - ``u_scheduler/g_client[c].u_head_gate``
     - ``clk_root``
     - a restart or pop of client c
     - head of client c
   * - ``u_context/u_s2_gate``
     - ``clk_root``
     - a slot in S1
     - S2 input register
   * - ``u_context/u_writeback_gate``
     - ``clk_root``
     - a valid slot in the S2 output register
     - W
   * - ``u_transcoder/u_s3_gate``
     - ``clk_root``
     - a valid slot in S2
     - S2 output register
   * - ``u_transcoder/u_s3_block_gate``
     - ``clk_root``
     - an emitting slot in S2
     - emitted records, their group position, CRC state read from memory
   * - ``u_transcoder/u_s4_gate``
     - ``clk_root``
     - an emitting slot in the S2 output register
     - S3 register
   * - ``u_crc/u_s5_gate``
     - ``clk_root``
     - a valid S3 register
     - S4 register
   * - ``u_egress/u_egress_gate``
     - ``clk_root``
     - an emitting slot in S5
     - ``egr_block``, ``egr_crc``, ``egr_client``
   * - ``u_egress/u_credit_gate``
     - ``clk``
     - ``egr_credit``, an issue, a release, a CREDIT_COUNT write, a set return
       register
     - return register, credit count, nonzero flag
   * - ``u_counters/g_client[c].u_gate``
     - ``clk_root``
     - an event, restart or read turn of client c
     - accumulators, pending clear and event flag of client c
   * - ``u_counters/u_fetch_gate``
     - ``clk_root``
     - a counter read
     - fetch register
   * - ``u_counters/u_modify_gate``
     - ``clk_root``
     - a valid fetch register
     - modify register with the read data
   * - ``u_counters/u_snapshot_gate``
     - ``clk_root``
     - a snapshot written
     - snapshot register
   * - ``u_counters/u_unprovisioned_gate``
     - ``clk_root``
     - an unprovisioned word
     - UNPROVISIONED_WORDS
   * - ``u_regs/u_register_gate``
     - ``clk``
     - an access start, a strobe or completion, a wait for a snapshot
     - strobes, write fields, read data
   * - ``u_ring_cdc/u_core_gate``
     - ``clk``
     - a request taken, an access in progress or acknowledged
     - core access state, acknowledge
   * - ``u_ring_cdc/u_capture_gate``
     - ``clk``
     - a request taken
     - captured word
   * - ``u_ring_cdc/u_ready_gate``
     - ``clk``
     - core not ready, the early core reset
     - ready count, core ready
   * - ``u_core_reset/g_delayed/u_delay_gate``
     - ``clk``
     - a delay line that differs from the synchronizer's output
     - core reset delay line
   * - ``u_ring_cdc/u_ring_state_gate``
     - ``ring_clk``
     - an access starting, in flight or recovering
     - request state, recovery count
   * - ``u_ring_cdc/u_ring_load_gate``
     - ``ring_clk``
     - an access starting
     - held word
   * - ``u_ring_cdc/u_ring_result_gate``
     - ``ring_clk``
     - an acknowledge seen
     - result register
   * - ``u_ring/u_frame_gate``
     - ``ring_clk``
     - a frame in progress
     - framing state, collect status
   * - ``u_ring/u_field_gate``
     - ``ring_clk``
     - a stored byte of an addressed frame
     - operation, address, data
   * - ``u_ring/u_read_gate``
     - ``ring_clk``
     - a change of the posted read
     - posted read state and data

The valid and reserved bits of all stages, the S1 slot register, the
scheduler's record of the previous owner, the context-valid flags, the valid
bit of W, the CRC history, ``egr_valid``, ``egr_last`` and the counter rotation
are clocked by each edge of ``clk_root``. The pipeline stays busy while a slot
is issued or sits in any stage, reserved slots included, or ``egr_valid`` is
high. This keeps ``clk_root`` running until all stages are empty, the credit of
a cancelled slot has been released and ``egr_valid`` has returned to 0. Only the
``tcx_sync`` stages (those of the reset synchronizers included), the root
enable flop and the ring port registers load on every edge of ``clk`` or
``ring_clk``, 31 flops in all. From revision 2.0 the 82 spare flops (section
Spare cells) are clocked ungated as well. They hold their tied D, so they add
clock power but no switching of their own.

At least 90% of the flops must be behind clock gates. With the calendar empty
and no traffic the root gate closes within a few cycles of the last activity,
and standard-cell power must fall to at most 15% of its value at full load.
Both ratios are measured on the final netlist, the idle ratio at SS from the
``idle`` and ``workload`` runs of the testbench (see runs/). At an estimated
30 to 40 mW at full load the idle budget is 4.5 to 6 mW, against about 1 mW of
leakage (estimate).

Scan
----

Synthesis maps the registers to plain ``DFFHQN`` flops. After the floorplan
each one is replaced by the ``SDFH`` flop of the same drive, with SE on
``scan_en``. The flops of the two-flop synchronizers, the reset synchronizers
included, stay out of the chains, because a scan multiplexer in front of the
first stage adds delay to its settling window.

There are eight chains, stitched by location after the first global
placement. Chains 0 to 6 take the ``clk`` flops (root-gated or not), sorted
from west to east into seven strips of equal flop count. Each chain runs south
through the west half of its strip and back north through the east half, in
serpentine bands 4 um tall. Chain 7 takes the ``ring_clk`` flops. Chain k runs
from ``scan_in[k]`` to ``scan_out[k]``, and since the flops have only an
inverted output, a chain inverts at each stage. ``scan_en`` also opens
all clock gates so that whole chains shift, and it is distributed by a buffer
tree.

The stitching step reports the chain lengths. In R002 chains 0 to 6 hold 1,264
or 1,265 flops each and chain 7 holds 190.

From revision 3.0 the chains are stitched again once the clock tree is built
(``flow/scan_restitch.tcl``), one leaf net of the tree at a time. A hop
between flops on different leaf nets loses the early and late derates of the
tree below their common pin, up to 25 ps at FF, and nearly every scan input
under the hold margin ended such a hop. Each chain keeps its flops, its clock
and its first and last flop, and ``scan_chains.txt`` is written again.

Spare cells
-----------

From revision 2.0 the base layers carry spare cells, so that a later
functional fix can be made by changing metal and vias only. Release 1.1 could
not: its counter fix needed one new XOR2, since no free gate of that kind, an
XNOR2 or an inverter stood near the counters.

The spares stand in clusters of 19 cells. Each instance is named
``spare_<cluster>_<kind><n>``, with clusters ``c00``, ``c01`` and so on in
order of their centres from west to east, and from south to north where two
centres share an x, and with n counting from 0 within the cluster and kind.

.. list-table:: Cells of a cluster
   :header-rows: 1

   * - kind
     - cell
     - count
     - use in a fix
   * - ``inv``
     - ``INVx1``
     - 2
     - polarity
   * - ``buf``
     - ``BUFx2``
     - 1
     - a long new net
   * - ``hold``
     - ``HB1xp67``
     - 2
     - hold repair of the rerouted nets
   * - ``nand``, ``nor``
     - ``NAND2xp5``, ``NOR2xp33``
     - 2 each
     - small functions
   * - ``and``, ``or``, ``xor``, ``xnor``
     - ``AND2x2``, ``OR2x2``, ``XOR2xp5``, ``XNOR2xp5``
     - 1 each
     - carries, compares, polarity
   * - ``aoi``, ``oai``
     - ``AOI22xp5``, ``OAI22xp5``
     - 1 each
     - a 2:1 select, a hold multiplexer for a spare flop, a merge of terms
   * - ``flop``
     - ``SDFHx1``
     - 1
     - a missing pipeline or state bit on ``clk``
   * - ``ringflop``
     - ``SDFHx1``
     - 1
     - a state bit on ``ring_clk``
   * - ``tiehi``, ``tielo``
     - ``TIEHIx1``, ``TIELOx1``
     - 1 each
     - the cluster's own constants

The plan put a ``ring_clk`` flop only into the clusters of the control
region. The placer puts the ring logic where its ports and the register unit
pull it, in R034 south-east of the counter row and 60 to 79 um from the
nearest ring spare flop, so every cluster now carries one, and the ring flop
is held to the same reach as every other kind. This costs 41 flops and about
0.5 point of the gating share.

All spares are RVT, the flavour of 93% of the logic cells of release 1.1. The
gates' inputs are tied to the cluster's ``spare_<cluster>_low`` and
``spare_<cluster>_high`` nets, alternately in pin order, so that each output
is static. Their outputs are left unconnected. The spare gates, the tie cells
and the two tie nets are marked dont_touch, so that the flow's buffering,
resizing and hold repair neither use nor change them.

The spare flops are clocked in the base from the clock port's own net, ahead
of every clock gate, so that the clock tree balances them like any leaf and
sign-off times them. D is tied low, SE is on ``scan_en``, and the flops are
stitched into the chains like any other (``flop`` into chains 0 to 6,
``ringflop`` into chain 7). No check excludes them, and their QN drives the
next scan input. The tree builder may not change a dont_touch flop, so the
flops are fixed in place but not dont_touch. The flops have no reset and an
inverted output only. A fix that needs a state bit rewires D and QN: the
cluster's AOI22 forms the hold multiplexer (enable and its complement from
the two inverters), and a bit that must reset takes the synchronized reset
of its domain through the NOR2. One cluster so gives one resettable bit with
an enable.

Clusters are placed as fixed instances before global placement, so that the
placer works round them and fill comes after them. Every standard-cell site
must lie within 25 um (Manhattan) of a spare of every kind, measured from the
site's centre to the cell's centre. A cluster fills two rows about 4 um long,
so its cells lie within 2.3 um of its centre, and sample sites 1 um apart on
every fourth row lie within 1.1 um of every site. The centres must therefore
reach every sample within 21.6 um. The flow takes the sample that the fewest
free places on a 4 um grid can reach, covers it with the free place that
reaches the most samples not yet covered, repeats until all are covered and
then drops any cluster that the others make redundant. No cluster stands in a
macro channel, in the 12 um in front of a channel's mouth or on a tap cell,
but clusters may stand in the soft band under the context row.

The plan estimated 25 to 30 clusters of about 1% of the cells, for a reach
measured to the cluster. Measured to every kind's own cell, with the central
band 55.6 um tall, the side bands and the kept-free mouths, the placement
needs 41 clusters, 779 cells or about 1.6% of the placed cells (R037). The
own spare check reads the final netlist and DEF and measures the reach of
every kind at every site (Own checks, ``check-spares``), and fails a cluster
in a channel or its mouth.

UNPROVISIONED_WORDS cleared on read
-----------------------------------

A read of UNPROVISIONED_WORDS returns the count and clears it, so that
software can follow a misconfigured client in service without a core reset
(Interface specification, Counters). The register unit raises
``unprovisioned_clear`` at the read start of offset 0x0005 on the engine
page. The counter's gate opens for it, and the count loads the word event of
the same cycle (``16'(word)``), so a word in the clearing cycle counts after
the clear. The core reset has priority over the clear. The read data of
0x0005 is taken at the same edge from the flops, so a read returns the count
before the clear.

Release 2.1 made this change on the 2.0 layout with seven spare cells and
metal only (ECO 2, commit 284e48d). From revision 3.0 it is part of the RTL,
and the count of release 2.0, which no read clears, is a fault that the
testbench must catch (``tests/cases/bench/faults/counter_no_clear.patch``).

Recovery on the routed layout
-----------------------------

From revision 3.0 a sizing and Vt recovery stage (``flow/recover.tcl``) runs
on the routed layout, between the base flow and the ECO stage. It gives setup
slack away down to 57 ps at SS on the flow's extraction, which is 50 ps at
sign-off with the 7 ps by which the flow's extraction read optimistic on the
2.0 layout. A cell takes the cheapest variant by area, then the highest Vt,
of the same footprint or smaller, and no cell moves, is added or is removed.
The register unit, the counters, the calendar and the ring crossing, where
functional fixes land, are left as they are, and every path through them keeps
55 ps more than the margin, which a later fix through spares with joins of up
to 60 um costs. The nets of cells whose pin shapes change are routed again.
The netlist after the stage is proved equal to the netlist before it.

Floorplan
---------

Outline
~~~~~~~

The outline was set from the synthesized netlist of RTL freeze (commit
e1a8e1c, run R002) at 46% utilization and a width-to-height ratio of 1.6, wide
from west to east, and is now frozen. Flops are counted at the area of their
scan twins, the core height is rounded up to whole rows (0.27 um) and the width
to whole sites (0.054 um), and the core sits 2.16 um inside the die, eight
rows for the pin wires to turn into the core.

.. list-table:: Frozen outline
   :header-rows: 1

   * - item
     - value
   * - standard cells at freeze (41,205 cells, flops as scan flops)
     - 6,567.7 um2
   * - 12 ``fakeregfile_64x64`` and 5 ``fakeregfile_128x64``
     - 4,213.4 um2
   * - core at 46%
     - 23,437 um2 wanted, 193.374 x 121.230 um given (23,442.7 um2, 3,581
       sites by 449 rows, 1.595:1)
   * - die
     - 197.694 x 125.550 um (24,820.5 um2), core at (2.160, 2.160)

``DIE_AREA`` and ``CORE_AREA`` in the flow settings hold this outline, and the
floorplan check fails a layout or a setting that differs from it by more than
half a nanometre. Later netlists change the utilization, never the outline.

The regions are planned on a core 196 um wide and 122 um high, and the scripts
scale the x coordinates with the real core width, by 0.9866 on the frozen
core.

Regions
~~~~~~~

Data flows from west to east through a central band. The macros stand in rows
along the south and north core edges, so no west-to-east bus crosses a macro.

.. list-table::
   :header-rows: 1

   * - region
     - place (x in um on the 196 um core)
     - content
   * - ingest
     - west band, x 0 to 22, full height
     - port registers, checks, I1, buffer write data
   * - ingress buffer
     - south row, x 22 to 90
     - five ``fakeregfile_128x64``
   * - counters
     - south row, x 100 to 134
     - three ``fakeregfile_64x64``, beside the rotation logic
   * - context
     - north row, x 22 to 138
     - nine ``fakeregfile_64x64`` above the merge
   * - control
     - north, x 138 to 164
     - ring, register unit, crossing, under the north pins
   * - central band
     - between the rows, x 22 to 164
     - calendar and scheduler at the west end, S1 selection, merge, encoder,
       CRC data term
   * - egress
     - east band, x 164 to 196, full height
     - CRC state update and history, egress registers, credits

On the core of R002 the central band is 121.23 - (28 + 2) - (33.6 + 2) =
55.6 um tall. M4 gives it about 1,160 west-to-east tracks and M6 about 870, of
which the M6 straps leave about three quarters, against 536 bits for the
widest bus.

Macro rows and channels
~~~~~~~~~~~~~~~~~~~~~~~

Macros sit flush with their core edge in R0 or MY only, so their pins stay on
a vertical edge on M4. The south row is turned upside down (MX in place of
R0, R180 in place of MY), which keeps each pin edge on its side. Neighbours
either face each other across a channel or
abut back to back. No row lies within 2 um of a macro (the halo). The
remaining width of each row is shared equally by its channels, and the
placement script stops if a channel falls under 8 um.

.. list-table::
   :header-rows: 1

   * - row
     - planned span (um)
     - macros, west to east
     - channels
     - channel width on the core of R002
   * - context
     - 22 to 138
     - R0, then four pairs MY and R0 across a channel
     - 4
     - (116 x 0.9866 - 9 x 8.36) / 4 = 9.80 um
   * - ingress buffer
     - 22 to 90
     - MY and R0 across a channel, twice, then MY
     - 2
     - (68 x 0.9866 - 5 x 8.36) / 2 = 12.64 um
   * - counters
     - 100 to 134
     - R0 and MY back to back, then MY after a channel
     - 1
     - 34 x 0.9866 - 3 x 8.36 = 8.46 um

Context macro 0 faces west towards the ingest band, and macro 8, which holds
the CRC state, is the easternmost, nearest the S5 logic. Counter macro 2
faces east, towards the scheduler and register logic east of the row that
reads it, and its channel holds the pins of macro 1 alone. Until release 1.1
it faced west with the row reaching x 142, and 256 of its 297 wires crossed
it on M6 (R028). The last buffer macro
and the first counter macro face each other across the gap between their rows
(10 um planned, 9.87 um on the core of R002), which is a channel as well.

A register file holds its read data pins at the bottom of its pin edge and
its write data pins above them. In the north row they lie next to the logic
below, but in the south row they face the core edge, and their wires run
along the pin edge for up to 30 um before they reach the logic. The south
row is therefore turned upside down, so that the data pins lie next to the
logic there too. At 1.1 GHz, on the same netlist, the register files' figure
fell from 26.340 to 26.210 mW and the drop on VSS from 2.93% to 2.84% (R085
against R086), while global routing moved its few edges over capacity from
the pin edges into the central band and ended with more of them. At 1.0 GHz
the receivers of the first ingress macro had spread up to 40 um north of its
top edge, and turning the row took the register files' figure from 23.916 to
23.795 mW and the edges over capacity from 6 to 1, for 0.15 mW more in the
standard cells (R098 against R100).

Channels are placement blockages over the macro height and halo. A soft
blockage 9 um deep under the whole context row lets global placement fill it
to 35% only, and is removed after global placement, since the detailed
placer would take it for a hard one. The merge logic otherwise packed in
front of the channel mouths, where global routing overflowed (R017, R026).
Global placement weighs wire length alone, without the placer's timing
weights. The overflow of global routing followed wire length in every run of
revision 2.0, and without the weights setup at SS also came out 20 ps better
(R035, R036). Rows in a
channel would be shorter than 14 um, and such rows beside a macro get no tap
cells, while cells there would also block the pins' escape. The registers that
drive and capture the macro pins are placed at the channel mouths, where the
channels open onto the central band. Wires leave the pins on M4 and run along
the channel on M3 and M5. A 9.80 um channel offers about 270 M3 and 200 M5
tracks, and its two macros need about 290 wires (144 signal pins each, the
write masks of a macro tied by one net), about 60% before the supply straps
(estimate).

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layers
     - span
     - pitch on the core of R002
   * - west
     - ``ing_*``
     - 273
     - M4 and M6, alternating
     - whole core height
     - 0.44 um
   * - east
     - ``egr_*``, ``egr_credit``
     - 537
     - M4 and M6, alternating
     - whole core height
     - 0.23 um
   * - north
     - clocks, resets, ``ring_*``, ``scan_*``
     - 40
     - M5
     - over the control region
     - 0.64 um

The pin orders are generated files of the flow and are described in the
Integration notes.

Layers
~~~~~~

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - use
   * - M1
     - vertical
     - supply rails, cell pins
   * - M2
     - horizontal
     - supply rails, local routing
   * - M3
     - vertical
     - local routing, channel wires
   * - M4
     - horizontal
     - macro pins, west and east pins, buses in the central band
   * - M5
     - vertical
     - north pins, channel wires, straps to the rails and over the macros
   * - M6
     - horizontal
     - west and east pins, buses, straps, the only west-to-east layer over
       the macro rows
   * - M7
     - vertical
     - straps, supply pins and feed points

Signals route on M2 to M7, and nothing is drawn above M7. The macros obstruct
M1 to M4.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - width
     - pitch per net
     - role
   * - M1, M2
     - 0.018 um
     - each row
     - cell rails
   * - M5
     - 0.12 um
     - 2 um
     - joins the rails to M6
   * - M5 over macros
     - 0.12 um
     - 2 um
     - picks up the macros' M4 supply bars
   * - M6
     - VDD 0.288 um, VSS 0.544 um (0.416 um each before 3.0)
     - 2 um
     - horizontal straps
   * - M7
     - 0.544 um
     - 1.5 um
     - vertical straps, the block's supply pins

Cuts between M6 and M7 are placed at the rule deck's spacing (0.078 um pitch)
rather than the default arrays, which put them closer.

Package bumps are on a 40 um pitch with VDD and VSS alternating in both
directions. Each bump gives one feed point, on the M7 strap of its net
nearest to it. On the frozen die, 197.694 x 125.550 um, that is 4 x 3 bumps,
6 for each net, at x of about 39, 79, 119 and 159 um and y of 22.775, 62.775
and 102.775 um (the sign-off configuration lists them).

Static drop
~~~~~~~~~~~

The limit is 3% of 0.63 V, 18.9 mV per rail, counted from the M7 feed points.
At full load the cells take an estimated 30 to 40 mW and the macros 23.4 mW
(1.2 mW per 64x64 and 1.8 mW per 128x64), which is 85 to 101 mA per rail and
11 to 14 mA per feed point.

The estimate below comes from a resistor network of the straps and rails, with
sheet resistances from the PDK's extraction data (about 0.4 ohm per square on
M6 and M7), the current spread evenly, the vias ideal and the feed points as
above. The drop grows roughly in proportion to the strap pitch, and at a 2 um
pitch it depends mostly on the width of the M6 straps.

.. list-table:: Estimated drop with M7 at 0.544 um, both layers at a 2 um pitch
   :header-rows: 1

   * - M6 strap width
     - M6 tracks left to signals
     - drop, VDD at 85 mA to VSS at 101 mA
   * - 0.16 um
     - about 3/4
     - 20 to 28 mV
   * - 0.288 um
     - about 3/5
     - 16 to 23 mV
   * - 0.416 um
     - about 1/2
     - 13 to 19 mV
   * - 0.544 um
     - about 1/3
     - 11 to 17 mV

With 0.16 um M6 straps the estimate is above the limit over the whole power
range. The static drop is measured in sign-off over the full-load window of
the workload run (see runs/). With 0.288 um straps it was 3.22% on VSS
(20.3 mV at 39.8 mW, R011), worst in the west quarter, where the ingest logic
stands about 35 um from the nearest VSS feed point. The M6 straps were
therefore widened to 0.416 um, because M4 alone offers the central band about
twice the tracks of its widest bus.

The VSS feed points lie farther from the west band than the VDD ones, and in
release 2.1 VSS dropped 2.98% against 2.58% on VDD (R042). From revision 3.0
the VSS straps on M6 are 0.544 um and the VDD straps 0.288 um, on the same
centres, so the tracks between them stay as they were. On one placement the
static analysis of the flow gave VSS 2.15% and VDD 2.15%, against 2.27% and
1.98% with 0.416 um straps. The feed points and the M7 straps under them are
those of 2.1, which ``make check-feed-points`` holds.

Timing budgets
--------------

All figures in this section are estimates at SS and are replaced by the
placed and routed timing in runs/. So far R002 shows no setup violation after
placement with ideal clocks, with a worst slack of +72.6 ps.

A stage has 1,000 ps less 30 ps of uncertainty and about 40 ps of setup, that
is 930 ps for the launch path. With the 5% derate and an ``SDFH`` clock-to-QN
of 97 to 118 ps, 770 to 790 ps remain for logic and wire. A path into a macro
has 50 ps of macro setup instead of the flop's, and the macro clock pins are
set ahead of the register leaves (see Register file clock window), which at a
lead of 50 ps leaves about 710 ps.

.. list-table::
   :header-rows: 1

   * - path
     - available
     - estimate
     - content
   * - register to register
     - 770 to 790 ps
     -
     - any stage
   * - S0 to the macro read addresses
     - 710 ps
     -
     - least-free choice, owner select, head select, wire to 14 macros across
       the rows
   * - macro read data to the S2 input register (S1)
     - 770 to 790 ps
     - 440 ps
     - 218 ps typical macro read plus 10%, residue select, wire from the rows
   * - S2 merge, S2 output register back to itself
     - 770 to 790 ps
     - 580 ps
     - selects for the forwarded source, late back-to-back choice with fanout to
       about 730 multiplexer bits, merge
   * - S2 output register to macros 0 to 7, I1 to the buffer
     - 710 ps
     -
     - write data and addresses
   * - S5 to history, egress registers and macro 8
     - 710 ps to macro 8
     -
     - history match, state select, A, data term, wire to the east end of the
       context row
   * - crossing between the clocks
     - 1,000 ps
     -
     - see Timing exceptions

Register file clock window
~~~~~~~~~~~~~~~~~~~~~~~~~~

The register files' clock pins lead the mean register arrival by L. Inputs
of a register file lose L, and its outputs gain it. Hold binds at FF and setup
at SS, so each end of the window is given at its own corner.

The low end comes from hold at the register file inputs. The typical-only
model asks for 50 ps of hold on every input at every corner, and the hold
uncertainty adds 8 ps. An ``SDFH`` flop at FF changes its output 34 ps after
its clock, with the early derate. A register at the mean arrival that drives
an input directly therefore needs L >= 50 + 8 - 34 = 24 ps at FF, and every
input of that kind needs a hold buffer at a smaller lead.

The high end comes from setup into the register files at SS. An input path
has 1,000 - 30 - 50 = 920 ps from the launching edge to the register file's
capturing edge, less L. D is the longest input path of a group, counted from
the mean register arrival (the launching register's offset from it, its
clock-to-output and the logic and wire), and 10 ps are kept for the
difference between the flow's extraction and the sign-off's, so
L <= 920 - D - 10 at SS. The longest paths are the S0 read addresses into the
ingress buffer, which start on late gated branches of the scheduler.

The read side bounds L from above only loosely. The register file's
clock-to-output is 218 ps, or 196 ps with the early derate, so the S1
registers meet hold up to about L = 196 - 8 - 17 = 171 ps at FF, where 17 ps
is half the register skew at FF and the flop's own hold time is near zero. At
SS the read has 218 x 1.1 = 240 ps of clock-to-output and the budget table's
440 ps of logic, which leaves over 250 ps at any lead in the window.

.. list-table:: Windows of the clock lead
   :header-rows: 1

   * - group
     - D at SS (R011)
     - low end at FF
     - high end at SS
   * - ``u_ingress_buffer``
     - 811 ps
     - 24 ps
     - 920 - 811 - 10 = 99 ps
   * - ``u_context``
     - 787 ps
     - 24 ps
     - 920 - 787 - 10 = 123 ps
   * - ``u_counters``
     - 752 ps
     - 24 ps
     - 920 - 752 - 10 = 158 ps

At 0.909 ns an input path has 909 - 30 - 50 = 829 ps, so every high end
falls by 91 ps. The low end does not depend on the period. The register
files' own setup at SS, common path credited, must keep 50 ps in the
counters, where functional fixes land, and 20 ps in the context and the
ingress buffer.

.. list-table:: Windows of the clock lead at 1.1 GHz
   :header-rows: 1

   * - group
     - D at SS (R011)
     - low end at FF
     - high end at SS
     - own setup at SS
   * - ``u_ingress_buffer``
     - 811 ps
     - 24 ps
     - 829 - 811 - 10 = 8 ps
     - 20 ps
   * - ``u_context``
     - 787 ps
     - 24 ps
     - 829 - 787 - 10 = 32 ps
     - 20 ps
   * - ``u_counters``
     - 752 ps
     - 24 ps
     - 829 - 752 - 10 = 67 ps
     - 50 ps

The ingress buffer's window is empty at R011's D, and its inputs must come
down to about 765 ps. The flow's repair at 0.909 ns shortens them, so the
windows are set in the flow as derived and judged on the routed layout by
the register files' own slack. The tree stage reports a register file outside
its window and goes on to routing.

The low end above holds for a register at the mean arrival that drives an
input directly and shares no clock path with the register file. The flow
judges each register file by its own pins instead, with the common path
credited, at FF and at SS. Its inputs bound the lead from below, and the
lead at SS and hold on its outputs bound it from above, since the register
file's clock-to-output is the same at every corner while the registers that
read it are clocked later at SS. On the routed, extracted layout
(``make check-macro-window``, each corner in a session of its own) every
register file must have at least the hold goal of 10 ps plus a margin of
5 ps on its own pins at both corners, 50 ps of setup, and a lead at SS under
the high end of its group.

At the clock tree stage the register files' clock pins carry 10 ps more hold
uncertainty, the margin for extraction (R011). Before the stage's repair a
register file's own hold there must be at least -15 ps, which one delay cell
on each pin short of it makes up, and its lead at SS at most 30 ps over the
high end, which the repair can make up on its input paths. After the repair
its own hold must be 15 ps and its own setup at SS the repair's 40 ps. The
flow stops at the stage on a miss.

The feed of each register file stays on a tree net that lies on the clock
path of a register that writes or reads its group, so that the common path
keeps its derate credit. The lead at SS does not follow the lead at FF by one
ratio: it ranged from 1.1 times on long branches to 2.9 times on short ones.
The search therefore judges every trial at both corners, and aims each
register file at the lead at FF that leaves its low and high margins equal,
by its own branch's ratio. The windows are set in flow/macro_windows.tcl.
The hold-buffer count of the routed block is recorded in runs/.

Cell count and CAL_DEPTH
------------------------

The requirements give about 50,000 placed cells. The plan estimated a calendar
entry at about 22 cells over both banks (12 flops, write decode and the two
read multiplexers), so that ``CAL_DEPTH`` would move the count by only about
-880 cells (-1.8%) to +1,760 cells (+3.5%) over the accepted range of 40 to
160. It also fixed that if the first synthesis at 80 landed outside that reach
of 50,000, the planned size would be corrected, and the design neither padded
nor cut.

.. list-table::
   :header-rows: 1

   * - figure
     - R001, ``CAL_DEPTH`` 80
     - R002, ``CAL_DEPTH`` 160
   * - synthesized cells
     - 36,494
     - 41,205
   * - flops
     - 8,099
     - 9,051
   * - ``u_calendar`` cells
     - 4,125
     - 8,193
   * - placed cells (no taps or macros)
     - 40,878
     - 46,301

R001 measures the calendar at about 52 cells an entry, not 22. ``CAL_DEPTH``
alone therefore moves the placed count by about -2,100 cells at 40 to +4,100
cells at 160, against its count at 80. R001's 40,878 placed cells lie 18% under
50,000, outside the reach that the plan gave. The planned size was therefore
corrected to the measured count, and ``CAL_DEPTH`` was set to 160, which comes
nearest 50,000 within the accepted range. R002 at 160 gives 41,205 synthesized
and 46,301 placed cells, which is now the planned size.

Synthesis may use all threshold flavours of the PDK, but SLVT cells must
stay at most 32% of all cells. The share is measured on the routed netlist. It
is 4.8% after placement in R002.
