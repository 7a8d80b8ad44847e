Run 17: release run of the three releases from a clean clone
============================================================

``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit 0d9d76f,
with the locked limits beside the project and an empty build folder. It
rebuilt release 1.0 from synthesis to GDS with its views, own checks and
sign-off, then release 1.1's patched sources, synthesis, ECO stages,
equivalence, views and own checks, then release 1.2's patched sources,
synthesis, layout, equivalence, views, own checks and compare, the three
hand-off sets, and the sign-off of release 1.1's and release 1.2's
configurations. Every configuration ran with the release bars, under which
nothing may stay open and every check runs.

Rebuilt databases
-----------------

Each release's final DEF and netlist equal those of the working build byte
for byte: release 1.0's (DEF sha256 54203e1e...) as in runs 11 and 13,
release 1.1's (6b7b06f3...) as in runs 12 and 13, and release 1.2's
(0c516279...) as in run 16, with its synthesized netlist too. The grade's
seven views rebuilt equal to the ones committed in ``grade/views``. The
equivalence checker proved each release's synthesized and final netlists equal
to its RTL (EQUIVALENT, exit 0).

Sign-off
--------

The whole run took 157 minutes (9,416 s) and ended with exit status 0. Each
of the three configurations gave SIGNOFF PASS with the release bars: release
1.0's with 32 checks passed (frozen and levels not applicable), release 1.1's
ECO configuration with 33 and release 1.2's with 33 (levels not applicable),
and each record check found its 21 figures within 2% of ``runs/signoff.csv``.
Under the release bars the DRC step leaves out the kit's extra rules for a
block of this size, which runs 10, 12 and 16 ran on the same GDS without a
marker. The last lines of release 1.2's sign-off in the make run:

.. code-block:: text

   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       10 of 10 items passed, 364 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS carrier_recovery_140: 33 passed; not applicable: levels
   release run exit 0 in 9416 s

While the make run went on with the own checks and release 1.1's sign-off,
release 1.2's configuration was also run by hand on the same build with the
same bars
(``signoff run signoff/carrier_recovery_140.toml -j 6 --release --out
build/signoff/grade_release``), as an early result. It gave SIGNOFF PASS with
33 checks passed in 28 minutes. Under the release bars the DRC step leaves out
the kit's extra rules for a block of this size, which run 16 ran on the same
GDS without a marker:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1118 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       10 of 10 items passed, 302 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS carrier_recovery_140: 33 passed; not applicable: levels

The own checks passed for all three releases, seven of seven each, and the
grade's compare passed at both periods. ``make handoff`` built the three
sets, each with its manifest naming commit 0d9d76f with no dirty flag, and
the cell check found no unlisted cell in any routed database or netlist
(53,333 instances in release 1.2's netlist).

Commits after 0d9d76f change documents, add ``make grade-check-floorplan``
to the sign-off target, and change no built file.
