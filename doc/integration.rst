Integration notes
=================

``tcx`` is delivered as a hard block for the line-card processor, which places
eight of them on one control ring. It is built flat on the ASAP7 PDK without
M8 and M9 and uses every layer up to M7, so no chip net can be routed over it.
Its behaviour at the ports is defined in the Interface specification and its
construction in the Design specification. The README gives the sign-off status
and the measured figures.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - input
     - the chip provides
   * - ``clk``
     - 1.0 GHz (grade ``tcx``) or 1.1 GHz (grade ``tcx_g11``) in ``func``,
       100 MHz from the tester in ``shift``
   * - ``ring_clk``
     - 250 MHz in ``func``, asynchronous to ``clk``, 100 MHz from the tester
       in ``shift``; at least 150 MHz (``tcx``) or 165 MHz (``tcx_g11``)
   * - ``rst_n``
     - active low, asserted at any time, held for at least 16 ``clk`` cycles
       with ``clk`` running
   * - ``ring_rst_n``
     - active low, asserted at any time, held for at least 4 ``ring_clk``
       cycles with ``ring_clk`` running
   * - ``scan_mode``, ``scan_en``
     - both 0 in ``func`` and both 1 in ``shift``, static within a mode

Both resets pass through synchronizers inside the block on both edges, so
neither their assertion nor their release needs alignment to the clocks, and
each can be applied alone. The ring acts on ``ring_rst_n`` two or three
``ring_clk`` edges after the input falls. The core acts on ``rst_n`` at TA,
the 25th or 26th ``clk`` edge after the input falls, and releases it as long
after the input rises. Traffic flows as usual up to TA. From TA - 22, the
third (or fourth) of those edges, the core takes no new ring access, and the
ring answers NOT_READY from at most one ``clk`` cycle plus three ``ring_clk``
cycles later, which is before TA at every allowed ``ring_clk`` period. An
access that gets OK before then may be lost (Interface specification, section
Reset behaviour). The minimum lengths count from the fall of the input and let
the reset reach the flops behind closed clock gates.

The port budgets below count from the mean clock arrival at the block's
registers. The Liberty views carry the block's clock insertion delay, and the
chip's clock tree must balance the block's clock pins against the registers of
its neighbours.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay
     - output delay
   * - ``ing_valid``, ``ing_client``, ``ing_block``
     - ``clk``
     - 400 ps
     -
   * - ``egr_credit``
     - ``clk``
     - 450 ps
     -
   * - ``egr_valid``, ``egr_block``, ``egr_crc``, ``egr_client``,
       ``egr_last``
     - ``clk``
     -
     - 500 ps
   * - ``ring_in_data``, ``ring_in_frame``
     - ``ring_clk``
     - 1.8 ns
     -
   * - ``ring_out_data``, ``ring_out_frame``
     - ``ring_clk``
     -
     - 1.8 ns
   * - every port in ``shift``
     - ``ring_clk`` for the ring ports and chain 7, ``clk`` for the others
     - 4 ns
     - 4 ns

An input delay is the part of the cycle that the chip uses before the pin, and
an output delay the part that it uses after the pin. The block is closed with a
``BUFx4_ASAP7_75t_R`` driving every input and 10 fF on every output. The
budgets bound the block and are not a split of the path between two blocks.
On the ring, for example, an engine's output may leave 2.2 ns after the clock
while the next engine accepts 1.8 ns, so the hop between engines is timed at
the chip with the Liberty views. Hold between engines is the chip's check at
FF.

With a setup uncertainty of 30 ps on ``clk`` and 120 ps on ``ring_clk``, a
hold uncertainty of 8 ps and a minimum delay of 0 ps on every port, the
budgets leave the block the following times, counted from the clock edge at
its registers.

.. list-table::
   :header-rows: 1

   * - ports
     - setup at most
     - hold at most
     - clock to output
   * - ingress
     - 1000 - 400 - 30 = 570 ps
     - 0 - 8 = -8 ps
     -
   * - ``egr_credit``
     - 1000 - 450 - 30 = 520 ps
     - -8 ps
     -
   * - ``ring_in_data``, ``ring_in_frame``
     - 4000 - 1800 - 120 = 2080 ps
     - -8 ps
     -
   * - egress
     -
     -
     - at most 1000 - 500 - 30 = 470 ps, at least 8 ps
   * - ``ring_out_data``, ``ring_out_frame``
     -
     -
     - at most 4000 - 1800 - 120 = 2080 ps, at least 8 ps

