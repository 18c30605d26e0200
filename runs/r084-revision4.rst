R084 to R096 Revision 4.0, the 1.1 GHz grade, and release 4.0
==============================================================

Revision 4.0 builds the block at 1.1 GHz (``clk`` at 0.909 ns, configuration
``tcx_g11``) from the RTL and flow of release 3.0, beside the 1.0 GHz grade
(``tcx``). Every run below is at 0.909 ns with the grade's windows set in the
flow, unless it says otherwise. Each ran the flow from synthesis, or from
R085's netlist, in a checkout of its own, with its thread count pinned.

Gap run
-------

R084 took release 3.0's netlist (synthesized at 1.0 ns) and flow to the
final layout at 0.909 ns, with the windows derived again, and ran the
sign-off's timing, power, drop and electrical checks on it. The flow's
repair closed the period on its own: every path class keeps more than 76 ps
at SS, so no path is longer than the period allows.

.. list-table:: Setup at SS in ``func`` by path class, R084 (``scripts/path_classes.py``)
   :header-rows: 1

   * - class
     - unit of the endpoint
     - endpoints
     - worst (ps)
   * - port (output)
     - ``u_egress``
     - 538
     - +76.8
   * - register to register
     - ``u_egress``
     - 1,091
     - +77.3
   * - register to register file write
     - ``u_context``
     - 584
     - +77.9
   * - register to register
     - ``u_scheduler``
     - 1,682
     - +78.9
   * - register to register
     - ``u_crc``
     - 1,326
     - +79.0
   * - register to register file write
     - ``u_ingress_buffer``
     - 343
     - +83.0
   * - register to register
     - ``u_transcoder``
     - 3,088
     - +84.9
   * - port (input)
     - ``u_ingest``
     - 274
     - +89.3
   * - register to register file write
     - ``u_counters``
     - 228
     - +125.4
   * - register to register
     - ``u_calendar``, ``u_regs``, ``u_counters``, ``u_ring_cdc``
     - 7,208
     - +132.8, +140.2, +145.6, +238.3
   * - crossing and reset
     - synchronizers
     - 6
     - +456.1
   * - register file read to register
     - ``u_context``, ``u_counters``
     - 471
     - +582.1, +595.9

The register files' own slack on the routed layout (``make
check-macro-window``) was at least 55.2 ps of setup at SS (context macro 5)
and at least 14.4 ps of hold at FF (ingress buffer macro 3, one miss of the
15 ps bar); the leads at SS were 19.8 to 55.1 ps. The repair at the tree
stage had brought every register file inside its window.

.. list-table:: Other figures of R084
   :header-rows: 1

   * - figure
     - R083 at 1.0 GHz
     - R084 at 0.909 ns
     - goal of the grade
   * - hold FF / SS
     - +13.3 / +25.1 ps
     - +10.8 / +29.8 ps
     - at least +10 ps
   * - standard cells
     - 14.488 mW
     - 16.388 mW
     - at most 16.5 mW
   * - ``macro_power_mw``
     - 23.899 mW
     - 26.346 mW
     - at most 26.30 mW
   * - drop VDD / VSS
     - 2.40 / 2.63%
     - 2.56 / 2.90%
     - at most 2.90%
   * - cell area
     - 6,848.3 um2
     - 6,939.4 um2
     - at most 7,264 um2
   * - overflow at the end of global routing
     - 3 edges
     - 32 edges, 13 of them in a column west of ingress macro 3
     - none
   * - electrical
     - pass
     - 3 pins over the 320 ps slew limit at SS, on ``scan_mode``
     - pass

The three slew violations sat on a net that case analysis holds: the
router's timer reports no slew there, so the ECO stage saw none. The stage
now checks and repairs with ``scan_mode`` free (tools/README.rst). The
worst paths of the gap run, from the sign-off's reports:

