Run 04: clock tree to GDS
=========================

The netlist of run 03 (RTL at 0eb1fea) through the whole layout flow at flow
commit 0897643, on four threads, from floorplan to the merged GDS. It routed with
no overflow, no router DRC marker and no antenna violation, and sign-off's slack,
electrical and clocks checks passed on it. The routed layout picture
(``make layout-picture``) was drawn from this run.

Stages
------

Run times are wall clock. Slacks are the flow's own view, with ``scan_en`` free:
placement estimates up to the tree, global routes next, and from detailed
routing OpenROAD's extraction with the kit's rules, as sign-off extracts.

====================  ========  ===============  ==============  ==============
stage                 time (s)  setup slow (ns)  hold slow (ns)  hold fast (ns)
====================  ========  ===============  ==============  ==============
floorplan to place          22  +1.124 (ideal)   -0.635 (ideal)  not timed
tree, unrepaired                +1.065           +0.122          +0.015
clock tree                  55  +1.562           +0.283          +0.099
first global route              +1.570           +0.266          -0.002
global route                18  +1.465           +0.310          +0.101
detailed route              46  +1.487           +0.253          +0.027
ECO, final                  39  +1.489           +0.309          +0.090
GDS                          9
====================  ========  ===============  ==============  ==============

Setup slack at the fast corner stayed above +3.3 ns, and TNS was 0 at every
stage but the first global route (-0.002 ns at the fast corner). No global
route had a gcell over its adjusted capacity. Antenna repair found nothing to
repair, and ``check_antennas`` found nothing after detailed routing or the ECO.
The final wiring is 2.242 m with 349,978 vias on Metal2 to Metal5.

Clock tree
----------

The four branch gates stand in the rows next to the ``clk`` pin, 26 um in from
the edge. The SRAM clock pins were taken off the tree and given a tree of their
own from the buffer branch's gate. Every register branch was then delayed by
seven ``sg13g2_buf_2`` stages until the registers lagged the SRAMs by the planned
lead. The 170 trunk nets have double width and spacing on Metal4 and Metal5.

========  ===============  =========  =====  =====  =====  =====  ======
clock     corner           sinks      count  least  mean   most   spread
========  ===============  =========  =====  =====  =====  =====  ======
clk       slow_1p08V_125C  registers  5,295  1.890  1.991  2.127  0.237
clk       slow_1p08V_125C  macros     8      1.034  1.052  1.068  0.034
clk       fast_1p32V_m40C  registers  5,295  0.827  0.864  0.935  0.108
clk       fast_1p32V_m40C  macros     8      0.494  0.501  0.507  0.013
reg_clk   slow_1p08V_125C  registers  123    0.315  0.318  0.322  0.007
========  ===============  =========  =====  =====  =====  =====  ======

Times are in ns on placement estimates, each the midpoint of the early and late
arrival. The latest arrival at any ``clk`` sink at the slow corner is 2.233 ns,
under the 2.7 ns cap and below the planned 2.4 ns. The SRAMs lead the register
mean by 0.924 to 0.957 ns at the slow corner and by 0.357 to 0.370 ns at the fast
one.

Hold cells from all stages number 501, with 3,966 um2 or 0.52% of the standard
cell area: 116 after the tree, 224 on the global routes and 161 in the ECO, where
the repair pads ends that meet hold narrowly. Of these, 24 ``sg13g2_buf_1`` drive
SRAM data inputs, which the extracted routes leave at +0.027 ns at the fast
corner before the ECO. No delay cell drives an SRAM pin.

Sign-off
--------

``signoff run ... --only slack,electrical,clocks`` passed all 71 items. A second
run with ``--only routing,antenna,placement`` passed too: no open, short or
router violation, check_placement clean, and 49,098 placed cells with
755,928 um2 at 54.7% utilization.

=========================  ============  =========
figure                     flow (final)  sign-off
=========================  ============  =========
setup slack, slow (ns)     +1.489        +1.490
hold slack, fast (ns)      +0.090        +0.087
clock latency, slow (ns)   1.991         2.069
clock skew (ns)                          0.301
port register skew (ns)                  0.175
clock slew, typical (ps)                 61.7
=========================  ============  =========

The worst hold at sign-off is the register port's input ``reg_wdata[11]`` at
the fast corner. The SRAM inputs come next at +0.10 ns.

Problems found and fixed
------------------------

The first three were seen on run 02's netlist while the stages were written, the
others on this one.

=============================================  ================================  ============================
problem                                        before                            after
=============================================  ================================  ============================
tree builder moved the branch gates            gates 450 to 1,550 um from the    fixed next to the
                                               pin, near the die centre          ``clk`` pin
trunk rule set after the lead was measured     lead 0.93 ns grew to 0.99-1.00    rule set first, 0.92-0.96
stale congestion markers in a fresh route      83 gcells reported                cleared first, 0
slow-corner RC at sign-off above the flow's    slew 2.29 of 2.51 ns,             20% margin in repair, worst
                                               load 275 of 300 fF                0.26 of 0.60 ns, 10 of 64 fF
router's extraction against sign-off's         SRAM hold +0.14 ns in the flow,   OpenROAD's extraction in the
                                               +0.032 ns at sign-off             flow, hold +0.090 / +0.087
full hold margin in the ECO                    864 cells (+0.3% area)            161 cells
=============================================  ================================  ============================

The router's own extraction read the wire resistance of the routed nets at a
fifth to a half of what OpenROAD's extraction reads with the same rules and the
LEF's 20 ohm via cuts. Sign-off's own parasitics, read into the flow, gave its
slacks to the picosecond, so the routed stages now call OpenROAD for theirs.

Open
----

* SRAM write hold at the fast corner rests on the ECO's 24 buffers. Without
  them the lead leaves +0.027 ns, because the SRAM tree's long nets are slower
  at sign-off than the placement estimates that set the lead, and the delay
  stages shrink with the corner.
* The repairs on global routes read hold at the SRAM inputs about 0.08 ns
  better than the extraction does after detailed routing (+0.11 against
  +0.027 ns at the fast corner).
* Not run here: drc, lvs, IR drop, power and the rest of the sign-off.
  Sign-off's routing check holds the trunk nets to the LEF's spacing, not to
  their rule, so only the deck would find a spacing fault there.
