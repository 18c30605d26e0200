Own checks
==========

The sign-off command leaves seven properties of ``tcx`` unmeasured: reset from
an unknown state, scan shift, the share of gated flops, the threshold-voltage
mix, the clock tree's figures, the idle power and the spare cells. The project measures them
with its own scripts, run from ``make``. Each check prints one line that
starts with its name and PASS or FAIL and gives the figure, and it exits
non-zero on failure. A check that cannot run, because a file is missing, an
input does not parse, a tool fails or a run times out, fails as well.

Checks
------

.. list-table::
   :header-rows: 1
   :widths: 18 42 20 20

   * - target
     - measures
     - input
     - limit
   * - ``check-reset``
     - Every register and the register files start unknown, the clock-gate
       latches start closed, and both resets are held for their minimum
       length with both clocks running. After release ``egr_valid``,
       ``egr_last``, ``ring_out_data``, ``ring_out_frame`` and ``scan_out``
       must never be unknown, and the ring must answer a read of
       ENGINE_STATUS and its collect with known status and data.
     - RTL of ``design.json`` and the synthesized netlist
     - no unknown sample
   * - ``check-reset-ports``
     - Traces ``rst_n`` and ``ring_rst_n`` through buffers to every pin they
       reach, and looks for flops with an asynchronous set or clear pin.
       Each reset input must reach exactly one pin, the D pin of the first
       flop of its own synchronizer, so that the internal resets rise and
       fall at clock edges only.
     - synthesized and final netlists
     - no other pin, no asynchronous pin
   * - ``check-scan``
     - With ``scan_en`` and ``scan_mode`` at 1 and both clocks at 10 ns, a
       pseudo-random pattern is shifted into all eight chains at once. Each
       chain must return 256 bits, bit for bit, exactly its length in cycles
       later, inverted once for each stage.
     - netlist with stitched chains and the chain report of the stitching
       step
     - no wrong bit
   * - ``check-gating``
     - Traces the clock pin of every flop back through buffers and inverters
       to a clock gate or a clock port, and lists the ungated flops by unit.
     - netlist
     - at least 90% gated
   * - ``check-vt``
     - Share of SLVT cells among the standard cells of the layout, without
       taps, fill and decap cells.
     - DEF
     - at most 32%
   * - ``check-clocks``
     - For each clock, the insertion delay (minimum, mean and maximum) and
       skew at the register clock pins, the insertion delay at the register
       files' clock pins, and the spread of the port registers around the
       mean arrival.
     - DEF, and SPEF when given
     - none, a report
   * - ``check-power``
     - Standard-cell power in the ``idle`` run of the testbench over that in
       the ``workload`` run, each in the window between its FIGURE lines,
       register files excluded.
     - netlist, and SPEF when given
     - at most 15%
   * - ``check-feeds``
     - Every feed point of the sign-off configuration (net, layer, x, y)
       lies on an M7 pin shape of its own net in the hand-off abstract.
     - abstract LEF of the hand-off views
     - no feed point off its pins
   * - ``check-spares``
     - Spares by cluster, kind and cell against the mix of the Design
       specification (section Spare cells); every gate input and flop D on
       a tie cell of its own cluster, tie nets feeding nothing else, gate
       outputs unloaded, every spare FIXED in the DEF; each spare flop's
       clock traced to its port through buffers and an even number of
       inverters only, SE to ``scan_en``, SI driven from a chain and QN
       loaded; no spare in a macro channel or in the 12 um in front of its
       mouth, 2 um wider on each side, with the channels found between
       neighbouring macros of one core edge; and the largest Manhattan
       distance from every row site (sites under macro halos and hard
       blockages left out; the bad cases sample one site in 20) to the
       nearest spare of each kind. With an ECO's edit list
       (``SPARES_ARGS="--used FILE"``, a TSV of instance, pin and net) the spares it
       names are reported as used and must be connected exactly as listed,
       while every other spare must still be unused. The reach without the
       used spares is reported, and a figure over the limit is a note, not
       a failure.
     - final DEF and netlist (``placed-spares`` in CI: the placed ones)
     - 25 um reach

