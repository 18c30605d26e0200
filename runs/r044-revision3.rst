R044 to R063 Revision 3.0
=========================

Revision 3.0 is a new base on all layers with the function of release 2.1.
It recovers standard-cell power and area and keeps the pins, outline, feed
points, spare clusters and scan chains of 2.x. The RTL is that of 2.1: the
ECO 2 patch is folded into the RTL, the reference model and the testbench,
which equal the locked files, and release 2.0's counter is a fault of the
main configuration that the errors run catches.

Breakdown of release 2.1
------------------------

``make power-breakdown`` on the sign-off power run of the 2.1 layout (R042)
groups the per-instance table of that run. The groups add up to
``power_mw - macro_power_mw`` (15.660 mW) and give the sign-off's clock,
sequential, combinational, leakage, internal and switching figures exactly.
The clock-pin share of the flops is an estimate from Liberty at each pin's
slew and the run's activity.

.. list-table:: Standard-cell power of release 2.1 at full load, SS (R042)
   :header-rows: 1

   * - group
     - cells
     - area (um2)
     - power (mW)
     - share
   * - clock tree buffers and inverters (clk 2.763, ring_clk 0.057)
     - 478
     - 102.0
     - 2.820
     - 18.0%
   * - clock gates
     - 89
     - 23.4
     - 0.050
     - 0.3%
   * - flops: clock pins (estimate)
     - 9,053
     - 3,304.8
     - 3.578
     - 22.8%
   * - flops: data pins, outputs, leakage
     -
     -
     - 3.037
     - 19.4%
   * - hold cells (scan input 1,995, input port 477, register file 79,
       other register 218)
     - 2,769
     - 182.9
     - 0.267
     - 1.7%
   * - spares (82 flops clocked)
     - 779
     - 79.5
     - 0.050
     - 0.3%
   * - repair buffers and inverters (slew and load 1.558, timing 0.702,
       ports 0.168)
     - 3,739
     - 336.3
     - 2.428
     - 15.5%
   * - inverters on flop outputs
     - 6,670
     - 297.4
     - 1.151
     - 7.3%
   * - other logic (transcoder 0.820, CRC 0.453, context 0.217)
     - 24,901
     - 2,937.8
     - 2.279
     - 14.6%
   * - standard cells
     - 48,478
     - 7,263.9
     - 15.660
     - 100%

The flops take 42%. 2,468 of them saw no clock in the window, 2,561 were
clocked every cycle and 2,160 every other cycle, all behind the RTL's own
gates. Their data pins and outputs follow the workload, which the locked
testbench fixes. The parts that the layout can move are the tree (2.87 mW
with the gates), the hold cells (0.27 mW), the repair buffers (2.43 mW) and
the sizes of the other logic. ``power_mw - macro_power_mw`` gives 15.66 mW on
the 2.1 layout, not the 16.2 mW of the plan, so the goal is 90% of 15.66 mW,
``max = 14.09``, set in commit 0222fdb before the first sign-off run of the
revision.

Measures
--------

Each forecast below was made from the breakdown or from a trial on one
placement before the measure's flow run. Power is the sign-off's
``power_mw - macro_power_mw`` over the full-load window, area the sign-off's
``cell_area_um2`` (or the same sum of the DEF where no sign-off ran).

.. list-table:: Forecast against result
   :header-rows: 1

   * - measure
     - forecast
     - result
   * - 1a. clock gates of synthesis from the load enables behind the RTL's
       gates (350 gates for 2,067 bits; hold multiplexers 3,568 to 1,539)
     - -267 um2 by synthesis's estimate; about 0 mW, since 1,943 of the bits
       are calendar registers that the RTL's gates already stop in the window
     - R050: -186 um2, -0.07 mW; every new gate idle in the window (calendar
       320, ring 18, registers 12)
   * - 1b. tree aim of 65 ps register-pin slew at SS (stock 45 ps)
     - on R044's placement (estimated wires, default activity): 387 to 527
       buffers, 84.4 to 75.5 um2, tree power 2.91 to 2.77 mW
     - R051 against R050: tree buffers 2.35 to 2.00 mW (-0.35 mW); clock-pin
       slew at TT 44.9 ps in R062 (limit 60)
   * - 2. chains stitched again by leaf net once the tree is built
     - on the tree's database of R044's netlist: scan-input pins under the
       hold margin 1,790 to 47, hold cells 2,944 to 794, -135 um2, about
       -0.15 mW
     - R054 against R051: hold cells 0.536 to 0.244 mW. R062 against 2.1:
       2,769 to 1,049 hold cells (scan input 1,995 to 95), 183 to 76 um2,
       0.267 to 0.114 mW
   * - 3. sizing and Vt recovery on the routed layout, down to 57 ps of flow
       setup at SS, four units and the paths through them kept
     - on the 2.0 layout: -96 um2, -3.3% of standard-cell power
     - R058 on R054: -87 um2, 14.96 to 14.53 mW; 2,918 Vt swaps and 6,253
       downsizes; netlist proved equal to the one before
   * - 4. M6 straps VSS 0.544 um, VDD 0.288 um on the old centres (was 0.416
       each)
     - on R044's placement (static analysis of the flow): VSS 2.27 to
       2.15%, VDD 1.98 to 2.15%
     - R054: VSS 2.66%, VDD 2.43% at sign-off (R044 with 2.1's straps: 2.60%
       and 2.28%, a different placement)

