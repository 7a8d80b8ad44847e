Run 08: register port fix, layout and whole sign-off
====================================================

The RTL of commit 8453f02, which serves each request level of the register port
once, through synthesis, the whole layout flow, the views and the whole
sign-off with ``--record`` (``signoff run signoff/carrier_recovery.toml -j 10
--record``). The layout scripts are those of commit b851057, and the
signed-off tree is commit 26a321e.

Why the RTL changed
-------------------

The ``ack_reset`` run, written for the second review's case S3, held
``reg_req`` after a read was acknowledged and reset the core. The front end
started the read again once ``reg_ack`` had fallen, and took the master's next
request, a write offered while the core was still in reset, for that repeated
read. The write was acknowledged with read data and never performed. The front
end now keeps a flag, set when an access completes and cleared when
``reg_req`` falls, and starts no access while it is set. The change adds one
flop on ``reg_clk`` and its gates, and the design review has the case.

Before the layout, one more fault came to light. The build folder used for the
first sign-off attempt of this session held a netlist synthesized before the
RTL freeze, and the netlist simulations failed ``acquisition`` and
``core_reset`` on it (a seed from a cut header). The folder was rebuilt from
nothing, and the layout of the frozen RTL came out identical, byte for byte in
the DEF and netlists, to that of run 06. Nothing committed rested on the stale
folder.

Floorplan and global route
--------------------------

The first layout of the new RTL showed that the floorplan script still sized
the core from the netlist's area, so one more flop made the core a site
narrower (2,390.88 um). The outline fixed at RTL freeze is now set in the
settings.

With the frozen outline, global route ended one track over in one gcell after
the repairs, at the north-east corner of bank 4, where the column gap opens
into the north channel. The gcell lay mostly over the macro, so it kept only
six vertical tracks, and seven slot buffer nets ran through it beside the
macro's edge. The gap's edges were then put on the router's 7.2 um grid, and
the overflow moved to the middle of the gap beside the back-to-back pair, 17
nets on 16 tracks, two of them clock nets. The Metal2 adjustment of 0.5 holds
tracks back for cell pins, but no cell stands in the gap, so there Metal2 now
keeps the 0.15 of the layers above. That ended the route with no overflow, on
the aligned floorplan and on the old one alike.

==========================================  ==========  ===================  ===================
layout                                      gcells      setup at global      setup after ECO
                                            over        route (ns)           (ns)
==========================================  ==========  ===================  ===================
outline from the netlist (2,390.88 um)      0           not kept             +0.515
frozen outline                              1           +1.312               not routed
gap edges on the gcell grid                 1           +0.656               not routed
gap edges on the grid, Metal2 in the gap    0           +1.233               +1.267
frozen gap, Metal2 in the gap (trial)       0           +0.836               not routed
==========================================  ==========  ===================  ===================

Sign-off
--------

The whole run took 70 minutes on ten threads, 64 of them in DRC, and gave
SIGNOFF PASS with 31 checks passed (frozen, levels and record not applicable).
The netlist simulations now start from three random states and from all ones,
and passed every run of the bench on the synthesized and the final netlist. The
eight deliberate faults of the configuration were each caught by their run.
The own checks (``make own-checks``) passed on this layout, and the views were
rebuilt and passed their check at every corner.

=================================  =============  ==============================
figure                             run 06         run 08
=================================  =============  ==============================
synthesized cells (ours)           42,089         41,431
setup slack, slow corner           +1.300 ns      +1.268 ns
hold slack, fast corner            +0.091 ns      +0.086 ns
hold cells                         637 (0.73%)    475 (0.52%)
latest clk sink, slow corner       2.573 ns       2.310 ns (limit 2.7)
port register skew (own check)     0.364 ns       0.067 ns
port register skew (sign-off)      0.485 ns       0.085 ns (macros: 500 ps)
idle power against full load       10.4%          10.3% (5.47 of 53.25 mW)
static IR drop, worst rail         0.081%         0.112% (VDD)
mutants caught                     27/30, 18/20   27/30, 19/20
coverage, lines and branches       99.8%, 99.6%   100%, 99.6%
DRC markers                        0              0
=================================  =============  ==============================

The clock tree came out with far more margin than in run 06, where it was the
tightest part of the sign-off. Nothing in the tree's scripts changed, so the
margin follows from the new placement and should not be taken as designed.

Its last lines:

.. code-block:: text

   PASS  lvs          10 of 10 items passed, 1158 s
   PASS  drc          3 of 3 items passed, 3811 s
           note: density was not checked
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       8 of 8 items passed, 139 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS carrier_recovery: 31 passed; not applicable: frozen, levels, record

``make signoff`` on a clean clone of commit d551bc5 then rebuilt everything
from nothing (synthesis, layout, views, own checks) and ran the whole sign-off
again. It gave SIGNOFF PASS, and the record check found all 21 figures within
2% of those above. Lock was not applicable there, because the clone has no
locked limits beside it.

What stays unchecked: DRC ran without the density rules and without fill, LVS
takes the SRAMs as the kit's black boxes, and the rtl check rests 477 of 18,632
compare points on 20,000 random cycles.