``make checks`` runs all of them but the spare check, which the sign-off
chain runs on its own (``check-reset`` includes ``check-reset-ports``). On the placed layout the power check takes
about 9 minutes from scratch, most of it in the power analysis of the
workload, the clock report about 75 seconds and the others a few seconds
each. The limits are those of the Design
specification (sections Clock gating and idle power, and Cell count and
CAL_DEPTH). The specification sets no limit on skew or insertion delay, so
``check-clocks`` fails only when a figure cannot be measured.

Inputs
------

The layout checks take the final layout once ``build/GRADE/flow/final/`` holds it,
and the placed layout until then. The placed DEF and the chain report are
copied into ``build/GRADE/checks/placed/`` first, because the flow may rewrite them,
and the netlist is written from that copy. Each check names the netlist or
DEF it read, and the power and clock figures say whether parasitics were
read. Without a SPEF the clock report estimates wire parasitics from the
placement, and the power uses pin capacitance alone.

.. list-table::
   :header-rows: 1

   * - variable
     - default
   * - ``NETLIST``
     - the final netlist, else the one written from the placed DEF
   * - ``CHECK_DEF``
     - the final DEF, else the placed one
   * - ``SCAN_CHAINS``
     - the chain report that belongs to that layout
   * - ``SPEF``
     - none
   * - ``RESET_NETLIST``
     - the synthesized netlist
   * - ``IDLE_LIMIT``
     - 15 (percent)
   * - ``CHECK_THREADS``
     - 4
   * - ``CHECK_SIM_SECONDS``, ``CHECK_STA_SECONDS``
     - 900, 1800

Gate-level runs
---------------

The netlist benches use the kit's behavioural cell models, which cover the
RVT cells only. The LVT and SLVT models are derived from them at build time
under ``build/GRADE/checks/cells/``, since the flavours behave the same. Timing
checks in the models are switched off, and the register files use the
project's models.

In the reset bench the kit's clock gate is replaced by a model whose latch
starts at 0. A gate whose enable missed the reset of its domain would then
stay closed, or turn unknown, and leave the registers behind it unknown.

The power check runs each test of the testbench twice on the netlist. The
first run must pass and gives the window from its FIGURE lines
(``idle_start_ns`` to ``idle_end_ns``, ``load_start_ns`` to
``load_end_ns``). The second run dumps the activity of every pin from the
window start and ends at the window end, and its output must repeat that of
the first run up to there. OpenSTA then reads the SS Liberty of all three
flavours, the netlist, the ``func`` constraints and the activity. Every pin
must be annotated from the simulation.

Bad cases
---------

