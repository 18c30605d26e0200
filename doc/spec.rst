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
holds about 50,000 placed cells and 17 SRAM macros. The ports, formats,
registers, ring protocol and reset behaviour are defined in the Interface
specification and are not repeated here. Figures called estimates below rest
on library data, hand calculation or the typical-only macro models. Measured
figures are recorded in runs/.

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
     - two entry banks, bank lengths, issue pointer, entry register, bank
       switch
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
     - core side of ring accesses, register decode, restart and calendar
       strobes
   * - control ring
     - ``tcx_ring``, ``tcx_ring_cdc``
     - framing, hop byte, status, posted reads, crossing of one access into
       the core
   * - wrappers
     - ``tcx_ram_64x64``, ``tcx_ram_128x64``, ``tcx_clock_gate``,
       ``tcx_sync``, ``tcx_reset_sync``
     - macros, ICG cell, two-flop synchronizer, reset synchronizer

A signal named ``sN_*`` belongs to stage N of its slot. It is either a
register loaded at the end of stage N-1 or logic of stage N.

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

The port registers have no reset. A word sampled at T0 is therefore checked
like any other. The buffer is written at the end of I1, and the queue state
shows the word from the next cycle. The read of an entry therefore cannot meet
its write on one edge. The I1 register carries each block as a 65-bit record (a
control flag and the payload after replacement) together with the lane count.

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
slot, entry Hk holds the result of the S5 cycle k + 1 cycles
earlier. An entry is valid when that cycle emitted a block.

A read that would meet a write of the same address on one edge is not issued,
because the macro model leaves its result undefined. This happens at d = 3
for macros 0 to 7 and at d = 5 for macro 8, and the forwarded state is used
in both cases. The read enables therefore depend on a 5-bit compare of the S0
client with the client being written.

Restart
~~~~~~~

A CLIENT_CONFIG write takes effect in one cycle w, in which the register
unit raises ``restart_valid`` for the client. In that cycle:

- The client's context-valid flag is cleared. No memory is cleared.
- The scheduler treats the client's queue as empty and does not issue it.
- The client's slots in S1 and S2 are cancelled.
- W is loaded as invalid if it would take the client's residue.
- The client's queue is emptied and its ENABLE, BASE and SIZE are loaded.
- A word of the client in I1 is dropped and not counted.
- The client's accumulators are cleared and its counters are marked for
  clearing.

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
flops, with a length register per bank, the active-bank bit, the switch pending
flag and the issue pointer. The calendar runs on ``clk`` outside the root gate,
so that a switch can wake the engine. Each bank is behind a separate clock
gate, opened only by a ring write into it, and the control registers have a
third.

An entry register holds the entry in use. The index of the following entry
(pointer plus one, or entry 0 after the last) is itself kept in a register, so
the following entry is looked up through a ``CAL_DEPTH``-to-1 multiplexer
addressed by a register, and entry 0 of the other bank is taken instead when a
switch takes effect. S0 therefore sees only registers (the entry's client as a
one-hot vector and its dedicated flag) and its depth does not depend on
``CAL_DEPTH``. A CAL_ENTRY write to entry 0 in the cycle in which a switch
takes effect is forwarded into the entry register. A second multiplexer reads
the inactive bank for the ring. Lengths are clamped to ``CAL_DEPTH`` when
written.

The pointer advances in each cycle in which the active bank is not empty and
the credit count is not zero, whether or not a slot is issued.

Scheduler
~~~~~~~~~

The scheduler keeps, for each client, its ENABLE, BASE and SIZE, the queue head
and tail, the free count (SIZE less the words queued) and registered empty and
full flags. The state of each client is behind a clock gate opened by a
restart, a push from I1 or a pop by S0, and its head a second one, opened only
by a restart or a pop. Both outcomes of a pop are prepared and the late pop
selects between them.

