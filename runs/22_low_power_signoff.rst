Run 22: whole sign-off of release 1.4
=====================================

Release 1.4's configuration (``carrier_recovery_lp``, with the locked power
goal of 45.0 mW) was run whole with ``--record`` on the layout of commit
f236d22's patch, and ``make low-power-own-checks``, ``make
low-power-scan-fault``, ``make low-power-check-floorplan`` and the equivalence
checker ran on the same layout.

A first layout
--------------

The first routed layout of the leaf gates (run 21's L2) went through most of a
whole run before it was stopped. Every check that had ended passed but two:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1301 s
         fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
         note: survivors were not tried for equivalence: the design has a loop or a
         cell that the prover cannot model
   ERROR rtl          0 of 1 items passed, 240 s
         error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2

The slot buffer's capture, write data and write address registers were
arrays written from several gated clocks, one for each bank or channel, so
they stayed memories whose write ports sit on different clocks, which neither
the mutant prover's model nor the rtl check's reader can take. With each
bank's and channel's register in its own generate block and the arrays only
wires to them, no register is written on two clocks, and Yosys finds no memory
left in the design. The lint waiver that the arrays needed went too. The
function is unchanged (the compare and every bench run pass), and the layout
was made again from synthesis on.

Results
-------

The second layout: synthesis 42,105 standard cells and 8 SRAMs, 50,907
standard cells routed, 709 leaf gate copies from the 32 RTL gates and 28
spare gates, 342 of the 737 raised to the leaves' depth.

================================  ==========================================
check                             result
================================  ==========================================
power on the workload (typical)   37.85 mW against 45.0 mW (release 1.1: 56.17)
setup, slow corner                +1.411 ns (release 1.1: +1.024)
hold, fast corner                 +0.092 ns
register port inputs, hold        +0.306 ns at the fast corner (target +0.2)
latest ``clk`` sink               2.346 ns (clock tree check), limit 2.7
idle power                        12.3%, 4.515 of 36.831 mW (limit 15% and 6.03 mW)
hold buffers                      676 cells, 0.83% of the cell area
scan chains                       8 of 676 or 677 flops and 1 of 124, all shifting
mutants                           27 of 30 and 18 of 20 caught
================================  ==========================================

The survivors are release 1.3's three (the acknowledge synchronizer's clear,
``peak_valid`` without reset, the correlator's clock enable stuck on) and two
in control logic: the slot buffer's write of the unfinished word, which
releases 1.1 and 1.2 had drawn as 107, and bit 12 of the priming count
inverted. That count only feeds the compare with the last priming value, which
has bit 12 clear, and with the bit inverted the counter's read value is the
true count on every odd step, so ``reading`` rises on the same edge. No test can
catch it, and the prover gave up on the counter's 8,846 steps.

The equivalence checker proved synthesis's netlist equal to release 1.4's RTL
in about two minutes. On the routed netlist of the first layout it ended
INCONCLUSIVE when its 3,600 s budget ran out, with 43 compare points in the
CORDIC pipelines undecided, and it was not run again on the second. That
proof stays open. Sign-off's equiv check (the routed netlist against
synthesis's) and its rtl check (against the RTL) passed.

The whole run ended:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4572 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       19 of 19 items passed, 685 s
   SIGNOFF PASS carrier_recovery_lp: 32 passed; not applicable: levels, record

with power 37.852 mW, setup +1.411 ns, hold +0.092 ns, port skew 0.313 ns,
clock pin slew 146.8 ps at typical against 150 ps, and IR drop 0.080%. The
nineteen faults are release 1.3's twelve, redone on release 1.4's sources
(one, the smoothing fault, refreshed for the estimator's new lines), and a
gate that closes a cycle early in each of the seven gated units. The views
check passed in both modes at every corner, to 0.5 ps of optimism, the scan
shift check passed on all nine chains and failed, as it must, with the held
word's gate's test enable cut (``make low-power-scan-fault``: chain 5, 21 of
64 bits wrong), and the floorplan check passed. ``runs/signoff.csv`` holds the
run's figures.

Not done in this run: the release run of the five configurations from a clean
clone with ``--release``, and ``make signoff`` as one call. The run took 75
minutes, most of it the DRC deck (4,572 s) on a machine shared with other
runs.
