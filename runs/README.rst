Runs
====

Each row is one run of the implementation. Timing is at SS (0.63 V, 100 C)
with 5% derates, 10% on the register files and the constraints of mode
``func``. Before the clock tree clocks are ideal, so hold figures are left out
until the tree is built. A record below gives the cause and the decision of
each run that decided something.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cells
     - area (um2)
   * - R001
     - ac5c8f8
     - detailed placement
     - 0 (worst +63)
     - 0
     - not built
     - not routed
     - not routed
     - 40,878 placed, 36,494 synthesized
     - 21,830 core
   * - R002
     - e1a8e1c
     - detailed placement
     - 0 (worst +72.6)
     - 0
     - not built
     - not routed
     - not routed
     - 46,301 placed, 41,205 synthesized
     - 23,443 core

Records
-------

- `R001 first synthesis and placement at CAL_DEPTH 80 <r001-first-synthesis.rst>`_
- `R002 CAL_DEPTH 160 <r002-depth-160.rst>`_
