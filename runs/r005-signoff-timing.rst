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

Both are now repaired in the flow. Before the tree's repair, the scan inputs
are released from their case analysis and given the shift mode's minimum
input delay of 0 ns at the mean arrival, for hold alone, so that the repair
pads their paths. Before global routing, every port that still reaches a
cell other than a buffer or inverter gets a buffer beside its pin. The
first version of that rule counted only buffers and added 379 needless ones
at outputs driven by inverters. With inverters counted, 14 ports get one:
``ing_valid[0]`` to ``[3]``, ``ring_rst_n``, ``scan_en`` and the eight
``scan_out``.

.. list-table:: Sign-off timing, worst slack (ns)
   :header-rows: 1

   * - check
     - first run
     - final run
   * - setup, ``func``, SS
     - +0.046
     - see the table below
   * - hold, ``func``, FF
     - +0.008
     -
   * - hold, ``shift``, SS
     - -0.103
     -
   * - port buffers
     - 21 ports fail
     - all pass