.. code-block:: text

   func, setup at SS
   slack (ps)  group  startpoint                                    endpoint
         76.8  clk    u_egress.egr_block[131]$_DFFE_PP_             egr_block[131]
         77.3  clk    u_crc.s5_client[3]$_DFF_P_                    u_egress.egr_crc[10]$_DFFE_PP_/D
         77.9  clk    u_crc.s5_client[3]$_DFF_P_                    u_context.g_ram[8].u_ram.u_macro/wdata_in[0]
         78.9  clk    u_scheduler.g_client[13].base_q[1]$_DFFE_PP_  u_scheduler.g_client[13].head_q[2]$_DFF_P_/D
         79.0  clk    u_transcoder.s4_block[453]$_DFF_P_            u_crc.s5_data_term[6]$_DFF_P_/D

   func, hold at FF
         10.8  clk    u_ring_cdc.access_data[3]$_DFF_P_             u_regs.write_value[3]$_DFFE_PP_/D
         11.9  clk    u_ingest.i1_records[234]$_DFF_P_              u_ingress_buffer.g_ram[3].u_ram.u_macro/wdata_in[42]
         12.1  clk    spare_c36_flop0                               u_calendar.bank0[75][3]$_DFFE_PP_/SI
         12.6  clk    ing_valid[3]                                  u_ingest.input_valid_q[3]$_DFF_P_/D
         12.6  clk    u_ring_cdc.access_address[0]$_DFF_P_          u_regs.cal_entry_index[0]$_DFFE_PP_/SI

   shift, setup at SS (bounded paths; the register paths have 10 ns)
        456.1  path delay  rst_n                                    u_core_reset.u_sync.first_stage$_DFF_P_/D
        663.1  path delay  ring_rst_n                               u_ring_reset.u_sync.first_stage$_DFF_P_/D
        667.5  path delay  u_ring_cdc.request$_DFFE_PP_             u_ring_cdc.u_to_core.first_stage$_DFF_P_/D
        722.3  path delay  u_ring_cdc.acknowledge$_DFFE_PP_         u_ring_cdc.u_to_ring.first_stage[0]$_DFF_P_/D
        722.4  path delay  u_regs.access_error$_DFFE_PP_            u_ring_cdc.ring_done_error$_DFF_P_/D

   shift, hold at FF: the same five paths as in func

Measures
--------

The gap decided the measures. No path class needed RTL: a registered history
match in the CRC stage, which takes the comparison out of the path into
context macro 8 (D about 150 ps shorter), was written and passed the bench,
but its proof against 2.1's RTL did not close (the netlists differ by four
registers, and the checker with free registers gave no answer within its
budget), and it was not taken. The grade's base, R085, is synthesized at
0.909 ns.

.. list-table:: Measures, forecast against result
   :header-rows: 1
   :widths: 8 22 30 40

   * - run
     - measure
     - forecast
     - result
   * - R085
     - base: synthesis at 0.909 ns (37,171 cells), ECO stage with
       ``scan_mode`` free for slew
     - the slew violations go; timing as R084
     - setup +74.0 ps, hold +13.0 ps FF; electrical passes; 16.180 mW of
       cells, register files 26.340 mW (goal 26.30), drop 2.65 / 2.93%
       (goal 2.90%); 4 edges over, at the pin edges of counter macro 2 (3)
       and ingress macro 0 (1); windows and unit setup (+96.1 ps) pass
   * - R086
     - floorplan: south row upside down, data pins next to the logic
     - south row read-data wires up to 25 um shorter, register files
       0.05 to 0.15 mW lower; the edges at the pin edges go; drop about as
       R085
     - register files 26.210 mW (-0.130), drop 2.53 / 2.84% (-0.09 on VSS),
       cells 16.243 mW; 32 edges, moved into the central band
   * - R087
     - Vt and sizing: recovery margins of the grade (27 ps, 57 ps in the
       kept units) on R085
     - about 2,000 more Vt swaps, cells about -0.2 mW, drop about -0.014%
     - 4,800 swaps (+589), cells 16.066 mW (-0.114), leakage 0.345 mW
       (-0.059), drop 2.931% (-0.002), setup +46.0 ps, every unit at
       +82.8 ps or more
   * - R088
     - overflow, channel: counter macros 0 and 1 share a channel, macro 2
       faces east with nothing crossing it
     - the three edges over counter macro 2 go
     - 46 edges at the end of global routing, in the central band
   * - R089
     - overflow, halo: a soft keep-out 5 um deep (10% density) in front of
       every pin edge that faces the open core (counter macro 2, context
       macro 0)
     - the edges at counter macro 2 go
     - 14 edges at the end of global routing, in the central band
   * - R091
     - floorplan: only the ingress buffer row upside down, with R087's
       margins
     - R086's gain on the ingress buffer's read data, the counters' pin edges
       as in R085
     - 16 edges at the end of global routing; the trial stopped at the scan
       restitch on a tree node without an arrival, which the stage now
       passes with no credit there; not carried further
   * - R090
     - R086 and R087 together
     - R086's register files and drop, R087's cells
     - setup +46.6 ps, hold +13.6 ps FF; cells 16.158 mW, register files
       26.209 mW, drop 2.52 / 2.84%; 32 edges; windows (ingress macro 3
       15.7 ps of hold at FF) and unit setup (+75.7 ps) pass