Each check has a target that runs it on a faulty input and passes only when
the check fails with the fault named. ``make checks-cases`` runs all of them.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - target
     - faulty input
     - expected failure
   * - ``check-reset-case``
     - a copy of the RTL with the reset of ``egr_valid`` removed
     - ``egr_valid`` unknown after release
   * - ``check-reset-ports-case``
     - a copy of the synthesized netlist with one more flop whose
       asynchronous clear is on ``rst_n``, as a reset synchronizer with an
       asynchronous clear would have
     - an asynchronous pin, and ``rst_n`` reaching a pin other than the
       synchronizer's D pin
   * - ``check-scan-case``
     - a copy of the netlist in which two flops of chain 3 have their scan
       inputs swapped, which shortens the chain and closes a loop
     - wrong bits on chain 3
   * - ``check-gating-case``
     - a copy of the netlist with every clock gate replaced by a buffer
     - 0% gated
   * - ``check-vt-case``
     - a copy of the DEF with every second RVT or LVT cell made SLVT
     - SLVT share over 32%
   * - ``check-clocks-case``
     - a copy of the DEF in which no net reaches the register files' clock
       pins
     - clock pins reached by no clock
   * - ``check-macro-window-case``
     - a copy of the final SPEF with the wire resistance of ingress buffer
       macro 0's clock nets raised fifty times, as on a long detour
     - hold of that macro at FF under 15 ps
   * - ``flow-clock-cases``
     - the tree stage's database with one register file's read clock fed
       from the root gate, then with both its clock pins on a register's
       leaf net
     - the stage's check stops on each
   * - ``check-power-case``
     - the workload's activity given as the idle activity
     - ratio of 100%
   * - ``check-feeds-case``
     - a copy of the configuration with one VDD feed point moved 0.75 um
       east, onto the neighbouring VSS strap
     - the moved point on a VSS pin
   * - ``check-spares-cases``
     - copies of the final DEF and netlist with the cluster whose loss
       leaves the farthest site removed, one NAND2 input left open, an AND2
       output loading a nearby buffer, one XOR2 spare PLACED instead of
       FIXED, one spare flop's SI put on ``scan_en``, and the cluster
       nearest a channel mouth moved into it. A NAND2 spare taken into the
       logic comes with an edit list that leaves it out, and the unchanged
       layout with one that names an unused XNOR2 spare.
     - the reach of a kind over 25 um, the open pin, the loaded output, the
       status, the flop out of its chain, the cluster in the mouth, the
       unlisted used spare and the listed pin off its net, each named. The
       NAND2 edit with the spare listed must pass.
   * - ``check-ring-cdc-case``
     - a copy of the ring crossing whose take leaves out core ready
       (``tests/cases/unit/``)
     - a take without core ready
   * - ``check-wiring-cases``
     - the base DEF against itself with three pins listed on their own nets,
       which must pass, and a copy with one wire of ``clk`` moved one track
     - the clock net named
   * - ``check-feed-points-case``
     - a copy of the configuration with one VSS feed point moved by a bump
       pitch, and a copy of the final DEF with the M7 strap under another
       moved by one track
     - the moved point on no VSS strap, the strap that the reference lacks
   * - ``check-overflow-case``
     - release 2.1's stage-end congestion report (3 edges), and a copy of the
       platform's router settings with the M6 adjustment raised to 0.35
     - the 3 edges, the changed adjustment
   * - ``recover-equivalence-case``
     - the recovery stage's netlist with one NAND2 turned into an AND2
     - not equivalent (exit 1 of the equivalence checker)
   * - ``power-breakdown``
     - a copy of the sign-off report with ``power_mw`` raised by 0.1 mW, and
       two copies of the power folder whose activity has the density at every
       cell input pin, or at every cell output pin, raised tenfold
     - the groups no longer add up to the sign-off's figure, the input pins
       switch more than the standard cells, the rebuilt switching misses the
       power table
   * - ``eco-edits-case``
     - the roll-over change of release 1.1 (``tests/cases/eco/``) given to
       the edit search on the final netlist, which already rolls over
     - the netlist does not match the change's starting function
   * - ``hold-forecast-case``
     - a copy of the hold endpoint table with the worst endpoint at -20 ps
     - a deficit beyond the delay of one hold buffer

The faulty inputs are generated into ``build/GRADE/checks/`` by the scripts under
``tests/cases/``. The RTL fault is a patch.

Bench run on the final netlist
------------------------------

``make check-netlist-run`` runs one bench run (``NETLIST_RUN``, by default
``+test=clients``) on the final netlist with the kit's own cell models and
the register-file models, and passes only when the run ends in BENCH PASS.
It was written to stand in where the sign-off's gate-level run of the same
bench disagreed (run R006, on the asynchronous-clear flops of the reset
synchronizers, which the design no longer has). Since R009 the sign-off's
gate-level run passes, and this run serves as a second opinion with the kit's
models. ``make check-netlist-run-case`` gives it a run name that the bench
does not know, which must fail.

The sign-off chain
------------------