A hold limit of -8 ps means that the block takes an input that changes right
at the clock edge of its registers. Counted from the block's clock port, as the
Liberty views and the plain constraints count, each limit moves by the clock's
arrival at the registers: the late arrival for setup and the latest clock to
output, the early arrival for hold and the earliest clock to output. The
ingress setup limit at the port is therefore 570 ps less the late arrival,
and its hold limit -8 ps plus the early arrival.

Plain constraints
~~~~~~~~~~~~~~~~~

The signed-off constraints take each budget against the register whose clock
arrival lies nearest the mean arrival of its clock, through procedures of the
sign-off machine that a chip team does not have. The hand-off therefore adds
plain constraints for each mode and corner (``tcx_func_slow.sdc``,
``tcx_func_fast.sdc``, ``tcx_shift_slow.sdc`` and ``tcx_shift_fast.sdc``), in
which every port delay is a number against the clock at the block's clock
port. An input delay is the budget plus that register's late arrival for
``-max`` and plus its early arrival for ``-min``. An output delay is the budget
less the late arrival for ``-max`` and less the early arrival for ``-min``.
A comment in each file gives both arrivals of each clock. The mean arrival
alone would miss the sign-off by half the spread between early and late
arrival, which the 5% derates make 10% of the insertion delay. Clocks,
uncertainties, case analysis, driving cell, load, derates and exceptions are
those of the signed-off constraints, and the files hold for this layout only.

Each plain file is read back into the timer with the hand-off netlist, SPEF
and the cell Liberty of its corner. It must read without a warning, add no
warning to the timer's setup check, and give every port group the worst
setup and hold slack of the signed-off constraints within 2 ps. ``make
handoff`` stops otherwise.

Liberty views at the ports
~~~~~~~~~~~~~~~~~~~~~~~~~~

The table gives the worst setup and hold time of each input group and the
latest and earliest clock to output of each output group, as the Liberty views
state them for 20 ps transitions on clock and data and 10 fF beyond each
output pin. Each time stands against its limit at the clock port, taken from
the plain ``func`` constraints of the same corner, so the limits of SS and FF
differ by the clock arrival. The number of bits follows a bus name. ``make
handoff`` prints the table and stops if a time misses its limit.

.. list-table:: Port times of the Liberty views of run R037 in ps, each against its limit
   :header-rows: 1

   * - ports
     - clock
     - corner
     - setup
     - hold
     - clock to output, latest
     - clock to output, earliest
   * - ``ing_block`` (264)
     - ``clk``
     - SS
     - -133 / 152
     - 275 / 344
     -
     -
   * - ``ing_block`` (264)
     - ``clk``
     - FF
     - -83 / 347
     - 151 / 181
     -
     -
   * - ``ing_client`` (5)
     - ``clk``
     - SS
     - -140 / 152
     - 247 / 344
     -
     -
   * - ``ing_client`` (5)
     - ``clk``
     - FF
     - -86 / 347
     - 140 / 181
     -
     -
   * - ``ing_valid`` (4)
     - ``clk``
     - SS
     - 19 / 152
     - 278 / 344
     -
     -
   * - ``ing_valid`` (4)
     - ``clk``
     - FF
     - -3 / 347
     - 153 / 181
     -
     -
   * - ``egr_block`` (513)
     - ``clk``
     - SS
     -
     -
     - 718 / 888
     - 558 / 360
   * - ``egr_block`` (513)
     - ``clk``
     - FF
     -
     -
     - 375 / 693
     - 291 / 197
   * - ``egr_client`` (5)
     - ``clk``
     - SS
     -
     -
     - 668 / 888
     - 585 / 360
   * - ``egr_client`` (5)
     - ``clk``
     - FF
     -
     -
     - 342 / 693
     - 310 / 197
   * - ``egr_crc`` (16)
     - ``clk``
     - SS
     -
     -
     - 658 / 888
     - 584 / 360
   * - ``egr_crc`` (16)
     - ``clk``
     - FF
     -
     -
     - 333 / 693
     - 301 / 197
   * - ``egr_last``
     - ``clk``
     - SS
     -
     -
     - 608 / 888
     - 554 / 360
   * - ``egr_last``
     - ``clk``
     - FF
     -
     -
     - 316 / 693
     - 297 / 197
   * - ``egr_valid``
     - ``clk``
     - SS
     -
     -
     - 666 / 888
     - 616 / 360
   * - ``egr_valid``
     - ``clk``
     - FF
     -
     -
     - 342 / 693
     - 322 / 197
   * - ``egr_credit``
     - ``clk``
     - SS
     - -48 / 102
     - 257 / 344
     -
     -
   * - ``egr_credit``
     - ``clk``
     - FF
     - -32 / 297
     - 138 / 181
     -
     -
   * - ``ring_in_data`` (8)
     - ``ring_clk``
     - SS
     - -8 / 1838
     - 104 / 196
     -
     -
   * - ``ring_in_data`` (8)
     - ``ring_clk``
     - FF
     - -18 / 1949
     - 65 / 103
     -
     -
   * - ``ring_in_frame``
     - ``ring_clk``
     - SS
     - -4 / 1838
     - 76 / 196
     -
     -
   * - ``ring_in_frame``
     - ``ring_clk``
     - FF
     - -14 / 1949
     - 55 / 103
     -
     -
   * - ``ring_out_data`` (8)
     - ``ring_clk``
     - SS
     -
     -
     - 430 / 2322
     - 350 / 212
   * - ``ring_out_data`` (8)
     - ``ring_clk``
     - FF
     -
     -
     - 222 / 2211
     - 193 / 119
   * - ``ring_out_frame``
     - ``ring_clk``
     - SS
     -
     -
     - 381 / 2322
     - 351 / 212
   * - ``ring_out_frame``
     - ``ring_clk``
     - FF
     -
     -
     - 204 / 2211
     - 194 / 119

