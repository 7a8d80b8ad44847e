Run 24: make signoff of the five releases, clean clone
======================================================

From a clean checkout of commit d3e3f2a, ``make signoff`` stopped at release
1.4's equivalence step with exit 2, after the earlier steps, release 1.0's
sign-off among them, had passed:

.. code-block:: text

   make[2]: *** [Makefile:132: build/equiv/final/passed] Error 2
   make[1]: *** [low_power.mk:124: low-power-equiv] Error 2
   make: *** [Makefile:349: signoff] Error 2

The step proved release 1.4's routed netlist against its RTL in one job of the
equivalence checker, with synthesis's stages as hints. On release 1.4 rebuilt
from the sources, ``make low-power-equiv`` ended in that job as in runs 22
and 23:

.. code-block:: text

   diagnosis: 756 registers have no partner
   Verdict: INCONCLUSIVE (exit 2): budget-exhausted 44 compare points are not decided:
     _3345_[10]@1, _3345_[11]@1, ...

The undecided points are data inputs of the CORDIC stage registers, with
1,872 to 2,639 gates each in their cones. The hints lead only as far as
synthesis's netlist. The 756 stores without a partner are what layout adds:
697 clock gates (the leaf gates' copies and the spare clock gates) and 59
spare flops. Each of the two steps on its own ended in seconds. The job on synthesis's netlist passed in 12.7 s, and a job
of the routed netlist against synthesis's netlist, with both read as library
cells and no hints, passed in 5.5 s with 18,883 compare points. A direct job
with synthesis's netlist added to the hints as a middle stage was still
searching after 11 minutes, and was stopped.

Fix
---

Release 1.4's routed netlist is now proved in those two jobs (commits
e47dd77 and 166bb56). The first proves synthesis's netlist equal to the RTL.
The second proves the routed netlist equal to synthesis's netlist, under the
same mode (``replace``), clocks and constant (``scan_en`` at 0). Each power-up
of the routed netlist acts as one of synthesis's netlist, and each of those as
one of the RTL, so together they prove the routed netlist equal to the RTL.
``make equiv-netlist-fault``, run by CI, swaps one NAND of the register port
for a NOR in a copy of synthesis's netlist, and the second job ends
NOT-EQUIVALENT on it in 3 s. The other releases' proofs are unchanged.

The run
-------

A clean clone of commit 166bb56, with an empty build folder, ran ``make
signoff`` with sign-off's default bars and 8 cores for each sign-off. The
clone had no locked files beside it, so sign-off's lock check had nothing to
compare and was not applicable. ``signoff lock`` passes on the working tree
at the same commit.

=======  ================================  =========================  ========
release  configuration                     verdict                    minutes
=======  ================================  =========================  ========
1.0      ``carrier_recovery``              SIGNOFF PASS, 31 passed    24
1.1      ``carrier_recovery-eco``          SIGNOFF PASS, 32 passed    27
1.2      ``carrier_recovery_140``          SIGNOFF PASS, 32 passed    28
1.3      ``carrier_recovery_140-metal``    SIGNOFF PASS, 32 passed    29
1.4      ``carrier_recovery_lp``           SIGNOFF PASS, 32 passed    35
=======  ================================  =========================  ========

Release 1.4's equivalence step passed:

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace,
     with registers free (not paired one to one), assuming inputs held at constants: scan_en=0; ...

``make signoff`` ended with exit 0 after 225 minutes, of which 143 were the
five sign-offs. Every other step passed too: each release's equivalence
proofs, views, own checks, floorplan checks and compares, release 1.3's GDS
compare, and ``make handoff``, which built the five sets with their views
checks and found no cell outside the approved list. Release 1.4's sign-off ended with:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 84 s
   PASS  rtl          7 of 7 items passed, 675 s
   PASS  drc          3 of 3 items passed, 1836 s
   PASS  faults       19 of 19 items passed, 278 s
   SIGNOFF PASS carrier_recovery_lp: 32 passed; not applicable: lock, levels

Its figures equal run 23's: setup +1.385 ns, hold +0.098 ns at the fast
corner, 37.67 mW on the workload, 42,319 cells synthesized and 50,463 placed.
Every final DEF and netlist of the five releases rebuilt byte for byte equal
to the working build's. The GDS files were not compared byte for byte, and
sign-off's DRC and LVS passed on the clone's.

The run used the default bars, not ``--release``, and ran its steps one after
another, so the release run of the five releases and a ``make -j`` form of
the target are still to come.