In S0 the owner is the entry's client if the entry is dedicated and the queue
is not empty. Otherwise it is the least-free choice among the clients with a
non-empty queue, formed by a matrix of 190 pairwise comparisons of the 8-bit
free counts, the lower client number winning a tie. The owner selects the
context read address (the client number) and the buffer read address (its
head). The back-to-back flag is set when the owner equals the owner of the
slot issued in the previous cycle. Since the queue flags are registers updated
by each pop, an emptied queue is not chosen.

Capacity
~~~~~~~~

One slot per cycle with four blocks gives 4.0 G blocks/s at any
``CAL_DEPTH``. A 64B/66B stream of 10 Gb/s carries 156.25 M blocks/s, so
240 Gb/s of clients with 100 ppm need 3.7504 G blocks/s. One entry is worth
4000 / ``CAL_DEPTH`` M blocks/s. ``CAL_DEPTH`` therefore changes only the
granularity of dedicated rates, not the capacity.

.. list-table:: Entries at ``CAL_DEPTH`` 80
   :header-rows: 1

   * - client mix
     - whole entries dedicated
     - shared entries
     - entries for a dedicated-only calendar
   * - 2 x 40G and 16 x 10G
     - 2 x 12 + 16 x 3 = 72
     - 8
     - 2 x 13 + 16 x 4 = 90
   * - 1 x 100G and 14 x 10G
     - 31 + 14 x 3 = 73
     - 7
     - 32 + 14 x 4 = 88

A dedicated-only calendar cannot hold either mix. Shared entries and idle
dedicated entries go to the backlogged client with the least free space. The
share of partial words that the spare slots carry is given in the Interface
specification (section Throughput).

Counters
--------

Counter events come from the I1 stage (received blocks, header and type
errors, dropped words, lane errors) and from the egress register (sent
blocks). Each client has small accumulators, and a rotation visits one client
per cycle on the root-gated clock.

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

At a client's turn the counter macros are read only if the client has events,
a pending clear or a pending snapshot. The accumulators move into a fetch
register in the same cycle. In the next cycle the read data is registered
beside them, which keeps the macro outputs off the carry paths, and the cycle
after adds them to the stored values and writes the result back. The low
byte is added directly and the upper 24 bits are chosen between the stored and
the incremented value, which keeps the adder short. A counter that would pass
0xFFFFFFFF stays there. A pending clear
replaces the stored values by the accumulated ones. A snapshot takes the
written values into the snapshot register, and it therefore includes the update
of its turn. UNPROVISIONED_WORDS is a 16-bit saturating register.

An event is written to the counter memory at most 23 cycles after the event
register holds it (up to 20 cycles to the client's turn and three to the
write), well within the latency of the Interface specification (section
Counters).

Control ring
------------

The ring side runs on ``ring_clk``. Input and output port registers give the
two-cycle pass. Between them the framing logic counts the bytes of a frame,
recognises the frame addressed to the engine by a hop byte of 0, decrements
the hop byte and stores operation, address and the data bits that some
register uses. The register map is
checked in the frame itself, and an address error is reported in the status
byte without the core. A write or posted read with status OK starts the
access after the status byte. The posted read has five states (nothing,
pending, ready, failed, lost), from which a collect frame takes its status and
data.

One access at a time crosses to the core (``tcx_ring_cdc``). The ring side
raises a request level and holds the write flag, address and data stable
until the core acknowledges or is seen not ready. The core side takes the
request through a two-flop synchronizer, captures the held word, runs the
access in ``tcx_regs`` and raises an acknowledge with the read data held,
which returns through another two-flop synchronizer. The captured word and the
returned data are not synchronized bit by bit, because they are stable while
the request or acknowledge crosses, and their paths are bounded instead (see
Timing exceptions). Further accesses get BUSY until the acknowledge falls.

The core side reports ready 8 cycles after its reset ends. After a ring reset
the ring side raises no request for 15 ``ring_clk`` cycles, because the core
may still be working on the access that the reset cut off. The register unit
runs on ``clk`` outside the root gate and produces one-cycle strobes for
switch, length, entry and credit writes, restarts and snapshot requests. A
read of counter word 0 completes when the snapshot has been taken.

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

