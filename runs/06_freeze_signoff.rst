Run 06: RTL freeze, layout and whole sign-off
=============================================

The frozen RTL (commit d17dbe2: the second issue of the specification and the
full-window rule for header peaks) through synthesis, the whole layout flow and
the whole sign-off with ``--record`` (``signoff run signoff/carrier_recovery.toml
-j 12 --record``).

Two changes came from run 05. The back-to-back macro pair now stands 5.22 um
apart for the NW.b1 rule, which moved the middle rows up by one row and left
three gcells one track over their adjusted capacity at the channel mouths after
the second repair. A fresh global route with 200 rip-up rounds cleared them, so
the stage now does that before it is judged (global route before and after: 3
and 0 gcells over). The register port's crossings are listed in the sign-off
configuration.

=================================  =============  ==============================
figure                             run 05         run 06
=================================  =============  ==============================
synthesized cells                  42,081         42,089 (one more flop)
setup slack, slow corner           +1.490 ns      +1.300 ns
hold slack, fast corner            +0.087 ns      +0.091 ns
hold cells                         501 (0.52%)    637 (0.73%)
latest clk sink, slow corner       2.332 ns       2.573 ns (limit 2.7)
port register skew (own check)     0.061 ns       0.364 ns
idle power against full load       10.2%          10.4% (5.53 of 53.03 mW)
static IR drop, worst rail         0.097%         0.081%
port register skew (sign-off)      0.175 ns       0.485 ns (macros: 500 ps)
crossings                          failed         9 of 9
DRC markers                        520 (NW.b1)    0
=================================  =============  ==============================

The own checks (``make own-checks``) passed on this layout: nine chains of
663 and 664 flops (eight) and 123 flops shift a pattern through in the
simulator, no control output is unknown after reset in the RTL or the routed
netlist, and the outline is 2,391.36 x 1,496.88 um at 52.9% to start and 54.6%
routed.

The latest clock sink moved from 2.33 to 2.57 ns and the port register spread
from 0.06 to 0.36 ns. Both stay inside their limits, and sign-off's port skew of 0.485 ns passed
against the 500 ps that it allows beside macros, but the tree has far less margin
than in run 04 and is the
first place to look if the RTL changes.

The whole run took 72 minutes on twelve cores, 72 of them in DRC. Its last
lines:

.. code-block:: text

   PASS  crossings    9 of 9 items passed, 212 s
   PASS  slack        36 of 36 items passed, 242 s
   PASS  clocks       16 of 16 items passed, 374 s
   PASS  gatesim      18 of 18 items passed, 485 s
   PASS  power        4 of 4 items passed, 603 s
   PASS  mutants      2 of 2 items passed, 834 s
   PASS  ir           2 of 2 items passed, 874 s
   PASS  rtl          7 of 7 items passed, 1068 s
   PASS  lvs          10 of 10 items passed, 1341 s
   PASS  drc          3 of 3 items passed, 4336 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS carrier_recovery: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

What the run left unchecked or only estimated: DRC ran without the density
rules (no metal fill is drawn), LVS took the SRAMs as the kit's black boxes, the
rtl check rested 473 of 18,629 compare points on 20,000 random cycles, the IR
drop assumes ideal supplies on the block's TopMetal1 pins, power has no glitch
activity, and the routing check held the trunk nets to the normal spacing, not
their wider rule. The hand-off views (abstract LEF, Liberty by corner, SPEF and
the SDC for integration) are not built by the Makefile yet.