The views leave out the 5% derates of the sign-off. At SS their latest clock
to output was found 5% below the timer's arrival under the same constraints,
so the chip must derate the block's arcs as it derates its own cells.

Pin orders
----------

The pin orders are generated by the flow into flow/pins/, one file per edge.
Each line holds a port bit and its layer, listed from south to north on the
west and east edges and from west to east on the north edge. The pins are
spread evenly over the whole core height on the west and east edges, and over
the control region on the north edge. That region is planned at x 138 to 164
on a 196 um core and scaled to the real core width, which places it 136.2 to
161.8 um from the west core edge on the frozen core of 193.374 um. The pin
order files are delivered with the views, and the abstract's pins follow them.

.. list-table::
   :header-rows: 1

   * - edge
     - order
     - layers
   * - west
     - lanes 0 and 1, ``ing_client``, lanes 2 and 3, each lane as its
       ``ing_valid`` bit followed by its 66 bits from bit 66k upwards
     - M4 and M6, alternating
   * - east
     - ``egr_block`` bits 0 to 255, ``egr_valid``, ``egr_last``,
       ``egr_client``, ``egr_credit``, ``egr_crc``, ``egr_block`` bits 256 to
       512
     - M4 and M6, alternating
   * - north
     - ``scan_in``, ``scan_en``, ``scan_mode``, ``rst_n``, ``clk``,
       ``ring_clk``, ``ring_rst_n``, ``ring_in_frame``, ``ring_in_data``,
       ``ring_out_data``, ``ring_out_frame``, ``scan_out``
     - M5

The client PCS on the west and the ODU mapper on the east should keep the same
order, so that the buses between them and the block do not cross.

Hand-off views
--------------

The views are built from the final layout under build/GRADE/handoff/ by
``make handoff``, which runs after the flow in ``make``: ``make`` builds the
1.1 GHz grade (``tcx_g11``) and ``make GRADE=tcx`` the 1.0 GHz grade. Both
grades have the same ports, pins, pin order, outline and feed points, so
either fits the same slot. The 1.1 GHz grade's constraints time ``clk`` at
0.909 ns and ``ring_clk`` at 3.636 ns, four core periods as in the testbench;
its port budgets are those of the 1.0 GHz grade.

