Design review
=============

The plan of ``tcx`` was reviewed against the requirements before design work
started, by working concrete cases through it and recomputing its budgets.
Every finding below was shown with a failing case, and the plan was changed as
the fix column says. No requirement was eased. Where the design now differs
from the fixed plan, the second table lists the change. Tests named in code are
runs of the testbench, selected with ``+test=NAME``. Figures of flow runs are
kept in runs/.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covering test or run
   * - DR-1
     - The CRC state forwarded at S1 is stale for slots of one client 2 to 4
       cycles apart. A 100G client issued in cycles 0, 2, 5 and 7 loses a
       block from its CRC, because slot 5 takes slot 2's state before slot
       2's S5 has updated it and then writes the old state back.
     - serious
     - The CRC state is forwarded at S5 from a history of S5 results matched
       by client, and the residue stays forwarded at S1 and S2. The design
       has since changed the history depth and the write-back (see Changes
       after the review).
     - ``distance`` (one client at every distance 1 to 6, CRC checked against
       the model), ``random``
   * - DR-2
     - A distance of 5 had no forwarding source. Slot 8's read met slot 3's
       context write on one edge, which the macro model leaves undefined, and
       by slot 8's S1 no register held slot 3's residue.
     - serious
     - A write register W holds the last residue written, and the colliding
       read is not issued. With the earlier residue write-back of the design
       the collision moves to distance 3 for the residue, which W serves, and
       stays at 5 for the CRC state, which the history serves.
     - ``distance``, distances 3 and 5 in particular
   * - DR-3
     - A dedicated-only calendar cannot carry legal 240 Gb/s mixes at any
       depth from 40 to 160. At 80 entries 2 x 40G with 16 x 10G need 90, and
       1 x 100G with 14 x 10G need 88. With 100 ppm both fail at 160 as well,
       needing 164 and 161 entries.
     - serious
     - The calendar is work-conserving. Shared entries, and dedicated entries
       whose client has no word, go to the backlogged client with the least
       free space. Capacity is 4.0 G blocks/s against 3.7504 G at every
       depth.
     - ``mixes`` (both mixes at ``CAL_DEPTH`` 160, no word dropped)
   * - DR-4
     - After a core reset both banks are empty and the root gate closes,
       which freezes the issue pointer. A switch request waiting for the
       empty bank to wrap never completes, and every ingress word is dropped.
     - serious
     - The calendar control runs on ``clk`` outside the root gate, a switch
       from an empty bank takes effect at once, and the root enable includes
       a requested or pending switch, one cycle before the first issue. The
       plan's clear-pending term is gone, because a restart now clears no
       memory. The root enable also holds for a busy ingest, busy counters
       and a pending ring access.
     - ``switch``, ``core_reset``
   * - DR-5
     - Credits returned after the root gate has closed are never counted.
       After a few idle periods the count reaches 0 and the engine deadlocks.
     - serious
     - The return register and the credit count run on ``clk`` outside the
       root gate, behind their own gate, which the credit input opens.
     - ``switch`` (credits returned while idle, then full load)
   * - DR-6
     - A synchronous reset does not reach flops behind closed clock gates, so
       the credit count and the issue pointer keep their power-up values (37
       credits sent to a mapper loaded for 16). A four-state simulation hides
       this, because a gate latch at X gives X edges that the simulator
       treats as real.
     - serious
     - Every gate enable includes the reset of its domain, the minimum reset
       length is stated in the Interface specification (section Clocks, resets
       and modes), and the four-state
       reset check starts with the gate latches at 0.
     - four-state reset check, ``core_reset``, ``ring_reset``
   * - DR-7
     - With the macro clock 50 ps behind the register tree, hold into the
       macros needs 108 ps against about 36 ps of ``SDFH`` clock-to-QN at FF,
       about 2,200 hold cells.
     - serious
     - The macro clock pins are placed about 50 ps ahead of the register
       leaves, which leaves about 8 ps to meet. With the 5% derate the paths
       into the macros keep about 710 ps rather than the plan's 770 ps, as
       the specification derives.
     - ``signoff run`` slack at FF, hold-cell count in runs/
   * - DR-8
     - The floorplan regions did not fit. A column of three counter macros
       (90 um) does not fit the 32 um north strip, and three context columns
       with facing pins need 45 um, not 40.
     - serious
     - Macros stand in rows along the south and north core edges, with a
       central band for the data flow, and the regions were recomputed. The
       channel widths follow from each row's span (9.80 to 16.36 um on the
       193.374 um core of R002), and macro placement stops if one falls under
       8 um.
     - floorplan run, floorplan check script in CI
   * - DR-9
     - A 3% drop (18.9 mV) with one feed point per bump at 40 um needs M6 and
       M7 straps about every 2 um per net, which leaves about 30% of M6, too
       few tracks for the 538-bit bus from the merge to the encoder if it
       runs over a macro row.
     - serious
     - The buses run in the central band, never over macros, and the grid
       density is set from the drop budget together with the band's tracks.
       The design differs from the plan in the M6 width. The straps are
       0.16 um wide and leave three quarters of M6, for which the
       specification estimates 20 to 28 mV, over the limit. The measured
       drop decides, and the M6 straps are widened if it fails.
     - placement drop estimate, ``signoff run`` ir and routing, global-route
       overflow in runs/
   * - DR-10
     - Each partial ingress word takes a whole slot. More than about 4.7% of
       two-block words from a 25G client at 80 entries overflow its queue,
       and there is no backpressure.
     - serious
     - Throughput is guaranteed for full words, the Interface specification
       (section Throughput) states the share of partial words that the
       spare slots carry, and
       partial words are merged correctly and counted.
     - ``errors`` (partial words at every lane count, overflow counted),
       ``random``
   * - DR-11
     - Fewer than about 9 initial credits plus the mapper's return latency
       stall the engine with credits outstanding.
     - minor
     - The minimum initial count, 8 plus the return latency, is stated in the
       Interface specification (section Egress and credits), and the
       workload runs at it.
     - ``workload``
   * - DR-12
     - A per-stage logic budget of 830 ps was optimistic, since ``SDFH``
       clock-to-QN is 97 to 118 ps at SS.
     - minor
     - The plan lowered the budget to 785 ps. The specification derives 770
       to 790 ps with the 5% derate.
     - placed and routed timing in runs/
   * - DR-13
     - ``CAL_DEPTH`` moves the cell count only by about -1.8% to +3.5% over
       its range, at 22 cells an entry.
     - minor
     - The specification says so. If the first synthesis lands outside that
       reach, the planned size is corrected, never padded or cut. R001 measured
       about 52 cells an entry and 40,878 placed cells, outside the reach, so
       the planned size was corrected and ``CAL_DEPTH`` set to 160 (46,301
       placed cells in R002).
     - R001, R002, ``signoff run`` size

