R024 to R038 revision 2.0
=========================

Revision 2.0 is a new base on all layers with the function and interface of
release 1.1. The counter roll-over moved from ECO 1's patch into the RTL, the
reference model and the bench. The base carries spare cells, keeps 10 ps of
hold beyond the uncertainty at FF and SS in both modes, and was to end global
routing without overflow. Ports, pins, pin order and outline are those of
1.0 and 1.1, held by ``[frozen]`` against the 1.0 floorplan, which make
builds from commit fe8e46f.

Runs R024 to R034 and R036 were development runs in a working copy, one
full flow each (about 4 to 6 minutes on 4, 6 or 8 threads). The flow gives
the same result at 6 and 8 threads, which R028 showed by running both. R035
was ``make signoff`` from a clean checkout of commit 0adc55d, which ended in
SIGNOFF PASS with 9 edges of overflow, and R036 then took the placer's
timing weights off. R037 is ``make signoff`` from a clean checkout of commit
dfc7dd0 and R038 the release run.

Spare plan and reach
--------------------

``flow/spare_cells.tcl`` places the clusters before global placement.

- R025 placed clusters on a diamond lattice of 23 um, moved each off the
  macros to the nearest free rows, and measured coverage from the lattice
  points. The spare check then failed every kind at 43 to 47 um, in the
  south-east corner and the north-west: a cluster aimed inside a macro
  landed up to 11 um away. A second fault sampled every fourth row piece,
  and where two pieces share a row that never reached the east one.
- Coverage is now measured from the placed centres, rows are sampled by
  their row number, and the places are chosen greedily (hardest sample
  first, then the free place that covers most). That gave 42 clusters
  (R031, R034).
- The review found the ring spare flops 60 to 79 um from the ring logic
  (RV2-11), so every cluster carries one since R035: 41 clusters of 19
  cells, 779 in all.

Overflow before and after
-------------------------

End of the global-route stage, after its repair and rerouting, from the
router's report (``make grt-overflow``; edges one track over the adjusted
capacity, with free tracks left):

.. list-table::
   :header-rows: 1

   * - run
     - change
     - first route
     - end of stage
   * - R017 (1.0)
     - none
     - 
     - 31, 20 at the pin face of context macro 6
   * - R024
     - 2.0 RTL, no spares, hold margins of 1.1
     - 15
     - 6
   * - R025
     - spares, hold repaired to 15 ps
     - 59
     - 27, 15 at context macro 6
   * - R026
     - soft band (35%) 9 um under the context row
     - 41
     - 13, none at macro 6
   * - R027
     - placement density 0.50 instead of 0.55
     - 115
     - 77
   * - R028
     - counter macro 2 faces east
     - 31
     - 24
   * - R029
     - 100 rounds of the router; M6 reserve lifted over the macros
     - 31; 121
     - 24; 106
   * - R030
     - HB delay cells for hold repair
     - 19
     - 11, all at counter macro 2
   * - R031
     - counter row to x 134, channel 8.46 um
     - 32
     - 9, in eight places
   * - R032, R033
     - density 0.60; routability target 0.7 and 0.6; a band east of the
       counters; cell padding of one site
     - 34; 56, 69; 24; 157
     - 19; 14, 52; 9; 77
   * - R034
     - R031's settings to the final layout
     - 32
     - 9
   * - R035
     - a ring flop in every cluster (clean checkout of 0adc55d)
     - 15
     - 9, eight at counter macro 2's east face, one at context macro 3
   * - R036
     - global placement by wire length alone
     - 4
     - 3
   * - R036
     - the same at density 0.60; without the band under the context row
     - 6; 12
     - 3; 9
   * - R036
     - M6 straps of 0.16 um at 4 um over the macros, in a macro grid of
       their own
     - 16 (at density 0.60)
     - 8; twice the flow stopped at its register-file clock gate (a lead of
       22.7 and 22.1 ps at FF, under 24)
   * - R037
     - R036's first settings (clean checkout of dfc7dd0)
     - 4
     - 3, M6 over ingress macro 0 and context macro 1, one in the CRC logic

