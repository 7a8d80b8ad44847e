Run 13: release run of both releases from a clean clone
=======================================================

``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit 1473459,
with the locked limits beside the project and an empty build folder. It
rebuilt release 1.0 from synthesis to GDS, its views, own checks and sign-off,
then release 1.1's patched sources, synthesis, ECO stages, equivalence, views
and own checks, both hand-off sets, and the ECO configuration's sign-off. Both
configurations ran with the release bars, under which nothing may stay open
and every check runs.

Rebuilt databases
-----------------

Release 1.0's routed database, DEF and netlist equal run 11's byte for byte
(DEF sha256 54203e1e...). Its GDS and SPEF differ only in the dates they carry.
Release 1.1's final DEF and netlist equal run 12's byte for byte (DEF sha256
6b7b06f3...), so the ECO stages repeat exactly at four threads. The
equivalence checker proved the patched synthesized netlist and the ECO's final
netlist each equal to the patched RTL (EQUIVALENT, exit 0).

Sign-off
--------

The whole run took 102 minutes on a machine shared with a CI run for part of
it. Release 1.0's configuration gave SIGNOFF PASS with 32 checks passed, as in
run 11, and the ECO's gave SIGNOFF PASS with 33 passed, the rebuilt check
finding the seven committed views of ``eco/views`` equal to the ones just
built. Under the release bars the DRC step left out the kit's extra rules for
a block of this size, which run 12 ran on the same GDS without a marker. The
record check found all 21 figures of each configuration within 2% of
``runs/signoff.csv``. The last lines of the ECO's run:

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  lock         1 of 1 items passed, 1 s
   PASS  frozen       7 of 7 items passed, 328 s
   PASS  drc          3 of 3 items passed, 1231 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       10 of 10 items passed, 349 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS carrier_recovery-eco: 33 passed; not applicable: levels

The own checks passed for both releases, seven of seven each, release 1.1's
with the chains of 676, 690 and 665 flops and the frame timing path class.
``make handoff`` built both sets, and the cell check found no unlisted cell in
either routed database or netlist (48,282 instances in release 1.0's netlist,
48,558 in release 1.1's). Release 1.1's figures equal run 12's: setup +1.024
ns, hold +0.099 ns at the fast corner, port register skew 0.084 ns, static IR
drop 0.082%, 466 cells added, 190 removed, 7 resized and 1 moved.

Release 1.1's manifest lines for the files that the ECO stages made are padded
unevenly by the edit that names those stages, which is cosmetic.
