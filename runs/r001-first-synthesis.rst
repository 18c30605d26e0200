R001 first synthesis and placement at CAL_DEPTH 80
==================================================

The whole RTL was synthesized at SS with the LVT, RVT and SLVT cells and the
``func`` constraints, then placed on the derived seven-layer platform with the
scan swap and stitch.

.. list-table:: Synthesis by unit
   :header-rows: 1

   * - unit
     - cells
     - flops
     - area (um2)
   * - top glue
     - 3,631
     - 1
     - 342.3
   * - ``u_calendar``
     - 4,125
     - 1,009
     - 585.0
   * - ``u_context``
     - 2,498
     - 1,240
     - 2,545.1
   * - ``u_counters``
     - 5,827
     - 1,312
     - 1,492.4
   * - ``u_crc``
     - 2,432
     - 663
     - 408.2
   * - ``u_egress``
     - 1,122
     - 546
     - 188.1
   * - ``u_ingest``
     - 1,090
     - 587
     - 216.8
   * - ``u_ingress_buffer``
     - 410
     - 0
     - 1,407.1
   * - ``u_regs``
     - 1,393
     - 130
     - 191.3
   * - ``u_ring``, ``u_ring_cdc``
     - 558
     - 243
     - 101.4
   * - ``u_scheduler``
     - 5,528
     - 821
     - 735.6
   * - ``u_transcoder``
     - 7,872
     - 1,543
     - 1,149.6
   * - resets and root gate
     - 8
     - 4
     - 1.9
   * - total
     - 36,494
     - 8,099
     - 9,364.8 (4,213.4 of macros)

Synthesis estimated the 1.0 ns clock met with 2 ps to spare. The floorplan
gave a core of 186.7 x 116.9 um at 46% utilization. Placement held 40,878
cells (43,117 instances with 2,222 taps and 17 macros), with no setup
violation at ideal clocks (worst slack +63 ps).

The calendar costs about 52 cells an entry, not the 22 of the plan, and the
placed count of 40,878 lies 18% under the planned 50,000, outside the -1.8% to
+3.5% that ``CAL_DEPTH`` alone can move at 22 cells an entry. With the measured
cost, ``CAL_DEPTH`` 160 adds about 4,100 cells and 640 flops and comes nearest
50,000 within the accepted 40 to 160. The planned size is therefore corrected
to the count that R002 measures, and ``CAL_DEPTH`` is set to 160. The design is
neither padded nor cut.
