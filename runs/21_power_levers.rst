Run 21: release 1.4's levers at the clock tree stage
====================================================

Each lever of the power plan (plan, Release 1.4) was measured at the clock
tree stage of release 1.4's flow, before any routing, in the root
``build/low_power/root``. ``scripts/stage_power.py`` writes the stage's netlist
from its DEF, runs the bench's workload on it in the simulator, takes the
activity of the busy window (77,776.8 to 265,675.7 ns) and reads it into
OpenROAD's power report at the typical corner, the analysis that sign-off's
power check makes, with wires estimated from placement where sign-off extracts
them. ``scripts/power_breakdown.py`` then classes each instance as for release
1.1's table.

The steps, each on the last:

L0
  Release 1.3's RTL at 8.695 ns on the grade's flow with the SRAM lead back at
  0.8 to 1.0 ns, and the grade's spares on leaf buffers of their own.
L1
  Release 1.4's clock tree stage, each tree buffer sized to the smallest that
  keeps its loads' slew within 0.20 ns at the slow corner, the SRAM tree
  included, and the spare flops behind closed gates over every unit.
L1b
  As L1 with a slew target of 0.12 ns and the SRAM tree left as built.
L2
  L1b with release 1.4's 32 leaf clock gates in the RTL (commit 864f535).
L3
  L2's database after ``repair_timing -recover_power 100`` with 0.5 ns of
  setup kept in hand, as a trial of the logic sizing lever.

Results
-------

=====================  ======  ======  ======  ======  ======
figure                 L0      L1      L1b     L2      L3
=====================  ======  ======  ======  ======  ======
power (mW)             54.06   48.95   50.27   35.88   35.84
scan flops (mW)        32.17   32.19   32.18   19.33   19.33
clock tree (mW)        10.68   5.91    7.32    5.45
clock gates (mW)       0.03    0.03    0.03    1.48
other logic (mW)       9.38    9.43    9.35    8.23
spare cells (mW)       0.52    0.11    0.11    0.11
latest sink (ns)       2.233   2.515   2.247   2.479
register spread (ns)   0.146   0.537   0.419   0.662
setup, slow (ns)       +1.124  +1.261  +1.187  +0.764  +0.666
hold, fast (ns)        +0.098  +0.095  +0.097  +0.095  +0.028
=====================  ======  ======  ======  ======  ======

Latest sink and spread are at the slow corner, over the 5,413 ``clk``
registers. The measured gains against the plan's estimates:

==========================  ==============  ==============
lever                       estimate (mW)   measured (mW)
==========================  ==============  ==============
leaf clock gates            16.2            14.39 (L1b to L2)
clock tree sizing           1.3             3.38 (L0 to L1b, less the spares)
spares behind closed gates  0.4             0.41
logic sizing                0.3 to 0.5      0.04 (L2 to L3)
==========================  ==============  ==============

L1's tree took 0.20 ns of slew at the slow corner and sized 920 of 960 tree
buffers down, 821 of them to ``buf_2``, the SRAM tree's among them. It saved
1.3 mW more than L1b but spread the registers over 0.537 ns and put the latest
at 2.515 ns, 0.19 ns from the cap, so the target went to 0.12 ns and the SRAM
tree keeps its buffers. Even so, the tree buffers run much smaller than the
tree builder leaves them, which is where the tree lever beat its estimate.

L2's stage copied the 32 RTL gates into 728 leaf gates (668 copies, split by
the 31 fF load cap more often than by the seven flops), and removed 55 leaf
buffers. The copies' duty is what the plan expected: the scan flops fell from
32.18 to 19.33 mW, and the gates themselves draw 1.48 mW. Only 303 copies could
be raised to the leaves' depth. The other 425 stand one stage deeper, under a
leaf buffer whose parent net had no free load. The latest sink moved to 2.479
ns, inside the 2.7 ns cap, and the spread to 0.662 ns, which hold repair
absorbed with 346 cells against L0's 261.

The logic sizing trial gave 0.04 mW and cost 0.067 ns of hold, since synthesis
already maps the logic near its smallest cells, so it was not taken.

Routed
------

L2 was taken on to detailed routing and the flow's final ECO: setup +1.373 ns
at the slow corner and hold +0.083 ns at the fast one by the flow's own
report, 0 router DRC markers and no antenna violation, 707 hold cells
(0.87% of the cell area). Sign-off's figures of that layout follow in the
release's sign-off run.

What went wrong on the way
--------------------------

* The spare gates' enables were first tied low. The timer then propagated the
  constant through the gates, left the 50 spare flops unclocked and the scan
  stitch stage stopped on 194 unclocked pins. A hold flop of each unit, D
  tied low, now drives the enables.
* The first spare stage named tie cells after a cluster key with a space in
  it, and read a dictionary as a number. Both were mended before the first
  complete run.
* The 425 gates a stage deeper are a miss against the plan, which put every
  copy at the leaves' depth. The parents of the tree builder's leaves hold
  1,024 loads in release 1.1's tree, and the copies need more than the free
  ones. It is listed as open.
