R006 first whole sign-off run
=============================

The sign-off command ran every check on the routed layout of R005 (commit
ef54e95 with the flow inputs unchanged since), in about 30 minutes on 8
threads. It ended in SIGNOFF FAIL with 27 checks passed and three failed:
gatesim, ir and record. Antenna, frozen, rebuilt and levels did not apply.

.. code-block:: text

   FAIL  gatesim      22 of 24 items passed
           fail synth/test=clients: fails from seed1, seed2, seed3, ones: BENCH FAIL: no block
                in cycle 47082, client 16 due
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 5.2967 % (at most 3), 33.4 mV at u_context.g_ram[4].u_ram.u_macro
           fail drop/VSS: 5.656 % (at most 3), 35.6 mV at u_context.g_ram[0].u_ram.u_macro
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for tcx: run once with --record, and commit it

.. list-table:: Main figures
   :header-rows: 1

   * - figure
     - value
   * - setup slack, ``func`` at SS
     - +48.7 ps
   * - hold slack, ``func`` at FF and SS
     - +7.5 ps, +15.2 ps
   * - hold slack, ``shift`` at FF
     - +4.6 ps
   * - setup slack, ``shift`` at SS
     - +495.5 ps
   * - clock latency and skew, ``clk`` at SS
     - 372 ps, 62.7 ps
   * - port register skew
     - 19.0 ps (limit 50)
   * - router violations, DRC, LVS
     - 0, pass, pass
   * - placed cells, utilization
     - 49,479, 49.3%
   * - wire length
     - 448,894 um, 7,404 um of it on M7
   * - power of the workload
     - 70.0 mW, of which 65.2 mW in the register files
   * - static drop
     - 5.66% (35.6 mV) on VSS

The clients run holds both resets off with ``scan_mode`` under traffic, and
it failed at that step on both netlists. The configuration listed
``scan_mode`` among the inputs held at 0 on netlists, which is meant for
inputs that only the netlist has, so it was taken off that list. A run of the
gate-level check alone then failed in the same cycle. The same bench run on
the final netlist passes in the project's simulator with the kit's own cell
models (``make check-netlist-run``, 64,804 cycles), so the two cell models
disagree while ``rst_n`` is low with ``scan_mode`` at 1, most likely on the
reset synchronizers' flop with asynchronous set and reset. This has not been
traced further, so the item stays open without being laid to either model.

The drop sits at the supply pins of the context register files in the north
row. The check adds the limits' 1.2 and 1.8 mW to the power that the register
files' Liberty views already state, and counts 65.2 mW in them, where the
requirements take 23.4 mW for IR analysis. Scaled to that figure the drop
would be about 2.3%, a linear estimate that no run has confirmed.

The standard cells drew 4.8 mW in the check's window of the workload. The
project's own idle check, over the steady full-load window of the same run on
the final netlist, measured 15.7 mW of standard cells at full load and 0.48
mW idle (3.1%).
