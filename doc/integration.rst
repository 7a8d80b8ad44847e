Carrier recovery block: integration notes
=========================================

The block is delivered as a hard macro. ``make views`` builds its views from the
routed layout into ``build/views``, and the figures below come from the views
of run 08's layout.

Views
-----

=====================================  ==================================================
file                                   content
=====================================  ==================================================
``carrier_recovery.gds``               the layout, with the cells and SRAMs merged in
``carrier_recovery.lef``               abstract: outline, pins, supply pins, obstructions
``carrier_recovery.v``                 routed netlist, without fill cells
``carrier_recovery_CORNER.spef``       parasitics of the routed block at each corner
``carrier_recovery_CORNER.lib``        timing view at each corner, one cell
``carrier_recovery_func.sdc``          clocks and port budgets, functional mode
``carrier_recovery_shift.sdc``         clocks and port budgets, scan shift
=====================================  ==================================================

The LEF and the three Liberty files are also kept in ``views/`` of the
repository, and sign-off checks that they equal the ones just built.
``scripts/approved_cells.py`` writes the approved cell list that every netlist
of the block keeps to (``make cells``).

Corners
-------

=====================  ====================  ====================  ===========================
corner                 cells                 SRAMs                 parasitics
=====================  ====================  ====================  ===========================
``slow_1p08V_125C``    slow, 1.08 V 125 C    slow, 1.08 V 125 C    nominal, capacitance x 1.12
``typ_1p20V_25C``      typical, 1.2 V 25 C   typical, 1.2 V 25 C   nominal
``fast_1p32V_m40C``    fast, 1.32 V -40 C    fast, 1.32 V -55 C    nominal, capacitance x 0.88
=====================  ====================  ====================  ===========================

The kit has no fast SRAM view at -40 C, so its -55 C view stands in, as in the
layout flow. Each timing view was written in a session that held that corner
alone.

Layout
------

The block is 2,433.6 x 1,542.24 um. Its 144 signal pins are on Metal3, 111 on
the west edge and 33 on the east edge, as *Carrier recovery block: interface*
(Ports) places them. Every pin carries its antenna gate and diffusion areas.

The abstract blocks Metal1 to Metal5 and TopMetal1 over the whole block, SRAMs
included, so nothing of the chip's may route across it below TopMetal2.
TopMetal2 is left to the chip. VDD and VSS are straps on TopMetal1 that run the
full height of the block, 2.2 um wide every 74.96 um, with a 5 um strap of each
near the west and east edges. The chip joins them from its TopMetal2 grid with
TopVia2.

The static IR drop budget of 3% of the supply on each rail is shared with the
top. The block's own drop was 0.112% with ideal supplies at its TopMetal1
pins (run 08), so the chip's grid has the rest of the 3% up to those pins.

Clocks and budgets
------------------

``clk`` and ``reg_clk`` are asynchronous. The port budgets are those of
*Carrier recovery block: interface* (Timing at the pins), and the integration
SDC carries them
with the clocks, the uncertainties, the loads, the bounds on the resets and the
clock crossings. It has no driving cells, which belong to the chip.

The budgets count from the mean clock arrival at the block's registers, while
the integration SDC gives them on the plain clocks. A chip whose clock tree
reaches the block's ``clk`` pin earlier than its own flops by that arrival meets
them as the block was closed. The timing views give the insertion delay at each
clock pin as a minimum and maximum clock tree path. The minimum of ``clk`` is
the SRAMs' clock pins, which are tapped ahead of the registers.

=====================  ================  ================  =================  ================
corner                 ``clk`` min, max  ``clk`` mean at   ``reg_clk`` min,   ``reg_clk`` mean
                       (ns)              registers (ns)    max (ns)           at registers (ns)
=====================  ================  ================  =================  ================
``slow_1p08V_125C``    1.074, 2.235      2.019             0.284, 0.293       0.332
``typ_1p20V_25C``      0.732, 1.447      1.280             0.180, 0.187       0.208
``fast_1p32V_m40C``    0.526, 1.004      0.872             0.123, 0.130       0.141
=====================  ================  ================  =================  ================

The insertion delays are of rising edges and without derates. With the ``clk``
pin on the chip's ideal edge instead, the integration SDC fails hold at the
inputs by about the mean arrival, in the block and in the view alike (``in_i[0]``
by 1.29 ns at the slow corner), and that is no fault of the block.

The views carry no on-chip variation, and the chip applies its own derates to
their arcs. The clock-to-output arcs then give the block's own output timing.
The setup and hold checks at the inputs fold in the block's inner path and
clock tree without a derate, so they are up to 0.18 ns optimistic at the slow
corner against the block timed on its own (see below). Keep that margin on the
input hold of the symbol and register ports.

``rst_n`` and ``reg_rst_n`` appear in the views as setup checks against their
clocks, not as the bounded delay of the block's constraints. The integration
SDC keeps the bound of one core cycle.

The timing views are of the functional mode, with ``test_mode`` and
``scan_en`` held at 0. ``scan_out`` has no arc there, so the chip times its scan
paths against the shift SDC's budgets, not against a view.

How the views were checked
--------------------------

``make check-views`` reads the LEF and each Liberty file back into OpenROAD as
the only cell of a top with the block's ports. It checks the outline against
the routed layout, the pins against the Liberty file and the routed netlist,
the supply pins on TopMetal1, and the obstructions on every layer up to
TopMetal1 over each SRAM. It then times the top and the routed block, each
with the integration SDC of the functional mode, and compares the setup and
hold slack at every port but the clocks and the resets. Outputs must agree to
0.01 ns and inputs to 0.25 ns. The check fails on the bad inputs of ``make
fault-views``, a LEF without its Metal4 obstruction, one with VDD on Metal5 and
a Liberty file with a slow ``out_valid``. The ``out_valid`` column gives its
setup slack against the output budget, in the block and in the view.

=====================  ===========================  ===========================  ==========================
corner                 worst output difference      worst input difference       ``out_valid`` setup slack
                       (ns)                         (ns, view optimistic)        (ns, block, view)
=====================  ===========================  ===========================  ==========================
``slow_1p08V_125C``    0.001                        0.178 (``in_valid``)         0.910, 0.910
``typ_1p20V_25C``      0.000                        0.111 (``in_valid``)         2.102, 2.103
``fast_1p32V_m40C``    0.000                        0.073 (``in_valid``)         2.767, 2.767
=====================  ===========================  ===========================  ==========================

Two builds of the views from the same layout gave identical LEF and Liberty
files, and so did a timing view written on one thread instead of four.