.. list-table::
   :header-rows: 1
   :widths: 14 20 22 22 22

   * - view
     - files
     - made by
     - checked
     - not checked
   * - GDS
     - ``tcx.gds``
     - the flow's merge of the routed layout with the PDK's cell layouts
     - DRC with the PDK's deck, LVS by tracing every pin (the PDK has no
       device extraction) and the stack check, in the sign-off run
     - the register files, which the PDK gives as abstracts without layout.
       They are empty cells in the GDS, for the chip's merge to fill, and LVS
       takes them as black boxes.
   * - abstract
     - ``tcx.lef``
     - the router's abstract writer on the final database, each used layer
       obstructed over the whole outline
     - feed points on their M7 pins (``make check-feeds``)
     - antenna figures, which the abstract does not carry
   * - Liberty
     - ``tcx_slow.lib`` (SS, 0.63 V, 100 C), ``tcx_fast.lib`` (FF, 0.77 V,
       0 C)
     - the router's timing-model writer, one corner a session, from the
       ``func`` constraints without the driving cell, with the clock
       insertion delay
     - read back by the timer without a warning, port times against the
       budgets (Port timing)
     - the ``shift`` mode, and the derates (Port timing)
   * - netlist
     - ``tcx.v``
     - the flow's final netlist with the scan chains, without fill, tap and
       decap cells
     - the sign-off's gate-level bench and the own reset and scan checks
     -
   * - parasitics
     - ``tcx.spef``
     - the flow's extraction of the final layout
     - read with the plain constraints' check
     - the sign-off extracts its own parasitics and does not read this file
   * - layout
     - ``tcx.def``
     - the flow's final layout
     - the sign-off run and the own layout checks
     -
   * - plain constraints
     - ``tcx_func_slow.sdc``, ``tcx_func_fast.sdc``, ``tcx_shift_slow.sdc``,
       ``tcx_shift_fast.sdc``
     - written from the signed-off constraints on the final layout (Port
       timing)
     - read back, port slacks within 2 ps of the signed-off constraints
     - the ``scan_in`` ports in ``shift``, which the timer of the check
       leaves untimed because a clock gate held open by ``scan_en`` passes no
       edge in it; the sign-off times them
   * - pin orders
     - ``west.txt``, ``east.txt``, ``north.txt``
     - the pin order generator
     - each port bit exactly once, by the generator
     -
   * - stack script
     - ``derive_platform.tcl``
     - derives the seven-layer technology from the installed PDK
     - the stack check of the derived platform and of the GDS
     -
   * - spare list
     - ``tcx_spares.tsv``
     - the spare check, from the final netlist and DEF
     - the spare check of the sign-off chain on the same layout
     -

Timing that involves the register files rests on their typical-only models,
derated by 10%, and is an estimate until the macros have models at the
corners.

Views of revision 2.0
~~~~~~~~~~~~~~~~~~~~~

Revision 2.0 is a new base, so every view is new. Against releases 1.0 and
1.1 (runs R017 and R022):

- The abstract ``tcx.lef`` and the three pin order files are identical to
  those of 1.0 and 1.1, byte for byte (R037). The sign-off also holds ports,
  pin shapes, pin order and outline to the 1.0 floorplan (``[frozen]``).
- The port times of the Liberty views moved with the new placement and
  clock tree, and all stay within their limits (the table above, R037). The
  largest moves are the latest clock to output of ``egr_block`` at SS, from
  637 to 718 ps (limit 888), and the hold time of ``ing_block`` at SS, from
  309 to 275 ps.
- The hand-off adds ``tcx_spares.tsv``.
- Hold inside the block keeps at least 12.1 ps beyond the 8 ps uncertainty
  at FF and 19.2 ps at SS, in both modes.

Views of release 2.1
~~~~~~~~~~~~~~~~~~~~

Release 2.1 is ECO 2 on the 2.0 layout: UNPROVISIONED_WORDS is cleared by a
read (Interface specification, Counters). ``make eco2-handoff`` writes its
views to ``build/eco2/handoff/``. Against 2.0:

- Pins, outline and base layers are unchanged. The abstract holds the same
  852 pins with the same shapes and the same obstructions; its writer lists
  VDD and VSS first, so the file is not identical byte for byte. The three
  pin order files and the stack script are identical.
- The port times of the Liberty views move by 1 ps at most, from the new
  extraction. Every port stays within its budget.
- The behaviour at the ports changes only in the value of UNPROVISIONED_WORDS
  after a read of 0x0005. Software must read that register from one place
  only.