Changes after the review
------------------------

The design departs from the reviewed plan in the points below.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - change
     - reason
     - covering runs
   * - The residue is written to context macros 0 to 7 from the S2 output
       register at the end of t + 3, not after S5. Distances 1 and 2 take it
       from the S2 output register, distance 3 from W and 4 or more from
       memory.
     - The residue is final in the S2 output register. Writing it there saves
       carrying 460 bits through S3 to S5, and the only forwarding registers
       left are the S2 output register and W.
     - ``distance``, ``workload``, ``random``
   * - The CRC state has the ninth context macro to itself, written at the
       end of S5. A history of S5 results serves distances 2 to 5 and memory
       serves 6 or more. Distance 1 cannot occur between emitting slots.
     - A macro takes one write per cycle, and the residue and the CRC state
       are written in different cycles. Two emitting slots of a client are at
       least two cycles apart, so S5 has no one-cycle loop.
     - ``distance``, ``random``
   * - ``CAL_DEPTH`` is 160 instead of 80.
     - R001 placed 40,878 cells at 80, 18% under the planned 50,000 and
       outside the reach of ``CAL_DEPTH``, and 160 comes nearest within 40 to
       160.
     - every bench run at 160 (R002), ``mixes`` and ``workload`` in
       particular, R001, R002
   * - A buffer entry holds four 65-bit records (control flag and payload
       after replacement) and the lane count, 263 of its 320 bits, instead of
       the 264 block bits with the lane count and flags in the spare bits.
     - The header and type checks and the replacement are done in ingest, so
       the sync header reduces to one flag and the datapath needs no second
       check.
     - ``errors``, ``random``
   * - The restart and the snapshot request are driven as 20-bit one-hot
       strobes, beside the client number that the slot stages compare.
     - Each client's queue state, accumulators and clock gates take their own
       strobe bit, with no client decode in their enable paths.
     - ``ring`` (restart and snapshots under traffic), ``core_reset``,
       ``random``
   * - The counters are written back two cycles after their read, with the
       read data registered in between.
     - The read data is registered before the adders to keep the macro
       outputs off the carry paths. The write then lands two clients behind
       the read, so the rotation never reads and writes one address in one
       cycle.
     - ``workload``, ``errors``, ``ring``, ``random``
   * - A restart clears a context-valid flag and marks the counters for
       clearing at the client's next turn, instead of clearing the context
       and the counters before the client's first slot.
     - The restart takes effect in one cycle and needs no memory clear, so
       the root enable needs no clear-pending term.
     - ``ring`` (restart under traffic), ``errors``

These changes, and those of the second review, were reviewed together in
the third review below.

Second review
-------------

