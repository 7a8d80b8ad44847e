Run 02: first floorplan and placement
=====================================

The trial netlist (RTL at ea4b2ef, flow at 5ebf957) through floorplan, pins,
scan swap, power grid, global placement, scan stitching and detailed placement.
The core was sized for 53% from the scan-inserted netlist: 2,457.60 x 1,538.46 um
(3.78 mm2, 1.6 to 1), with channels of 385 um, a 40 um gap between the macro
columns and a 100 um east strip. Utilization was 52.9% at the start and 54.0%
after placement. Eight chains of 733 flops on ``clk`` and one of 123 on
``reg_clk`` were stitched.

Functional setup at the slow corner with the test controls held was +0.852 ns
(TNS 0). Hold showed -0.573 ns at the SRAM address and data pins with ideal
clocks, which the early SRAM clock of the plan is to cover. No slew, capacitance
or fanout limit was broken.

Three problems were found and fixed during the run:

===========================================  ================================  ==================
problem                                      before                            after
===========================================  ================================  ==================
cells placed in the 40 um column gap         482 gcell edges over capacity     0
placement timed the test-control paths       setup -0.40 ns, TNS -7.9 ns       +0.46 ns
open flow's SRAM Liberty load limit as zero  480 false load violations         0
===========================================  ================================  ==================

The flow's own view, with ``test_mode`` and ``scan_en`` free for hold repair of
the shift paths, read -8.18 ns (TNS -33,286 ns) on paths from ``test_mode`` to
``scan_out`` and through the reset bypass. Those paths cannot occur in either
mode, and the constraints are being reworked so that repair after the clock tree
only sees real paths. ``signoff --early`` on the placed DEF passed lock,
exceptions and constrained, and failed ``sdc`` on the missing functional input
budget of ``scan_in``. Not run: IR drop, routing.
