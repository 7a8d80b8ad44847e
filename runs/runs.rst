Runs
====

One row for each run that reached a stage worth recording. Timing is at the slow
corner (1.08 V, 125 C) with 5% derates and 300 ps setup uncertainty, in the
functional view. Before the clock tree the clocks are ideal and the wires are
estimated from placement, so hold figures there only show where the tree must
help. Runs 14 to 16 and from 18 on time ``clk`` at 7.142 ns, the 140 MHz
grade's period, run 17 both periods, and the others 8.695 ns.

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
   * - 14 release 1.1 at 7.142 ns
     - release 1.1's layout; constraints of 4180869
     - timing of the routed layout; its netlist laid out again to global route
     - -0.529 (frame timing)
     - not measured
     - +0.099 (fast corner)
     - 2 routing cells (its netlist laid out again)
     - n/a
     - 48,558
     - 764,673
   * - 15 grade layouts 1 to 5
     - release 1.1's RTL at 7.142 ns; patches of 4180869 to 555e2b5
     - routed and ECO; early sign-off checks
     - +0.363 to +0.553; +0.492 (layout 5)
     - 0
     - +0.089 to +0.110; +0.096 (layout 5)
     - 0
     - 0 (router)
     - 53,325 (layout 5)
     - 802,460 (layout 5)
   * - 16 whole sign-off of the 140 MHz grade
     - build of 0d9d76f (layout of 555e2b5)
     - SIGNOFF PASS (grade configuration)
     - +0.492
     - 0
     - +0.096 (fast corner)
     - 0
     - 0
     - 53,325
     - 802,460
   * - 17 release run of the three releases, clean clone
     - tree of 0d9d76f
     - SIGNOFF PASS for the three configurations with the release bars
     - +1.365 (1.0), +1.024 (1.1), +0.492 (1.2)
     - 0
     - +0.097, +0.099, +0.096 (fast corner)
     - 0
     - 0
     - 48,282, 48,558, 53,325
     - 760,197, 764,673, 802,460
   * - 18 release 1.3 patch and metal layouts 1 to 4
     - release 1.2's database; patches of eb50dee to 3ee0515
     - patched netlist proved; metal route, extraction and GDS
     - -0.836, -1.038, +0.243, +0.061; +0.243 (layout 3)
     - -9.5, -12.9, 0, 0
     - +0.096, +0.096, +0.096, +0.043 (fast corner)
     - 0
     - 0 (router)
     - 53,325 (no cell added)
     - 802,460
   * - 19 whole sign-off of release 1.3
     - build of e1033ca (layout 3 of run 18)
     - SIGNOFF PASS (release 1.3 configuration, figures recorded)
     - +0.244
     - 0
     - +0.096 (fast corner)
     - 0
     - 0
     - 53,325
     - 802,460
   * - 20 release run of the four releases, clean clone
     - tree of cfc8b93
     - SIGNOFF PASS for the four configurations with the release bars
     - +1.365 (1.0), +1.024 (1.1), +0.492 (1.2), +0.244 (1.3)
     - 0
     - +0.097, +0.099, +0.096, +0.096 (fast corner)
     - 0
     - 0
     - 48,282, 48,558, 53,325, 53,325
     - 760,197, 764,673, 802,460, 802,460
   * - 21 release 1.4 levers at the clock tree stage (L0 to L3), and L2 routed
     - 864f535, release 1.4 patch
     - clock tree for each lever; L2 to the final ECO
     - +1.124 (L0), +1.187 (L1b), +0.764 (L2) at the tree; +1.373 routed (flow)
     - 0
     - +0.098, +0.097, +0.095 at the tree; +0.083 routed (fast corner)
     - n/a at the tree; 0 routed
     - 0
     - 42,113 synthesized
     - 794,812 routed
   * - 22 whole sign-off of release 1.4
     - patch of f236d22
     - SIGNOFF PASS, 32 passed (``carrier_recovery_lp``)
     - +1.411
     - 0
     - +0.092 (fast corner)
     - 0
     - 0
     - 42,105 synthesized, 50,907 routed
     - 795,221
   * - 23 release 1.4 with the register port mended
     - patch of 759b10f
     - SIGNOFF PASS, 32 passed (``carrier_recovery_lp``)
     - +1.385
     - 0
     - +0.098 (fast corner)
     - 0
     - 0
     - 42,319 synthesized, 50,463 routed
     - 786,559
   * - 24 make signoff of the five releases, clean clone
     - tree of 166bb56
     - SIGNOFF PASS for the five configurations, default bars
     - +1.365 (1.0), +1.024 (1.1), +0.492 (1.2), +0.244 (1.3), +1.385 (1.4)
     - 0
     - +0.097, +0.099, +0.096, +0.096, +0.098 (fast corner)
     - 0
     - 0
     - 48,274, 48,550, 53,325, 53,325, 50,463 placed
     - 760,197, 764,673, 802,460, 802,460, 786,559
