Carrier recovery block: releases
================================

Release 1.4
-----------

Release 1.4 is the 115 MHz product at lower power, in release 1.1's outline and
pins, with release 1.3's function. ``clk`` runs at 8.695 ns, ``ID`` reads
0x43520003, and every output equals release 1.3's RTL on every cycle of every
bench stream. At the pins it differs from release 1.3 only where a core reset
meets a register access (Register port under a core reset, below). 32 clock
gates in the RTL, behind the ``clock_gate`` wrapper with their test enables on
``test_mode``, stop the clocks of register groups that hold on most cycles,
and the layout copies them into 701 leaf gates of at most seven flops. The release has its own clock tree stage, which sizes the tree's
buffers for their loads, and 570 spare cells over all seven units, the spare
flops behind spare clock gates held closed (*Carrier recovery block:
specification and plan*, Release 1.4). ``low_power/low_power.patch``, applied
to a copy of release 1.3's sources, holds every change. It is a new layout,
laid out from synthesis on. Its configuration gave SIGNOFF PASS in run 23,
with 37.67 mW on the workload against the 45.0 mW goal, setup +1.385 ns and
hold +0.098 ns. No release run of the five releases has been made yet, so no
commit is named as release 1.4.

Register port under a core reset
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

In releases 1.0 to 1.3, a core reset asserted in the two ``reg_clk`` cycles
between the core performing a register access and ``reg_ack`` rising lets
``reg_ack`` rise while the core is still in reset. A write is then lost,
since the reset clears it, and a read returns the value from before the reset,
while the master sees a completed access. Those releases are released and
keep this. Release 1.4 keeps ``reg_ack`` low through the reset, however short,
and performs the held request once after it, so a write is applied after the
reset and a read returns the value from after it (*Carrier recovery block:
interface*, Resets). A core reset that comes after ``reg_ack`` rose still
lowers it on the third ``reg_clk`` edge, as in release 1.3.

Contents
^^^^^^^^

``make handoff`` builds release 1.4's set into ``build/low_power/handoff``
beside those of the earlier releases, with the same files and a manifest of
its own. The LEF and the six Liberty views are kept in ``low_power/views``.
*Carrier recovery block: integration notes*, Release 1.4, lists what changes
for the chip against release 1.1.

Power
^^^^^

By class and by unit on sign-off's workload at the typical corner, from
release 1.1's power check and release 1.4's whole sign-off (run 23), as
``make low-power-breakdown`` writes them:

.. include:: power_breakdown.rst

Release 1.3
-----------

Release 1.3 changes one rule of frame timing: a header window, in
confirmation and while locked, takes its largest peak (the first of equal
ones) on its last decision, where releases 1.1 and 1.2 took its first peak.
A smaller noise peak two symbols ahead of a header's own no longer starts the
frame two symbols early. ``ID`` reads 0x43520003. Everything else is release
1.2's, at 140 MHz: the pins, outline, clock tree, register map, event timing
and latency (*Carrier recovery block: specification and plan*, Release 1.3,
and *Carrier recovery block: interface*, Header windows in release 1.3).

The change is a metal-only ECO on release 1.2's routed database: 52 spare
gates and 4 spare flops are rewired, every cell stays where it was, and nine
masks change, Metal1 to Metal5 and Via1 to Via4. ``eco/largest_peak.patch``,
applied to a copy of release 1.2's sources, holds the RTL, model, bench and
test changes, and ``eco/largest_peak/netlist_patch.txt`` the same change at
named nets of release 1.2's routed netlist. There is no 115 MHz release with
the new rule: release 1.1 keeps the first-peak rule at 115 MHz, as release 1.2
does at 140 MHz. Release 1.3 is commit cfc8b93, and the commits after it
change documents only. Its configuration gave SIGNOFF PASS in run 19. Run 20
rebuilt the four releases from a clean clone beside the locked limits and gave
SIGNOFF PASS for all four with the release bars, with nothing open.

Contents
^^^^^^^^

``make handoff`` builds release 1.3's set into ``build/metal/handoff`` beside
those of the earlier releases, with the same files and a manifest of its own.
The LEF and the six Liberty views are kept in ``eco/largest_peak/views``.
*Carrier recovery block: integration notes*, Release 1.3, lists what changes
for the chip: the masks, the views, the spare cells left and ``ID``.

Figures
^^^^^^^

All figures are those of run 19, at the slow corner (1.08 V, 125 C) with 5%
derates unless stated, beside release 1.2's of run 16.