A second reading of the plan against the requirements gave the cases below.
Each was turned into a directed test or a netlist check and run on the design
as it stood (commit aa68de1) before anything was changed. Where the test
failed, the design or the specification was fixed. Where it passed, the design
was left as it was.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - id
     - case
     - severity
     - outcome
     - covering test or check
   * - DR2-1
     - With the calendar switched to an empty bank and the pipeline drained,
       the root gate closes. If the counters stopped with it, a counter read
       would wait for a turn that never comes and block the one access that
       crosses to the core, so the calendar write that could wake the engine
       would never get through.
     - serious
     - Already handled. The counter rotation runs on ``clk_root``
       independently of the calendar, and the root enable holds the gate
       open while any accumulator or clear is pending, a snapshot is
       requested or a ring access is in progress. The test passed before
       any change.
     - ``idle`` (reads, a clear and a new calendar after the drain, with
       events in flight); bad input: root enable without those terms
   * - DR2-2
     - After a core reset alone the mapper may still hold blocks and owe
       their credits. A reload of CREDIT_COUNT before it has drained lets
       the engine overfill it, and credits that come back after the reload
       stay in the count for good.
     - serious
     - Fixed in the specification. The engine cannot tell a late credit from
       a new one, so software reloads the count only once the mapper has
       emptied its buffer of the old blocks and settled their credits
       (Interface specification, section Egress and credits). Credits that
       arrive before the reload are overwritten by it.
     - ``core_reset`` (a mapper of 16 places stalled with 11 blocks, reset,
       slow drain, reload); bad input: reload with 6 old blocks left
   * - DR2-3
     - The reset synchronizers cleared asynchronously, so the internal reset
       rose at any time and reached synchronous resets and clock gate
       enables inside their setup windows. A register such as
       ``egr_valid`` could go metastable, and a gate could pass a short
       pulse. Static timing did not see the path, and RTL simulation shows a
       clean reset.
     - serious
     - Fixed. Each reset input passes through two flops without a reset of
       their own, so the internal reset rises and falls at clock edges, and
       the minimum reset lengths include the delay. The port test of the new
       timing also found that ``egr_block``, ``egr_crc`` and ``egr_client``
       took the block in S5 at the first reset edge while ``egr_valid``
       cleared, which is fixed as well.
     - ``check-reset-ports`` (fails on the R006 netlist), ``core_reset`` and
       ``ring_reset`` (port timing around TA and RA)
   * - DR2-4
     - A CAL_ENTRY or CAL_LENGTH write sent after a switch request but before
       the wrap lands in the bank that is about to become active, since that
       bank is still the inactive one. A write of length 0 meant to retire
       the old calendar empties the new one, and traffic stops. The wait has
       no bound while credits are exhausted.
     - serious
     - Fixed. While a switch is pending the ring answers such writes with
       SWITCH_PENDING and does not execute them. The flag reaches the ring
       through the acknowledge's synchronizer and is current whenever a new
       access can start (Design specification, section Register access
       across the clocks).
     - ``switch`` (writes behind a switch before the wrap of a 160-entry
       bank and during a credit stall); bad input: a second CAL_SWITCH that
       switches at once
   * - DR2-5
     - The crossing's request word has no reset and is held by a clock gate
       that a ring reset forces open. If the word reloaded with other values
       while the core side could still take it, the core would write a wrong
       or mixed value.
     - moderate
     - Already handled. The word reloads from the frame's stored fields,
       which cannot change before the third ``ring_clk`` edge after the
       request rose, whereas the core side takes a request within four
       ``clk`` cycles. The test found only the old or the exact new value at
       every offset, and the design was left as it was. The margin rests on
       the 4:1 ratio of the clock periods, and no bad input short of one
       that ignores the ring reset makes the test fail.
     - ``ring_reset`` (ring reset at 16 offsets around a write, other frames
       passing)

The changes of this review were reviewed in the third review.

The review did not check ring framing and the hop count under a ring reset,
the crossing handshake under a reset of one side, sync-header and block-type
error handling, counter widths and saturation, S0 at ``CAL_DEPTH`` 160,
electromigration or chain lengths. The ``ring_reset``, ``core_reset`` and
``errors`` runs exercise some of these, but none was reviewed. S0 at 160 is
now the design's own depth. R002 shows no setup violation after placement with
ideal clocks, but the S0 path has not been reviewed.

Third review
------------

The architecture changes since the plan review were reviewed against the
requirements and the specifications by working concrete cases through them:
the residue write-back at S2 and its forwarding, the CRC history in the ninth
context macro, ``CAL_DEPTH`` 160, the counter write-back timing, the reset
synchronized on both edges, SWITCH_PENDING, the egress fields held at the
first reset edge, and the removal of the calendar's forwarding into a switch
cycle. Unit simulations against the reference model backed the data path,
calendar and counter cases, and each of them failed on a bad input first.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - id
     - case
     - severity
     - outcome
     - covering test or check
   * - DR3-1
     - ``rst_n`` low for the minimum 16 cycles, its fall seen at the third
       edge and its rise at the second. Core ready falls one edge after TA
       and rises at the eighth edge after T0, so it is low for 22 ns, not
       the 24 ns that the specification gave, and the ring side's worst
       time to drop a request (about 19 ns) leaves 3 ns. The ring reset
       and its wait likewise last 72 ns, not 76 ns.
     - minor
     - Fixed in the specification (Design specification, section Resets),
       which now gives 22 ns, the 19 ns that it must cover and 72 ns. The
       design keeps its minimum reset lengths, since the margin holds.
     - ``core_reset`` (32 minimum resets at offsets of -9 to +6 cycles
       around a write and a posted read, the access right behind each
       checked); bad input: core ready raised at T0 + 2, which the run
       fails by an OK before the ring can see the core ready. The 3 ns
       margin itself cannot be seen at the ports in a zero-delay
       simulation.

No other case failed. The cases that passed were distances 1 to 9 between a
client's slots with restarts at random offsets (60,000 cycles, 955 restarts),
restarts and core resets in mid-group of the CRC, calendar switches at 160
entries with lengths of 0, 1, 160 and more, and credit stalls (400,000
cycles), counter restarts and snapshots at each offset from the client's turn
(200,000 cycles), the switch-pending flag against the acknowledge in their
shared synchronizer, a ring or core reset during a switch or a counter read,
and the egress fields at TA. The removal of the calendar's forwarding holds
only because the ring refuses calendar writes while a switch is pending; with
that refusal removed, the calendar run failed.

