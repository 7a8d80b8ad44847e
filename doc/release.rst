Carrier recovery block: release 1.0
===================================

Release 1.0 is the pilot-aided carrier recovery block, ``carrier_recovery``,
as a hard macro for IHP SG13G2 at 115 MHz, built from the RTL of commit
8453f02 (the RTL freeze of commit d17dbe2 plus the register port's fix) and the
layout scripts of commit fb1b763. It passed sign-off in run 10 and again in
run 11, which rebuilt everything from a clean clone of commit 3711dcb and ran
sign-off with its release bars and the locked limits beside the project, with
nothing open. Run 11's layout was identical to run 10's, and the release
commit differs from 3711dcb in documents alone.

Contents
--------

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
-------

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
-----------------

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