- The spare list marks the seven used spares of cluster ``c32`` (column
  ``used``).
- The masks that change are M2, M3, M4, M5, M6 and the vias V1 to V5
  (``make eco2-masks``). The base layers, M1, V6 and M7 are those of 2.0.
  The nets rerouted by the fix lie between the ingest's event register and
  the counter (``doc/images/tcx_eco2_nets.png``).

Views of revision 3.0
~~~~~~~~~~~~~~~~~~~~~

Release 3.0 is a new base on all layers with the function of release 2.1,
so every view is new, but nothing changes at the pins (run R083, against
release 2.1's views of R042). It is released as not signed off (README,
Status), and 2.1 stays the last signed-off release:

- Pins, pin order, outline and the twelve feed points with the M7 straps
  under them are those of 2.1. The sign-off holds ports, pins, pin order and
  outline to the 1.0 floorplan, and ``make check-feed-points`` holds the feed
  points and straps to 2.1's. The three pin order files and the stack script
  are identical.
- The behaviour at the ports is 2.1's, UNPROVISIONED_WORDS cleared on read
  included.
- The port times of the Liberty views moved with the new placement, clock
  tree and sizes, all within their limits. Against 2.1 the largest moves are
  at SS: the setup time of ``ing_block`` from -133 to -91 ps and its hold
  time from 275 to 239 ps, and the latest clock to output of ``egr_client``
  from 668 to 709 ps (limit 897). Against the 3.0 layout of R063 no port time
  moved by more than 24 ps (``ing_client`` setup at SS from -95 to -119 ps).
- The block draws less power: 14.49 mW of standard cells at full load
  against 15.66 mW in 2.1, with the register files' 23.4 mW as before. The
  static drop is VDD 2.40% and VSS 2.63% at the feed points (2.1: 2.58% and
  2.98%).
- The scan chains keep their ports and their flop counts, but not their
  order: the pattern generator must take the order of 3.0's
  ``scan_chains.txt`` and final netlist. The spare list is that of 3.0.

Spare cells
~~~~~~~~~~~

The hand-off lists every spare cell in ``tcx_spares.tsv``: instance, cell,
lower-left corner in um, orientation, and the net on each signal pin (the
cluster's tie nets on the gate inputs and on D, ``scan_en`` and the chain's
nets on SE, SI and QN, the clock leaf on CLK). The spares are described in
the Design specification, section Spare cells.

Metal-only fixes
~~~~~~~~~~~~~~~~

A functional fix on revision 3.0 changes metal and vias only, so that the
base masks stay. It follows the steps that ECO 2 took on 2.0, whose scripts
are those of commit 284e48d (``eco/``, ``tools/eco.mk`` and the ECO 2 rules of
its Makefile). The recovery stage of 3.0 left the register unit, the
counters, the calendar and the ring crossing as they were, and every path
through them keeps 55 ps of setup above the 50 ps that the base keeps at SS,
for the joins of a chain of spares.

1. The RTL, the reference model and the testbench take the change, and the
   RTL is synthesized afresh. That netlist becomes ``files.synth`` of the
   fix's sign-off configuration, so that ``equiv`` proves the patched layout
   against it.
2. The edits are found in the final netlist by query. ``make eco-edits
   ECO_CHANGE=FILE.py`` simulates the fan-in of the changed registers with
   the cells' Liberty functions, checks that it computes the function before
   the change, and searches pin ties, rewires and, where a gate is needed,
   the nearest free spare of that kind in the DEF. The change module gives
   the compared registers, the free inputs and both functions, as in
   ``tests/cases/eco/counters_rollover.py``.
3. The edits are applied to the base's final DEF by a session like ECO 2's
   ``eco/eco2.tcl``, which takes the edit list as input: the listed pins
   leave their nets and join the listed ones, every other net is held as
   special wiring of its own shapes, and only the nets whose pins change are
   routed. Their wiring is spliced into the base DEF (2.1's
   ``scripts/splice_nets.py``) and ``make check-wiring`` shows every other
   net unchanged. Where the edit
   search cannot form a change, as for ECO 2, the list is written by hand
   and proved by equivalence before the layout step. A spare
   flop is used by rewiring its D and QN. If it must hold its value, the
   cluster's AOI22 forms the hold multiplexer, since the flop stays on its
   ungated leaf.
