R011 to R017 Closure on the frozen outline
==========================================

These runs took the design signed off in R010 onto the outline frozen at RTL
freeze, judged power and static drop over the full-load part of the workload,
found where the hold buffers came from, added an ECO stage on the routed
database, derived the register-file clock window, and ended in one
``make signoff`` from a clean checkout. The RTL is that of R010 (commit
e4c0564) throughout, and the testbench gained one directed case.

R011: the starting point
------------------------

R011 rebuilt the layout of commit 89ccf55 and gave the figures of R010 again
(50,385 placed cells, 5,147 hold buffers, setup +40.5 ps and hold +13.2 ps at
FF with the flow's extraction). It served as the reference for the questions
below.

Power and static drop at full load
----------------------------------

The sign-off's ``power`` and ``ir`` checks had taken the activity of the whole
workload run, reset, programming and ramp included. ``[power]`` in
``signoff/tcx.toml`` now names the FIGURE lines of the workload run as its
window (``load_start_ns`` to ``load_end_ns``, 11,249.5 to 15,089.5 ns), twelve
double rounds of the calendar at four blocks a cycle.

.. code-block:: text

   R011  fail drop/VSS: 3.2181 % (at most 3), 20.3 mV at clkbuf_leaf_5_u_ingest__0278_ (3.24, 10.8)
         drop/VDD: 2.744 % (at most 3), 17.3 mV
         figures: power_mw=39.782
   R012  drop/VDD: 2.3357 % (at most 3), 14.7 mV at clkbuf_0_u_ingest__0278_ (2.862, 56.97)
         drop/VSS: 2.6395 % (at most 3), 16.6 mV at clkbuf_leaf_8_u_ingest__0278_ (3.888, 9.18)
         figures: power_mw=39.536

The drop map (``ir/VSS.voltage.csv``, binned by 20 um) showed the whole west
quarter at 19 to 20 mV on VSS and 17 mV on VDD, and the east quarter at 6 to
8 mV. The ingest logic stands there, and its nearest VSS feed point lies about
35 um east. The bins next to that feed point were already at 15 to 18 mV, so
the current crowded in the horizontal spread away from the feed, which the M6
straps carry (M7 runs north to south). The M6 straps were widened from 0.288
to 0.416 um, the step that the specification's drop table had planned. Global
routing of R012 showed no overflow after repair, and detailed routing ended
with no violation.

The standard-cell power at full load agrees between the sign-off and the own
idle check on the same window.

.. list-table:: Standard-cell power at full load, R012 layout, SS
   :header-rows: 1

   * - source
     - parasitics
     - power
   * - sign-off ``power`` (internal, switching and leakage)
     - sign-off extraction
     - 16.14 mW
   * - own idle check, workload window
     - flow extraction
     - 16.153 mW
   * - own idle check, workload window
     - sign-off extraction at SS
     - 15.641 mW

The largest difference is 3.1%. The idle run gave 0.482 mW with the sign-off
extraction, 3.1% of full load.

Hold buffers by cause
---------------------

``make hold-classes`` (scripts/hold_classes.tcl and .py) follows each hold
buffer to the endpoints behind it, classes them, and times each endpoint's
worst hold path at FF on the routed layout. On R011:

.. list-table:: Hold buffers of R011 by endpoint class, FF, routed with the flow's extraction
   :header-rows: 1

   * - class
     - buffers
     - endpoints
     - skew <0 / 0-10 / 10-20 / 20-40 / 40-60 / >60 ps
     - mean skew
     - estimate to sign-off extraction, min / 5% / median
   * - scan input
     - 2,374
     - 1,945
     - 747 / 1027 / 102 / 69 / 0 / 0
     - +2.1 ps
     - -11.0 / -3.2 / +1.5 ps
   * - input port
     - 1,804
     - 283
     - 274 / 9 / 0 / 0 / 0 / 0
     - -11.4 ps
     - -9.8 / +19.4 / +26.0 ps
   * - ring domain
     - 37
     - 80
     - 20 / 60 / 0 / 0 / 0 / 0
     - +0.3 ps
     - -5.7 / -4.1 / -1.5 ps
   * - register file data
     - 330
     - 237
     - 237 / 0 / 0 / 0 / 0 / 0
     - -20.1 ps
     - -22.9 / -14.2 / +0.4 ps
   * - register file address
     - 1
     - 8
     - 8 / 0 / 0 / 0 / 0 / 0
     - -50.7 ps
     - +5.1 / +5.6 / +16.7 ps
   * - other register
     - 601
     - 701
     - 130 / 112 / 6 / 389 / 0 / 64
     - +24.1 ps
     - -7.6 / -0.6 / +15.5 ps
   * - clock gate enable
     - 0
     - 16
     - 16 / 0 / 0 / 0 / 0 / 0
     - -7.5 ps
     - +8.0 / +8.7 / +10.9 ps

Skew is the capture clock minus the launch clock at the endpoint's worst hold
path. The last column is the change of hold slack from the clock tree's
placement estimate, where the repair ran, to the sign-off's extraction.

- Scan inputs: short QN to SI hops with almost no skew. The unbuffered hop
  gives 42 ps against the 36 ps that hold needs, and 1,722 of 1,945 endpoints
  met hold without their buffers. The 15 ps repair margin made them.
- Input ports: each port drives its register directly, so its buffers carry
  the whole 34 ps that hold needs against the reference register, and the
  extra 20 ps of the repair constraints came on top. Extraction gave these
  paths slack rather than took it (5th percentile +19 ps).
- Ring domain: all 37 buffers came from the 28 ps hold uncertainty used in
  repair. Extraction took at most 5.7 ps.
- Register file data: the macros' 50 ps of hold against clock leads of 12 to
  32 ps on the ingress buffer and one context macro. This is the one class
  that loses much to extraction, mostly in the macros' clock arrival.
- Other registers: 389 endpoints at 20 to 40 ps of skew, from
  ``u_ingest.event_*`` into the gated branches of ``u_counters.g_client[*]``,
  and 64 read paths from the counter macros. 407 of the 601 buffers served
  endpoints that met hold without them.

The repair now runs to 5 ps on the estimate (HOLD_SLACK_MARGIN), the
register-file clock pins carry 10 ps more hold uncertainty in repair, and the
extra port budget and ring uncertainty are gone. Against the flow's own
extraction the sign-off's took at most 3.0 ps of hold from the endpoints
within 20 ps of a miss (R013, 913 endpoints, 5th percentile -2.0 ps), which
sets the ECO stage's margin at 3 ps.

The router's hold repair also pads ends that already meet the margin unless
it is given its own option against that (``tools/router_hooks.tcl``). In R014
the ECO stage found 3 endpoints under its margin and added 802 buffers; with
the option, on the same layout, it resized 3 cells and added none. The repair
after the tree, the one after global routing and the ECO stage all take the
option now.

.. list-table:: Hold buffers
   :header-rows: 1

   * - run
     - repair
     - after the tree
     - after global route
     - ECO stage
     - total
   * - R011
     - 15 ps, ports and ring 35 ps
     - 3,653
     - 1,494
     - none
     - 5,147
   * - R012
     - as R011
     -
     -
     - none
     - 4,872
   * - R013
     - 5 ps, register files 15 ps, ECO 5 ps
     - 1,934
     - 919
     - 1,156
     - 4,009
   * - R014
     - R013 from the ECO stage, at 3 ps
     - 1,934
     - 919
     - 802
     - 3,655
   * - R015
     - 3 ps, register files 13 ps, ECO 3 ps
     - 1,957
     - 890
     - 824
     - 3,671
   * - R016, R017
     - R013's margins, no padding
     - 1,371
     - 174
     - 2
     - 1,547

R015 lowered the repair margin to 3 ps and gained nothing, because the padding
of ends that met the margin dominated; it was not kept.

.. list-table:: Hold buffers of R017 by endpoint class, FF, routed with the flow's extraction
   :header-rows: 1

   * - class
     - buffers
     - endpoints
     - skew <0 / 0-10 / 10-20 / 20-40 / 40-60 / >60 ps
     - mean skew
   * - scan input
     - 619
     - 481
     - 75 / 333 / 73 / 0 / 0 / 0
     - +4.7 ps
   * - input port
     - 887
     - 283
     - 283 / 0 / 0 / 0 / 0 / 0
     - -10.1 ps
   * - other register
     - 41
     - 22
     - 0 / 2 / 20 / 0 / 0 / 0
     - +11.6 ps

No buffer is left on the ring domain, the register-file pins or a clock-gate
enable. The input ports keep theirs: each port register needs about 36 ps of
data delay at FF against a budget of 0 ps at the reference register, most of
it the 5% derates on both clock paths and the 8 ps of uncertainty, and a port
drives its register directly.

The sign-off of R017 has hold +1.6 ps at FF on a scan input, against +12.8 ps
in R010. Every repair now stops at its margin, so the block keeps little hold
in hand beyond the 8 ps uncertainty. The integration notes say so.

The ECO stage
-------------

``flow/eco.tcl`` runs after detailed routing as a flow variant of its own
(``make`` target flow-eco). It reads the routed database, the flow's
extraction for both corners and the sign-off constraints, with the scan paths
timed as in shift, and repairs slew, capacitance, setup under 0 ps and hold
under 3 ps. It then routes the touched nets again incrementally, refills, and
the stock final report and GDS merge write its database, DEF, netlist,
parasitics and GDS. A layout with nothing to repair is written unchanged.

As a trial on R011 with the hold target raised to 20 ps, the stage inserted
1,771 buffers and resized 806 cells, routed 5,031 nets again with no
violation left, and wrote its views. On R012 as built it found nothing to
repair and wrote the layout unchanged.

Register-file clock window
--------------------------

The window now comes from the specification (Design specification, section
Register file clock window): at least 24 ps ahead of the mean register
arrival at FF for hold at the macro inputs, and at most 99, 123 and 158 ps at
SS for setup into the ingress buffer, context and counter macros. D, the
longest input path of each group counted from the mean arrival, was measured
on R011 (811, 787 and 752 ps, the longest being the S0 read addresses into
the ingress buffer).

The first two attempts on the frozen outline stopped at the tree's gate,
first with eight macros and then with three under 24 ps at FF. The feeds near
the ingress buffer and the western context macros come too late at depth one,
and the root net with one stage too early. The feed search can now put two
stage buffers in front of a macro's own, tries every staged feed in its late
passes, and resizes the buffers and stages toward the middle of the window.

.. list-table:: Register-file clock lead
   :header-rows: 1

   * - run
     - at FF
     - at SS
     - gate
   * - R011
     - 19.9 to 72.4 ps
     - 45.6 to 137.5 ps
     - 15 to 85 ps at FF
   * - R012
     - 29.7 to 55.9 ps
     - 63.7 to 95.3 ps
     - the windows
   * - R017
     - 33.7 to 54.7 ps
     - 62.3 to 102.5 ps
     - the windows

The outline
-----------

``DIE_AREA`` and ``CORE_AREA`` hold the outline of RTL freeze, die 197.694 x
125.550 um (24,820.5 um2) and core 193.374 x 121.230 um (1.595:1). The
floorplan check compares the layout and the settings with it and fails a die
1 um wider (new bad case ``wide_die``). R011's die, derived from its own
netlist, was 197.424 x 125.280 um and fails it.

R017: sign-off from a clean checkout
------------------------------------

``make signoff`` ran once as one chain on a fresh clone of commit e4fe343 with
``build/`` empty, 8 threads throughout, and took 35.5 minutes: platform,
synthesis, the flow with its ECO stage, GDS and hand-off views, then the whole
sign-off run with ``--record`` (17.3 minutes) and the own checks. The final
netlist is identical to R016's. The ECO stage found hold 2.0 ps on the flow's
extraction at FF, under its 3 ps, and added 2 buffers and resized 3 cells.

.. code-block:: text

   SIGNOFF PASS tcx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   slack hold/func/FF: 0.001595 ns (at least 0), u_context.context_valid[15]$_DFF_P_/QN to u_context.s2_blocks[22]$_DFF_P_/SI
   slack setup/func/SS: 0.050922 ns (at least 0), u_scheduler.g_client[19].free_q[1]$_DFFE_PP_/QN to u_context.g_ram[8].u_ram.u_macro/ren_in
   ir drop/VDD: 2.2733 % (at most 3), 14.3 mV at u_context.g_ram[4].u_ram.u_macro (81.088, 109.296)
   ir drop/VSS: 2.5765 % (at most 3), 16.2 mV at u_ingress_buffer.g_ram[0].u_ram._107_ (21.627, 18.36)
   power total: 38.81 mW on the run test=workload, mode func, corner SS
   goals die_area_um2: 24820 (at least 24800, at most 24821); core_aspect: 1.5951 (1.58 to 1.62)
   clocks port_skew/func/SS/clk: 0.024074 ns (at most 0.05)
   faults: 7 of 7 caught; mutants 28 of 30 and 17 of 20; gatesim 24 of 24

The own checks of the same chain:

.. code-block:: text

   floorplan check: PASS utilization: 46.2% at floorplan; NOTE 47.6% placed; NOTE 48.5% routed
   RESET CHECK PASS (RTL, synthesized and final netlist)
   RESET PORT CHECK PASS: no asynchronous set or clear among 9053 flops (both netlists)
   SCAN CHECK PASS: 8 of 8 chains shift bit for bit
   CLOCK GATING PASS: 99.66% of flops behind a clock gate (at least 90%)
   VT MIX PASS: SLVT 1.7% of 46756 placed cells (at most 32%)
   CLOCK REPORT PASS: clk skew 56.3 ps, ring_clk skew 9.8 ps, every figure measured
   IDLE POWER PASS: idle standard-cell power 2.3% of full load (0.347 of 14.910 mW, at most 15%)
   NETLIST RUN PASS: +test=clients on build/flow/final/tcx.v
   check_stack: PASS, 46 files (the derived platform and build/flow/final/tcx.gds)
   FEED CHECK PASS: 12 feed points on M7 pins; the moved feed point fails it
   signoff: 9 passed, 0 failed

The idle check read the sign-off's extraction at SS. The sign-off gives
15.41 mW of standard cells at full load (internal, switching and leakage),
3.2% above the own check's 14.91 mW on the same window.

.. list-table:: Before and after
   :header-rows: 1

   * - figure
     - R010
     - R017
   * - die
     - 197.424 x 125.280 um, from the netlist
     - 197.694 x 125.550 um, frozen
   * - setup at SS
     - +64.4 ps
     - +50.9 ps
   * - hold at FF
     - +12.8 ps
     - +1.6 ps
   * - static drop, worse rail
     - 2.25% over the whole run (28.6 mW)
     - 2.58% at full load (38.81 mW)
   * - placed cells, hold buffers
     - 50,385, 5,147
     - 46,756, 1,547
   * - register files ahead at FF
     - 19.9 to 72.4 ps
     - 33.7 to 54.7 ps
   * - idle ratio
     - 3.0%, flow extraction
     - 2.3%, sign-off extraction

``make flow-clock-cases`` on the same build: the tree as built passes the
register-file window gate, and a macro fed from the root gate across the die
and one hung on a register leaf both fail it.

R018: the release run
---------------------

``signoff run signoff/tcx.toml --release`` on commit fe8e46f, tagged
``v1.0``, judged R017's build in the same checkout. That commit adds only
documents and the record to e4fe343, so no build input changed. It took
20 minutes at ``-j 8``.

.. code-block:: text

   PASS  record       22 of 22 items passed, 0 s
   PASS  faults       7 of 7 items passed, 163 s
   SIGNOFF PASS tcx: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Not checked
-----------

The shift mode's ``scan_in`` paths are untimed in the timer of the plain
constraints' check, as in the flow, and rest on the sign-off alone. The hold
classes were measured on R011 and R017, not on the runs between. The 3 ns
margin of a minimum core reset (DR3-1) is shown by reasoning, not by a test.
R015's layout was not taken to the sign-off.
