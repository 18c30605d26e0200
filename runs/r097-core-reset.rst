R097 to R102 Delayed core reset and release 4.1
===============================================

The core reset now follows its synchronizer by 23 more cycles, and core
ready falls at TA - 22, so that the ring refuses every access whose status
byte passes at TA or later (Design specification, section Resets). Before
the change, core ready fell at TA + 1 and the ring saw it up to one ``clk``
cycle and two ``ring_clk`` cycles later, so that writes and posted reads
whose status bytes passed in that window got OK and were never performed.
Both grades were laid out again from the changed RTL.

R097: the testbench before the change
-------------------------------------

The minimum-reset sweep of the testbench (``+test=core_reset``) now fails
an OK status byte at or after TA, where it had accepted OK up to one ``clk``
cycle and two ``ring_clk`` cycles after TA. At commit d9f7bf3 (the new rule
on the RTL before the change) the run fails at both grades, with nine writes
from 8.87 ns down to 0.87 ns after TA at 1.0 ns::

    BENCH FAIL: write with its status byte 8.87 ns after TA (after TA): status OK (clk cycle 22770, ring cycle 5692, 22769.5 ns)
    [22916] rst_n falls -10 cycles from the status byte, T0 - TA = 16: write OK 8.87 ns after TA (after TA), not performed, next access OK 28.87 ns after T0 after 0 NOT_READY
    BENCH FAIL: write with its status byte 0.87 ns after TA (after TA): status OK (clk cycle 26858, ring cycle 6714, 26857.5 ns)
    BENCH FAIL: access OK 8.87 ns after TA, during the core reset

and from 8.06 ns down to 0.79 ns after TA at 0.909 ns. The other eleven
runs pass. On the changed RTL the same run passes at both grades, with 28
accesses of each kind refused before TA, 18 refused in the first ``clk``
cycle and two ``ring_clk`` cycles after TA, and none answered OK there::

    minimum core reset, write: 28 refused before TA, 18 refused up to 1 clk and 2 ring_clk cycles after TA, 20 lost, 37 performed

The unit run of the crossing fails an OK start at or after TA over 894,976
core resets at 12 clock pairs. Its bad case, 12.0 ns against 0.909 ns,
fails with the latest OK start at TA + 4.002 ns, the 2P - 22T that the RTL
allows. Mutants: 28 of 30 and 17 of 20 caught, lines 99.87% and branches
99.62% covered, after a new check in the idle run caught the three mutants
that held the root clock gate open.

R098: both grades laid out
--------------------------

Commit 36cb106 (the RTL change and the constraint and flow comments), both
grades with ``make all`` side by side at 8 threads each, then the sign-off's
timing, power and drop. The 1.1 GHz grade met every goal (setup +50.4 ps,
hold +13.4 ps at FF). The 1.0 GHz grade missed two goals:

.. list-table:: 1.0 GHz grade, R098
   :header-rows: 1

   * - figure
     - R098
     - goal
   * - hold at FF, ``func`` and ``shift``
     - +5.6 ps
     - at least +10 ps
   * - ``macro_power_mw``
     - 23.916 mW
     - at most 23.902 mW
   * - ``cell_power_mw``
     - 14.436 mW
     - at most 14.09 mW (pending since 3.0)

The five worst hold ends were ingress port registers
(``u_ingest.input_block_q``, 5.6 to 8.4 ps). The ECO stage had read 13.1 ps
on the same layout and left them. With the flow's own extraction and the
sign-off's timer the path read 7.87 ps, and with the router's timer 19.20 ps:
the router launched the input at 195.70 ps, where the sign-off's timer
launches it at the early clock arrival of the reference pin, 184.32 ps
(tools/README.rst, Input launch at the fast corner). The ECO stage now runs
a second pass with the fast corner alone, in which every data input gets
that early arrival as its minimum budget (34cb91f, 7c816a8). On R098's layout
that pass read 7.9 ps, added 33 hold cells and routed 66 nets again, and the
sign-off then read +12.3 ps at FF. The 1.1 GHz grade's pass read 14.1 ps and
left the layout unchanged.

The register files' figure is the switching of their read-data nets. The 64
receivers of the first ingress macro (``u_context.s2_blocks[0]`` to ``[63]``)
lay from 38 to 78 um up, while the macro's data pins sit at the bottom of
its pin edge, next to the core edge, and the macro's nets drew 77.8 uW
against 48.9 to 57.1 uW for the next three.

R099: trial of the 1.1 GHz chain
--------------------------------

