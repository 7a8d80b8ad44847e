Runs
====

One row for each run that reached a stage worth recording. Timing is at the slow
corner (1.08 V, 125 C) with 5% derates and 300 ps setup uncertainty, in the
functional view. Before the clock tree the clocks are ideal and the wires are
estimated from placement, so hold figures there only show where the tree must
help.

.. list-table::
   :header-rows: 1

   * - run
     - RTL, flow
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - worst hold (ns)
     - overflow
     - DRC
     - cells
     - cell area (um2)
   * - 01 trial synthesis
     - ea4b2ef, 5ebf957
     - synthesis
     - -1.18 (synthesis report, ideal wires)
     - -171
     - n/a
     - n/a
     - n/a
     - 49,407
     - 712,521
   * - 02 first placement
     - ea4b2ef, 5ebf957
     - detailed placement
     - +0.852
     - 0
     - -0.573 (SRAM inputs, ideal clocks)
     - 0 (trial global route)
     - not run
     - 54,736
     - 799,691 (scan netlist)
   * - 03 second issue, placement
     - 0eb1fea
     - detailed placement
     - +1.124
     - 0
     - -0.635 (SRAM inputs, ideal clocks)
     - 0 (trial global route)
     - not run
     - 42,089
     - 614,290 (before scan)
   * - 04 routed layout
     - 0eb1fea, 0897643
     - ECO and GDS
     - +1.490 (sign-off)
     - 0
     - +0.305 (sign-off; +0.087 at the fast corner)
     - 0
     - 0
     - 49,098
     - 755,928
   * - 05 first whole sign-off
     - 0eb1fea, 6f29813
     - sign-off (crossings, drc, record failed)
     - +1.490
     - 0
     - +0.087 (fast corner)
     - 0
     - 520 (NW.b1)
     - 49,098
     - 755,928
   * - 06 RTL freeze, whole sign-off
     - d17dbe2
     - SIGNOFF PASS
     - +1.300
     - 0
     - +0.091 (fast corner)
     - 0
     - 0
     - 48,318
     - 753,199
   * - 07 hand-off views
     - d17dbe2, d287ca7
     - views of run 06's layout, rebuilt check
     - as 06
     - as 06
     - as 06
     - as 06
     - as 06
     - as 06
     - as 06
   * - 08 register port fix, whole sign-off
     - 8453f02, b851057
     - SIGNOFF PASS
     - +1.268
     - 0
     - +0.086 (fast corner)
     - 0
     - 0
     - 47,997
     - 752,390
   * - 09 clock tree by region, both placements
     - 8453f02 and d17dbe2, 27cf2d6
     - routed, sign-off clocks, slack and electrical
     - +1.366 (run 08's placement), +1.347 (run 06's)
     - 0
     - +0.097, +0.099 (fast corner)
     - 0
     - 0 (router)
     - 48,282, 48,808
     - 760,197, 763,480
   * - 10 closing whole sign-off
     - 8453f02, fb1b763
     - SIGNOFF PASS
     - +1.365
     - 0
     - +0.097 (fast corner)
     - 0
     - 0
     - 48,282
     - 760,197
   * - 11 release run, clean clone
     - 8453f02, fb1b763 (tree of 3711dcb)
     - SIGNOFF PASS with the release bars
     - +1.365
     - 0
     - +0.097 (fast corner)
     - 0
     - 0
     - 48,282
     - 760,197
   * - 12 release 1.1, ECO on run 11's database, whole sign-off of the ECO
     - 8453f02 with the acquisition patch, ECO stages of d405cd8
     - SIGNOFF PASS (ECO configuration)
     - +1.024
     - 0
     - +0.099 (fast corner)
     - 0
     - 0
     - 48,558 (466 added, 190 removed)
     - 764,673
   * - 13 release run of both releases, clean clone
     - tree of 1473459
     - SIGNOFF PASS for both configurations with the release bars
     - +1.365 (1.0), +1.024 (1.1)
     - 0
     - +0.097, +0.099 (fast corner)
     - 0
     - 0
     - 48,282, 48,558
     - 760,197, 764,673