No grid measure ran: the drop came within its goal through the floorplan,
and the frozen M7 straps under the feed points leave only M5 and M6 to widen.

Overflow
--------

The base has few edges over capacity, and where they sit follows the
placement: 4 at the pin edges in R085, 32 and 46 in the central band once
the floorplan changed. Every attempt at the pin side moved the edges rather
than removing them, and the release configuration keeps R086's floorplan for
the register files' figure and the drop. The edges are one or two tracks
each, and detailed routing is clean on every routed run.

Register files' windows of the release layout
---------------------------------------------

The tree stage reports each register file's lead and hold at both corners
before and after its repair (flow log of the tree stage), and ``make
check-macro-window`` the own slack on the routed layout with the common path
credited. Figures of R095, in ps; the bars are 15 ps of hold at FF and SS and
20 ps of setup at SS (50 ps on the counters).

.. list-table:: Register files of R095, tree stage after its repair and routed layout
   :header-rows: 1

   * - macro
     - tree: hold FF / SS
     - tree: setup SS (estimate)
     - routed: hold FF / SS
     - routed: setup SS
     - routed: lead FF / SS
   * - context 0
     - 16.3 / 110.0
     - 75.2
     - 54.9 / 136.3
     - 27.9
     - 10.3 / 30.5
   * - context 1
     - 16.5 / 103.7
     - 76.4
     - 51.1 / 137.3
     - 25.9
     - 17.7 / 32.2
   * - context 2
     - 16.5 / 104.6
     - 77.4
     - 34.1 / 131.4
     - 29.5
     - 15.3 / 32.8
   * - context 3
     - 15.4 / 105.2
     - 81.0
     - 30.7 / 124.1
     - 31.5
     - 17.2 / 34.4
   * - context 4
     - 20.2 / 108.0
     - 85.1
     - 29.4 / 117.8
     - 49.7
     - 15.6 / 23.3
   * - context 5
     - 15.4 / 106.6
     - 78.8
     - 27.8 / 120.1
     - 37.5
     - 16.8 / 37.3
   * - context 6
     - 15.2 / 104.3
     - 79.1
     - 32.7 / 128.6
     - 44.3
     - 14.0 / 26.0
   * - context 7
     - 17.7 / 101.8
     - 72.5
     - 25.2 / 109.7
     - 39.8
     - 16.4 / 31.9
   * - context 8
     - 18.4 / 96.8
     - 78.8
     - 26.3 / 98.4
     - 31.5
     - 12.2 / 36.2
   * - counters 0
     - 21.0 / 73.9
     - 93.2
     - 33.1 / 67.7
     - 60.6
     - 25.4 / 66.3
   * - counters 1
     - 29.6 / 73.8
     - 127.0
     - 37.6 / 69.0
     - 73.0
     - 27.2 / 54.1
   * - counters 2
     - 16.3 / 70.8
     - 91.5
     - 22.2 / 67.7
     - 87.3
     - 28.1 / 54.5
   * - ingress buffer 0
     - 25.9 / 118.8
     - 68.7
     - 33.9 / 102.2
     - 27.9
     - 11.6 / 36.2
   * - ingress buffer 1
     - 16.9 / 123.3
     - 72.0
     - 32.2 / 114.6
     - 40.3
     - 7.7 / 23.7
   * - ingress buffer 2
     - 15.8 / 111.9
     - 68.0
     - 39.0 / 108.7
     - 26.7
     - 17.6 / 36.3
   * - ingress buffer 3
     - 19.6 / 88.3
     - 70.4
     - 15.7 / 96.7
     - 30.5
     - 16.0 / 32.5
   * - ingress buffer 4
     - 18.5 / 129.7
     - 79.5
     - 40.9 / 116.0
     - 38.2
     - 4.5 / 22.1