======================================  ==============================  ==============================
figure                                  release 1.3, run 19             release 1.2, run 16
======================================  ==============================  ==============================
``clk`` period                          7.142 ns                        7.142 ns
setup slack (TNS)                       +0.244 ns (0)                   +0.492 ns (0)
hold slack, slow and fast corner        +0.333, +0.096 ns               +0.333, +0.096 ns
worst slack at the symbol input         +1.671, +0.162 ns               +1.671, +0.161 ns
worst slack at the demapper output      +1.349, +0.258 ns               +1.349, +0.258 ns
worst slack at the register port        +13.826, +0.099 ns              +13.826, +0.099 ns
port register skew                      0.126 ns                        0.126 ns
latest ``clk`` sink                     2.366 ns                        2.366 ns
idle power against full load (typical)  11.7%                           11.7%
power on the workload (typical)         69.65 mW                        69.6 mW
static IR drop, worst rail              0.119%                          0.119%
spare cells used                        52 gates and 4 flops            none
cells added, removed, moved             0, 0, 0 (frozen check)          laid out anew
masks changed against release 1.2       Metal1 to Metal5, Via1 to Via4  n/a
standard cells, synthesized and routed  44,587 and 53,325               44,420 and 53,325
DRC markers, LVS                        0 markers, clean                0 markers, clean
unlisted cells                          0                               0
======================================  ==============================  ==============================

Throughput is 140.017 Msym/s sustained, every symbol leaves exactly 8,856
cycles after it enters, and an estimator update acts 23 cycles after the last
pilot of its block. The timing views agree with the block timed alone to
0.5 ps in both modes at every corner, and moved from release 1.2's by at most
14.7 ps.

Known limitations
^^^^^^^^^^^^^^^^^

Release 1.2's limitations below hold for release 1.3 too, but for the first
peak of the window. In addition:

* A noise peak larger than the header's own inside its window now wins. At
  3 dB with the default threshold that is about 3.3e-7 headers, against the
  2.7e-6 that the first-peak rule lost to smaller peaks ahead.
* The clusters of spare cells beside frame timing's state registers are
  nearly used up (2 and 4 free), so a later change there draws on spares
  further away, with longer wires.
* Frame timing keeps +0.243 ns of setup at 7.142 ns, against release 1.2's
  +1.37 ns, on a path through the new logic, and it is now the block's worst
  path, where release 1.2's was the correlator's CORDIC (+0.492 ns).

Release 1.2
-----------

Release 1.2 is a speed grade of release 1.1 at 140 MHz (``clk`` at 7.142 ns),
for terminals that run higher symbol rates. Its function, ports, register map,
``ID``, latency and event timing are release 1.1's, cycle for cycle, and it
keeps release 1.1's outline and pins, so the chip can take either grade
without a floorplan change. The RTL is release 1.1's, synthesized again for
the faster clock and laid out anew. The grade's patch, ``grade/speed_140.patch``,
applied to a copy of release 1.1's sources, holds all that differs: the
period in the constraints and the design description, an SRAM clock lead of
1.1 ns in place of 0.9 ns, pins taken from release 1.1's routed layout, a
buffer beside each reset pin, and 570 spare cells for a later change in metal
alone (*Carrier recovery block: specification and plan*, The 140 MHz grade).
Release 1.2 is commit 0d9d76f, and the commits after it change documents and
add one make target for a check, none of which changes a built file. Its
configuration gave SIGNOFF PASS in run 16. Run 17 rebuilt the three releases
from a clean clone of commit 0d9d76f beside the locked limits and gave SIGNOFF
PASS for all three with the release bars, with nothing open, in 157 minutes.

Contents
^^^^^^^^

``make handoff`` builds release 1.2's set into ``build/grade/handoff`` beside
those of releases 1.0 and 1.1, with the same files and a manifest of its own.
The LEF and the six Liberty views are kept in ``grade/views``.
*Carrier recovery block: integration notes*, Release 1.2, lists what changes
for the chip: the views at 7.142 ns, the later clock arrival at the
registers, the GDS, netlist and SPEF, the scan chains, the spare cells and
the power.

Figures
^^^^^^^

All figures are those of run 16, at the slow corner (1.08 V, 125 C) with 5%
derates unless stated, beside release 1.1's of run 12.

======================================  ==============================  ==============================
figure                                  release 1.2, run 16             release 1.1, run 12
======================================  ==============================  ==============================
``clk`` period                          7.142 ns                        8.695 ns
setup slack (TNS)                       +0.492 ns (0)                   +1.024 ns (0)
hold slack, slow and fast corner        +0.333, +0.096 ns               +0.329, +0.099 ns
worst slack at the symbol input         +1.671, +0.161 ns               +2.982, +0.189 ns
worst slack at the demapper output      +1.349, +0.258 ns               +2.876, +0.242 ns
worst slack at the register port        +13.826, +0.099 ns              +14.040, +0.107 ns
SRAM read into the capture registers    +0.566 ns                       +1.858 ns
port register skew                      0.126 ns                        0.084 ns
latest ``clk`` sink                     2.366 ns                        2.119 ns
idle power against full load (typical)  11.7%                           10.9%
power on the workload (typical)         69.6 mW                         56.2 mW
static IR drop, worst rail              0.119%                          0.082%
hold buffers                            0.60% of cell area              0.67%
spare cells                             570, with 200 ties, 25 leaves   none
standard cells, synthesized and routed  44,420 and 53,325               41,747 and 48,550
DRC markers, LVS                        0 markers, clean                0 markers, clean
unlisted cells                          0                               0
======================================  ==============================  ==============================