Cause of the 1.x overflow: the merge logic packed in front of the context
row's channel mouths, where the pin wires of two macros each turn into the
central band, and the cluster at macro 6's pin face held 20 of the 31 edges
(R017). The soft band thins the cells there during global placement only,
and that cluster has not come back in any run since R026. The second cause
was counter macro 2: facing west, 256 of its 297 wires went to logic east of
it and crossed the macro on M6, the only layer over a macro, where the M6
straps leave 1 to 5 tracks a gcell. Facing east, and with its channel cut to
8.46 um so that the rows east of it hold that logic, its crossings fell to
the wires of the shared address and control nets.

Up to R035 the end count moved between 9 and 24 with every change that
moved the placement, and the spots moved with it: counter macro 2's east
face, a corner of context macro 3 or 6, and single edges in the merge and
calendar logic. Lower placement density, cell padding and a lower
routability target spread the cells and lengthened the wires, which made it
worse (R027, R033). Lifting the M6 reserve over the macros drew more wires
onto them and overflowed at their edges (R029). Overflow followed wire
length, so R036 took the timing weights off the global placer: 3 edges, and
setup at SS came out at +66.6 ps against +46.9 in R035, hold at +12.1 ps
(FF) and +19.2 ps (SS). The 3 left are M6 over the edges of ingress macro 0
and context macro 1, where the straps leave 3 to 5 tracks a gcell, and one
edge in the CRC logic. Thinner M6 straps over the macros, in a macro grid of
their own, gave 8 edges once and twice moved a register file's clock lead
out of its window, so the grid stayed as it was. The remaining overflow is
open.

Hold per mode and corner
------------------------

Sign-off slack beyond the 8 ps hold uncertainty (ps):

.. list-table::
   :header-rows: 1

   * - layout
     - func FF
     - func SS
     - shift FF
     - shift SS
   * - 1.0 (R017)
     - +1.6
     - +8.7
     - +1.6
     - +8.7
   * - 1.1 (R022)
     - +7.6
     - +12.1
     - +7.6
     - +12.1
   * - R025
     - +11.2
     - +22.2
     - +11.2
     - +24.4
   * - R034
     - +11.5
     - +15.9
     - +11.5
     - +15.9
   * - R035
     - +12.5
     - +34.3
     - +12.5
     - +34.3
   * - R036
     - +12.1
     - +19.2
     - +12.1
     - +19.2
   * - R037
     - +12.1
     - +19.2
     - +12.1
     - +19.2

The flow repairs hold to 15 ps on estimated wires at the clock tree and
global routing stages, and its last stage repairs to 14 ps on the routed
extraction, since the sign-off's extraction has given up to 3 ps less at FF
on endpoints near the margin. That stage belongs to the base flow, as it did
in 1.0; nothing is repaired after it.

Forecast made while R025 ran and before its result, from the endpoint table of R024's final layout (FF,
``func``, the flow's extraction, the scripts of ``make hold-forecast`` at a
target of 15 ps with ``--stacked``): 1,238 endpoints under 15 ps, 1,246
buffers in steps of one BUFx2 (10.9 ps), on top of R024's 2,000 hold
buffers, so about 3,250. R025 inserted 3,772 (3,208 at the clock tree, 561
after global routing, 3 at the end), 16% over. With the HB delay cells
(R030 on) the repair needs fewer cells. R037 holds 2,769 hold cells (1,804
HB1xp67, 560 HB2xp67, 286 HB3xp67, 107 HB4xp67, 12 BUFx2): 2,243 from the
clock tree stage, 415 after global routing and 111 in the last stage, 15%
under the forecast made for buffers.

.. list-table:: Hold cells by endpoint class, FF, routed with the flow's extraction (``make hold-classes``)
   :header-rows: 1

   * - class
     - 1.0 (R017)
     - 1.1 (R022)
     - 2.0 (R037)
   * - scan input
     - 619
     - 835
     - 1,995
   * - input port
     - 887
     - 887
     - 477
   * - register file data and address
     - 0
     - 0
     - 79
   * - other register
     - 41
     - 52
     - 218
   * - all
     - 1,547
     - 1,774
     - 2,769