Before its repair the tree stage found five ingress buffer macros with a
hold of -11.4 to -0.7 ps at FF and reported them; the repair brought every
macro into its window, so the release layout meets the windows at both
stages. The tree stage's setup is its estimate before routing; the routed
figure is the one judged.

Release runs
------------

R092 and R093 ran ``make signoff`` for both grades from a clean checkout of
7339f4f. The 1.1 GHz grade's final layout equalled R090's byte for byte and
the 1.0 GHz grade's equalled R083's, and the machine stopped during their
sign-off chains, so neither has a verdict. The idle-power check and the
netlist run then moved to the grade's period (4ab5177, 2e6dca5): until then
they simulated the 1.1 GHz grade's netlist at 1.0 ns.

R094 ran ``make signoff`` from a clean checkout of 1375f1f as a trial of the
whole chain: SIGNOFF PASS (30 passed), and the own chain failed only the
overflow check (``signoff: 27 passed, 1 failed``), in 124.7 min beside R095's flow. Its final layout and recorded figures equal
R095's.

R095 is the release run of the 1.1 GHz grade: ``make signoff`` from a clean
checkout of 2e6dca5, 8 threads, 119.4 min beside R094's chain and R096's flow: 42 min to the
hand-off views, 33.0 min in the sign-off run, the rest in the own chain.

- Sign-off: **SIGNOFF PASS tcx_g11: 30 passed**; not applicable: antenna
  (the kit has no antenna rules), rebuilt (no rebuilt view is listed),
  levels (no hardened block) and record (figures written with
  ``--record``, not compared).
- Own chain: ``signoff: 27 passed, 1 failed``. The one failure is ``check-overflow``: 32 gcell
  edges over capacity at the end of global routing.
- Figures: setup +46.6 ps at SS in ``func``, +472.4 ps in ``shift``; hold
  +13.6 ps at FF and +28.6 ps at SS in both modes; standard cells
  16.158 mW (clock 2.848, sequential 7.281, combinational 6.028, of which
  leakage 0.349); ``macro_power_mw`` 26.209 mW; ``power_mw`` 42.366 mW;
  drop VDD 2.52% (15.9 mV, at ingress buffer macro 3), VSS 2.84%
  (17.9 mV); cell area 6,906.9 um2; 44,826 placed cells, 37,154 after
  synthesis; port skew 20.0 ps (at most 45.5); ``clk`` latency 368 ps,
  skew 54.0 ps, slew 46.2 ps at TT; lines 99.9%, branches 99.6%; mutants
  28 of 30 and 17 of 20; faults 9 of 9 caught; no DRC, LVS or router
  violation.
- Own figures: unit setup u_regs +84.2 ps from and +90.6 ps to, u_counters +75.7 / +75.7, u_calendar +84.4 / +80.0, u_ring_cdc +90.6 / +127.0 (at least +50 ps); SLVT 6.4% of 44,826 placed cells;
  clock gating 98.76%; idle 4.5% of full load (0.725 of 16.254 mW, simulated at 0.909 ns).

R096 built the 1.0 GHz grade in the same checkout with ``make all GRADE=tcx``
beside R095's sign-off run (16.0 min to the final layout and hand-off
views), then ran ``make signoff GRADE=tcx`` once R095's sign-off run had
ended (99.5 min for the sign-off run and the own chain).