The routed count includes the spare cells, their tie cells and spare leaf
buffers. Throughput is 140.017 Msym/s sustained, every symbol leaves exactly
8,856 cycles after it enters, and an estimator update acts 23 cycles after the
last pilot of its block. The timing views agree with the block timed alone to
0.5 ps in both modes at every corner.

Known limitations
^^^^^^^^^^^^^^^^^

Release 1.1's limitations below hold for release 1.2 too. In addition:

* The registers' mean ``clk`` arrival is about 0.2 ns later than release
  1.1's, so a chip balanced for release 1.1 retimes its neighbours with the
  grade's views.
* The SRAM read's margin rests on the SRAM clock lead after routing, which
  varied by about 0.13 ns between placements of the same netlist (run 15).
* The spare cells cover frame timing and the correlator only. A change to
  another unit finds no spare near it and needs new cells.
* The bench's comment that no event of its own meets a ``clk`` edge holds at
  8.695 ns only. At 7.142 ns such edges meet every 44.6 us, which changes
  nothing the runs check (plan, The 140 MHz grade, Bench at 7.142 ns).

Release 1.1
-----------

Release 1.1 changes how frame timing acquires. The first correlator peak opens
a search of 40 symbols that keeps the largest peak as the candidate header,
and the first frame starts only where the candidate's next header gives a peak
within two symbols of its expected place (*Carrier recovery block:
specification and plan*, Frame timing). A partial-header or noise peak just
over the threshold no longer starts a frame off the true header, which was
release 1.0's first listed weakness. Lock comes one frame later, and ``ID``
reads 0x43520002. Ports, pin timing budgets and the register map are
unchanged.

The change was made as an ECO on release 1.0's routed database. The RTL, model,
test case and bench changes are the patch ``eco/acquisition.patch``, which
make applies to a copy of release 1.0's sources, and the ECO stages copy the
changed registers' cones of the patched RTL's synthesized netlist into the
database, place and route them, and repair timing (run 12). Release 1.1 is
commit 239db15, and the commits after it change documents alone. Its ECO
configuration gave SIGNOFF PASS in run 12. Run 13 rebuilt both releases from a
clean clone of commit 1473459 beside the locked limits and gave SIGNOFF PASS for
both with the release bars, with nothing open. Commit 239db15 adds two model
test files to the patch, which change no built file.

Contents
^^^^^^^^

``make handoff`` builds release 1.1's set into ``build/eco/handoff`` beside
release 1.0's, with the same files and a manifest of its own. The LEF and the
six Liberty views are kept in ``eco/views``. The LEF equals release 1.0's but
for its header line. *Carrier recovery block: integration notes*, Release 1.1,
lists what changed for the chip: the timing views, the GDS, netlist and SPEF,
three longer scan chains, the ``ID`` value and the later lock.

Figures
^^^^^^^

All figures are those of run 12, at the slow corner (1.08 V, 125 C) with 5%
derates unless stated, beside release 1.0's of run 10.

======================================  ==============================  ===================
figure                                  release 1.1, run 12             release 1.0, run 10
======================================  ==============================  ===================
setup slack (TNS)                       +1.024 ns (0)                   +1.365 ns (0)
hold slack, slow and fast corner        +0.329, +0.099 ns               +0.329, +0.097 ns
worst slack at the symbol input         +2.982, +0.189 ns               +2.984, +0.189 ns
worst slack at the demapper output      +2.876, +0.242 ns               +2.874, +0.242 ns
worst slack at the register port        +14.040, +0.107 ns              +14.040, +0.107 ns
frame timing (new path class)           +1.024, +0.149 ns               n/a
port register skew                      0.084 ns (0.049 ns functional)  0.086 ns
latest ``clk`` sink                     2.119 ns                        2.097 ns
idle power against full load (typical)  10.9%                           10.8%
static IR drop, worst rail              0.082%                          0.083%
hold buffers                            0.67% of cell area              0.62%
cells added, removed, resized, moved    466, 190, 7, 1                  n/a
standard cells, synthesized and routed  41,747 and 48,550               41,423 and 48,274
DRC markers, LVS                        0 markers, clean                0, clean
unlisted cells                          0                               0
======================================  ==============================  ===================