The review did not check the synchronizers at gate level, the timing of the
S0 path at 160 entries, ring clock ratios other than 4:1, or resets shorter
than the minimum.

Revision 2.0 review
-------------------

The plan of revision 2.0 (a new base with spare cells, the counter roll-over
in the RTL, no global-route overflow and 10 ps of hold in the base flow) was
read for failures in the base flow, at mode changes, in a later metal-only fix
and against the budgets. Each finding was checked against the flow scripts
and the sign-off command's help, and the plan was changed as the fix column
says.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - case
     - severity
     - fix
     - covered by
   * - RV2-1
     - A spare flop with its clock pin tied stops the flow's placement gate on
       unclocked pins. A fix that clocks it later from the nearest leaf most
       often lands behind a clock gate with its neighbours' enable, may take
       ``ring_clk`` as an unlisted crossing, and adds a clock sink that breaks
       a ``[frozen]`` clock tree.
     - serious
     - The spare flops are clocked in the base from the clock port's net,
       ahead of every gate (one on ``ring_clk`` in the control region's
       clusters), D tied, stitched into the chains.
     - placement gate of every run; scan flush of all eight chains on the
       final netlist (``check-scan``); the spare check traces each spare
       flop's clock to its port through buffers and inverters only
   * - RV2-2
     - Spare flops excluded from the scan and gating checks by name: a fix
       that uses one leaves it outside every chain, and the checks still pass.
     - serious
     - No exclusion. The spares are ordinary scan flops.
     - ``check-scan`` and ``check-gating`` count every flop of the final
       netlist
   * - RV2-3
     - ``[[allow]]`` or ``except`` entries for ``spare_*`` match no finding,
       since structure reports constant outputs only at ports and unused
       spares give no equivalence or crossing finding, so the entry fails.
     - serious
     - The configuration lists nothing for the spares unless a run reports
       them. A later fix excepts only what its own spares change.
     - R037: structure, equiv, rtl and crossings pass with no spare
       entry
   * - RV2-4
     - ``[frozen]`` against the 1.1 layout fails in a clean checkout, since
       only 2.0 is built at the head and no layout file is committed.
     - serious
     - ``make frozen-start`` builds the floorplan and pins of the 1.0 commit
       (which 1.1 kept) from that commit's own scripts.
     - R037 from a clean checkout: frozen keeps ports, pins, pin order
       and outline
   * - RV2-5
     - A base at 6 to 8 ps of hold leaves a metal-only fix nothing to spend.
       It can add only the spare hold buffers and reroutes hundreds of nets
       (ECO 1: 227 buffers for 224 endpoints under 10 ps, 476 nets
       rerouted), so endpoints near its nets fall under 6 ps.
     - serious
     - The base flow repairs hold to 15 ps on estimated wires and to 14 ps on
       the routed extraction, so that sign-off keeps 10 ps beyond the
       uncertainty at FF and SS in both modes. A fix must end at 6 ps.
     - goals on ``hold_slack_{func,shift}_{FF,SS}_ns`` of 0.010 ns in
       ``signoff/tcx.toml``, R037

The changes of the third review, which had not been reviewed, and the
specification's section on spare cells were then reviewed. Each case below
was worked through the RTL, the bench, the flow script and the spare check,
with unit simulations of the crossing and the ring, bench runs on patched
copies and bad layouts for the check.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - case
     - severity
     - fix
     - covered by
   * - RV2-6
     - The ring side's time to drop a request after a core reset, given as
       about 19 ns with 3 ns to spare, does not follow from its own stages
       (1 + 8 + 4 + 2 ns). A unit simulation of the crossing over 1,280
       resets at every phase of ``ring_clk`` gave 15.0 ns at most, 8 ns
       before the core is ready again.
     - minor
     - The core reset now follows core ready by 23 cycles (CR-1). The Design
       specification (Resets) and the integration notes give the margin by
       which the ring refuses accesses ahead of TA: 9.0 ns at 1.0 GHz and
       7.1 ns at 1.1 GHz at a 4.0 ns ``ring_clk``, shrinking by 3 ns for
       each nanosecond of ring period to one ``clk`` cycle at the largest
       period and to zero at 7 ``clk`` periods.
     - ``check-ring-cdc`` without wire delays; the bench cannot see the
       margin
   * - RV2-7
     - The 72 ns after a ring reset is the time until the ring side can
       raise a new request; the new word comes 4 ns later.
     - none
     - The text says so.
     - reading of the RTL
   * - RV2-8
     - An access whose status byte passes up to one ``clk`` cycle and two
       ``ring_clk`` cycles after TA returns OK and is lost (offset -10: a
       write got OK and was not performed), where the Interface
       specification promised NOT_READY.
     - minor
     - The core reset follows core ready by 23 cycles, so every access whose
       status byte passes at TA or later gets NOT_READY (CR-1).
     - ``core_reset``: an OK status byte at or after TA fails the run
   * - RV2-9
     - The offsets -9 to +6 of the ``core_reset`` case never reach the
       refused path, a counter word 0 read or T0 - TA = 15.
     - minor
     - Sweep -16 to +30, add a counter word 0 read and force the shorter
       synchronizer delay.
     - ``core_reset``: offsets -16 to +30 for a write, a read and a counter
       word 0 read, with T0 - TA of 16 and 15; 11 refused accesses of each
       kind
   * - RV2-10
     - A take without core ready (the margin of RV2-6 cut to 0 ns) passes
       the whole bench.
     - minor
     - A unit run of the crossing with this bad input.
     - ``check-ring-cdc`` over 894,976 core resets at 64 ``ring_clk``
       phases, and its bad case ``check-ring-cdc-case``
   * - RV2-11
     - The ring spare flops stood only in clusters of a fixed control box,
       60 to 79 um from the ring logic that the placer put south-east of the
       counters, and the check measured no reach for them.
     - serious
     - Every cluster carries a ring flop, and the check holds it to the same
       reach as every kind.
     - ``check-spares`` in R037
   * - RV2-12
     - The reach derivation took 2 um for the cluster and did not count the
       sampling; one step it named was not in the script; the check sampled
       one site in 20.
     - minor
     - 2.3 um for the cluster and 1.1 um for the samples, the step removed
       from the text, and the check run at every site.
     - ``check-spares``
   * - RV2-13
     - The check accepted a spare flop with SI on ``scan_en`` and a cluster
       moved into a channel's mouth.
     - minor
     - SI must now come from a chain (bad case ``si_on_scan_en``). The
       spare check derives the channels and their mouths from the macros in
       the DEF and fails a cluster in one.
     - ``check-spares-cases``, among them ``cluster_in_mouth``
   * - RV2-14
     - Cluster numbers run west to east first, not south to north.
     - minor
     - The specification says so.
     - reading of the script
   * - RV2-15
     - The gating section counted 31 ungated flops; the spare flops are
       ungated too, and their idle power was not measured.
     - minor
     - The section names them. Gating share and idle ratio are measured on
       the final netlist with the spares.
     - ``check-gating``, ``check-power`` in R037
   * - RV2-16
     - The spare flops have no reset and an inverted output, and the text
       gave no way to build a resettable bit with an enable. The edit search
       never offers a flop.
     - minor
     - The specification gives the recipe from one cluster's AOI22, NOR2 and
       inverters.
     - open for the edit search
   * - RV2-17
     - The specification's spare figures were those of an earlier layout.
     - minor
     - Figures from the recorded run.
     - R037
   * - RV2-18
     - The specification cited a section of the own checks that did not
       exist.
     - minor
     - The citation names the check.
     - reading