4. Hold is repaired with the cluster's HB1xp67 spares only, since a
   metal-only change cannot add cells. The base keeps at least 10 ps of hold
   beyond the uncertainty at FF and SS in both modes, and a fix may spend 4
   ps of that. It must end at 6 ps or more, for flat timing in the chip.
5. The fix is signed off with a ``[frozen]`` table whose start is the base's
   final DEF and which keeps ``base_layers``, ``ports``, ``pins``,
   ``pin_order``, ``outline`` and ``clock_tree``. Its ``except`` names only
   the spares that the fix uses, since an entry that matches no finding
   fails.

Outline and keep-outs
---------------------

The abstract's outline is the frozen die of 197.694 x 125.550 um (Design
specification, section Floorplan). The block obstructs every layer from M1 to M7 over the whole outline, so the chip places
no cell and routes no net over it. The abstract also lists the PDK's
threshold-voltage layers as obstructions. The chip connects to the signal pins
on the die edge (Pin orders) and to VDD and VSS on the M7 straps (Power).

Metal stack
-----------

The product's stack has no M8 or M9. The stack script copies the PDK's
platform and removes every layer above M7, the vias that reach them, their
via definitions and rules, and their GDS layers from the layer map. The PDK's
DRC and LVS decks still apply. The chip must use the same derived technology.
The block's GDS holds no shape on M8, M9 or the vias above M7, which the flow
checks.

Power
-----

VDD and VSS enter on the block's M7 straps, which run from south to north over
the core, 0.544 um wide, with VDD and VSS alternating every 0.75 um. The
block expects one feed point per package bump, on a 40 um bump pitch centred
on its die, with VDD and VSS alternating in both directions. Four columns and
three rows give six feed points per net, each on the nearest strap of its net
under its bump. The chip must place the block so that its bumps fall on these
points.

.. list-table:: Feed points on M7, in um from the die's lower left corner
   :header-rows: 1

   * - net
     - x
     - y
   * - VDD
     - 39.410
     - 22.775
   * - VDD
     - 118.910
     - 22.775
   * - VDD
     - 78.410
     - 62.775
   * - VDD
     - 159.410
     - 62.775
   * - VDD
     - 39.410
     - 102.775
   * - VDD
     - 118.910
     - 102.775
   * - VSS
     - 79.160
     - 22.775
   * - VSS
     - 158.660
     - 22.775
   * - VSS
     - 38.660
     - 62.775
   * - VSS
     - 118.160
     - 62.775
   * - VSS
     - 79.160
     - 102.775
   * - VSS
     - 158.660
     - 102.775

The sign-off's IR analysis feeds the grid at these points. ``make
check-feeds`` holds each of them to a pin shape of its own net on M7 in the
abstract and fails on a point that lies on the other net's strap.

The block's static drop limit is 3% of the supply per rail, counted from its
feed points to any cell. The drop in the package, the bumps and the chip's
connection to the feed points adds to it, so the chip's budget must leave
the block its 3%. The register files are counted at the requirements' 1.2 and
1.8 mW each, 23.4 mW in all.

.. list-table:: Power and static drop of run R037, full-load window of the workload, SS
   :header-rows: 1

   * - figure
     - value
   * - static drop at full load, VDD
     - 2.58% (16.2 mV)
   * - static drop at full load, VSS
     - 2.98% (18.7 mV), worst in the ingest band beside ingress macro 0
   * - power at full load, sign-off
     - 39.61 mW, of which 15.66 mW standard cells (2.87 mW clock) and
       23.95 mW register files
   * - standard-cell power at full load, own check
     - 15.75 mW
   * - standard-cell power at idle, own check
     - 0.684 mW, 4.3% of full load

Full load is the window of the ``workload`` run between its FIGURE lines
``load_start_ns`` and ``load_end_ns`` (11,249.5 to 15,089.5 ns, twelve double
rounds of a full calendar at four blocks a cycle), idle the window of the
``idle`` run between ``idle_start_ns`` and ``idle_end_ns`` (1,088.4 to
5,088.0 ns, 4,000 cycles with an empty calendar after the drain). The activity
comes from zero-delay simulation of the final netlist, so glitches are left
out. The own check reads the sign-off's extraction at SS and leaves the
register files out, and the sign-off counts them at the requirements' figures.
The idle ratio is 4.3% against the target of at most 15%, and 98.76% of the
flops are behind clock gates against at least 90%. Both figures count the 82
ungated spare flops. Idle power rose from 0.347 mW in 1.1 to 0.684 mW. The
spare flops and their clock leaves are the main new load on the running
clocks, but their share was not measured apart. The two measurements of the standard cells at full load differ by
0.6%: the sign-off gives 15.66 mW and the own check 15.75 mW.

