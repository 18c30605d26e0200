R004 Global and detailed routing
================================

Global routing of the tree of R003 on the placement of R002 overflowed by
about 110 tracks, all at the stock adjustment of 25% on every layer. Most of
the overflow lay in one spot, x 100 to 110 um and y 80 to 100 um, under
context macro 6 and at the mouth of the channel it shares with macro 5. The
nets there were the transcoder's merge logic (AO221, AO32 and AO332 cells
with wide select fanout), the pins of macro 6, and one tie net for each of
its tied pins. The router's own estimate put the tightest 2.3 um square at
107% of what detailed routing can fill.

Two changes cleared it, each judged at global route.

- The tie cells of each register file are merged into one per value before
  the clock tree, and kept from repair, which had split them again into one
  cell and one wire per pin (R003).
- The placer aims its routing estimate at 0.8 of capacity instead of 1.0,
  so that it swells the cells in crowded places before legalization. At
  0.9 the overflow was 51 tracks, and at 0.7 the wire grew by 13% and the
  overflow rose again.

Two others were dropped. Cutting the adjustment on M4 to M7 lowered the
reported overflow but raised the tightest spot to 110 to 116% of what
detailed routing can fill. Padding the cells around the crowded gcells left
57 tracks, because the worst spot is a macro corner with no cells in it.

.. list-table:: Global route after repair, 25% adjustment
   :header-rows: 1

   * - placement aim
     - tie cells
     - overflow (tracks)
     - tightest spot of detailed routing's capacity
   * - 1.0
     - one per pin
     - 110
     - 107%
   * - 1.0
     - merged, split again by repair
     - 94
     - 106%
   * - 0.8
     - merged, split again by repair
     - 19
     - 102%
   * - 1.0
     - merged and kept
     - 46
     - 107%
   * - 0.8
     - merged and kept
     - 2
     - 100%

Detailed routing of that result then stopped at 441 violations that no
further round reduced, 390 of them on the east pin edge of ingress buffer
macro 0 (corner spacing, end of line and spacing on M4, cut spacing on V4
and V5):

.. code-block:: text

   Violations left: 151 Metal Spacing on M4, 118 Lef58SpacingEndOfLine on M4,
   54 Lef58EolKeepOut on M4, 53 Corner Spacing on M4, 18 Lef58EolKeepOut on M5,
   16 Cut Spacing on V4, 7 Cut Spacing on V5, 7 Lef58SpacingEndOfLine on M5.

The register files' M4 pins lie in a 0.1 um margin between the macro's edge
and its M4 obstruction, which holds the ends of the macro's own supply bars.
On macro 0 an M5 track falls on the pins, and the router put its vias there,
with the M4 patch 20 nm from a bar end. Keeping vias inside pins up to M3
only did not help (408 violations). An M5 obstruction over the pin tracks
alone left 21 violations on macro 4, where a track falls just inside the
margin. Obstructions over every M5 track in the margins of all 17 macros (36
strips) let the pins be reached along M4 from the channel, and detailed
routing closed with no violation in five rounds. The final DEF is written
without these obstructions.

.. list-table:: Detailed route
   :header-rows: 1

   * - M5 obstruction
     - violations left
   * - none
     - 441
   * - tracks on the pins (8 strips)
     - 21
   * - tracks in the pin margins (36 strips)
     - 0

In the final run the first global route leaves one track over on each of
three gcell edges, all with free tracks: at the pin corner of context
macro 6, at the east end of context macro 8 and in the egress band. Macro 8
faces west, away from the CRC logic that reads and writes it, so its wires
cross the macro on M6, the only layer that runs east and west over the
macros. The incremental routes after repair end with no overflow, and the
router rates the tightest spot at 100% of what detailed routing can fill.

Stage figures of the final run, which also carries the port buffers and the
scan input hold of R005. Setup is at SS and hold at FF and SS, with
placement estimates after the tree, global routes after global route and
extracted parasitics at the end.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS at SS (ps)
     - hold WNS at FF / SS (ps)
     - overflow
     - DRC
     - cells
     - utilization
     - run time
   * - clock tree
     - +30.2 / 0
     - +10.0 / +16.5
     - not routed
     - not routed
     - 48,436
     - 49%
     - 1 min 32 s
   * - global route
     - +22.7 / 0
     - +10.1 / +19.0
     - 3 tracks, 0 after repair
     - not routed
     - 49,479
     - 49%
     - 20 s
   * - detailed route, fill and extraction
     - +35.3 / 0
     - +8.1 / +15.1
     - 
     - 0
     - 49,479
     - 49%
     - 26 s, 2 s and 12 s

Cells count standard cells without taps and fill (2,378 taps and 297,372
fillers besides). The tree's repair added 2,616 hold buffers and global
route 984 more, 3,600 in all. The SLVT share of the routed cells is 4.9%.
The whole flow from the netlist to the GDS takes about five minutes on 8
threads, the GDS merge 17 s of it.