The cell counts leave out the eight SRAMs, which the netlists' instance counts
include (41,431 and 48,282 for release 1.0). Throughput is 115.009 Msym/s
sustained, every symbol leaves exactly 8,856 cycles after it enters, and an
estimator update acts 23 cycles after the last pilot of its block. The timing
views agree with the block timed alone to 0.5 ps in both modes at every
corner.

Known limitations
^^^^^^^^^^^^^^^^^

Release 1.0's limitations below hold for release 1.1 too, except the false
lock at 3 dB, which the search and confirmation remove in every tested stream.
In addition:

* A false lock at low SNR now needs a second peak within two symbols of where a
  false candidate's next header is due, about one chance in 1,100 for each
  false candidate at 3 dB.
* Lock comes one frame later than in release 1.0, and more at low SNR. In the
  model's 3 dB streams of four headers, 18 of 24 locked on the second header,
  4 on the third and 2 not at all.
* The 40 new flops joined the nearest clock leaves with room, up to 765 um
  away, and one is now the latest ``clk`` sink. Scan chain 4 grew to 690 flops.

Release 1.0
-----------

Release 1.0 is the pilot-aided carrier recovery block, ``carrier_recovery``,
as a hard macro for IHP SG13G2 at 115 MHz, built from the RTL of commit
8453f02 (the RTL freeze of commit d17dbe2 plus the register port's fix) and the
layout scripts of commit fb1b763. It passed sign-off in run 10 and again in
run 11, which rebuilt everything from a clean clone of commit 3711dcb and ran
sign-off with its release bars and the locked limits beside the project, with
nothing open. Run 11's layout was identical to run 10's, and the release
commit differs from 3711dcb in documents alone.

Contents
^^^^^^^^

``make handoff`` builds the set from a clean checkout, with a manifest of
checksums:

* the GDS, with the kit's cells and the eight SRAMs merged in
* the abstract LEF, with its supply pins on TopMetal1
* the routed netlist, and its SPEF at the slow, typical and fast corners
* a Liberty timing view of the functional and of the scan shift mode at each
  corner
* the integration constraints of each mode
* the cell-list script and the approved list that it derives from the kit

The LEF and the six Liberty views are kept in ``views/`` of the repository.
*Carrier recovery block: integration notes* says how the chip uses them.

Figures
^^^^^^^

All figures are those of run 10, at the slow corner (1.08 V, 125 C) with 5%
derates unless stated.

==========================================  ==================================
figure                                      run 10
==========================================  ==================================
setup slack (TNS)                           +1.365 ns (0)
hold slack, slow and fast corner            +0.329 ns, +0.097 ns
worst slack at the symbol input             +2.984 ns setup, +0.189 ns hold
worst slack at the demapper output          +2.874 ns setup, +0.242 ns hold
worst slack at the register port            +14.040 ns setup, +0.107 ns hold
port register skew                          0.086 ns (0.5 ns allowed)
latest ``clk`` sink                         2.097 ns (2.7 ns allowed)
idle power against full load (typical)      10.8% (15% allowed)
static IR drop, worst rail                  0.083% (3% allowed)
hold buffers                                0.62% of cell area (8% allowed)
cells, synthesized and routed               41,431 and 48,282
core, utilization at the start              2,391.36 x 1,496.88 um, 52.9%
DRC markers, LVS                            0, clean
unlisted cells                              0
==========================================  ==================================

Throughput is 115.009 Msym/s sustained and every symbol leaves exactly 8,856
cycles after it enters (bench ``+test=workload``). The timing views agree with
the block timed alone to 0.5 ps in both modes at every corner.

Known limitations
^^^^^^^^^^^^^^^^^

* DRC ran without the kit's density rules and without fill. Run 11's DRC,
  under the release bars, also left out the kit's extra rules, which run 10
  ran on the same GDS without a marker. The block is
  delivered without metal fill, and the chip fills it and checks density on the
  filled chip.
* LVS takes the SRAMs as the kit's black boxes.
* The timing views hold for sharp edges at the block's pins. With sign-off's
  drivers they are up to 26 ps optimistic at the slow corner. No view covers
  the capture cycle of test, and the block comes with no test patterns.
* The static IR drop assumes ideal supplies at the block's TopMetal1 straps.
  The chip's grid adds its own drop within the 3% limit.
* At 3 dB a partial-header correlation just over the default threshold can
  lock frame timing early. It recovers after ``MISS_LIMIT + 1`` frames. The
  threshold is absolute, not normalized to the signal level.
* The block is 41,431 cells against the early estimate of 32,000. The plan's
  Size section gives the planned size by unit.
