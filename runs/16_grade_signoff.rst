Run 16: whole sign-off of the 140 MHz grade
===========================================

The grade's final layout (run 15, layout 5, patch of commit 555e2b5 with the
view headers of commit 0d9d76f) went through the grade's whole sign-off
(``signoff run signoff/carrier_recovery_140.toml -j 6``), ``make
grade-own-checks``, ``make grade-equiv``, ``make grade-compare`` and ``make
grade-handoff``, on the build of commit 0d9d76f. The configuration includes
the locked 140 MHz limits, keeps release 1.1's ports, pins, pin order and
outline under ``[frozen]``, plants release 1.1's ten faults on the grade's
copy, and compares the views in ``grade/views`` with the ones just built.

Sign-off
--------

The whole run took 60 minutes on six threads, 55 of them in DRC with the
kit's extra rules, and gave SIGNOFF PASS with 33 checks passed and levels not
applicable. Its last lines:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2283 s
   PASS  drc          3 of 3 items passed, 3280 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       10 of 10 items passed, 314 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS carrier_recovery_140: 33 passed; not applicable: levels

The record check compared the run with the figures that commit c72982a
recorded from the same layout. Coverage is 100% of lines and 99.6% of
branches, and the mutants check caught 27 of 30 and 19 of 20, with release
1.1's four survivors (11, 28, 30 and 107). The frozen check's figures count
the whole layout as new (15,522 cells added, 10,747 removed), since the grade
keeps only the ports, pins and outline; the LVS check took the spare cells as
ordinary cells, and the rtl check rests 491 of 18,752 compare points on
random cycles, most of them frame timing's window registers, as in release
1.1.

======================================  ==============================  ==============================
figure                                  release 1.2, run 16             release 1.1, run 12
======================================  ==============================  ==============================
period                                  7.142 ns                        8.695 ns
setup slack (TNS)                       +0.492 ns (0)                   +1.024 ns (0)
hold slack, slow, typical, fast         +0.333, +0.188, +0.096 ns       +0.329, n/a, +0.099 ns
shift mode setup, slow corner           +6.107 ns                       n/a
port register skew                      0.126 ns                        0.084 ns
``clk`` mean at the registers, slow     2.187 ns                        1.955 ns
clock slew at the registers, typical    55 ps                           n/a
throughput, latency                     140.017 Msym/s, 8,856 cycles    115.009 Msym/s, 8,856 cycles
power on the workload, typical          69.6 mW                         56.2 mW
static IR drop, worst rail              0.119%                          0.082%
synthesized cells                       44,420                          41,747
placed cells, cell area                 53,325, 802,460 um2             48,550, 764,673 um2
utilization                             56.0%                           54.9%
wire length                             2.285 m                         2.208 m
DRC and router markers, LVS             0, 0, clean                     0, 0, clean
======================================  ==============================  ==============================

Own checks and the rest
-----------------------

``make grade-own-checks`` passed all seven:

.. code-block:: text

   scan shift: PASS, 9 chains of 675 675 675 675 675 675 675 675 124 flops (5524) ...
   unknowns after reset: PASS, 12000 cycles from unknown registers, RTL: 0 unknown ...
   clock tree: PASS, insertion delay 1.223 to 2.366 ns against 2.70 ns, port register skew 0.127 ns
   area: PASS, ... utilization 53.6% at the start (target 53%) and 56.0% now, hold repair
     588 cells of 4812 um2, 0.60% of 802460 um2 of cells (limit 8%)
   idle power: PASS, standard cells 7.997 mW idle against 68.278 mW at full load, 11.7% against 15%
   views: all 6 modes and corners passed
   worst paths: setup +0.492 ns at the slow corner, hold +0.096 ns at the fast corner

The equivalence checker proved the grade's synthesized netlist and its routed
netlist equal to its RTL (EQUIVALENT, exit 0, with ``scan_en`` at 0). It
matches registers freely, so the spare flops need no partner in the RTL. ``make grade-compare`` passed at
both periods and its two bad inputs failed it, and ``make grade-unit`` passed
all 11 unit benches. The floorplan and scan check that CI holds release 1.0's
placement to passed unchanged on the grade's (``make grade-check-floorplan``:
start 53.6%, placed 54.9%, chains of 675 flops and 124). ``make grade-handoff`` built the set in
``build/grade/handoff`` after the views check, and the cell check found no
unlisted cell in the routed database (177,641 instances with fill), the routed
netlist and the set's netlist (53,333 instances each).

The views agree with the block timed alone to 0.5 ps of optimism and 0.4 ps
of pessimism in both modes at every corner. With sign-off's drivers at the
pins the slow views are up to 39 ps optimistic, at ``reg_rdata[7]``, against
26 ps in release 1.1. That error is reported and not held to the 2 ps rule
(integration notes, Timing model limits).

What was not run
----------------

The whole sign-off was run in the working tree, not from a clean clone; run 17
repeated it from one with the release bars. DRC ran without the density rules
and without fill, as for releases 1.0 and 1.1.
