R064 to R083 Revision 3.0, fourth attempt and release
=====================================================

Revision 3.0 (R063) met every target but two: standard cells drew 14.53 mW
at full load against at most 14.09 mW, and global routing ended with 5 gcell
edges one track over capacity. The fourth attempt went after power causes
that no measure had touched, made the register files' clock feed survive a
change of placement, and tried local cures for the overflow. Each placement
trial below ran the flow from synthesis in a checkout of its own.

Breakdown of revision 3.0
-------------------------

``make power-breakdown`` on R063's sign-off power run gives each group's
power and the share that removing its cells would save. A removed cell saves
its internal power, its leakage and the switching of its own input pins; the
net that it drove keeps switching on its next driver. The pin capacitances
rebuild the timer's switching within 0.03%.

.. list-table:: Standard-cell power of revision 3.0 at full load, SS (R063)
   :header-rows: 1

   * - group
     - cells
     - power (mW)
     - removable (mW)
   * - clock tree buffers (clk 2.569, ring_clk 0.040)
     - 804
     - 2.610
     - 0.887
   * - clock gates
     - 439
     - 0.051
     - 0.112
   * - flops: clock pins (estimate)
     - 9,053
     - 3.573
     - 3.573
   * - flops: data pins, outputs, leakage
     -
     - 2.952
     - 3.080
   * - hold cells
     - 1,049
     - 0.114
     - 0.106
   * - spares
     - 779
     - 0.050
     - 0.059
   * - repair buffers (timing 1.053, slew and load 1.083, ports 0.170)
     - 4,352
     - 2.306
     - 0.448 (0.182, 0.140, 0.126)
   * - inverters on flop outputs
     - 5,293
     - 0.959
     - 0.183
   * - other logic (transcoder 0.794, CRC 0.296, context 0.180)
     - 22,727
     - 1.919
     - 2.104
   * - standard cells
     - 44,496
     - 14.533
     - 10.552

A group's removable share can exceed its total, because the charge of its
input pins is billed to the cells that drive them (the flops' clock pins to
the tree). Of the flops, 1,455 saw their clock and nothing else toggle in
the window, which the breakdown puts at 0.41 mW of clock-pin power.

Power candidates
----------------

