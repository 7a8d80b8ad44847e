Carrier recovery block: integration notes
=========================================

The block is delivered as a hard macro. ``make views`` builds its views from the
routed layout into ``build/views``, and the figures below come from the views
of run 08's layout.

Views
-----

=========================================  ==================================================
file                                       content
=========================================  ==================================================
``carrier_recovery.gds``                   the layout, with the cells and SRAMs merged in
``carrier_recovery.lef``                   abstract: outline, pins, supply pins, obstructions
``carrier_recovery.v``                     routed netlist, without fill cells
``carrier_recovery_CORNER.spef``           parasitics of the routed block at each corner
``carrier_recovery_MODE_CORNER.lib``       timing view of each mode (``func`` or ``shift``)
                                           at each corner, one cell
``carrier_recovery_func.sdc``              clocks and port budgets, functional mode
``carrier_recovery_shift.sdc``             clocks and port budgets, scan shift
``approved_cells.py``, ``approved.txt``    the cell-list script, and the approved list it
                                           derives from the installed kit
``manifest.txt``                           each file with the target that made it and its
                                           sha256, and the layout's commit
=========================================  ==================================================

The LEF and the six Liberty files are also kept in ``views/`` of the
repository, and sign-off checks that they equal the ones just built.
``scripts/approved_cells.py`` writes the approved cell list that every netlist
of the block keeps to (``make cells``). ``make handoff`` gathers the whole set
with its manifest in ``build/handoff``, once the views check has passed and the
cell check has found no exception in the final layout and in the set's netlist.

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

The setup and hold arcs of every view hold the block's on-chip variation, the
5% early and late derates on cells and nets of its constraints, and the
clock-to-output arcs are written without it. The chip therefore sets the
block's derates on the view's cell delays and none on its checks, whatever it
uses for its own cells:

.. code-block:: tcl

   set view [get_lib_cells carrier_recovery]
   set_timing_derate -cell_delay -early 0.95 $view
   set_timing_derate -cell_delay -late 1.05 $view
   set_timing_derate -cell_check -early 1.0 $view
   set_timing_derate -cell_check -late 1.0 $view

OpenSTA takes a derate on a library cell before a global one, so the block's
variation then counts once. A global derate left on the view's cell delays
would put the chip's figure in place of the block's, and one on its checks
would count the block's variation twice.

``rst_n`` and ``reg_rst_n`` appear in the functional views as setup arcs
against ``clk`` and ``reg_clk``. They hold the block's inner path to its reset
synchronizers and the recovery time, with no credit for the clock tree, so
under the integration SDC's bound of one core cycle they give the block's own
slack. Timed against a clock edge instead, they are pessimistic by the
insertion delay of their clock.

There is a view of each mode at each corner, and each goes with the SDC of its
own mode, whose case analysis the chip keeps. The functional views hold
``test_mode`` and ``scan_en`` at 0, so ``scan_out`` has no arc there. The shift
views hold ``test_mode``, ``scan_en``, ``rst_n`` and ``reg_rst_n`` at 1, so these
four inputs have no arc, and ``scan_out`` has clock-to-output arcs. In the shift
views each ``scan_out`` pin has two more arcs on the condition that the four
inputs are held, written in two orders: one with the latest change and one
with the earliest, which is up to 11 ps earlier at the slow corner. Without a
condition to tell them apart the timer keeps a single arc, and hold at
``scan_out`` would be optimistic by that much.

Timing model limits
-------------------

Every view covers the block's pins at its corner in its mode, with the
block's parasitics at that corner, and leaves out what the table lists. The
three corners of a mode cover the same arcs. The fast views take the SRAM's
-55 C view, as the layout does.

=====  ==================================================  ==================================================
mode   arcs                                                left out
=====  ==================================================  ==================================================
func   setup and hold at ``in_*``, ``reg_req``,            ``test_mode`` and ``scan_en`` (held at 0) and
       ``reg_write``, ``reg_addr``, ``reg_wdata`` and      ``scan_out`` (0), the assertion of the resets,
       ``scan_in``; setup at ``rst_n`` and ``reg_rst_n``;  which is asynchronous
       clock-to-output at ``out_*``, ``reg_ack`` and
       ``reg_rdata``
shift  setup and hold at ``in_*``, ``reg_req``,            ``test_mode``, ``scan_en``, ``rst_n`` and
       ``reg_write``, ``reg_addr``, ``reg_wdata`` and      ``reg_rst_n`` (held at 1), and the capture cycle of
       ``scan_in``; clock-to-output at ``out_*``,          test, with ``scan_en`` low, which has no view and
       ``reg_ack``, ``reg_rdata`` and ``scan_out``         no SDC