Cases that passed: offsets -16 to -11 (NOT_READY, then NOTHING on collect)
and +7 to +15 (performed, with the right data); core ready early by one or
two cycles and a ring side that drops its request only on the acknowledge,
each caught by the bench; the word's stability at a ring reset; ties shared
between clusters, caught by the check; every spare flop in a chain and clocked
from its port. The review did not check gate-level runs, ring clock ratios
other than 4:1 in the bench, spare timing, DRC or scan patterns with the
spares, or the RVT share.

ECO 2 review
------------

The plan of ECO 2 (UNPROVISIONED_WORDS cleared on read, metal-only on the 2.0
base) was worked through ordinary reads, resets of both domains, saturation,
lost and replaced reads, scan, and the budgets of a metal-only fix.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - case
     - severity
     - fix
     - covered by
   * - RE2-1
     - The project's edit search builds new gates only from the fan-in of
       the compared pins, one two-input gate a point. The counter's next
       state and enable hold the reset, the count and the word event, not
       the read's address and start, so the search finds no single gate and
       fails, and the forecast rested on it.
     - serious
     - The edits are written by hand as a list (``eco/unprovisioned_clear.tsv``:
       instance, pin, net). Before any layout run the 2.0 final netlist with
       the list applied is proved equal to the patched RTL, and the list is
       the forecast.
     - ``make eco2-forecast``: the equivalence check of the edited netlist
       passes before the router's session starts
   * - RE2-2
     - On a routed database the router also moves neighbours and clock
       trunks (ECO 1 touched 472 nets and 476 were rerouted), whatever the
       wire type. ``[frozen]`` clock_tree compares cells, places and sinks,
       not wires, so a moved trunk passes it while its latency shifts.
     - serious
     - Every other net is held as special wiring in a session of its own,
       the changed nets are routed there and spliced into the 2.0 DEF, and
       a comparison shows that every other net keeps the wiring of 2.0.
     - ``make eco2-wiring``: 0 of 49,841 other nets differ, 569 clock nets
       among them, and a moved clock wire fails; goal ``nets_rerouted`` at
       most 16
   * - RE2-3
     - The plan changed the Interface specification only in the patched
       copy, so the document of release 2.1 still gave a count that only a
       core reset clears.
     - serious
     - The Interface specification changes in place, marked as from
       release 2.1, and says that every read clears, so software reads the
       register from one place only.
     - reading of the committed specification; the reads of the directed
       case follow it

Checked and found sound: the clear lands on the edge at which the read's
value is taken; a word in the clearing cycle counts 1 after it; a read at
0xFFFF returns 0xFFFF and counting restarts; a core reset with a read start in
the cycle after TA still ends at 0; reads of 0x0105, 0x1005 and 0x2005 do not
clear; scan shift is unaffected; no new crossing. The review did not check
the spare gates' slew on long wires, gate-level bench time, scan patterns with
the used spares, or which spares lie within reach of the counter.

Revision 3.0 review
-------------------