Credits and latency
-------------------

The mapper grants one credit for each 513-bit block that it can take. Software
loads CREDIT_COUNT with at least 8 + L credits while the engine is idle, where
L is the number of ``clk`` cycles from the mapper seeing ``egr_valid`` to its
``egr_credit`` (Interface specification, section Egress and credits). The chip
team states L for software, and the mapper never holds more than 255 credits
for one engine.

After a core reset of the engine alone, software loads CREDIT_COUNT only once
the mapper has emptied its buffer of the engine's earlier blocks and returned
or discarded every credit for them (Interface specification, section Egress
and credits). The mapper therefore needs a way to report, or software a way to
wait for, the end of that drain.

A slot issued in cycle t presents its block in cycle t + 6. A word captured
at the ingress port in cycle p can be issued in cycle p + 3 at the earliest,
so a block leaves at the earliest nine cycles after the word that completes
it. Beyond that, latency depends on the calendar and on how many words the
client has queued.

Control ring
------------

The engines form a daisy chain, each ``ring_out_*`` driving the next engine's
``ring_in_*``, and each engine delays the ring by two ``ring_clk`` cycles.
Frames are addressed by the hop byte. The engine k places after the sender
is addressed with hop count k, and the block needs no address straps. The
order of the engines on the ring is therefore their address, and the chip
must state it for software. Eight engines add 16 ``ring_clk`` cycles to a
frame's trip around the ring.

Scan
----

The block has eight chains. Chain k runs from ``scan_in[k]`` to
``scan_out[k]``. Chains 0 to 6 shift on ``clk`` and chain 7 on ``ring_clk``,
each at 100 MHz from the tester in ``shift``. ``scan_en`` switches all scan
flops to shift and opens all clock gates, and ``scan_mode`` holds both internal
resets inactive. The flops have an inverted output only. Each chain therefore
inverts at each flop, and the pattern generator must follow the chain lengths
of the final netlist. The lengths and the order of each chain are written by
the stitching step and recorded in runs/. The synchronizer flops are not on
the chains.

Known weaknesses
----------------

These come from the design reviews (``doc/design_review.rst``) and from the
sign-off of runs R017 (1.0), R022 (1.1), R037 (2.0), R042 (2.1) and R083
(3.0). The README gives the status of each.

- Hold at FF keeps 13.3 ps beyond the 8 ps hold uncertainty in release 3.0
  (R083; 12.1 ps in 2.0 and 2.1), of which flat timing of the chip may take
  4 to 6 ps and a later metal-only fix up to 4 ps. In 1.0 it was 1.6 ps and
  in 1.1 7.6 ps.
- Release 3.0 is not signed off: its standard-cell power and its global
  routing miss their targets (README, Open points). Its timing, drop and
  area are within their limits.
- The Liberty views leave out the sign-off's derates (Port timing).
- The register files have typical-only timing models, derated by 10%, and
  abstracts without layout.
- A ring reset relies on the 4:1 ratio of the clock periods for the request
  word to stay stable while the core may take it (DR2-5).
- The ring refuses accesses ahead of a core reset with a margin of 9.0 ns
  at 1.0 GHz and 7.1 ns at 1.1 GHz at a 4.0 ns ``ring_clk``, with core
  ready's crossing path at its bound of one ``clk`` period. The margin
  shrinks by 3 ns for each nanosecond of ring period, to one ``clk`` cycle at
  the largest periods of 6.67 ns and 6.06 ns, and is zero at 7.0 ns and
  6.36 ns (Design specification, section Resets). The testbench cannot show
  this margin, since it simulates without delays; the unit run of the
  crossing covers both grades up to their largest periods.
- After a core reset of the engine alone, CREDIT_COUNT may be loaded only
  once the mapper has drained (Credits and latency).
- Capture cycles (``scan_mode`` 1, ``scan_en`` 0) are not constrained as a
  mode of their own.