=====  ==================================================  ==================================================

The setup and hold values and the clock-to-output arcs hold for sharp edges at
the pins, as the integration SDC gives them. A slower edge lengthens the
block's input buffers and clock tree, which the views do not scale. With the
drivers of sign-off's constraints at the pins (``sg13g2_buf_2`` on the inputs,
``sg13g2_buf_8`` on the clocks), ``make check-views`` found the views at most
this optimistic against the block:

=====================  ===========================  ===========================
corner                 setup (ns, both modes)       hold (ns, both modes)
=====================  ===========================  ===========================
``slow_1p08V_125C``    0.025 (``reg_rdata[27]``)    0.009 (``reg_wdata[22]``)
``typ_1p20V_25C``      0.014 (``rst_n``, func)      0.004 (``reg_wdata[22]``)
``fast_1p32V_m40C``    0.007 (``rst_n``, func)      0.002 (``reg_write``)
=====================  ===========================  ===========================

The chip keeps that much margin on the pins of the block, or more with slower
edges. The output arcs cover loads from 1 fF to 0.3 pF. The views carry no
capacitance or transition limits on the pins, and the block's output buffers
were sized for the integration SDC's loads of 10 and 20 fF. The insertion
delays at ``clk`` and ``reg_clk`` serve the chip's clock tree and take no part
in the checks.

How the views were checked
--------------------------

``make check-views`` reads the LEF and each Liberty file back into OpenROAD as
the only cell of a top with the block's ports. It checks the outline against
the routed layout, the pins against the Liberty file and the routed netlist,
the supply pins on TopMetal1, and the obstructions on every layer up to
TopMetal1 over each SRAM. It checks that each view and the integration SDC of
its mode agree: the library is named after the mode and corner, the SDC was
made from that mode's constraints, the SDC's clocks are on the view's clock
pins and every arc is on one of them, an input that the SDC holds has no arc
and every other input has some, conditions name only held inputs, and every
port of the top is constrained. It then times the top, with the integration
SDC of the mode and the derates on the view's cell given above, and the routed
block alone under the same SDC and so with its own derates. At every port but
the clocks, a setup or hold slack in the view more than 2 ps above the block's
fails the check, and so does one more than 10 ps below it, which would mean
the block's variation counted twice. Both are then timed again with sign-off's
drivers at the pins, which is reported and not held to these limits (see
Timing model limits).

The check fails on the bad inputs of ``make fault-views``: a LEF without its
Metal4 obstruction, one with VDD on Metal5, a functional Liberty file with a
slow ``out_valid``, a shift Liberty file without hold time at ``scan_in[0]``,
shift constraints that leave ``scan_en`` free, and the functional view checked
as the shift one.

The figures are those of the views of the layout of commit a1e517f. Each view
was compared at 142 ports.

=====================  =====  ===============================  ===============================
corner                 mode   worst optimism (ns)              worst pessimism (ns)
=====================  =====  ===============================  ===============================
``slow_1p08V_125C``    func   0.0005 (``out_i[1]`` setup)      0.0004 (``out_i[1]`` hold)
``slow_1p08V_125C``    shift  0.0005 (``out_i[1]`` setup)      0.0004 (``out_i[1]`` hold)
``typ_1p20V_25C``      func   0.0005 (``out_i[2]`` setup)      0.0004 (``out_i[2]`` hold)
``typ_1p20V_25C``      shift  0.0005 (``out_i[2]`` setup)      0.0004 (``out_i[2]`` hold)
``fast_1p32V_m40C``    func   0.0004 (``out_q[7]`` setup)      0.0003 (``out_q[7]`` hold)
``fast_1p32V_m40C``    shift  0.0004 (``scan_out[1]`` setup)   0.0003 (``out_q[7]`` hold)
=====================  =====  ===============================  ===============================

The inputs and resets agreed with the block to 0.3 ps. The views that the flow
of commit a1e517f wrote from the same layout, without the block's derates in
their setup and hold arcs, failed the same check at every corner: the inputs
were up to 0.178 ns optimistic at the slow corner (``in_valid`` setup), 0.111 ns
at the typical and 0.073 ns at the fast one, and ``rst_n`` 2.066, 1.316 and
0.902 ns, because its margin credited the clock tree against a bound that
ignores it.

Two builds of the views from the same layout gave identical LEF and Liberty
files, and so did a timing view written on one thread instead of four.