- Sign-off: SIGNOFF OPEN tcx, 29 passed, open: goals (``cell_power_mw``
  14.488 mW against at most 14.09, pending since 3.0). Every figure that
  R083 recorded in ``runs/signoff.csv`` came back unchanged: setup +78.6 ps,
  hold +13.3 ps at FF and +25.1 ps at SS, ``macro_power_mw`` 23.899 mW,
  drop VDD 2.40% and VSS 2.63%, cell area 6,848.3 um2, 43,779 placed cells.
- Own chain: ``signoff: 27 passed, 1 failed``; the failure is the overflow
  check with 3 edges, as in R083. The steps added in this revision pass:
  unit setup at least +120.3 ps (counters; register unit +132.9, calendar
  +135.0, ring crossing +132.9), its bad case, and the ring bound's bad
  case. The register files' own slack is as R083's (hold 29.9 ps at FF and
  32.0 ps at SS, setup 55.7 ps); SLVT 3.7%, idle 4.0%, gating 98.76%.

The worst paths of R095, from the sign-off's reports (``python3
scripts/worst_paths.py build/signoff/tcx_g11``):

.. code-block:: text

   func, setup at SS
   slack (ps)  group  startpoint                                    endpoint
         46.6  clk    u_scheduler.g_client[4].free_q[2]$_DFFE_PP_   u_context.g_ram[0].u_ram.u_macro/ren_in
         49.4  clk    u_scheduler.g_client[8].free_q[3]$_DFFE_PP_   u_ingress_buffer.g_ram[2].u_ram.u_macro/raddr_in[1]
         50.0  clk    u_scheduler.g_client[10].free_q[0]$_DFF_P_    u_context.g_ram[1].u_ram.u_macro/ren_in
         50.3  clk    u_crc.history_client[6]$_DFF_P_               u_context.g_ram[8].u_ram.u_macro/wdata_in[14]
         52.8  clk    u_crc.s5_client[0]$_DFF_P_                    u_egress.egr_crc[7]$_DFFE_PP_/D

   func, hold at FF
         13.6  clk    u_ingest.i1_records[205]$_DFF_P_              u_ingress_buffer.g_ram[3].u_ram.u_macro/wdata_in[13]
         13.7  clk    u_egress.egr_block[141]$_DFFE_PP_             u_egress.egr_block[8]$_DFFE_PP_/SI
         13.8  clk    u_egress.egr_block[500]$_DFFE_PP_             u_egress.egr_block[503]$_DFFE_PP_/SI
         13.9  clk    u_regs.credit_load_valid$_DFF_P_              u_regs.access_read_data[0]$_DFFE_PP_/SI
         14.0  clk    u_egress.egr_block[245]$_DFFE_PP_             u_egress.egr_block[222]$_DFFE_PP_/SI

   shift, setup at SS (bounded paths; the register paths have 10 ns)
        472.4  path delay  rst_n                                    u_core_reset.u_sync.first_stage$_DFF_P_/D
        571.0  path delay  ring_rst_n                               u_ring_reset.u_sync.first_stage$_DFF_P_/D
        713.8  path delay  u_regs.access_error$_DFFE_PP_            u_ring_cdc.ring_done_error$_DFF_P_/D
        725.9  path delay  u_ring_cdc.acknowledge$_DFFE_PP_         u_ring_cdc.u_to_ring.first_stage[0]$_DFF_P_/D
        726.4  path delay  u_regs.access_read_data[19]$_DFFE_PP_    u_ring_cdc.ring_done_data[19]$_DFF_P_/D

   shift, hold at FF: the same five paths as in func

The worst paths of R096, the 1.0 GHz grade (``python3 scripts/worst_paths.py
build/signoff/tcx``):