.. list-table:: Forecast, trial and result
   :header-rows: 1

   * - candidate
     - forecast
     - trial
     - result
   * - 1. registers that store their complement, so that the inverter on
       their output or on a flop-to-flop hop goes
     - synthesis allowed to pick the polarity drops 273 output inverters
       and 1,031 flop-to-flop inverters; at 0.035 uW removable each, about
       0.045 mW
     - R077: synthesis with the register policy freed stores 2,447
       registers complemented. The equivalence checker's default run passes
       with registers unpaired; paired, it gives no answer on R063's netlist
       either. The sign-off's ``rtl`` check fails: 6,932 of 8,816
       registers' next states differ from the RTL, and one merged register
       has no partner
     - dropped: a check that signs the design cannot follow the stored
       polarity
   * - 2. repair buffers: their nets, and the repair's targets against the
       sign-off's limits
     - the repair's slew and capacitance targets equal the sign-off's
       limits (Liberty, margin 0); timing repair runs on estimates about
       50 ps more pessimistic than the sign-off; of 2,339 buffers in
       collapsible trees, 713 are within limits and 40 ps of slack, 0.086 mW
     - R078: setup repair to 25 ps in place of 40 ps (the floorplan's
       sizing kept at 40): 368 repair cells fewer, repair rows -0.127 mW,
       which moved to the inverters and flops they had served
     - +0.015 mW (14.549 against R078's own base of 14.533), 17 edges over;
       dropped
   * - 3. narrower load enables in the RTL, each with a proof from reset
       against 2.1's RTL
     - 1,455 flops saw their clock and nothing else in the window (0.41 mW
       of clock-pin power, 1,673 flops and 0.47 mW counting every quiet
       one); enables that stop about 1,100 of them forecast 0.33 to 0.36 mW, less
       about 0.02 mW for 46 new gates and the compare logic
     - R081: 46 gates of the RTL (the counters' read data and accumulated
       counts loaded only when they change, the error counts behind a gate
       of their own, the pending snapshots, the context-valid flags, the
       scheduler's configuration, the calendar's lengths); ``make rtl-proof``
       closed against 2.1's RTL and its bad case failed; bench, coverage,
       mutants and faults passed. R082: the same without the three compares
       on the register files' read data
     - R081: 14.307 mW (-0.181 against the base's 14.488), but
       ``macro_power_mw`` 23.990 (goal 23.902), drop 2.94% (goal 2.80%), 25
       edges over; R082: 14.724 mW (+0.236), ``macro_power_mw`` 23.940, drop
       2.93%; dropped

R081's compares load the register files' read-data nets, whose switching
counts in ``macro_power_mw``, so part of its saving moved into the macro
column, which the goal of RV4-6 bars. Both enable trials came out with a
placement and tree of their own, whose spread (R082 against R076, +0.24 mW
with fewer changes than R081) is as large as the forecast, and leakage rose
from 0.22 to 0.30 and 0.33 mW. The RTL stays 2.1's.

The high-fanout selects that carry many repair buffers (``scan_en`` with
256, a context select with 21) are idle in the workload and cost 0.007 mW
together, so register copies near their readers would save nothing. The
active nets that carry repair buffers are the register files' address nets,
80 to 185 um long, which the repair buffers for timing.

Register-file clock
-------------------

The tree stage used to judge each register file by its clock lead over the
mean register arrival at FF, midway between the derates, with one SS/FF
ratio of 1.82, and five trials stopped there. The stage now reads each
register file's own hold slack on its inputs and outputs at FF and SS with
the common path credited, and its lead at SS, in every trial of the feed
search. The measured SS/FF ratio of a branch ranged from 1.1 to 2.9, so one
ratio could not set the branches. On R052's placement the check found what
the lead did not show: counter macro 2, fed from the root, had -24.2 ps of
hold at SS on its outputs, because the register files' clock-to-output is
the same at every corner while their readers are clocked later at SS. Its
high side is therefore the lower of the lead at SS and hold on the outputs.

.. list-table:: Tree stage on the placements that stopped before
   :header-rows: 1

   * - run
     - placement
     - tree stage
     - edges over at the end of global routing
   * - R073
     - R055's: the stock tree aim
     - passed
     - 11
   * - R074
     - R056's: a soft band of 40% across the middle of the die (the band's
       extent was not recorded, so this one spans 20 um)
     - passed
     - 15
   * - R079
     - R052's: placement pricing power
     - passed
     - 19
   * - R072
     - two soft patches (R064's and one at the edges it moved to)
     - stopped: context macros 0 and 3 at -33 ps of hold at FF
     -

On R072's placement no lead served context macros 0 and 3: the lead that
gave their inputs hold took it from their outputs at SS. That placement
remains a case the stage cannot close.

The release layout's windows at both stages and corners follow. At the tree
stage the worst own hold is 16.2 ps at FF after the repair (ingress buffer
macro 3), and on the routed, extracted layout 29.9 ps at FF and 32.0 ps at
SS, against 22.6 and 22.2 ps in R063. The repair put two hold cells on
register-file pins (one data, one address), as R063 had one.

.. list-table:: Register-file windows of the release layout (R083), ps; the tree stage carries 10 ps more hold uncertainty on their clock pins
   :header-rows: 1

   * - register file
     - lead FF / SS
     - ratio
     - tree, before repair: hold FF / SS
     - tree, after repair: hold FF / SS
     - tree: setup SS
     - routed: hold FF / SS
     - routed: setup SS
   * - u_context[0]
     - 18.7 / 60.6
     - 3.25
     - 33.5 / 79.8
     - 43.5 / 80.0
     - 91.7
     - 58.8 / 79.4
     - 69.7
   * - u_context[1]
     - 31.7 / 75.6
     - 2.39
     - 41.9 / 80.4
     - 38.5 / 80.4
     - 81.5
     - 56.4 / 78.7
     - 58.0
   * - u_context[2]
     - 21.4 / 63.2
     - 2.95
     - 34.0 / 80.7
     - 32.9 / 80.7
     - 82.1
     - 49.7 / 78.7
     - 66.8
   * - u_context[3]
     - 32.8 / 76.6
     - 2.34
     - 43.2 / 79.9
     - 38.4 / 79.7
     - 89.7
     - 61.4 / 78.7
     - 65.2
   * - u_context[4]
     - 23.0 / 64.8
     - 2.81
     - 41.5 / 77.7
     - 40.7 / 77.9
     - 91.5
     - 52.3 / 76.5
     - 79.4
   * - u_context[5]
     - 44.5 / 84.8
     - 1.91
     - 52.6 / 59.3
     - 53.7 / 59.3
     - 84.2
     - 79.8 / 62.4
     - 67.7
   * - u_context[6]
     - 45.1 / 78.0
     - 1.73
     - 58.6 / 67.2
     - 57.3 / 67.2
     - 92.1
     - 77.3 / 62.7
     - 85.7
   * - u_context[7]
     - 33.7 / 79.4
     - 2.36
     - 39.8 / 76.4
     - 38.1 / 76.4
     - 93.4
     - 51.9 / 67.4
     - 65.4
   * - u_context[8]
     - 32.5 / 78.6
     - 2.42
     - 42.4 / 43.7
     - 35.6 / 43.7
     - 86.5
     - 40.2 / 35.9
     - 55.7
   * - u_counters[0]
     - 42.8 / 87.3
     - 2.04
     - 43.4 / 60.8
     - 33.7 / 60.8
     - 109.1
     - 50.9 / 55.9
     - 129.4
   * - u_counters[1]
     - 50.9 / 85.8
     - 1.68
     - 50.8 / 51.9
     - 48.6 / 51.9
     - 141.6
     - 61.5 / 46.2
     - 102.0
   * - u_counters[2]
     - 49.5 / 89.1
     - 1.80
     - 50.2 / 49.7
     - 44.4 / 49.7
     - 72.7
     - 63.6 / 43.5
     - 118.7
   * - u_ingress_buffer[0]
     - 46.8 / 87.6
     - 1.87
     - 23.9 / 38.8
     - 23.9 / 38.9
     - 77.4
     - 29.9 / 33.3
     - 64.0
   * - u_ingress_buffer[1]
     - 43.9 / 84.0
     - 1.91
     - 31.1 / 39.5
     - 31.0 / 39.3
     - 82.9
     - 41.7 / 33.2
     - 68.2
   * - u_ingress_buffer[2]
     - 45.1 / 85.0
     - 1.89
     - 28.9 / 38.4
     - 28.4 / 38.4
     - 82.4
     - 43.8 / 32.0
     - 73.9
   * - u_ingress_buffer[3]
     - 30.6 / 60.6
     - 1.98
     - 17.8 / 59.3
     - 16.2 / 59.4
     - 83.3
     - 46.7 / 52.3
     - 63.7
   * - u_ingress_buffer[4]
     - 28.6 / 58.3
     - 2.04
     - 35.8 / 64.1
     - 37.6 / 64.1
     - 94.2
     - 41.1 / 55.0
     - 61.2

The check on the routed, extracted layout (``make check-macro-window``)
passes on R063 at both corners, and its bad case, the clock nets of ingress
buffer macro 0 made fifty times more resistive, fails at FF with -166.6 ps.
The tree-stage cases still stop the stage: a read clock fed from the root
gate (12 misses) and both clock pins on a register's leaf net (2 misses).

Overflow
--------

R063's five edges lay east of the context row, in calendar and register
unit logic packed to 57% and crossed by the egress block's output wires.
Each cure below kept 2.1's layer adjustments and reserves and was measured
at the end of global routing.

.. list-table::
   :header-rows: 1

   * - run
     - cure
     - edges over
   * - R064
     - a soft blockage of 45% over R063's five edges during global
       placement
     - 11, moved to the middle of the die under the context row
   * - R070
     - one free site either side of the register unit's 2,154 cells in
       global placement
     - 17
   * - R075
     - soft blockages over both hotspots of the new base: 45% east of the
       context row and 40% on the pin side of the east counter macro
     - 3, moved to the middle of the die
   * - R076
     - none: the new base, with the tree stage's new search
     - 3: two on the pin side of the east counter macro, one east of the
       context row

No cure removed the edges; each moved them. The base with the new search
ends with 3, as 2.1 did.

Release run
-----------

``make signoff`` on a clean checkout of 8bcdab1 (R083, 8 threads, 60.0
min) built the revision from synthesis to the hand-off views and ran the
sign-off with ``--record`` and the own chain:

.. code-block:: text

   OPEN  goals        13 of 14 items passed
         fail cell_power_mw: 14.488 (at most 14.09) [open: ...]
   SIGNOFF OPEN tcx (not signed off): 29 passed; open: goals
   OVERFLOW FAIL: 3 gcell edges over capacity in congestion_post_recover_power.rpt, 3 in the stage log
   signoff: 24 passed, 1 failed

R080 ran the same flow on 1a8f465 in a folder where the sign-off found no
lock to compare, and gave the same layout byte for byte; R076 had given it at
4 threads. The new search of the tree stage fed the register files from other
tree nets than R063's, which cut the hold cells from 1,049 to 742 and the
repair buffers from 4,352 to 4,150 and left 3 edges over in place of 5.

.. list-table:: Revision 3.0 as R063 left it against the release (R083), sign-off figures
   :header-rows: 1

   * - figure
     - R063
     - R083
   * - standard-cell power at full load, SS (mW)
     - 14.533
     - 14.488
   * - of it clock, sequential, combinational, leakage (mW)
     - 2.661, 6.574, 5.299, 0.215
     - 2.640, 6.569, 5.279, 0.222
   * - ``macro_power_mw``; ``power_mw`` (mW)
     - 23.902; 38.435
     - 23.899; 38.387
   * - static drop VDD, VSS
     - 2.41%, 2.63%
     - 2.40% (15.1 mV), 2.63% (16.5 mV)
   * - cell area (um2)
     - 6,895.0
     - 6,848.3
   * - placed cells; synthesized
     - 44,496; 37,059
     - 43,779; 37,059
   * - hold cells: scan input, input port, ring, register file, other
     - 1,049: 95, 569, 24, 1, 360
     - 742: 88, 560, 24, 2, 68
   * - repair buffers and inverters
     - 4,352
     - 4,150
   * - setup ``func`` SS, TT, FF (ps)
     - +79.8, +238.2, +299.1
     - +78.6, +242.6, +310.6
   * - setup ``shift`` SS (ps)
     - +553.7
     - +546.8
   * - hold ``func`` and ``shift`` SS, TT, FF (ps)
     - +24.1, +23.5, +13.3
     - +25.1, +23.1, +13.3
   * - register files' own hold at FF, SS; own setup at SS (routed)
     - 22.6, 22.2; 55.7
     - 29.9, 32.0; 55.7
   * - gcell edges over capacity, end of global routing
     - 5
     - 3
   * - ``clk`` insertion, skew; clock-pin slew at TT
     - 373.1 ps, 62.6 ps; 44.9 ps
     - 378.7 ps, 71.2 ps; 44.3 ps
   * - port registers from the mean arrival
     - 28.7 ps
     - 33.7 ps
   * - idle ratio; gating share; SLVT share
     - 3.9%; 98.76%; 3.3%
     - 4.0%; 98.76%; 3.7%
   * - wire length; vias
     - 459,392 um; 553,661
     - 457,457 um; 547,579

The breakdown of the release layout by group (``make power-breakdown``)
gives the clock tree 2.589 mW, the flops 6.520 mW, the hold cells 0.092 mW,
the repair buffers 2.266 mW and the flop-output inverters and other logic the
rest, within 0.001 mW of the sign-off's figure.

Pictures of the placed and routed layout of R083 are
``doc/images/tcx_place.png`` and ``doc/images/tcx_route.png``, made by
``make picture``.

Failed or unchecked
-------------------

- The power goal is missed (14.49 against 14.09 mW). Of the fourth
  attempt's candidates, stored complements failed the sign-off's ``rtl``
  check, the repair's targets already equal the sign-off's limits, and the
  narrower enables broke the register files' power goal and the drop goal,
  or cost power through their new placement.
- The overflow check fails with 3 edges after three measured local cures.
- On one trial placement (R072) the tree stage stopped: no clock lead met
  two context macros' hold on both their inputs and outputs.
- RV4-2's hold forecast at FF was not made, since the stored complements
  failed their equivalence gate first.
- R074 used a band of its own, since R056's band was not recorded.
- The trials of R076, R077, R078, R081 and R082 ran at 4 threads; R076 and
  R078's base gave the 8-thread layouts byte for byte.
- dsec's proof of the narrower enables from an all-zero start (R081) ran
  outside the project; the committed proof is ``make rtl-proof``.
