Run 07: hand-off views
======================

The hand-off views of the layout of run 06 (RTL freeze d17dbe2), built with the
views flow of commit d287ca7: ``make views``, ``make check-views``, ``make
fault-views``, ``make update-views`` and ``signoff run
signoff/carrier_recovery.toml --only rebuilt``. The layout itself was not
touched.

=====================================  =============
view                                   size (bytes)
=====================================  =============
``carrier_recovery.gds``               64,064,424
``carrier_recovery.lef``               63,289
``carrier_recovery.v``                 10,211,646
``carrier_recovery_CORNER.spef``       50,437,617 (typical 50,437,614)
``carrier_recovery_CORNER.lib``        104,665 to 104,669
``carrier_recovery_func.sdc``          4,307
``carrier_recovery_shift.sdc``         2,779
=====================================  =============

The views check passed at all three corners. The LEF has 144 signal pins on
Metal3 at the block's edges, VDD and VSS on TopMetal1 alone, and obstructions on
Metal1 to TopMetal1 over the whole block and so over all eight SRAMs. Against
the routed block timed under the same constraints:

=====================  ==================  ===========================  ======================
corner                 worst output        worst input difference       ``out_valid`` after
                       difference (ns)     (ns, view optimistic)        ``clk`` (ns)
=====================  ==================  ===========================  ======================
``slow_1p08V_125C``    0.001               0.182 (``in_valid``)         3.531
``typ_1p20V_25C``      0.001               0.112 (``in_valid``)         2.286
``fast_1p32V_m40C``    0.001               0.073 (``in_valid``)         1.584
=====================  ==================  ===========================  ======================

The input differences are the block's 5% derates on its inner input paths and
clock tree, which the timing view leaves out. A view written with the derates
in the session came out the same as one without them, unless the timing had
been reported first, in which case the clock-to-output arcs carried the late
derate, which the chip's own derate then counts a second time. The flow
therefore writes the views without derates.

The three bad inputs of ``make fault-views`` each failed the check for the
reason given. Two builds of the views from nothing gave identical LEF, Liberty
and SDC files, and the slow view written on one thread equalled the one written
on four. The rebuilt check passed 4 of 4 items. ``make views`` took 1.4 minutes
from nothing and ``make check-views`` about 2 minutes.

A first build took a stale copy of an earlier layout. Once the build folder
held the layout of run 06, ``make views`` rebuilt every view from the changed
content, and all figures above are from that layout.

What stays open: ``make signoff`` has not been run from a clean checkout, the
timing views are of the functional mode alone, and ``rst_n`` and ``reg_rst_n``
appear in them as setup checks against their clocks rather than as bounded
delays.