.. code-block:: text

   func, setup at SS
   slack (ps)  group  startpoint                                    endpoint
         78.6  clk    u_crc.s5_client[2]$_DFF_P_                    u_context.g_ram[8].u_ram.u_macro/wdata_in[12]
         79.0  clk    u_crc.s5_client[2]$_DFF_P_                    u_context.g_ram[8].u_ram.u_macro/wdata_in[0]
         80.9  clk    u_crc.s5_client[2]$_DFF_P_                    u_context.g_ram[8].u_ram.u_macro/wdata_in[11]
         81.1  clk    u_scheduler.g_client[3].free_q[1]$_DFFE_PP_   u_context.g_ram[1].u_ram.u_macro/raddr_in[3]
         81.2  clk    u_crc.s5_client[2]$_DFF_P_                    u_context.g_ram[8].u_ram.u_macro/wdata_in[14]

   func, hold at FF
         13.3  clk    u_transcoder.s4_block[327]$_DFF_P_            u_crc.s5_block[5]$_DFF_P_/SI
         13.3  clk    u_context.writeback_residue[232]$_DFF_P_      u_transcoder.s3_blocks[222]$_DFF_P_/SI
         13.7  clk    u_calendar.bank1[103][1]$_DFFE_PP_            u_calendar.bank1[4][5]$_DFFE_PP_/SI
         14.0  clk    u_egress.egr_block[477]$_DFFE_PP_             u_egress.egr_block[457]$_DFFE_PP_/SI
         14.2  clk    spare_c33_flop0                               u_calendar.bank0[51][4]$_DFFE_PP_/SI

   shift, setup at SS (bounded paths; the register paths have 10 ns)
        546.8  path delay  rst_n                                    u_core_reset.u_sync.first_stage$_DFF_P_/D
        720.0  path delay  ring_rst_n                               u_ring_reset.u_sync.first_stage$_DFF_P_/D
        770.0  path delay  u_ring_cdc.request$_DFFE_PP_             u_ring_cdc.u_to_core.first_stage$_DFF_P_/D
        774.9  path delay  u_ring_cdc.core_ready$_DFF_P_            u_ring_cdc.u_to_ring.first_stage[1]$_DFF_P_/D
        776.0  path delay  u_calendar.switch_pending$_DFF_P_        u_ring_cdc.u_to_ring.first_stage[2]$_DFF_P_/D

   shift, hold at FF: the same five paths as in func

Before and after
----------------

.. list-table:: Release 3.0 at 1.0 GHz (R083) against release 4.0 at 1.1 GHz (R095)
   :header-rows: 1

   * - figure
     - R083 (1.0 GHz)
     - R095 (1.1 GHz)
     - goal of the grade
   * - setup at SS, ``func``
     - +78.6 ps
     - +46.6 ps
     - at least +20 ps
   * - setup at SS in the four units (own check)
     - over +120 ps
     - +75.7 ps (counters), +80.0 (calendar), +84.2 (register unit), +90.6 (ring crossing)
     - at least +50 ps
   * - hold FF / SS
     - +13.3 / +25.1 ps
     - +13.6 / +28.6 ps
     - at least +10 ps
   * - register files: hold FF / SS, setup SS (routed)
     - 29.9 / 32.0, 55.7 ps
     - 15.7 / 67.7, 25.9 ps (counters 60.6)
     - 15 / 15, 20 ps (counters 50)
   * - standard cells
     - 14.488 mW
     - 16.158 mW
     - at most 16.5 mW
   * - ``macro_power_mw``
     - 23.899 mW
     - 26.209 mW
     - at most 26.30 mW
   * - ``power_mw``
     - 38.39 mW
     - 42.37 mW
     - none
   * - drop VDD / VSS
     - 2.40 / 2.63%
     - 2.52 / 2.84%
     - at most 2.90%
   * - cell area
     - 6,848.3 um2
     - 6,906.9 um2
     - at most 7,264 um2
   * - placed cells
     - 43,779
     - 44,826
     - about 50,000
   * - overflow at the end of global routing
     - 3 edges
     - 32 edges
     - none
   * - SLVT, idle, gating
     - 3.7%, 4.0%, 98.76%
     - 6.4%, 4.5%, 98.76%
     - at most 32%, at most 15%, at least 90%
