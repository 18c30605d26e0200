R039 to R043 ECO 2 and release 2.1
===================================

ECO 2 makes UNPROVISIONED_WORDS clear on read on the final layout of
revision 2.0 (run R037), with spare cells and metal only. The 2.0 sources and
layout scripts are unchanged, and ``make`` rebuilds the 2.0 layout as
before. The RTL, model and bench change is ``eco/unprovisioned_clear.patch``,
applied to a copy in ``build/eco2/src``. The layout step is ``eco/eco2.tcl``
with the edit list ``eco/unprovisioned_clear.tsv``, and the sign-off
configuration is ``signoff/tcx_eco2.toml``.

Forecast
--------

The edit search of 2.0 adds one two-input gate a point from the point's own
fan-in, and the counter's fan-in holds neither the read's address nor its
start, so the edits were written by hand from the 2.0 final netlist. A
random simulation of the register unit's fan-in found the nets that carry
the decode: ``u_regs._0473_`` is low for a read start of 0x0005 and feeds the
read data multiplexer, ``u_regs._0471_`` is the engine page and offset 0x05,
and ``u_regs._0174_`` the read start. Synthesis had folded the core reset
into 22 pins of the counter's gates, 2 on the reset and 20 on its
complement. ``make eco2-forecast`` applied the list and proved the result
equal to the patched RTL before any layout run:

.. code-block:: text

   APPLY EDITS PASS: 44 pins on 26 instances, 7 new nets
   Verdict: EQUIVALENT (exit 0)
   ECO FORECAST: 44 pins, 7 spares (1 and, 1 aoi, 1 inv, 2 nand, 1 nor, 1 or) in c32,
     farthest join 58.4 um, 14 tie connections removed, 16 nets change

.. list-table:: Spares of the forecast, all of cluster c32
   :header-rows: 1

   * - spare
     - joins
     - farthest cell (um)
   * - ``nand1``
     - the decode ``u_regs._2400_`` and the read start ``u_regs._2103_``
     - 13.6
   * - ``nand0``
     - the reset complement (``load_slew3015``), the counter's 2 reset pins
     - 18.6
   * - ``and0``
     - the reset complement, the counter's 20 complement pins
     - 17.1
   * - ``or0``
     - 2.0's gate enable (``u_counters.u_unprovisioned_gate._02_``), the
       clock gate
     - 57.1
   * - ``nor0``
     - the reset (``rebuffer5717``)
     - 35.7
   * - ``aoi0``, ``inv0``
     - 2.0's next low bit, 2.0's gate enable, the low bit's flop
     - 58.4

The two longest joins are 2.0's own enable net, which already runs 48 um
from the ingest's event register to the clock gate beside the counter. The
nets whose pins change are the 7 new ones, the reset nets net3015, net3017
and net5474, the decode nets, 2.0's enable and next low bit, and the
cluster's two tie nets: 16 in all. The first list, of R039, had changed 14
nets and had no sign-off configuration yet; the goal ``nets_rerouted`` of at
most 16 was set from this forecast before the first sign-off run of the ECO
(R040) and was not moved after it.

R039: the decode of the read data multiplexer
---------------------------------------------

The first list took the clear from ``u_regs._0473_``. The layout step routed
the 14 changed nets of that list with no violation, but the flow's final
report gave -53.7 ps of setup at SS. The path runs from the address register
through the page decode (469 ps at ``u_regs._0473_``), the NAND2 of reset
and clear, the counter's all-ones detection (an OR5 with 25 loads, 153 ps)
and its inverter, to the low bit. The reset there arrived early and the
decode did not. The list now takes the engine page and offset decode and the
read start one stage earlier and forms the clear in a spare NAND2.

R040: the final list
--------------------

With the final list the flow's report gave +13.8 ps at SS, and a sign-off run
of slack and ``[frozen]`` alone gave +59.9 ps of setup and +12.1 ps of hold,
with ports, pins, pin order, outline, base layers and clock tree kept. The
layout step takes 7 s in the router's session (49,840 nets held as special
wiring with 1,161,422 shapes, 16 nets routed, 448 um, 0 violations), and the
whole ``make eco2-layout`` about a minute with the splice, the final report
and the GDS merge, against 43.7 min for ``make signoff`` of 2.0.

R041: the whole sign-off run
----------------------------

The whole run of ``signoff/tcx_eco2.toml`` on the working build passed every
check but one: the fault of the change, 2.0's counter, was refused because
its patch did not say in its first lines that it is a deliberate test bug.
The line was added, and a run of the faults alone then passed.

R042: ``make signoff`` from a clean checkout
--------------------------------------------