The scan inputs take most of the new margin: their hops from QN to SI have
almost no delay, and 1,768 of them now carry hold cells (1.0: 481). The 283
input port registers need about 36 ps of data delay each at FF, which took
3.1 buffers a port in 1.x and takes 1.7 delay cells now.

Cells, utilization, power
-------------------------

.. list-table:: Release 1.1 (R022) against revision 2.0 (R037)
   :header-rows: 1

   * - figure
     - 1.1
     - 2.0
   * - synthesized cells
     - 40,530
     - 40,530
   * - placed cells
     - 46,984
     - 48,478
   * - spares
     - none
     - 779 in 41 clusters
   * - hold cells
     - 1,774
     - 2,769
   * - utilization, routed
     - 48.5%
     - 49.3%
   * - setup at SS
     - +50.9 ps
     - +66.6 ps
   * - power at full load
     - 38.83 mW
     - 39.61 mW
   * - static drop, VDD and VSS
     - 2.27%, 2.58%
     - 2.58%, 2.98%
   * - idle power
     - 2.3%
     - 4.3%
   * - gated flops
     - 99.66%
     - 98.76%
   * - SLVT share
     - 1.7%
     - 6.6%

The static drop on VSS rose to 2.98% of the 3% limit, worst at a repair
buffer in the ingest band beside ingress macro 0, where placement by wire
length packs the cells tighter. The SLVT share rose with the repairs of the
new placement, far under its limit of 32%.

Run times
---------

``make signoff`` from a clean checkout took 43.1 minutes for R035 and 43.7
for R037, on 8 threads, of which the sign-off run took 21.5 and 21.6 and
the own checks about 9. The flow's stages from synthesis to the final layout
took about 3 minutes by their own logs, the spare placement 1.1 s of that
(measured on the floorplan alone). Release 1.1's chain took 65.4 minutes for
both of its releases.

Release run
-----------

R038 ran ``signoff run signoff/tcx.toml --release`` on R037's build with the
checkout at commit d4bb342 (release 2.0), in 20.5 minutes:

.. code-block:: text

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS tcx: 31 passed; not applicable: antenna, rebuilt, levels

Sign-off of R037
----------------

From the sign-off run of the chain and the own checks after it:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 177 s
   PASS  equiv        6 of 6 items passed, 230 s
   PASS  slack        36 of 36 items passed, 249 s
   PASS  ir           2 of 2 items passed, 1102 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       8 of 8 items passed, 170 s
   SIGNOFF PASS tcx: 30 passed; not applicable: antenna, rebuilt, levels, record
   drop/VSS  2.9757 % (at most 3), 18.7 mV at rebuffer4215 (21.627, 11.34)
   SPARES PASS: 779 spares in 41 clusters, 41 with a ring flop, every sampled site within 23.25 um of a spare of every kind (at most 25)
   CLOCK GATING PASS: 98.76% of flops behind a clock gate (at least 90%)
   IDLE POWER PASS: idle standard-cell power 4.3% of full load (0.684 of 15.751 mW, at most 15%)
   signoff: 12 passed, 0 failed

The spare check's bad cases each failed with their fault named (a removed
cluster on reach, an open NAND2 input, a loaded AND2 output, a PLACED XOR2,
a spare flop's SI on ``scan_en``), and the edit search refused the roll-over
change on the 2.0 netlist, which already rolls over.

What failed
-----------

- The lattice spare placement of R025 (above).
- A soft blockage with a density limit is written into the DEF as both SOFT
  and PARTIAL, which the sign-off's DEF reader refuses (DEFPARS-6543, R026's
  layout). The band is removed after global placement, where it has done its
  work.
- More router rounds (R029) changed nothing; the router stopped at the same
  overflow.
- Zero overflow, as above.
