Run 20: release run of the four releases, clean clone
=====================================================

A clean clone of the project, with the locked limits beside it, rebuilt
releases 1.0 to 1.3 from their sources and ran the four sign-off
configurations with the release bars (``--release``), under which nothing may
stay open, together with each release's own checks, equivalence proofs,
compares, views checks and hand-off sets. Its build folder was empty at the
start.

It ran as ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=6`` from
commit d1f4d08. After release 1.0's sign-off, release 1.1's views stopped on a
missing ``metal.mk`` in the ECO's root, which links the make files one by one
and did not yet link release 1.3's. The fix (commit ea86f3e) was pulled into
the clone, and the rest of ``make signoff``'s steps ran from a script in the
order that target gives, with the last three sign-offs side by side (``-j 5``
each). Three more faults showed on the way, each fixed by a commit pulled into
the clone before the step that needed it:

* The metal stages' constraints had no rule in a clean build (3c26f73), so
  release 1.3's first layout step stopped at once.
* The committed patch still had fourteen bench runs (e1033ca), twelve being
  sign-off's limit. Release 1.3's patched copy, synthesis, both proofs and
  compare were made again from it before its sign-off.
* The committed shift views carried the grade's header (cfc8b93), where the
  clean build writes release 1.3's.

The layouts, views and own checks already built did not depend on any of
these, and the clone ended on commit cfc8b93 with a clean tree, which each
hand-off manifest names.

Results
-------

The whole run took 187 minutes of wall time: 65 minutes to release 1.0's
sign-off, two to fix, and 120 for the rest.

=======  ======================================  ===========================  ========
release  configuration                           verdict with ``--release``   minutes
=======  ======================================  ===========================  ========
1.0      ``carrier_recovery``                    SIGNOFF PASS, 32 passed      about 30
1.1      ``carrier_recovery-eco``                SIGNOFF PASS, 33 passed      51
1.2      ``carrier_recovery_140``                SIGNOFF PASS, 33 passed      47
1.3      ``carrier_recovery_140-metal``          SIGNOFF PASS, 33 passed      42
=======  ======================================  ===========================  ========

Release 1.3's run ended with:

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  frozen       6 of 6 items passed, 402 s
   PASS  drc          3 of 3 items passed, 1534 s
   PASS  faults       12 of 12 items passed, 533 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS carrier_recovery_140-metal: 33 passed; not applicable: levels

Every final DEF and netlist of the four releases rebuilt byte for byte equal
to the working build's, which for releases 1.0 to 1.2 is run 17's, and so did
every release's LEF and Liberty views, which equal the committed ones. The
own checks passed for every release (7 of 7 each), the equivalence checker
proved release 1.3's patched netlist and routed netlist equal to its patched
RTL, ``make metal-compare-gds`` found only the nine metal and via layers
changed, ``make grade-compare`` and ``make metal-compare`` passed, and ``make
handoff`` built the four sets with their manifests, each cell check finding
no exception.