Hold at the cause. Scan hops between flops on different leaf nets of the
tree lose the early and late derates of the tree below their common pin, up
to 25 ps at FF. On the tree's database 5,033 hops within a leaf net had 2 SI
pins under the 15 ps margin and 4,082 hops between leaf nets about 1,780, so
``flow/scan_restitch.tcl`` stitches each chain again after the tree, one leaf
net at a time, keeping each chain's flops, clock, first and last flop. The
input-port registers were left as they were: they already lead the mean
arrival by 21.5 to 25.8 ps at SS on the tree's estimate and by 31 ps after
routing, and the 19 to 60 ps that they lack at FF does not fit within the
port skew budget. Moving 55 of them one level up the tree cured one.

Recovery stage. The router's own power recovery upsized 304 cells and added
56 buffers on the 2.0 layout, whose worst flow slack was under the stage's
margin, so the stage swaps cells by script. A cell takes the cheapest variant
by area, then the highest Vt, of the same footprint or smaller, and a swap
stays only where every path through the cell keeps its margin, its
neighbours keep setup and hold, and slews stay under 80% of their limits. The
register unit, the counters, the calendar and the ring crossing are left as
they are, and every path through them keeps 55 ps more than the margin, the
cost of a later fix through spares (RV3-3). Only nets of cells whose pin
shapes change are routed again. The stage's netlist is proved equal to the
one before it, registers paired.

Trials
------

Runs R044 to R061 each took the flow from synthesis or from a saved stage in
a checkout of their own, with the sign-off's power (and drop) checks on the
result. Flow setup is the flow's own worst slack at SS after its last stage,
which read 18 to 22 ps worse than the sign-off's.

.. list-table::
   :header-rows: 1

   * - run
     - change against the run before
     - flow setup (ps)
     - overflow (edges)
     - area (um2)
     - power (mW)
   * - R044
     - 2.1's flow on the folded RTL
     - 47.9
     - 18
     - 7,314.6
     - 15.38
   * - R045
     - tree aim 70 ps, M5 straps 0.216 um, M6 as measure 4
     - stopped: 3 register files outside their clock windows
     -
     -
     -
   * - R046
     - M5 straps 0.216 um and M6 as measure 4, stock tree
     - not finished
     - 1,170 first route, 156 at the end
     -
     -
   * - R047
     - tree aim 65 ps, M5 0.216 um, M6 as measure 4
     - 42.2
     - 19
     - 7,256.4
     - 15.20
   * - R048
     - R044 with placement pricing power (area per power 1)
     - 35.4
     - 3
     - 7,256.4
     - 15.06
   * - R049
     - R048 and the router pricing the workload's port activity
     - 47.6
     - 52
     - 7,314.0
     - 15.43
   * - R050
     - R044 with the clock gates of synthesis
     - 46.8
     - 13
     - 7,128.5
     - 15.31
   * - R051
     - R050, tree aim 65 ps, M6 as measure 4
     - 32.1
     - 3
     - 7,072.0
     - 15.18
   * - R052
     - R051 with placement pricing power
     - stopped: 5 register files outside their clock windows
     -
     -
     -
   * - R053
     - R051 with the chains stitched by leaf net
     - 15.9
     - 39
     - 6,928.2
     -
   * - R054
     - R053 with setup repaired to 40 ps
     - 75.6
     - 5
     - 6,982.2
     - 14.96
   * - R055
     - R054 with the stock tree
     - stopped: 1 register file outside its window
     -
     -
     -
   * - R056
     - R054 with a soft band of 40% in the middle of the die
     - stopped: no tree net early enough for counter macro 0
     -
     -
     -
   * - R057
     - global routing of R054's tree again: as built; routing without timing;
       100 rounds
     -
     - 5; 3; 5
     -
     -
   * - R058
     - R054 with the recovery stage
     - 54.6
     - 5
     - 6,895.0
     - 14.53
   * - R059
     - R058 with setup repaired to 20 ps
     - 44.7
     - 22
     - 6,884.2
     - 14.57
   * - R060
     - R058 with the tree aim at 70 ps
     - 55.0
     - 12
     - 6,854.5
     - 14.53
   * - R061
     - R058 with placement pricing power
     - 51.3
     - 36
     - 6,915.0
     - 14.66

R054 ran the whole sign-off: every check passed but the goals
(``cell_power_mw`` 14.959 against 14.09) and the record, whose figures were
still 2.1's. Setup at SS was +97.4 ps, hold +13.3 ps at FF, the drop 2.66%.

