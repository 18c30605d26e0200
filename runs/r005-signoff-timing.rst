R005 Sign-off timing of the routed layout
=========================================

The sign-off command timed the routed layout of R004 in both modes at SS,
TT and FF, with parasitics extracted from the final DEF (checks slack,
electrical, clocks, parasitics and corners). The first run failed two
checks that the flow could not see.

- ``electrical`` found 21 ports that meet logic with no buffer or inverter
  in between: ``ing_valid[0]`` to ``[3]``, which also open the ingest clock
  gate, ``ring_rst_n`` at its synchronizer, and the eight ``scan_in`` and
  eight ``scan_out`` ports. A register at a port does not count as a buffer,
  and the other ports passed only because repair had put hold buffers or
  inverters there.
- ``slack`` found hold misses in mode ``shift`` on the eight paths from
  ``scan_in`` to the first flop of each chain, worst -102.8 ps at SS. The
  constraints of normal operation hold ``scan_in`` at 0, so the flow never
  timed these paths.

.. code-block:: text

   fail port_buffers: 21 ports meet logic with no buffer or pad between: ing_valid[0], ...
   fail hold/shift/SS: -0.10277 ns (at least 0), scan_in[5] to u_transcoder.s4_block[508]$_DFF_P_/SI;
        8 of 19258 endpoints miss, by 0.4812 ns in all

Both are now repaired in the flow. For the tree's repair and later, the
scan inputs and ``scan_en`` are released from their case analysis, so that
hold on every SI pin is repaired by the worse of its arcs, and the scan
inputs get the shift mode's minimum input delay of 0 ns at the mean
arrival, for hold alone. Before global routing, every port that still meets
a cell other than a buffer or inverter gets a buffer beside its pin. The
first version of that rule counted buffers only and added 379 needless ones
at outputs driven by inverters. With inverters counted, 14 ports get one:
``ing_valid[0]`` to ``[3]``, ``ring_rst_n``, ``scan_en`` and the eight
``scan_out``. Releasing ``scan_in`` alone brought the worst shift hold to
+1.4 ps at FF, on the arc of normal operation, and releasing ``scan_en`` as
well to +4.6 ps.

.. list-table:: Worst slack at sign-off (ps)
   :header-rows: 1

   * - mode, corner
     - setup, first run
     - hold, first run
     - setup, final run
     - hold, final run
   * - ``func``, SS
     - +46.2
     - +15.6
     - +48.7
     - +15.2
   * - ``func``, TT
     - +296.0
     - +14.8
     - +294.1
     - +14.1
   * - ``func``, FF
     - +345.3
     - +7.6
     - +352.3
     - +7.5
   * - ``shift``, SS
     - +505.7
     - -102.8
     - +495.5
     - +15.2
   * - ``shift``, TT
     - +653.5
     - -71.4
     - +647.1
     - +13.2
   * - ``shift``, FF
     - +733.2
     - -57.4
     - +727.2
     - +4.6

In the final run the checks slack, electrical, clocks, parasitics and
corners pass. The worst setup path at SS runs from the counter modify
register into the write data of counter macro 2, which the clock plan of
R003 clocks 105 ps early at SS. The worst hold paths are scan paths into SI
pins.

.. list-table:: Other sign-off figures, final run
   :header-rows: 1

   * - figure
     - value
     - limit
   * - port registers of ``clk`` from the mean arrival, SS
     - 19.0 ps
     - 50 ps
   * - port registers of ``ring_clk`` from the mean arrival, SS
     - 5.5 ps
     - 200 ps
   * - clock slew at the registers, TT
     - 34.9 ps
     - 60 ps
   * - mean clock latency of ``clk``, SS
     - 372 ps
     -
   * - clock skew
     - 62.7 ps
     -
   * - worst data slew, SS
     - 230 ps
     - 320 ps
   * - worst load, SS
     - 9.3 fF
     - 23.04 fF
   * - ports without a buffer or inverter
     - 0
     - 0

The paths that touch the register files are estimates, because their views
are typical only. The run takes 21 minutes on 8 threads, nearly all of it in
the clock check, and the other four checks end within 7 minutes. The checks
drc, lvs, routing, power, ir and the rest were not run here.