The periods are those of the Interface specification (section Clocks,
resets and modes). Timing
holds at SS (0.63 V, 100 C) with 5% OCV on cells and nets and with extracted
parasitics, and hold is also met at FF. The macros have typical Liberty only,
so their cell delays are derated by 10% instead of 5%. Figures that depend on
the macro timing are estimates.

Resets
~~~~~~

Each reset input clears the two flops of its ``tcx_reset_sync`` asynchronously,
and the second flop releases the internal reset at a clock edge. ``scan_mode``
masks the synchronizer output, and test mode thereby holds both internal resets
inactive. Inside the domain the reset acts synchronously, so that all other
flops can be mux-D scan flops (the PDK has no scan flop with an asynchronous
reset). Only control state is reset. Block data, CRC terms and the other data
registers have no reset.

Each clock gate enable includes the reset of its domain, so that reset
reaches the flops behind closed gates. The root gate's enable flop adds one
cycle before the gates below it open, which the minimum reset length of the
Interface specification (section Clocks, resets and modes) covers with
margin.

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
   * - ``set_max_delay`` 1.0 ns between ``clk`` and ``ring_clk``, both ways,
       without clock latency, and no hold check
     - both
     - the clocks are asynchronous, and each crossing ends in a synchronizer
       or captures a word held stable by the handshake
   * - ``set_max_delay`` 1.0 ns from ``rst_n`` and ``ring_rst_n``, no hold
       check
     - both
     - the resets assert asynchronously and are released by the
       synchronizers, so only the delay to the synchronizer is bounded
   * - false path from ``scan_in`` and to ``scan_out``
     - ``func``
     - with ``scan_en`` at 0 no scan input is captured, and the tester reads
       ``scan_out`` only in ``shift``

Clock gating and idle power
---------------------------

The root gate drives ``clk_root``. Its enable comes from a flop on ``clk``
placed beside the gate, so the gate's early clock does not cut the enable's
cycle. The flop is set by reset, a non-empty active bank, a requested or
pending switch, a busy ingest, a busy pipeline, busy counters or a pending
ring access. Each of these is known a cycle before ``clk_root`` is needed, for
example a word in the ingest port register opens the gate in time for its
buffer write in I1, and a switch request opens it before the first issue from
the new bank.

Each register group with a load condition sits behind a
``tcx_clock_gate`` (an ICG with SE on ``scan_en``), whose enable is the
condition below ORed with the domain's reset.

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - gate opened by
     - registers
   * - ingest
     - ``clk``
     - a valid lane at the port, a busy port register, a busy I1
     - port registers, I1 registers, counter event register
   * - calendar
     - ``clk``
     - a ring write into the bank, an advance, a switch request, a length
       write
     - each bank's entries, pointer, bank select, lengths, entry register
   * - scheduler
     - ``clk_root``
     - a restart, push or pop of the client, a restart or pop for the head
     - one client's queue state, its head
   * - context
     - ``clk_root``
     - a slot in S1, a valid slot in the S2 output register
     - S2 input register, W
   * - transcoder
     - ``clk_root``
     - a valid slot in S2, an emitting slot in S2, an emitting slot in the S2
       output register
     - S2 output register, emitted records, S3 register
   * - CRC
     - ``clk_root``
     - a valid S3 register
     - S4 register
   * - egress
     - ``clk_root``
     - an emitting slot in S5
     - ``egr_block``, ``egr_crc``, ``egr_client``
   * - credits
     - ``clk``
     - ``egr_credit``, an issue, a release, a CREDIT_COUNT write, a set return
       register
     - return register, credit count, nonzero flag
   * - counters
     - ``clk_root``
     - an event, restart or flush of the client, a read at the turn, a
       snapshot, an unprovisioned word
     - one client's accumulators, fetch and modify registers, snapshot
       register, UNPROVISIONED_WORDS
   * - registers and crossing
     - ``clk``
     - an access start, a strobe, a wait for a snapshot, the request, the
       ready count
     - strobes, access word, handshake state, ready count
   * - ring
     - ``ring_clk``
     - a frame in progress, a field byte, a read event, the request
     - framing state, operation, address, data, read state, request word