Synthesis with a weight on power and the workload's port activity made 677
gates for the same 2,067 bits and 115 um2 more area, and synthesis without
kept registers dropped one register of 9,053; neither was taken on.

Run R062
--------

``make signoff`` on a clean checkout of cc04332 (8 threads, 45.5 min) built
the revision from synthesis to the hand-off views and ran the sign-off with
``--record`` and the own chain:

.. code-block:: text

   OPEN  goals        12 of 13 items passed
         fail cell_power_mw: 14.533 (at most 14.09) [open: ...]
   SIGNOFF OPEN tcx (not signed off): 29 passed; open: goals
   OVERFLOW FAIL: 5 gcell edges over capacity in congestion_post_recover_power.rpt, 5 in the stage log
   POWER BREAKDOWN FAIL: build/handoff/tcx_spares.tsv has no column instance or used
   signoff: 18 passed, 2 failed

The overflow is open (``signoff/pending``). The power breakdown expected the
spare list of an ECO, which has a ``used`` column; a base layout's list has
none. Fixed in 9f45652, it then passed on R062's build (``POWER BREAKDOWN
PASS: ... 14.53349 mW``), and its bad case failed. R062's layout is that of
R058, figure for figure, since the flow repeats exactly at a fixed thread
count.

.. list-table:: Release 2.1 (R042) against revision 3.0 (R062), sign-off figures
   :header-rows: 1

   * - figure
     - 2.1
     - 3.0
   * - standard-cell power at full load, SS (mW)
     - 15.660
     - 14.533
   * - of it clock, sequential, combinational (mW)
     - 2.870, 6.664, 6.126
     - 2.661, 6.574, 5.299
   * - of it leakage (mW)
     - 0.300
     - 0.215
   * - register files (mW)
     - 23.948
     - 23.902
   * - static drop VDD, worst point
     - 2.58% (16.2 mV), a tree buffer at (17.1, 60.8) um
     - 2.41% (15.2 mV), ingress macro 3's pin at (78.4, 19.1) um
   * - static drop VSS, worst point
     - 2.98% (18.7 mV), a repair buffer at (21.6, 11.3) um
     - 2.63% (16.6 mV), a row end at (21.8, 13.5) um
   * - cell area (um2)
     - 7,263.9
     - 6,895.0
   * - placed cells; synthesized
     - 48,478; 41,139
     - 44,496; 37,059
   * - hold cells: scan input, input port, ring, register file, other
     - 2,769: 1,995, 477, 0, 79, 218
     - 1,049: 95, 569, 24, 1, 360
   * - setup ``func`` SS, TT, FF (ps)
     - +59.9, +248.9, +306.0
     - +79.8, +238.2, +299.1
   * - setup ``shift`` SS, TT, FF (ps)
     - +557.5, +688.6, +765.0
     - +553.7, +692.5, +767.9
   * - hold ``func`` and ``shift`` SS, TT, FF (ps)
     - +19.2, +19.4, +12.1
     - +24.1, +23.5, +13.3
   * - gcell edges over capacity, end of global routing
     - 3
     - 5
   * - ``clk`` insertion, skew; clock-pin slew at TT
     - 372.9 ps, 78.3 ps; 33.2 ps
     - 373.1 ps, 62.6 ps; 44.9 ps
   * - port registers from the mean arrival
     - 37.0 ps
     - 28.7 ps
   * - idle ratio; gating share; SLVT share
     - 4.3%; 98.76%; 6.6%
     - 3.9%; 98.76%; 3.3%
   * - wire length; vias
     - 487,714 um; 574,917
     - 459,392 um; 553,661
   * - ``make signoff``
     - 89.0 min (2.0 and ECO 2)
     - 45.5 min

Run R063, ``make signoff`` on a clean checkout of 15519b4 with the fix
(47.9 min), gave the same layout byte for byte, the same sign-off figures,
SIGNOFF OPEN with the power goal open, and ``signoff: 19 passed, 1 failed``,
the overflow check.

Pictures of the placed and routed layout of R062 are
``doc/images/tcx_place.png`` and ``doc/images/tcx_route.png``.

Failed or unchecked
-------------------

- The power goal is missed (14.53 against 14.09 mW) and the overflow check
  fails (5 edges); both stand in ``signoff/pending``.
- Five trials stopped at the tree stage because a register file's clock lead
  fell under 24 ps at FF or no tree net was early enough (R045, R052, R055,
  R056 and a lower routability target and a denser placement on R058). The
  feed search now widens its window on a shallow tree; with the root net
  allowed to feed ten macros in place of six, the lower routability target
  still left three register files outside their windows. Overflow could not
  be tried further by placement for that reason.
- The input-port registers' hold cells (569) were not cut: their clock
  cannot lead further within the port skew budget.
- The recovery stage uses the xp sizes, which the platform bars for
  synthesis; the layout routed with no violation.
- A scan pattern run with the used spares and capture-mode timing were not
  run, as in 2.x.