``make signoff`` builds everything from the checkout (derived technology,
synthesis, the flow with its ECO stage, GDS and hand-off views), then runs
each of these in turn and fails at the end if any of them failed: the whole
sign-off run with ``--record``, the floorplan check of the floorplan and the
placed layout, the floorplan check of the routed layout (outline and
utilization), ``make checks`` with the sign-off's own extraction at SS
(``build/signoff/GRADE/parasitics/SS.spef``, or the flow's if that is missing,
which the output says), the reset check on the final netlist, the bench run
on the final netlist, the stack check of the derived technology and the
final GDS, and the feed-point check.

The chain then runs the spare check and its bad cases on the final layout,
the bad case of the edit search, the unit run of the ring crossing with its
bad case, and the checks of revision 3.0 below. The ``[frozen]`` keeps of the
sign-off run need ``build/start/tcx.def``, the floorplan of release 1.0, which
``make frozen-start`` builds from commit fe8e46f with that commit's own
scripts.

Revision 3.0
------------

.. list-table::
   :header-rows: 1
   :widths: 18 42 20 20

   * - target
     - measures
     - input
     - limit
   * - ``check-feed-points``
     - The twelve feed points of the configuration (net, layer, x, y) and
       the M7 strap of the point's net under each of them (exact corners
       and width), against those of release 2.1, which
       ``signoff/feed_points_2_1.tsv`` holds as written by the same script
       from 2.1's configuration and final DEF (run R042)
     - configuration, final DEF
     - no difference
   * - ``check-overflow``
     - Gcell edges over capacity in the congestion report of the last
       global route of the stage, and the router's count in the stage log;
       the layer adjustments, routing layers and variables and the M5
       obstructions over the register files' pin margins against 2.1's
       (``flow/grt_reserves_2_1.tsv``). The stage starts from empty reports,
       since the router writes none on a clean route.
     - the stage's report and log, the platform's router settings, the
       flow's settings and hooks
     - no edge over capacity
   * - ``recover-equivalence-case`` (with the stage)
     - The recovery stage's netlist proved equal to the one before it, by the
       equivalence checker with registers paired
     - the netlists before and after the stage
     - exit 0
   * - ``power-breakdown``
     - The sign-off's per-instance power of the final layout by group (clock
       tree, clock gates, flops with an estimate of their clock pins, hold
       cells by class, spares, repair buffers, inverters on flop outputs,
       other logic by unit), checked to add up to ``power_mw -
       macro_power_mw`` within 0.001 mW and to give the sign-off's own split.
       Each row also gives the power that removing its cells would save
       (internal, leakage and the switching of their own input pins), which
       is never negative nor below the internal and leakage power, and the
       input pins on nets from standard cells must switch no more than the
       standard cells do. The pin capacitances, with the timer's wire
       capacitance, must rebuild the switching power of the cells whose nets
       reach standard-cell pins alone.
     - the sign-off run's power folder and report, final DEF and netlist,
       hold classes, spare list, the power run's Liberty and parasitics
     - sums within 0.001 mW and 0.01 mW, rebuilt switching within 1%
   * - ``check-macro-window``
     - Each register file's worst hold and setup slack over every path
       through its data pins, common path credited, and its clock lead over
       the mean register arrival, at FF and at SS in a session of each
       corner, with the sign-off's constraints and extraction
     - final DEF and SPEF, the windows of ``flow/macro_windows.tcl``
     - hold at least 15 ps at each corner, setup at least 50 ps, lead at SS
       under the group's high end
   * - ``flow-clock-cases`` (tree stage)
     - The tree stage's own window check on the stage's database: the
       register files' hold on their own pins at FF and SS at least -15 ps
       with the flow's 10 ps of extra uncertainty on their clock pins, and
       the lead at SS under the high end and its allowance of 30 ps. After
       the stage's repair the flow asks 15 ps of hold and 40 ps of setup on
       their own pins
     - the clock tree stage's database
     - the stage stops on a miss

