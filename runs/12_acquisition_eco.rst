Run 12: the acquisition change as an ECO on release 1.0's routed database
==========================================================================

Release 1.1 changes frame timing's acquisition (plan, Frame timing): a search
of 40 decisions that keeps the largest peak as the candidate header, and a
confirmation where its next header is due. The change was made as a patch to
the RTL, model, test cases and bench (``eco/acquisition.patch``), synthesized
with release 1.0's settings, and built by the ECO stages on release 1.0's
routed database as ``make layout`` rebuilds it. The ECO stages are those of
commit d405cd8 and the patch that of commit ce76e27, and the figures come from
the whole sign-off of the ECO's configuration (``signoff run
signoff/carrier_recovery_eco.toml -j 8``), from ``make eco-own-checks`` and from
the stages' own reports. The patch of commit cbbc8e4 changes one assertion and
leaves the netlist as it was, and run 13 rebuilt the same layout from it.

Sign-off
--------

The whole run took 73 minutes on eight threads, 67 of them in DRC with the
kit's extra rules, and gave SIGNOFF PASS with 32 checks passed (rebuilt,
which had no committed view yet, and levels not applicable). Its last lines:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 506 s
           note: placement: frozen.except allows 191 changes
           note: clock_tree: frozen.except allows 40 changes
   PASS  drc          3 of 3 items passed, 4023 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       10 of 10 items passed, 349 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS carrier_recovery-eco: 32 passed; not applicable: rebuilt, levels

