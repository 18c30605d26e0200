R002 CAL_DEPTH 160
==================

The RTL at ``CAL_DEPTH`` 160, with the reference model and testbench at the
same depth, passed every bench run (the workload measured 4.000 blocks per
cycle over twelve double rounds of 320 cycles).

.. list-table::
   :header-rows: 1

   * - figure
     - R001 (80 entries)
     - R002 (160 entries)
   * - synthesized cells
     - 36,494
     - 41,205
   * - flops
     - 8,099
     - 9,051
   * - ``u_calendar`` cells
     - 4,125
     - 8,193
   * - placed cells (no taps or macros)
     - 40,878
     - 46,301
   * - core (um)
     - 186.7 x 116.9
     - 193.4 x 121.2
   * - utilization at floorplan
     - 46.0%
     - 46.0%
   * - worst setup slack after placement (ps)
     - +63
     - +72.6
   * - SLVT share of placed cells
     -
     - 4.8%

The die is 197.694 x 125.550 um with a core of 193.374 x 121.230 um (aspect
1.595). The eight scan chains hold 1,264 or 1,265 flops on ``clk`` and 190 on
``ring_clk``. The floorplan check passed on the placed DEF. A trial global
route on R001's placement (outside the flow) reported 228 overflowing tracks,
the worst at a context channel mouth, so routing remains to be judged.