The plan of revision 3.0 (power and area recovery on the function of 2.1)
was worked through ordinary operation, mode changes and the budgets of its
targets, against the records of revision 2.0 and ECO 2 and the sign-off's
help.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - case
     - severity
     - fix
     - covered by
   * - RV3-1
     - The worst VSS point of R037 lies 69 um from its nearest VSS feed
       point and 29 um from a VDD one. A VSS feed point moved into the
       south-west corner meets the drop on paper while the chip's bumps stay
       where they are, and the sign-off only asks that a feed point lie on an
       M7 pin.
     - serious
     - The twelve feed points and the M7 straps under them stay as in 2.1,
       and the drop is cut only below M7 or by cell density.
     - ``make check-feed-points`` against ``signoff/feed_points_2_1.tsv``,
       with its bad cases (a point moved by a bump pitch, a strap by a
       track); goal ``ir_drop_pct`` at most 2.80, run R062
   * - RV3-2
     - At 2.1's release commit the committed testbench is 2.0's; 2.1's
       testbench and model exist only as the ECO 2 patch applied under
       build. Locking the committed files would fail the errors run once
       the clear on read is folded in, and locking the testbench alone
       leaves the model free.
     - serious
     - The lock holds the testbench and the model as the patch makes them;
       the patch is folded so that both equal them, and 2.0's counter is a
       ``[[fault]]`` of the main configuration.
     - lock check (3 of 3); bench 16 of 16 and faults 9 of 9 in run R062
   * - RV3-3
     - Sizing recovery down to a uniform +20 ps floor leaves late nets
       everywhere, and a metal-only fix through spares with joins of up to
       60 um would not fit on the recovered base (ECO 2's first list missed
       by 53.7 ps).
     - serious
     - Setup goal of +50 ps at SS in ``func``; the recovery stage stops at
       +50 ps and leaves the register unit, the counters, the calendar and
       the ring crossing as they are.
     - goal ``setup_slack_func_SS_ns``; the stage's report by unit (0
       changes in the four units, every path through them 55 ps above the
       margin), run R062
   * - RV3-4
     - A power change to the RTL, such as a narrower load enable, can drop a
       load that only a restart, a ring reset during an access or saturation
       uses and still pass every bench run, and the sign-off compares the
       netlist with the new RTL only.
     - serious
     - An RTL change for power is made only with a proof from reset that
       its outputs equal 2.1's RTL's.
     - none made: the RTL is 2.1's; the clock gates of synthesis are proved
       against that RTL by the equivalence checks
   * - RV3-5
     - No overflow was planned as a sign-off goal, but the sign-off reports
       no global-route overflow, and the count depends on the flow's layer
       adjustments and reserves and on when it is read.
     - serious
     - An own check read at the end of the global-route stage, with 2.1's
       adjustments and reserves held; the figure stays out of the goals.
     - ``make check-overflow`` and its bad cases (2.1's 3 edges, a raised
       M6 adjustment), run R062

Checked and found sound: the sign-off splits power into clock, sequential,
combinational, macro and leakage figures and writes a per-instance table;
``cell_area_um2`` leaves out fill, decap and taps; the register files' power
is fixed by the specification, so the power goal is a formula of two
sign-off figures. The review did not check whether 10% of standard-cell
power is within reach, how far stitching can cut the scan-input hold cells
in ``shift`` at FF, whether recovery moves the register files' clock window,
or the drop at the register files' own pins.

Revision 3.0, fourth attempt
----------------------------