The valid and reserved bits of all stages, the S1 slot register, the
context-valid flags, the valid bit of W, the CRC history, ``egr_valid``,
``egr_last`` and the counter rotation are clocked by each edge of ``clk_root``.
The pipeline stays busy while a slot is issued or sits in any stage, reserved
slots included, or ``egr_valid`` is high. This keeps ``clk_root`` running until
all stages are empty, the credit of a cancelled slot has been released and
``egr_valid`` has returned to 0. The only flops outside all gates are the reset
synchronizers, the other synchronizers, the root enable flop and the ring port
registers.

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
``scan_en``. Flops with an asynchronous reset (the reset synchronizers) have
no scan twin and stay out of the chains, and so do the flops of the two-flop
synchronizers, because a scan multiplexer in front of the first stage adds
delay to its settling window.

There are eight chains, stitched by location after the first global
placement. Chains 0 to 6 take the ``clk`` flops (root-gated or not), sorted
from west to east into seven strips of equal flop count. Each chain runs south
through the west half of its strip and back north through the east half, in
serpentine bands 4 um tall. Chain 7 takes the ``ring_clk`` flops. Chain k runs
from ``scan_in[k]`` to ``scan_out[k]``, and since the flops have only an
inverted output, a chain inverts at each stage. ``scan_en`` also opens
all clock gates so that whole chains shift, and it is distributed by a buffer
tree.

With about 9,000 flops, each ``clk`` chain holds about 1,250 and chain 7 about
200 (estimates). The lengths are reported by the stitching step (see runs/).

Floorplan
---------

Outline
~~~~~~~

The outline is set from the synthesized netlist at 46% utilization and a
width-to-height ratio of 1.6, wide from west to east, and is frozen at RTL
freeze. Flops are counted at the area of their scan twins, the core height is
rounded up to whole rows (0.27 um) and the width to whole sites (0.054 um),
and the core sits 2.16 um inside the die.

.. list-table:: Outline estimate
   :header-rows: 1

   * - item
     - area
   * - about 9,000 scan flops at 0.36 um2
     - 3,280 um2
   * - about 41,000 other cells at about 0.09 um2
     - 3,700 um2
   * - 12 ``fakeregfile_64x64`` at 8.36 x 28 um
     - 2,809 um2
   * - 5 ``fakeregfile_128x64`` at 8.36 x 33.6 um
     - 1,404 um2
   * - total
     - about 11,200 um2
   * - core at 46%
     - about 24,300 um2, 197 x 123 um

The regions are planned on a core 196 um wide and 122 um high, and the scripts
scale the x coordinates with the real core width. The frozen outline is
recorded in runs/.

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
     - south row, x 100 to 142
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

At the planned height the central band is 122 - (28 + 2) - (33.6 + 2) =
56.4 um tall. M4 gives it about 1,170 west-to-east tracks and M6 about 880, of
which the M6 straps leave about three quarters, against 536 bits for the
widest bus.

Macro rows and channels
~~~~~~~~~~~~~~~~~~~~~~~

Macros sit flush with their core edge in R0 or MY only, so their pins stay on
a vertical edge on M4. Neighbours either face each other across a channel or
abut back to back. No row lies within 2 um of a macro (the halo). The
remaining width of each row is shared equally by its channels, and the
placement script stops if a channel falls under 8 um.

.. list-table::
   :header-rows: 1

   * - row
     - span (um)
     - macros, west to east
     - channels
     - channel width at 196 um
   * - context
     - 22 to 138
     - R0, then four pairs MY and R0 across a channel
     - 4
     - (116 - 9 x 8.36) / 4 = 10.19 um
   * - ingress buffer
     - 22 to 90
     - MY and R0 across a channel, twice, then MY
     - 2
     - (68 - 5 x 8.36) / 2 = 13.10 um
   * - counters
     - 100 to 142
     - R0, then MY and R0 across a channel
     - 1
     - 42 - 3 x 8.36 = 16.92 um

