R003 Register file clocks and the clock tree
============================================

The clock tree was built on the placement of R002 with the tree wires priced
as M5, and timing was repaired behind it at both corners with a hold margin
of 10 ps. The register files' clock pins were taken off the clock net before
the tree was built, because the tree builder would otherwise give them a
branch of their own. Each pin was then hung on the register tree through a
buffer of its own at the mouth of its channel, fed from the tree net that
brings the pins nearest the planned lead over the mean register arrival.

The first tree set that lead to 50 ps at SS. Since the tree's delay at FF is
about 0.55 of that at SS, and the wire from a channel mouth to a north
macro's pins does not scale with the corner, the lead at FF came out between
6 and 30 ps. The macros ask 50 ps of hold at every corner, and after global
route about 280 macro inputs sat behind hold buffers, which crowded the
channel mouths of context macros 0, 5 and 6 and ingress buffer macros 1
and 2.

The lead is now set to 50 ps at FF, where hold binds, within 20 ps. No macro
input misses hold before repair, 87 macro inputs share a net with hold
buffers after global route, and the SS lead of 79 to 105 ps is paid by the
write paths, of which the worst keeps 30.2 ps of setup slack after the tree.

.. list-table:: Register file leads over the mean register arrival
   :header-rows: 1

   * - figure
     - lead set at SS
     - lead set at FF
   * - lead at FF (ps)
     - 6.3 to 29.6
     - 34.0 to 54.9
   * - lead at SS (ps)
     - 33.9 to 60.0
     - 79.1 to 104.6
   * - macro inputs behind hold buffers after global route
     - about 280
     - 87
   * - worst setup slack after the tree, SS (ps)
     - +42.7
     - +30.2

The floorplan gives every tied macro pin a tie cell of its own (1,239 in
all, 64 for each write mask alone), and the repairs split shared tie nets
again. The tie cells of each macro are therefore merged into one per value
before the tree, and kept from later repair. R004 gives their effect on
routing.

Tree figures at SS, with placement parasitics:

.. code-block:: text

   Clock net "clk" has 8855 sinks.  Created 400 clock buffers.
   Latency 360.7 - 387.6 ps, skew 26.9 ps, largest slew at a register 45.2 ps
   Clock net "ring_clk" has 196 sinks.  Created 17 clock buffers.
   Latency 185.1 - 194.1 ps, skew 8.9 ps, largest slew at a register 36.8 ps

After repair, the port registers of ``clk`` lie within 18.5 ps of the mean
arrival at SS and 9.0 ps at FF, and those of ``ring_clk`` within 1.7 ps.
Repair added 2,616 hold buffers, for the 273 ingress inputs, whose minimum
input delay of 0 ps at the mean arrival leaves them about 50 ps short at FF,
and for the scan paths between neighbouring flops behind different clock
gates. The register file check (``make -f tools/flow.mk flow-clock-cases``)
passes on the built tree and fails, as it must, with one macro's clock
buffers fed from the root gate and with one macro's clock pins on a register
leaf net.