Coverage on the patched design is 100% of lines and 99.6% of branches, and the
mutants check caught 27 of 30 and 19 of 20, with the same four survivors as
release 1.0 (the slot buffer's is drawn as 107 here) and none in the new logic.
The ten deliberate faults are release 1.0's eight, on the patched design, and
two on the new logic: a search that keeps its first peak, and a lock on the
first peak after the search, in the window or not. The acquisition run catches
both.

Synthesis of the patched RTL
----------------------------

Synthesis of the patched RTL gave 41,755 cells against release 1.0's 41,431,
with 40 new registers and none removed or renamed: ``searching``,
``confirming``, ``search_count[5:0]`` and ``best_magnitude[15:0]`` in frame
timing, and ``peak_magnitude[15:0]`` in the correlator. Frame timing grew by
150 cells and the correlator by 45. The other 129 come from synthesis building
unchanged units differently (the pilot estimator alone by 144), so a
comparison of cone structure would have marked about 3,000 endpoints as
changed.

The netlist stage therefore compares function. It reads the release database,
release 1.0's synthesized netlist and the new one into one graph, with
registers, ports and macro pins as shared inputs, groups equal-looking nodes by
random simulation and proves or refutes each pair by SAT. Of 18,772 endpoints,
222 changed, at 142 registers: the 40 new ones, 100 in frame timing that
follow the new frame start condition (``decision_index``, ``frame_count``,
``frame_event_*``, ``locked`` and the derotated stream's counters among them),
and two bits of the register port's read data, for the ``ID`` value.

=================================  ==========  =================================
netlist stage                      cells       note
=================================  ==========  =================================
cone copied from the new netlist   388         40 scan flops, 66 inverters, one
                                               tie cell, 281 other gates
release gates rewired in place     106         same master, same place, new
                                               input nets
release cells swept                190         16 of them repair buffers, no
                                               hold cells
=================================  ==========  =================================

Without reusing equal release gates the cone would have been 494 cells. The
stage's own check proves all 18,763 endpoints of the patched database equal
to the new netlist, and the equivalence checker proved the patched netlist
equal to the patched RTL (exit 0). With one added NAND turned into a NOR, the
stage's check fails (``make eco-netlist-fault``), and so does the equivalence
checker on a NAND of the register port turned into a NOR (not equivalent,
exit 1). The same swap in frame timing had no verdict from the equivalence
checker after 11 minutes and was stopped.

Placement, route and repair
---------------------------

Every release cell is locked while the new cells are placed and legalized.
Each new flop then moves from its provisional leaf to the nearest leaf of its
own clock branch, and is stitched into the nearest scan chain between two
neighbouring flops. Chains 3, 4 and 5 grew from 664, 663 and 664 flops to 676,
690 and 665. Incremental global routing, with the wires of every net whose
pins changed or moved removed first, and one detailed route gave 0 DRC markers
and 0 antenna violations on 704 nets. Repair on the extracted parasitics, with
release 1.0's margins, added 79 cells (51 hold cells) and resized seven release
cells, and routed 149 nets again.

=================================  =========================  =========================
figure                             run 10 (release 1.0)       run 12 (release 1.1)
=================================  =========================  =========================
setup slack, slow corner           +1.365 ns                  +1.024 ns
hold slack, slow and fast corner   +0.329, +0.097 ns          +0.329, +0.099 ns
port register skew (sign-off)      0.086 ns                   0.084 ns (0.049 ns functional)
latest ``clk`` sink (own check)    2.097 ns                   2.119 ns
hold cells                         600 (0.62%)                651 (0.67%)
idle power against full load       10.8% (5.95 of 55.13 mW)   10.9% (6.03 of 55.08 mW)
static IR drop, worst rail         0.083%                     0.082%
cells, routed netlist              48,282                     48,558
cell area                          760,197 um2                764,673 um2
scan chains 3, 4, 5                664, 663, 664              676, 690, 665
DRC markers, LVS                   0, clean                   0 markers, clean
=================================  =========================  =========================

Sign-off's frozen check compares the layout with release 1.0's routed DEF. The
ECO's configuration passed ``signoff validate`` and ``--only lock`` before its
first run.

==================  =====  ======================================================
figure              value  what it holds
==================  =====  ======================================================
``cells_added``     466    the cone's 388, repair's 79, less the tie cell that
                           the placement stage removes once it drives nothing
``cells_removed``   190    the swept cone, every one listed under ``except``
``cells_resized``   7      repair: two buffers and five hold cells
``cells_moved``     1      ``rebuffer3802``, which repair resized and moved
``nets_rerouted``   1,124  nets with any wire changed, the repair's included
==================  =====  ======================================================

Ports, pins, pin order and outline are unchanged, and the clock tree differs
only in the 40 new flops' leaves. The goals of the ECO's configuration, written
from the cone's synthesized size before this run, hold: 466 cells added against
482 (1% of release 1.0's 48,282) and one cell moved against one.

``make eco-own-checks`` passed six of its seven checks on this layout: nine
chains of 663, 664, 664, 676, 690, 665, 664, 664 and 124 flops shift a pattern
through the routed netlist, the latest sink is 2.119 ns, utilization 52.9% at
the start and 54.9% routed, idle power 10.9%, every view within 0.5 ps of the
block in both modes at every corner, and every path class met. The check of
unknowns after reset found no unknown output on the RTL or the netlist, but
failed on an assertion of the patched RTL (below). With the assertion fixed,
its RTL simulation passed, and run 13 ran all seven checks again.

Worst paths through the new logic
---------------------------------

``make eco-own-checks`` adds a path class for frame timing, every register of
frame timing and the correlator's ``peak_magnitude``. Its setup path is now
the block's worst, from the decision strobe to the frame count's top bit
through the new frame start condition.

==================  =====  ======  ==========  ================================  ======================================
class               check  corner  slack (ns)  start point                       end point
==================  =====  ======  ==========  ================================  ======================================
frame timing        setup  slow    +1.024      ``u_frame_timing.derotated_       ``u_frame_timing.frame_count[15]``
                                               delay2``
frame timing        hold   fast    +0.149      ``u_register_port.frame_          ``u_frame_timing.frame_event_slots[8]``
                                               slots[8]``
==================  =====  ======  ==========  ================================  ======================================

Every other class is within 10 ps of run 10's table.

What it took, and spare cells for a later change
------------------------------------------------

The change could not be made in metal alone: it needed 40 new flops and about
350 new gates, placed in the free sites around frame timing, and 1,124 nets
were routed again. The clock tree's leaves near frame timing were already at
the fanout limit of 8, so the new flops joined the nearest leaves with room,
up to 765 um away. That made a new flop the latest ``clk`` sink (2.119 ns,
within the 2.7 ns limit).

A derivative that wants such a change as a metal-only ECO should carry spare
cells in the west zone, beside frame timing and the correlator, spread over
the channel mouths: about 50 scan flops (``sg13g2_sdfrbpq_1``), 100 each of
``nand2``, ``nor2`` and inverters, 60 each of ``a21oi``, ``o21ai`` and
``a22oi``, and 20 each of ``xor2`` and ``xnor2``, with inputs tied and one
spare leaf buffer with free fanout on each ungated and gated ``clk`` branch
there. That is about 600 cells, 1.2% of the block.

Found on the way
----------------

* The netlist stage first named its new inverters and tie cells after the nets
  they drive. Sign-off's netlist reader refused the final netlist, so the
  frozen check could not run. The stage now gives new cells names of their
  own, and the later stages stop on any cell named as a net.
* A first run of the release's view targets on the ECO's layout ran in a root
  of links to the release's build. Make there found the synthesis stamp
  changed, since the root's sources are the patched ones, and rebuilt release
  1.0's layout stages through the links, with the ECO's netlist. The release's
  stages were restored from run 11's build, and the ECO rebuilt from them gave
  the same figures. The root now holds copies of the layout stages with their
  dates, takes the release's synthesized netlist as the layout's netlist, and
  stops on any layout or synthesis recipe.
* The new exclusion assertion of frame timing failed in the four-state check
  of unknowns after reset, at the first three clock edges, before the reset
  synchronizer had settled. The assertion is now two implications, which an
  unknown state does not trigger, and the check passes. The netlist does not
  change.