Context macro 0 faces west towards the ingest band, and macro 8, which holds
the CRC state, is the easternmost, nearest the S5 logic. The last buffer macro
and the first counter macro face each other across the 10 um gap between
their rows, which is a channel as well.

Channels are placement blockages over the macro height and halo. Rows in a
channel would be shorter than 14 um, and such rows beside a macro get no tap
cells, while cells there would also block the pins' escape. The registers that
drive and capture the macro pins are placed at the channel mouths, where the
channels open onto the central band. Wires leave the pins on M4 and run along
the channel on M3 and M5. A 10.19 um channel offers about 280 M3 and 210 M5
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
     - pitch
   * - west
     - ``ing_*``
     - 273
     - M4 and M6, alternating
     - whole core height
     - 0.45 um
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
     - 0.65 um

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
     - 5.4 um
     - joins the rails to M6
   * - M5 over macros
     - 0.12 um
     - 2 um
     - picks up the macros' M4 supply bars
   * - M6
     - 0.16 um
     - 2 um
     - horizontal straps
   * - M7
     - 0.544 um
     - 2 um
     - vertical straps, the block's supply pins

Cuts between M6 and M7 are placed at the rule deck's spacing (0.078 um pitch)
rather than the default arrays, which put them closer.

Package bumps are on a 40 um pitch, centred on the die, with VDD and VSS
alternating in both directions. Each bump gives one feed point, on the M7
strap of its net nearest to it. On a die of about 200 x 126 um that is 5 x 3
bumps, 8 for VDD and 7 for VSS.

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
range, and VSS, with one feed point fewer, is the worse rail. The static drop
at the workload's power is measured at placement and in sign-off (see runs/).
If it is over the limit, the M6 straps are widened, because M4 alone offers
the central band about twice the tracks of its widest bus.

Timing budgets
--------------

All figures in this section are estimates at SS and are replaced by the
placed and routed timing in runs/.

A stage has 1,000 ps less 30 ps of uncertainty and about 40 ps of setup, that
is 930 ps for the launch path. With the 5% derate and an ``SDFH`` clock-to-QN
of 97 to 118 ps, 770 to 790 ps remain for logic and wire. A path into a macro
has 50 ps of macro setup instead of the flop's, and the macro clock pins are
set about 50 ps ahead of the register leaves (see below), which leaves about
710 ps.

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

Macro hold
~~~~~~~~~~

The typical-only macro model asks for 50 ps of hold on each input, and it is
used at all corners. With 8 ps of hold uncertainty a macro input needs the
data 58 ps after its clock, while an ``SDFH`` flop at FF changes its output
about 36 ps after its clock. The clock tree therefore places the macro
clock pins about 50 ps ahead of the register leaves, which leaves about 8 ps
to meet on about 1,340 macro inputs (78 per 64x64 and 80 per 128x64, the
write masks being tied) and needs no hold buffers. The same 50 ps comes off
the write paths, as the table above includes, and is gained by the read paths.
The hold-buffer count of the routed block is recorded in runs/.

Cell count and CAL_DEPTH
------------------------

The planned size is about 50,000 placed cells, of which about 9,000 are flops.
Each calendar entry costs about 22 cells over both banks (12 flops, write
decode and the two read multiplexers), about 1,760 cells at ``CAL_DEPTH`` 80.
Over the accepted range of 40 to 160 the count moves by about -880 cells
(-1.8%) to +1,760 cells (+3.5%), and the outline by less than that. If the
first synthesis at 80 lands outside that reach of 50,000, the planned size is
corrected, and the design is neither padded nor cut. The synthesized count is
recorded in runs/.

Synthesis may use all threshold flavours of the PDK, but SLVT cells must
stay at most 32% of all cells. The share is measured on the routed netlist.
