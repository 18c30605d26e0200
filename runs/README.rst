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
   * - R003
     - after c3290f6
     - clock tree
     - 0 (worst +30.2)
     - 0
     - met, worst +10.0 at FF
     - not routed
     - not routed
     - 48,436 placed
     - 23,443 core
   * - R004
     - after c3290f6
     - detailed route, GDS
     - 0 (worst +35.3 extracted)
     - 0
     - met, worst +8.1 at FF
     - 0 after repair
     - 0
     - 49,479 placed
     - 23,443 core
   * - R005
     - after c3290f6
     - sign-off timing
     - 0 (worst +48.7)
     - 0
     - met, worst +4.6 at FF in ``shift``
     - 0 after repair
     - 0 (router)
     - 49,479 placed
     - 23,443 core

   * - R006
     - ef54e95
     - whole sign-off run
     - +48.7
     - 0
     - +4.6 (shift, FF)
     - 0
     - 0
     - 49,479 placed
     - 23,443 core

   * - R007
     - RTL of e4c0564 without the egress change
     - sign-off, layout checks
     - 0
     - 0
     - -10.7 (``func``, FF, input ports), -24.5 (``shift``, SS)
     - 0
     - pass
     - not read (netlist names clashed)
     - not read
   * - R008
     - as R007, hold margin 25 ps
     - sign-off, layout and logic checks
     - 0
     - 0
     - -1.0 (``shift``, FF), one endpoint
     - 0
     - not run
     - synthesized 41,025
     - not read
   * - R009
     - 82cf466 (flow of a0bc2a0)
     - whole sign-off run
     - +48.0
     - 0
     - +18.1 (FF)
     - 0
     - 0
     - 53,929 placed, 8,644 hold buffers, 40,634 synthesized
     - 23,358 core
   * - R010
     - 5c7a608
     - whole sign-off run
     - +64.4
     - 0
     - +12.8 (FF)
     - 0
     - 0
     - 50,385 placed, 5,147 hold buffers, 40,634 synthesized
     - 23,358 core
   * - R011
     - 89ccf55
     - GDS; power and drop at full load
     - +40.5 (flow)
     - 0
     - +13.2 (FF, flow)
     - 17 edges, 0 after routing
     - 0
     - 50,385 placed, 5,147 hold buffers
     - 23,358 core; VSS drop 3.22% (fails)
   * - R012
     - after d9a0fd3
     - GDS, ECO stage; power and drop
     - +31.9 (flow)
     - 0
     - +9.4 (FF, flow)
     - 23 edges, 0 after routing
     - 0
     - 50,139 placed, 4,872 hold buffers
     - 23,443 core; drop 2.34% VDD, 2.64% VSS
   * - R013
     - after 15e1638
     - GDS, ECO stage at 5 ps; sign-off timing
     - +39.4 (flow)
     - 0
     - +10.8 (FF, sign-off)
     - 17 edges, 0 after routing
     - 0
     - 49,200 placed, 4,009 hold buffers
     - 23,443 core
   * - R014
     - after 15e1638
     - R013 from the ECO stage at 3 ps
     - +39.3 (flow)
     - 0
     - +10.6 (FF, flow)
     - as R013
     - 0
     - 48,846 placed, 3,655 hold buffers
     - 23,443 core
   * - R015
     - after 15e1638
     - GDS, ECO stage
     - +33.6 (flow)
     - 0
     - +10.5 (FF, flow)
     - not recorded
     - 0
     - 48,900 placed, 3,671 hold buffers
     - 23,443 core; not kept
   * - R016
     - 14d9c27
     - GDS, ECO stage; sign-off timing
     - +50.9 (sign-off)
     - 0
     - +1.6 (FF, sign-off)
     - 31 edges, 0 after routing
     - 0
     - 46,756 placed, 1,547 hold buffers
     - 23,443 core
   * - R017
     - e4fe343
     - ``make signoff`` from a clean checkout, SIGNOFF PASS
     - +50.9
     - 0
     - +1.6 (FF)
     - 31 edges, 0 after routing
     - 0
     - 46,756 placed, 1,547 hold buffers, 40,634 synthesized
     - 23,443 core, 48.5% routed
   * - R018
     - fe8e46f (``v1.0``)
     - release run of the sign-off command on R017's build, SIGNOFF PASS
     - +50.9
     - 0
     - +1.6 (FF)
     - as R017
     - 0
     - as R017
     - as R017
   * - R019
     - 9ad3d7e and the ECO in progress
     - ECO 1 trial on R017's database, first functional form
     - -46.5, +5.0 after repair (flow)
     - not judged
     - +10.1 (FF, flow)
     - none after routing
     - 0
     - 291 added, 209 resized
     - as R017
   * - R020
     - as R019, carry-select form
     - ECO 1 trial, whole sign-off run of the ECO without ``--record``
     - +50.9
     - 0
     - +7.8 (FF, sign-off)
     - none after routing
     - 0
     - 290 added, 206 resized
     - as R017
   * - R021
     - as R020, FF alone
     - ECO 1 trial, final layout
     - not judged
     - not judged
     - +10.1 (FF, flow)
     - none after routing
     - 0
     - 228 added, 4 resized
     - as R017
   * - R022
     - c901fad
     - ``make signoff`` from a clean checkout, 1.0 and ECO 1, SIGNOFF PASS
       for both
     - +50.9
     - 0
     - +7.6 (FF), +12.1 (SS)
     - 1.0 as R017; the ECO's incremental routing reported none
     - 0
     - 46,984 placed: 1.0's 46,756, 227 hold buffers, one gate
     - 23,443 core, 48.5% routed
   * - R023
     - 153d361 (release 1.1)
     - release run of the sign-off command on the ECO's configuration, on
       R022's build, SIGNOFF PASS
     - +50.9
     - 0
     - +7.6 (FF)
     - as R022
     - 0
     - as R022
     - as R022
   * - R024
     - working copy of 87a0064
     - 2.0 RTL through the 1.1 flow, no spares
     - +44.4 (flow)
     - 0
     - -1.0 (FF, flow, before its ECO stage)
     - 6
     - not run
     - 2,000 hold buffers
     - 49% routed
   * - R025
     - working copy
     - spares (27 clusters), hold repaired to 15 and 13 ps, sign-off slack
     - +71.7
     - 0
     - +11.2 (FF), +22.2 (SS)
     - 27
     - not run
     - 3,772 hold buffers
     - 50% routed
   * - R026 to R033
     - working copies
     - overflow at its causes: band under the context row, density,
       counter macro 2, router rounds, delay cells, routability, padding
       (``r024-revision2.rst``)
     - not run
     - not run
     - not run
     - 9 to 106
     - not run
     - 2,600 to 5,800 hold cells
     - 48 to 50% routed
   * - R034
     - working copy of bb3147d
     - final layout, sign-off slack
     - +50.8
     - 0
     - +11.5 (FF), +15.9 (SS)
     - 9
     - not run
     - 42 spare clusters
     - 50% routed
   * - R035
     - 0adc55d
     - ``make signoff`` from a clean checkout, SIGNOFF PASS
     - +46.9
     - 0
     - +12.5 (FF), +34.3 (SS)
     - 9
     - 0
     - 49,388 placed, 779 spares
     - 23,443 core, 49.4% routed
   * - R036
     - working copy of 0adc55d
     - global placement by wire length alone; macro M6 grid tried
     - +66.6
     - 0
     - +12.1 (FF), +19.2 (SS)
     - 3
     - not run
     - as R035
     - 23,443 core
   * - R037
     - dfc7dd0
     - ``make signoff`` from a clean checkout, SIGNOFF PASS
     - +66.6
     - 0
     - +12.1 (FF), +19.2 (SS)
     - 3
     - 0
     - 48,478 placed, 779 spares, 2,769 hold cells
     - 23,443 core, 49.3% routed
   * - R038
     - d4bb342 (release 2.0)
     - release run of the sign-off command on R037's build, SIGNOFF PASS,
       record 22 of 22, 20.5 min
     - +66.6
     - 0
     - +12.1 (FF), +19.2 (SS)
     - as R037
     - 0
     - as R037
     - as R037
   * - R039
     - working copy before f4002d2
     - ECO 2, first edit list, the flow's final report
     - -53.7
     - -53.7
     - +14.1 (FF, flow)
     - 0 (14 nets routed)
     - 0
     - as R037, 6 spares used
     - as R037
   * - R040
     - f4002d2
     - ECO 2, final edit list; sign-off slack and frozen
     - +59.9
     - 0
     - +12.1 (FF), +19.2 (SS)
     - 0 (16 nets routed)
     - 0
     - as R037, 7 spares used
     - as R037
   * - R041
     - working copy of c8e5ba6
     - ECO 2, whole sign-off run; faults refused the fault patch once
     - +59.9
     - 0
     - +12.1 (FF), +19.2 (SS)
     - 0 (16 nets routed)
     - 0
     - as R040
     - as R037
   * - R042
     - 2890110
     - ``make signoff`` from a clean checkout: 2.0 and ECO 2, SIGNOFF PASS
       for both, own chain 24 of 24, 89.0 min
     - +59.9 (2.0: +66.6)
     - 0
     - +12.1 (FF), +19.2 (SS)
     - 0 (16 nets routed; 2.0: 3)
     - 0
     - 48,478 placed, 7 spares used
     - 23,443 core, 49.3% routed
   * - R043
     - 284e48d (release 2.1)
     - release run of the sign-off command on ECO 2's configuration, on
       R042's build, SIGNOFF PASS, record 22 of 22, 20.4 min
     - +59.9
     - 0
     - +12.1 (FF), +19.2 (SS)
     - as R042
     - 0
     - as R042
     - as R042
   * - R044
     - after 0222fdb
     - 2.1's flow on the folded RTL, to the final layout; power and drop checks
     - +47.9 (flow)
     - 0
     - +7.8 (FF, flow, before the ECO stage)
     - 18
     - 0
     - 49,517 placed
     - 7,314.6 cells
   * - R045
     - working copy of 32c929a
     - tree aim 70 ps, wider M5, VSS and VDD M6 straps; stopped at the tree (register-file windows)
     -
     -
     -
     -
     -
     -
     -
   * - R046
     - working copy of 32c929a
     - wider M5 and split M6 straps, stock tree; global route
     -
     -
     -
     - 156 (1,170 first route)
     -
     -
     -
   * - R047
     - working copy of 32c929a
     - tree aim 65 ps, wider M5, split M6; final layout, power
     - +42.2 (flow)
     - 0
     - +8.4 (FF, flow)
     - 19
     - 0
     -
     - 7,256.4 cells
   * - R048
     - working copy of 32c929a
     - placement pricing power; final layout, power
     - +35.4 (flow)
     - 0
     - +7.0 (FF, flow)
     - 3
     - 0
     - 48,795 placed
     - 7,256.4 cells
   * - R049
     - working copy of 32c929a
     - R048 and the workload's port activity priced; final layout, power
     - +47.6 (flow)
     - 0
     - +7.1 (FF, flow)
     - 52
     - 0
     - 49,533 placed
     - 7,314.0 cells
   * - R050
     - working copy of 312e588
     - clock gates of synthesis; final layout, power
     - +46.8 (flow)
     - 0
     - +11.0 (FF, flow)
     - 13
     - 0
     - 46,773 placed
     - 7,128.5 cells
   * - R051
     - working copy of 312e588
     - R050, tree aim 65 ps, split M6; final layout, power
     - +32.1 (flow)
     - 0
     - +10.0 (FF, flow)
     - 3
     - 0
     -
     - 7,072.0 cells
   * - R052
     - working copy of 312e588
     - R051 with placement pricing power; stopped at the tree (register-file windows)
     -
     -
     -
     -
     -
     -
     -
   * - R053
     - working copy of 312e588
     - R051 with the chains stitched by leaf net; final layout
     - +15.9 (flow)
     - 0
     - +12.1 (FF, flow)
     - 39
     - 0
     - 43,963 placed
     - 6,928.2 cells
   * - R054
     - working copy of 312e588
     - R053 with setup repaired to 40 ps; whole sign-off run: goals and record failed
     - +97.4
     - 0
     - +13.3 (FF), +23.1 (SS)
     - 5
     - 0
     - 44,496 placed
     - 6,982.2 cells
   * - R055
     - b3cc7dd
     - R054 with the stock tree; stopped at the tree (register-file windows)
     -
     -
     -
     -
     -
     -
     -
   * - R056
     - b3cc7dd
     - R054 with a soft band in the middle; stopped at the tree (no feed)
     -
     -
     -
     -
     -
     -
     -
   * - R057
     - b3cc7dd
     - global route of R054 again: as built, without timing, 100 rounds
     -
     -
     -
     - 5, 3, 5
     -
     -
     -
   * - R058
     - 2d1526e (on R054's base)
     - R054 with the recovery stage; power
     - +54.6 (flow)
     - 0
     - +5.9 (FF, flow, before the ECO stage)
     - 5
     - 0
     - 44,496 placed
     - 6,895.0 cells
   * - R059
     - working copy of 2d1526e
     - R058 with setup repaired to 20 ps; power
     - +44.7 (flow)
     - 0
     - +9.3 (FF, flow)
     - 22
     - 0
     -
     - 6,884.2 cells
   * - R060
     - working copy of 2d1526e
     - R058 with the tree aim at 70 ps; power
     - +55.0 (flow)
     - 0
     - +9.4 (FF, flow)
     - 12
     - 0
     -
     - 6,854.5 cells
   * - R061
     - working copy of 2d1526e
     - R058 with placement pricing power; power
     - +51.3 (flow)
     - 0
     - +13.5 (FF, flow)
     - 36
     - 0
     -
     - 6,915.0 cells
   * - R062
     - cc04332
     - ``make signoff`` from a clean checkout: SIGNOFF OPEN (power goal), own chain 18 of 20 (overflow, and the power breakdown on the 3.0 spare list), 45.5 min
     - +79.8
     - 0
     - +13.3 (FF), +24.1 (SS)
     - 5
     - 0
     - 44,496 placed
     - 6,895.0 cells; 23,443 core
   * - R063
     - 15519b4
     - ``make signoff`` from a clean checkout: SIGNOFF OPEN (power goal), own
       chain 19 of 20 (overflow), 47.9 min; layout identical to R062's
     - +79.8
     - 0
     - +13.3 (FF), +24.1 (SS)
     - 5
     - 0
     - 44,496 placed
     - 6,895.0 cells; 23,443 core
   * - R064
     - working copy of cf58f0f
     - clock tree search with own-pin hold; soft blockage of 45% over R063's edges; global routing
     - -
     - -
     - -
     - 11
     - -
     - -
     - -
   * - R065
     - working copy of cf58f0f
     - R055's tree aim (stock), an earlier search; global routing
     - -
     - -
     - -
     - 2
     - -
     - -
     - -
   * - R066
     - working copy of cf58f0f
     - R056's soft band, an earlier search; global routing
     - -
     - -
     - -
     - 47
     - -
     - -
     - -
   * - R067
     - working copy of cf58f0f
     - R052's placement pricing power; stopped at the tree stage (counter macro 2, -24.2 ps of hold at SS on its outputs)
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - R068
     - working copy of cf58f0f
     - the head with the search judging inputs and outputs apart; global routing
     - -
     - -
     - -
     - 3
     - -
     - -
     - -
   * - R069
     - working copy of cf58f0f
     - R052's placement, lead allowance and wider candidates; global routing
     - -
     - -
     - -
     - 19
     - -
     - -
     - -
   * - R070
     - working copy of cf58f0f
     - one free site either side of the register unit's cells; global routing
     - -
     - -
     - -
     - 17
     - -
     - -
     - -
   * - R071
     - working copy of cf58f0f
     - soft blockages over R064's two hotspots; stopped at the tree stage (no candidate feed)
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - R072
     - working copy of cf58f0f
     - R071 with the later passes' caps raised; stopped at the tree stage (context macros 0 and 3)
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - R073
     - working copy of f431375
     - R055's tree aim with the committed search; global routing
     - -
     - -
     - -
     - 11
     - -
     - -
     - -
   * - R074
     - working copy of f431375
     - R056's soft band with the committed search; global routing
     - -
     - -
     - -
     - 15
     - -
     - -
     - -
   * - R075
     - working copy of f431375
     - soft blockages over both hotspots of the new base; global routing
     - -
     - -
     - -
     - 3
     - -
     - -
     - -
   * - R076
     - working copy of f431375
     - the new base to the final layout, 4 threads; power, drop, slack
     - +78.6
     - 0
     - +13.3 (FF), +25.1 (SS)
     - 3
     - 0
     - 43,779 placed
     - 6,848.3 cells
   * - R077
     - working copy of d2010a2
     - synthesis storing registers complemented; logic checks on the placement
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - R078
     - working copy of d2010a2
     - setup repair to 25 ps, 4 threads; power, slack
     - +78.3
     - 0
     - +13.1 (FF), +25.3 (SS)
     - 17
     - 0
     - -
     - -
   * - R079
     - working copy of f431375
     - R052's placement with the committed search; global routing
     - -
     - -
     - -
     - 19
     - -
     - -
     - -
   * - R080
     - 1a8f465
     - ``make signoff`` from a clean checkout without the lock beside it: SIGNOFF OPEN (power goal), own chain 22 of 23 (overflow)
     - +78.6
     - 0
     - +13.3 (FF), +25.1 (SS)
     - 3
     - 0
     - 43,779 placed
     - 6,848.3 cells; 23,443 core
   * - R081
     - working copy of 1a8f465
     - narrower load enables in the RTL, 4 threads; power, drop, slack
     - +80.5
     - 0
     - +13.0 (FF), +25.2 (SS)
     - 25
     - 0
     - 44,966 placed
     - 6,946.6 cells
   * - R082
     - working copy of 1a8f465
     - R081 without the compares on read data; power, drop, slack
     - +76.6
     - 0
     - +13.3 (FF), +30.5 (SS)
     - 9
     - 0
     - 45,139 placed
     - 6,933.9 cells
   * - R083
     - 8bcdab1
     - ``make signoff`` from a clean checkout: SIGNOFF OPEN (power goal), own chain 24 of 25 (overflow), 60.0 min; layout identical to R080's
     - +78.6
     - 0
     - +13.3 (FF), +25.1 (SS)
     - 3
     - 0
     - 43,779 placed
     - 6,848.3 cells; 23,443 core
   * - R084
     - after 708c2af (3.0's netlist)
     - gap run: 3.0's netlist and flow at 0.909 ns; slack, power, drop, electrical
     - +76.8
     - 0
     - +10.8 (FF), +29.8 (SS)
     - 32
     - 0
     - 45,042 placed
     - 6,939.4 cells
   * - R085
     - after 753fbd6
     - base of the grade: synthesis at 0.909 ns, ECO slew with scan_mode free
     - +74.0
     - 0
     - +13.0 (FF), +33.4 (SS)
     - 4
     - 0
     - 44,792 placed, 37,171 synthesized
     - 6,914.8 cells
   * - R086
     - after 753fbd6
     - R085's netlist, south row upside down; slack, power, drop
     - +72.7
     - 0
     - +12.9 (FF)
     - 32
     - 0
     - not counted
     - not counted
   * - R087
     - after 753fbd6
     - R085 with the grade's recovery margins
     - +46.0
     - 0
     - +12.9 (FF), +33.9 (SS)
     - 4
     - 0
     - 44,792 placed
     - 6,901.6 cells
   * - R088
     - after 753fbd6
     - R085's netlist, counter macros 0 and 1 sharing a channel; to global route
     - +46.4 (flow)
     - 0
     - not judged
     - 46
     - not routed
     - not counted
     - not counted
   * - R089
     - after 753fbd6
     - R085's netlist, soft keep-out in front of open pin edges; to global route
     - not judged
     - 0
     - not judged
     - 14
     - not routed
     - not counted
     - not counted
   * - R090
     - after 2c28b9c
     - R086 and R087 together; slack, power, drop, clocks, own chain in part
     - +46.6
     - 0
     - +13.6 (FF), +28.6 (SS)
     - 32
     - 0
     - 44,826 placed
     - not counted
   * - R091
     - after 2c28b9c
     - R085's netlist, only the ingress buffer row upside down; to global route
     - not judged
     - 0
     - not judged
     - 16
     - not routed
     - not counted
     - not counted
   * - R092
     - 7339f4f
     - ``make signoff`` from a clean checkout, 1.1 GHz grade; the final
       layout equalled R090's byte for byte, and the machine stopped during
       the sign-off run
     - +46.6
     - 0
     - +13.6 (FF), +28.6 (SS)
     - 32
     - 0
     - 44,826 placed
     - not counted
   * - R093
     - 7339f4f
     - ``make signoff GRADE=tcx`` in the same checkout, 1.0 GHz grade; final
       DEF and netlist equal to R083's byte for byte; the machine stopped
       during the own chain, after SIGNOFF OPEN as in R083
     - +78.6
     - 0
     - +13.3 (FF), +25.1 (SS)
     - 3
     - 0
     - 43,779 placed
     - 6,848.3 cells; 23,443 core
   * - R094
     - 1375f1f
     - ``make signoff`` from a clean checkout, 1.1 GHz grade, as a trial of
       the whole chain: SIGNOFF PASS, 30 passed; own chain 27 passed, 1 failed (overflow)
     - +46.6
     - 0
     - +13.6 (FF), +28.6 (SS)
     - 32
     - 0
     - 44,826 placed
     - 6,906.9 cells
   * - R095
     - 2e6dca5
     - ``make signoff`` from a clean checkout, 1.1 GHz grade, release 4.0:
       SIGNOFF PASS, 30 passed; own chain 27 passed, 1 failed (overflow)
     - +46.6
     - 0
     - +13.6 (FF), +28.6 (SS)
     - 32
     - 0
     - 44,826 placed
     - 6,906.9 cells; 23,443 core
   * - R096
     - 2e6dca5
     - ``make signoff GRADE=tcx`` in the same checkout, 1.0 GHz grade:
       SIGNOFF OPEN, 29 passed, open: goals (``cell_power_mw``, as R083); own chain 27 passed, 1 failed (overflow, 3 edges); every recorded figure equal to R083's
     - +78.6
     - 0
     - +13.3 (FF), +25.1 (SS)
     - 3
     - 0
     - 43,779 placed
     - 6,848.3 cells; 23,443 core
   * - R097
     - d9f7bf3
     - bench only: the testbench's new rule on the RTL before the core reset
       change; ``core_reset`` fails at both grades (OK status bytes 0.87 to
       8.87 ns after TA), the other eleven runs pass
     - not laid out
     - not laid out
     - not laid out
     - not laid out
     - not laid out
     - not laid out
     - not laid out
   * - R098
     - 36cb106
     - ``make all`` of both grades, sign-off timing, power and drop; 1.1 GHz
       every goal met; 1.0 GHz hold at FF +5.6 ps and ``macro_power_mw``
       23.916 mW over their goals; then the ECO stage's fast pass (1.0 GHz:
       hold +12.3 ps at FF)
     - +50.4 (1.1 GHz), +80.6 (1.0 GHz)
     - 0
     - +13.4 (FF) at 1.1 GHz; +5.6, then +12.3 (FF) at 1.0 GHz
     - 44 (1.1 GHz), 6 (1.0 GHz)
     - 0
     - 44,331 placed (1.1 GHz)
     - 6,904.2 cells (1.1 GHz)
   * - R099
     - 72d46e1
     - ``make signoff`` from a clean checkout, 1.1 GHz grade, as a trial:
       SIGNOFF PASS, 30 passed; own chain 26 passed, 2 failed (overflow,
       idle power unmeasured)
     - +50.4
     - 0
     - +13.4 (FF), +24.8 (SS)
     - 44
     - 0
     - 44,331 placed
     - 6,904.2 cells
   * - R100
     - a86da23 with the flow changes of 34cb91f, 7c816a8 and 8e07de2
     - ``make all GRADE=tcx`` with the south row turned and the ECO stage's
       fast pass, sign-off timing, power and drop: every goal met but
       ``cell_power_mw`` (14.586 mW, pending)
     - +78.0
     - 0
     - +13.2 (FF), +32.2 (SS)
     - 1
     - 0
     - 44,308 placed
     - 6,874.2 cells
   * - R101
     - 8e07de2
     - ``make signoff`` from a clean checkout, 1.1 GHz grade, release 4.1:
       SIGNOFF PASS, 30 passed; own chain 27 passed, 1 failed (overflow)
     - +50.4
     - 0
     - +13.4 (FF), +24.8 (SS)
     - 44
     - 0
     - 44,331 placed, 36,829 synthesized
     - 6,904.2 cells; 23,443 core
   * - R102
     - 8e07de2
     - ``make signoff GRADE=tcx`` in the same checkout, 1.0 GHz grade,
       release 4.1: SIGNOFF OPEN, 29 passed, open: goals
       (``cell_power_mw``); own chain 27 passed, 1 failed (overflow, 1 edge)
     - +78.0
     - 0
     - +13.2 (FF), +32.2 (SS)
     - 1
     - 0
     - 44,308 placed, 37,013 synthesized
     - 6,874.2 cells; 23,443 core

Records
-------

- `R001 first synthesis and placement at CAL_DEPTH 80 <r001-first-synthesis.rst>`_
- `R002 CAL_DEPTH 160 <r002-depth-160.rst>`_
- `R003 register file clocks and the clock tree <r003-register-file-clocks.rst>`_
- `R004 global and detailed routing <r004-routing.rst>`_
- `R005 sign-off timing of the routed layout <r005-signoff-timing.rst>`_
- `R006 first whole sign-off run <r006-signoff.rst>`_
- `R007 to R010 the revised RTL through the flow <r007-review-fixes.rst>`_
- `R011 to R017 closure on the frozen outline <r011-closure.rst>`_
- `R019 to R023 ECO 1 and release 1.1 <r019-eco1.rst>`_
- `R024 to R038 revision 2.0 <r024-revision2.rst>`_
- `R039 to R043 ECO 2 and release 2.1 <r039-eco2.rst>`_
- `R044 to R063 revision 3.0 <r044-revision3.rst>`_
- `R064 to R083 revision 3.0, fourth attempt and release <r064-revision3-fourth.rst>`_
- `R084 to R096 revision 4.0, the 1.1 GHz grade, and release 4.0 <r084-revision4.rst>`_
- `R097 to R102 delayed core reset and release 4.1 <r097-core-reset.rst>`_

``runs/signoff.csv`` holds the main figures of both grades as the sign-off
command wrote them with ``--record`` in release 4.1's runs, R101 (1.1 GHz,
``tcx_g11``) and R102 (1.0 GHz, ``tcx``); later whole runs are held to them
within 2%. Releases 1.0 to 4.0 keep theirs at their own commits.