The fourth attempt at revision 3.0 (power causes not yet touched, the
register files' clock, the overflow, the release) was worked through the
power bookkeeping, hold at FF after a removal, the register files' clock at
both corners and the release rule, against the records of revision 3.0, the
sign-off configuration and the clock tree, recovery and breakdown scripts.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - case
     - severity
     - fix
     - covered by
   * - RV4-1
     - A forecast taken from a group's total credits a removed cell with
       the switching of the net it drove, which stays. Removing every
       flop-output inverter saves about 0.3 to 0.4 mW, not their 1.15 mW.
     - serious
     - The breakdown gives each group's removable share (internal power,
       leakage and input-pin switching), and each forecast counts only that,
       less what the measure adds.
     - ``make power-breakdown`` with its removable column and bad cases;
       forecast against result per candidate in the run record (R077,
       R078, R081, R082)
   * - RV4-2
     - The inverter on a flop-to-flop hop is that hop's least delay, 8 to
       15 ps at FF; without it about 1,780 hops sit under the hold margin,
       and the hold cells that repair adds cost what the removal saves.
     - serious
     - An inverter goes only where the hop keeps the hold goal and its
       margin without a hold cell, by the hold forecast at FF.
     - not reached: the candidate was dropped at its equivalence gate (the
       sign-off's ``rtl`` check, R077) before any hold forecast
   * - RV4-3
     - A register file's branch from the root loses the common path's derate
       credit, about 15 ps at FF, which a lead judged midway between the
       derates does not see.
     - serious
     - Each feed lies on the clock path of a register that writes or reads
       its group, and each register file is judged by its own hold at FF
       and SS and its own setup at SS, common path credited, with the hold
       goal and a margin.
     - tree-stage check before and after the stage's repair;
       ``make check-macro-window`` at FF and SS on the routed layout with
       its bad case; the tree-stage case of a feed from the root gate;
       register-file hold cells in the run record
   * - RV4-4
     - One SS/FF ratio of 1.82 sets every branch, but a branch with more
       wire scales less, and leads at FF of 6 to 30 ps came out of one SS
       target.
     - serious
     - Every trial is judged at both corners, the search aims by each
       branch's own measured ratio, and the check runs at the tree stage and
       on the routed, extracted layout at both corners.
     - window table of the release run at both stages and corners; the
       placements of R052, R055 and R056 pass the stage (R079, R073, R074)
   * - RV4-5
     - The overflow had no attempt at its cause, so the claim of three
       attempts was untrue for it, and a release clause could ship a goal
       that the fourth attempt breaks.
     - serious
     - A release database meets every goal and own check that R063 met; a
       miss is released as not signed off only with three measured attempts
       at its cause, named by run; the README's claim is corrected.
     - ``signoff/pending`` rows naming their runs (power R051, R054, R058
       and the fourth attempt; overflow R064, R070, R075); the release run
       R083 against R063's goals
   * - RV4-6
     - ``macro_power_mw`` holds the switching of the register files'
       read-data nets, which a layout can load, so standard-cell power could
       fall by moving switching into the macro column.
     - minor
     - ``macro_power_mw`` at most R063's 23.902 mW, and the record gives
       ``power_mw`` beside the goal.
     - goal ``macro_power_mw``; release run R083

Checked and found sound: the gap of 0.44 mW and the goal of 14.09 mW; feed
points, pins and outline unchanged; the equivalence checker has a setting
that pairs registers of either polarity, though only with paired registers,
which gave no answer on this design; the scan shift check does not depend on
the stored polarity. The review did not check the scan flop's data against
scan-input hold times, the root gate's arrival at FF, whether a local
overflow cure eats the 55 ps setup reserve of the kept units,
electromigration, or whether the faults of the main configuration still
apply after changes to the load enables.

Revision 4.0: the 1.1 GHz grade
-------------------------------

The plan of the 1.1 GHz grade (configuration ``tcx_g11``, ``clk`` at
0.909 ns) was worked through its clocks, port budgets, crossings, goals and
windows, against the locked limits of the grade, the testbench's clocking and
the records of release 3.0.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - case
     - severity
     - fix
     - covered by
   * - RG-1
     - The sign-off adds the first clock's period to every bench run, and the
       testbench runs ``ring_clk`` at four core periods, 3.636 ns. Timed at
       4.0 ns, no run would apply the ring's period and the power run would
       have a clock faster than the constraints'.
     - serious
     - The grade's design file and constraints time ``ring_clk`` at
       3.636 ns, within the locked longest period of 4.0 ns, with the ring's
       budgets and uncertainty kept; the product's 250 MHz is shown by the
       unit run of the crossing.
     - the bench and power checks of every sign-off run of the grade (R084
       on; release run R095); ``check-ring-cdc``
   * - RG-2
     - Cell power of 17.5 mW and 26.3 mW of register files would give about
       2.99% of drop on VSS against a goal of 2.90%, on a grid whose M7
       straps under the feed points are frozen.
     - serious
     - Cell power at most 16.5 mW; the drop is read with every measure, and
       a grid measure names its layer, width, pitch and tracks before it
       runs.
     - goals ``cell_power_mw`` and ``ir_drop_pct`` (R095: 16.16 mW, VDD
       2.52%, VSS 2.84%); drop per rail of each run in the run record
   * - RG-3
     - At 0.909 ns the ingress buffer's window is empty at R011's D
       (high end 8 ps against a low end of 24 ps), and the tree stage's stop
       would keep a gap run from reaching routing.
     - serious
     - Windows derived again at 0.909 ns (Design specification, section
       Register file clock window) and set in the flow; a miss at the tree
       stage is reported per macro and the run goes on; the routed check
       holds each group to its own setup bar (20 ps, counters 50 ps).
     - the gap run's window table (R084) and the release run's at both
       stages (R095); ``check-macro-window`` at the grade's bars with its
       bad case
   * - RG-4
     - Port budgets scaled with the period would shorten the neighbours'
       time and leave a flat miss that the block's sign-off cannot see.
     - serious
     - The grade keeps the requirements' 400, 450 and 500 ps, 1.8 ns and
       4 ns; every port is registered at the edge.
     - the grade's locked limits, judged by the sign-off's ``sdc`` and
       ``slack`` checks
   * - RG-5
     - The crossing's reset argument allowed ring periods up to 6.6 ns at
       1.0 ns; at 0.909 ns the bound is 20 core periods over 3, 6.06 ns.
     - serious
     - The Design specification derives the largest period from 3P + D < 22T
       for each grade; the unit run goes up to each largest period and has a
       bad case beyond the RTL's own limit.
     - ``check-ring-cdc`` (12 clock pairs) and ``check-ring-cdc-bound-case``
       (12.0 ns against 0.909 ns)
   * - RG-6
     - Port skew was planned as an own check at 50 ps, where the sign-off
       judges it at 5% of the period.
     - minor
     - Port skew is the sign-off's figure alone.
     - the sign-off's ``clocks`` check (R095: 20.0 ps against 45.5 ps)
   * - RG-7
     - The floorplan check's window of 46 +/- 2% fails a synthesis at
       0.909 ns that grows by about 6% while meeting the area goal.
     - minor
     - The grade's window runs from 44% to the share that the area goal of
       7,264 um2 and the macros take of the frozen core (49.0%).
     - ``flow-check`` of the grade in CI

Not checked in this round: whether proofs from reset close for logic moved
across stages (no RTL measure was taken, since the gap run met setup in every
path class); electromigration at the grade's currents; SLVT leakage against
the idle ratio; synchronizer MTBF at 1.1 GHz.

Core reset change
-----------------

The delayed core reset was reviewed against the requirements and the two
specifications alone, with concrete cases at both grades, a ``ring_clk`` of
4.0 ns and the largest period, and minimum resets. ``check-ring-cdc`` and the
``core_reset`` run of the testbench are named below as they stand after the
change.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - case
     - severity
     - fix
     - covered by
   * - CR-1
     - At 1.0 GHz and a 4.0 ns ``ring_clk``, a CREDIT_COUNT write whose
       status byte passed 4.3 ns after TA got OK, and CREDIT_COUNT read 0
       after the reset. Core ready fell at TA + 1 and the ring saw it up to
       one ``clk`` cycle and two ``ring_clk`` cycles later.
     - serious
     - The core reset follows its synchronizer by 23 more flops, and an
       early copy holds core ready low from TA - 22. The ring refuses every
       access whose status byte passes more than T + 3P after TA - 22, which
       is before TA for P below 7T.
     - ``core_reset`` (an OK at or after TA fails; the earlier RTL failed
       it, R097), ``check-ring-cdc``
   * - CR-2
     - An access whose status byte passes between the fall of ``rst_n`` and
       TA - 22T + D + 3P can still get OK and be lost, up to 15 ns at 4.0 ns
       and 23 ns at the largest period, since the core takes nothing from
       TA - 22.
     - minor
     - None. The core is not in reset before TA, and an access answered
       there is lost as one in flight at a reset is. Performing every such
       access would need the core to take requests for about 25 more cycles
       and a delay line of about 51 flops. The Interface specification
       (Reset behaviour) states the loss.
     - ``core_reset`` (OK and lost before TA is an outcome the sweep
       reaches), ``check-ring-cdc``
   * - CR-3
     - The clock gate table gave the core ready gate's enable as core not
       ready only, which cannot load the low level at TA - 22 in an idle
       core.
     - minor
     - The gate's enable includes the early reset, in the RTL and in the
       table, and the delay line's own gate is listed.
     - ``check-ring-cdc`` compares core ready with the specified edges
   * - CR-4
     - The unit run failed an OK access lost before TA, and its bad case at
       6.4 ns against 0.909 ns can no longer fail on an abandoned request.
     - serious
     - The unit run drives ``rst_n`` through the reset synchronizer, allows
       an OK lost before TA, fails an OK at or after TA, and its bad case
       runs 12.0 ns, beyond the 11T at which the RTL first answers OK after
       TA.
     - ``check-ring-cdc``, ``check-ring-cdc-bound-case``
   * - CR-5
     - A read of UNPROVISIONED_WORDS can no longer clear the count in the
       cycle of a core reset, and a read lost to the reset was not in flight
       at TA.
     - minor
     - The Colliding requests rows say that the last clear is at TA - 21
       and that a lost read was in flight when ``rst_n`` fell.
     - reading of the RTL; equivalence with the RTL
   * - CR-6
     - NOT_READY was given for a core in reset or initialising only, and a
       second ``rst_n`` fall within 8 cycles of T0 keeps core ready low
       past the promised first OK.
     - minor
     - The status table and Reset behaviour include the cycles from TA - 22
       and qualify the first OK after T0.
     - reading of the RTL
   * - CR-7
     - The early copy's definition read as the span from the release to T0,
       and a copy built from the last delay flop alone would let core ready
       rise during the reset.
     - minor
     - The Design specification defines the copy as high while the
       synchronizer's output or any flop of the delay line holds the reset,
       as the RTL builds it.
     - ``check-ring-cdc`` compares the reset and core ready with the
       specified edges at every ``clk`` edge
   * - CR-8
     - The text had ``scan_mode`` mask the synchronizer's output, ahead of
       the delay line.
     - minor
     - Both internal resets and the early copy are masked where they leave
       ``tcx_reset_sync``, as in the RTL, and the delay flops are scan flops.
     - scan shift check
   * - CR-9
     - The crossing bound was written as 1.0 ns for both grades.
     - minor
     - It is one ``clk`` period.
     - the sign-off's ``constrained`` and ``slack`` checks
   * - CR-10
     - A posted read lost to a core reset and then cleared by a ring reset
       had no stated outcome.
     - minor
     - A Colliding requests row gives NOTHING.
     - reading of the RTL
   * - CR-11
     - After power-up the delay line holds unknown values, so the core's
       outputs are unknown for up to 26 edges.
     - minor
     - The Interface specification states it, and the four-state reset
       check starts after T0.
     - reset check

Cases that passed: the margins of the Design specification (9.0 and 7.09 ns
at 4.0 ns, 1.0 and 0.91 ns at the largest periods, zero at 7.0 and 6.36 ns),
status bytes at TA - 1 ns, at TA and later, the abandoned request's bound of
10.5T, a minimum reset at both grades (core ready low for 45 cycles), a
counter word 0 read taken at TA - 22 and at TA - 25, a ring reset while core
ready is low, a second reset inside the delay line and power-up.

The 1.0 GHz grade's south macro row, turned upside down in the same release
to bring its register files within their goal (R100), repeats the 1.1 GHz
grade's floorplan and was not reviewed on its own.