``make signoff`` at 72d46e1 in a clean checkout, before the ECO pass: SIGNOFF
PASS tcx_g11, 30 passed, and ``signoff: 26 passed, 2 failed``. One failure
was the overflow check (44 edges). The other was the idle-power check, whose
timer stopped on the register file model's ``realtime`` variable in the
activity dump (``Error: stoll``, tools/README.rst). The dump rule now drops
real variables (d69bdd9), and on that dump the idle run read 0.750 mW.

R100: the 1.0 GHz grade with the south row turned
-------------------------------------------------

The 1.0 GHz grade turns the south macro row upside down, as the 1.1 GHz
grade has since R086, so that the data pins lie next to the logic.

.. list-table:: 1.0 GHz grade, same netlist, with the ECO stage's fast pass
   :header-rows: 1

   * - figure
     - R098
     - R100, south row turned
   * - ``macro_power_mw``
     - 23.916 mW
     - 23.795 mW
   * - ``cell_power_mw``
     - 14.440 mW
     - 14.586 mW
   * - setup at SS
     - +80.6 ps
     - +78.0 ps
   * - hold FF / SS
     - +12.3 / +36.7 ps
     - +13.2 / +32.2 ps
   * - drop (worst rail)
     - 2.65%
     - 2.59%
   * - gcell edges over capacity
     - 6
     - 1

The turn brings the register files' figure within its goal and moves
0.15 mW into the standard cells, whose goal stays open.

R101 and R102: release 4.1
--------------------------

``make signoff`` and then ``make signoff GRADE=tcx`` in one clean checkout
of 8e07de2, at 8 threads; the 1.0 GHz grade's flow ran beside the 1.1 GHz
grade's chain, and its sign-off run started when the other had ended.

.. list-table:: Release 4.1 against 4.0
   :header-rows: 1

   * - figure
     - 1.1 GHz, R095 (4.0)
     - 1.1 GHz, R101
     - 1.0 GHz, R096 (4.0)
     - 1.0 GHz, R102
   * - verdict
     - SIGNOFF PASS, 30
     - SIGNOFF PASS, 30
     - SIGNOFF OPEN, 29
     - SIGNOFF OPEN, 29
   * - setup SS ``func`` / ``shift``
     - +46.6 / +472.4 ps
     - +50.4 / +458.5 ps
     - +78.6 / +546.8 ps
     - +78.0 / +566.0 ps
   * - hold FF / SS
     - +13.6 / +28.6 ps
     - +13.4 / +24.8 ps
     - +13.3 / +25.1 ps
     - +13.2 / +32.2 ps
   * - standard cells
     - 16.158 mW
     - 16.307 mW
     - 14.488 mW
     - 14.586 mW
   * - ``macro_power_mw``
     - 26.209 mW
     - 26.223 mW
     - 23.899 mW
     - 23.795 mW
   * - drop VDD / VSS
     - 2.52 / 2.84%
     - 2.53 / 2.85%
     - 2.40 / 2.63%
     - 2.40 / 2.59%
   * - cell area
     - 6,906.9 um2
     - 6,904.2 um2
     - 6,848.3 um2
     - 6,874.2 um2
   * - placed / synthesized cells
     - 44,826 / 37,154
     - 44,331 / 36,829
     - 43,779
     - 44,308 / 37,013
   * - port skew
     - 20.0 ps
     - 20.9 ps
     - 33.7 ps
     - 45.5 ps (limit 50)
   * - gcell edges over capacity
     - 32
     - 44
     - 3
     - 1

The own chains ran every step. Each ended in ``signoff: 27 passed, 1
failed``, the overflow check, with 44 edges at 1.1 GHz and 1 at 1.0 GHz;
the idle-power check read 4.6% of full load at 1.1 GHz (0.750 of 16.395 mW)
and 4.2% at 1.0 GHz (0.618 of 14.656 mW), and the own unit setup check at
least 73.0 ps (counters, 1.1 GHz) and 132.6 ps (calendar, 1.0 GHz). The
make runs took 66.9 minutes (1.1 GHz, with 18.8 in the sign-off run) and
50.6 minutes (1.0 GHz, its flow beforehand in 13.7).

Not run or not checked: the margin of the crossing for wire delays, which
no simulation shows (the bench and the unit run have none); the testbench's
ring at periods other than four core periods; ``make hold-classes`` at the
1.1 GHz grade counts 940 hold cells in the layout against 937 that the flow
logs report, and is not part of the chain.
