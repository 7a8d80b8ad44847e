Run 11: release run from a clean clone
======================================

A clean clone of commit 3711dcb, beside the locked limits, with ``build`` an
empty folder, ran ``make signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=10``:
synthesis, the whole layout, the views, the own checks, the hand-off set and
the whole sign-off with its release bars, under which nothing may stay open.
The RTL and the layout's inputs are those of run 10.

``make signoff`` took 44 minutes. The layout's DEF and netlist came out
identical, byte for byte, to run 10's. The own checks passed (``own checks: all
7 passed``, the views within 0.5 ps of the block in both modes at every
corner), and ``make handoff`` built the set with no unlisted cell in the routed
DEF (174,460 instances with fill), the routed netlist or the set's netlist
(48,282 each). Sign-off gave SIGNOFF PASS with its release bars. The lock
check passed against the locked limits, the goals check held the die area to
the frozen outline (3,753,195 um2), the rebuilt check found the seven committed
views equal to the ones just built, and the record check found all 21 figures
within 2% of run 10's. Its last lines:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1064 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       8 of 8 items passed, 123 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS carrier_recovery: 32 passed; not applicable: frozen, levels

Setup +1.365 ns, hold +0.097 ns, port register skew 0.086 ns and IR drop
0.083% equal run 10's. Under the release bars the DRC check left out the kit's
extra rules, as it does for a release of over 10,000 cells, and took 18 minutes
where run 10's took 52. Run 10 ran them on the same GDS and found no marker.
Density was checked in neither run.

The figures of ``runs/signoff.csv`` are those that run 10 recorded. Run 11
compared its own with them and did not write them again.