``make signoff`` on a fresh clone of commit 2890110, with ``build/`` empty and
8 threads, rebuilt 2.0 and ECO 2 in 89.0 minutes. The synthesized netlist,
the final netlist and the final DEF of 2.0 are identical to R037's, byte for
byte. Both sign-off runs ended in SIGNOFF PASS with 30 checks passed, 22.0
and 21.7 minutes long, and their figures equal those recorded in R037 and
R041. Every own check of the chain passed:

.. code-block:: text

   SIGNOFF PASS tcx: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS tcx_eco2: 30 passed; not applicable: antenna, rebuilt, levels, record
   WIRING PASS: 49841 nets compared, 569 clock nets compared, 16 nets changed (expected), 0 nets differing, 44 edits applied
   SPARES PASS: 779 spares in 41 clusters, ... 7 used as the edit list gives
   NETLIST RUN PASS: +test=unprovisioned_clear on build/eco2/final/tcx.v
   CLOCK COMPARISON PASS: 5 lines, 3 with a figure moved, at most 0.5 ps (tolerance 1.0 ps)
   MASK DIFF: 10 of 41 layers differ: M2, V1, V2, M3, V3, M4, V4, M5, V5, M6
   signoff: 24 passed, 0 failed

R043: the release run
---------------------

``signoff run signoff/tcx_eco2.toml --release`` on R042's build, with the
checkout at commit 284e48d (the documents added to 2890110), ended in
SIGNOFF PASS with 31 checks passed, the record's 22 figures within 2% and
nothing open, in 20.4 minutes.

Before and after
----------------

Sign-off slack in ps beyond the uncertainties, 2.0 (R037) and 2.1 (R041 and
R042 alike).

.. list-table::
   :header-rows: 1

   * - mode and corner
     - setup 2.0
     - setup 2.1
     - hold 2.0
     - hold 2.1
   * - func SS
     - +66.6
     - +59.9
     - +19.2
     - +19.2
   * - func TT
     - +269.3
     - +270.0
     - +19.4
     - +19.4
   * - func FF
     - +334.9
     - +335.6
     - +12.1
     - +12.1
   * - shift SS
     - +554.5
     - +557.5
     - +19.2
     - +19.2
   * - shift TT
     - +688.4
     - +688.6
     - +19.4
     - +19.4
   * - shift FF
     - +764.6
     - +765.0
     - +12.1
     - +12.1

The worst setup path at SS is now the ECO's own, from
``u_ring_cdc.access_address[3]`` to ``u_counters.unprovisioned_words[0]``.
Hold did not move: no endpoint near the rerouted nets was the worst, and no
spare hold buffer was used.

.. list-table::
   :header-rows: 1

   * - figure
     - 2.0 (R037)
     - 2.1 (R042)
   * - static drop VDD
     - 2.58% (16.2 mV)
     - 2.58% (16.2 mV)
   * - static drop VSS
     - 2.98% (18.7 mV)
     - 2.98% (18.7 mV)
   * - power at full load
     - 39.61 mW
     - 39.61 mW
   * - wire length
     - 487,637 um
     - 487,714 um
   * - cells added, removed, resized, moved
     - 
     - 0, 0, 0, 0
   * - nets rerouted
     - 
     - 16 (goal at most 16)

The wiring comparison found all 49,841 other nets, 569 clock nets among them,
with the shapes of 2.0. The clock report's figures for ``clk`` are those of
2.0. Those of ``ring_clk`` moved by up to 0.5 ps (insertion 220.1 to 228.9 ps
became 220.5 to 229.2 ps), because the rerouted reset nets run beside
different wires now and the extraction gives 77 clock nets a slightly
different coupled load. ``make eco2-masks`` finds the difference on M2 to M6
and V1 to V5 only.

.. image:: ../doc/images/tcx_eco2_nets.png
   :width: 420
   :alt: the 16 rerouted nets of ECO 2 between the ingest's event register,
         cluster c32 and the counter, over the 2.1 layout

The rerouted nets of ECO 2 (``make eco2-picture``, 115 to 175 um by 10 to 90
um): 2.0's enable net runs north to south from the ingest's event register to
cluster ``c32`` beside the counter, and the reset nets spread west over the
counter and the scheduler. The macro in the south-west corner is counter
macro 2.

What failed or was not checked
------------------------------

- R039 missed setup, as above, and R041's fault entry was refused once.
- The clock figures are held to 2.0's within 1 ps, not exactly, for the
  reason above.
- The bench cannot tell a clear that wins over the core reset from one that
  loses, since the reset stays asserted for at least 15 more cycles and clears
  the count in each. A read start in the cycle after the reset ends cannot
  occur, since the core is not ready for 8 cycles after T0. Equivalence with
  the patched RTL covers both.
- No scan patterns were run with the used spares, and no timing view of 2.1
  was checked in a chip.