The checks that ECO 2 added on top (the edit list's forecast, the wiring,
masks and clock comparisons against 2.0, the spare check with the edit
list) are those of release 2.1, commit 284e48d, where ``make signoff`` runs
them.

Revision 4.0
------------

Every check takes the grade from ``GRADE`` (``tcx_g11`` by default, ``tcx``
for the 1.0 GHz grade), which sets the clock periods that the constraints
read and the build folder ``build/GRADE``.

.. list-table::
   :header-rows: 1
   :widths: 18 42 20 20

   * - target
     - measures
     - input
     - limit
   * - ``check-unit-setup``
     - The worst setup slack at SS in ``func`` over every path that starts
       or ends in ``u_regs``, ``u_counters`` (its register files included),
       ``u_calendar`` or ``u_ring_cdc``, found from the units' clock pins and
       from their endpoints in a session of its own. The session's worst
       slack must equal the sign-off's ``setup_slack_func_SS_ns`` within
       2 ps, and no endpoint row of the sign-off's timing in a unit may lie
       more than 2 ps below the session's figure for that unit.
     - the sign-off run's extraction at SS, its timing rows and report,
       final DEF
     - 50 ps in each unit
   * - ``check-macro-window``
     - As in revision 3.0, with the grade's bars on the register files' own
       setup at SS: 50 ps in each group at 1.0 GHz; at 1.1 GHz 50 ps for the
       counters and 20 ps for the context and the ingress buffer. The lead
       is judged against its high end at 1.0 GHz and reported at 1.1 GHz.
     - final DEF and SPEF, the windows of ``flow/macro_windows.tcl``
     - hold at least 15 ps at each corner
   * - ``check-ring-cdc``
     - The unit run of the ring crossing behind the delayed core reset, at
       the periods of both grades up to their largest ``ring_clk`` period
       (Design specification, section Resets)
     - RTL of the crossing and the reset synchronizer
     - no take without core ready, no start with status OK at or after TA,
       no abandoned request taken
   * - ``flow-check``
     - The floorplan check takes the grade's utilization window: 44 to 48%
       at 1.0 GHz, and at 1.1 GHz from 44% up to the share of the frozen
       core that the area goal of 7,264 um2 and the macros take (49.0%).
       The south macro row is turned upside down (FS and S).
     - floorplan and placed DEF
     - the window

The idle-power check and the netlist run simulate the final netlist with the
testbench at the grade's period (0.909 or 1.0 ns). At 1.1 GHz the simulator
runs at a precision of 100 fs, as the grade's design file sets for the
sign-off's bench, since at 1 ps the half period of 0.4545 ns rounds. The
idle check's figure is the ratio of idle to full-load power, and both runs
count the same cycles.

The tree stage's window check reports each register file outside its window
and lets the run go on to routing, so that the routed check judges the
final layout. ``flow-clock-cases`` sets the check to stop on a miss and keeps
its two faults.

.. list-table:: Bad cases of revision 4.0
   :header-rows: 1
   :widths: 22 50 28

   * - target
     - faulty input
     - expected failure
   * - ``check-unit-setup-case``
     - a copy of the sign-off's SPEF with 40 fF more on the output net of
       ``u_counters.modify_data[104]``, and a copy of the sign-off's timing
       rows with the calendar's worst row made 10 ps worse than any path
       the session finds
     - ``u_counters`` under 50 ps; a calendar row below the session's
       figure
   * - ``check-ring-cdc-bound-case``
     - the unit run with ``ring_clk`` at 12.0 ns against ``clk`` at 0.909 ns,
       beyond the 11 ``clk`` periods at which the RTL first answers OK after
       TA
     - an access reported OK after TA

The sign-off chain of revision 4.0 adds ``check-ring-cdc-bound-case``,
``check-unit-setup`` and ``check-unit-setup-case``. ``make signoff GRADE=tcx``
runs the same chain on the 1.0 GHz grade.
