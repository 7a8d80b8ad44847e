Carrier recovery block: integration notes
=========================================

The block is delivered as a hard macro. ``make views`` builds its views from the
routed layout into ``build/views``, and the figures below come from the views
of run 10's layout. Release 1.1 changes frame timing's acquisition as an ECO
on release 1.0's layout, release 1.2 is a 140 MHz grade of release 1.1, and
release 1.3 changes frame timing's header window as a metal-only ECO on
release 1.2's layout, and release 1.4 is the 115 MHz product at lower power
with release 1.3's function. Their differences for the chip are listed first,
the newest first.

Release 1.4, the 115 MHz product at lower power
-----------------------------------------------

Release 1.4 takes the place of release 1.1 at 115 MHz. It keeps release 1.1's
outline and its 144 signal pins shape for shape and in the same order
(sign-off's frozen check against release 1.1's routed database), and its
supply straps, so the chip's floorplan, routing to the pins and power
connection stay as they are. Everything inside is laid out anew. Against
release 1.1:

* The function is release 1.3's: a header window takes its largest peak
  (*Carrier recovery block: interface*, Header windows in release 1.3), and
  ``ID`` reads 0x43520003 where release 1.1 reads 0x43520002. Software that
  checks ``ID`` must take the new value.
* A core reset asserted between the core performing a register access and
  ``reg_ack`` rising keeps ``reg_ack`` low through the reset, and the held
  request is performed once after it, where releases 1.0 to 1.3 can raise
  ``reg_ack`` inside the reset and lose a write (*Carrier recovery block:
  interface*, Resets). Software that resets the core while the register port
  is busy sees that access acknowledged later, after the reset, with a read
  returning the value from after the reset. Nothing else on the register port
  changes.
* The timing views are written again from release 1.4's layout
  (``low_power/views``, ``make low-power-handoff``) and checked in the same
  way, in both modes at every corner.
* The means of the ``clk`` arrival at the registers, which the port budgets
  count from, stay within 0.04 ns of release 1.1's (run 23):

  =====================  =================  =================
  corner                 ``clk`` mean (ns)  release 1.1 (ns)
  =====================  =================  =================
  ``slow_1p08V_125C``    1.931              1.955
  ``typ_1p20V_25C``      1.229              1.255
  ``fast_1p32V_m40C``    0.826              0.861
  =====================  =================  =================

  The ``reg_clk`` means are 0.475, 0.296 and 0.195 ns. The registers behind
  leaf clock gates arrive later than those beside them, so the spread of
  ``clk`` arrivals is wider than release 1.1's, and the latest ``clk`` sink is
  at 2.315 ns at the slow corner. The port registers stay within 0.32 ns of
  the mean.
* 32 clock gates in the RTL stop the clocks of registers that hold on most
  cycles. The layout copies them into 701 leaf gates of at most seven flops
  each, every one a ``sg13g2_slgcp_1`` with its test enable on
  ``test_mode``. In scan shift ``test_mode`` is 1 and every gate passes the
  clock, as the four branch gates do.
* The scan chains are laid out anew: eight ``clk`` chains of 676 or 677
  flops and the ``reg_clk`` chain of 126, where release 1.1 has chains of the
  same ports. A tester program written for release 1.1's chains must be
  generated again from release 1.4's netlist.
* Power on sign-off's workload is 37.67 mW at the typical corner against
  release 1.1's 56.17 mW, and the static IR drop 0.079% on the worst rail.
* The block carries 570 spare cells over all seven units for later metal
  changes, 50 of them flops in pairs behind 28 spare clock gates. The gates'
  enables come from nine hold flops that load 0 on the first edge, so the
  spare flops take no clock in the functional mode. Release 1.1 has no
  spares.

Release 1.3, the window rule in metal
-------------------------------------

Release 1.3 is release 1.2's layout with 52 spare gates and 4 spare flops
rewired in metal. Every cell, fill included, stands where release 1.2 put it,
and the pins, outline, supply straps and clock tree are release 1.2's
(sign-off's frozen check against release 1.2's routed database, with base
layers, ports, pins, pin order, outline and clock tree). For a chip that
carries release 1.2:

* Nine masks change: Metal1 to Metal5 and Via1 to Via4 (``make
  metal-compare-gds``). Every base layer, from the wells to the contacts, is
  release 1.2's, so wafers held before the metal can take the change.
* The abstract LEF is release 1.2's but for its header line, so the chip's
  floorplan, routing to the pins and power connection stay as they are.
* The timing views are written again from release 1.3's layout
  (``eco/largest_peak/views``, ``make metal-handoff``) and checked in the same
  way, in both modes at every corner, to 0.5 ps of optimism. Against release
  1.2's views they moved by at most 14.7 ps at the slow corner, 7.9 ps at the
  typical and 4.2 ps at the fast one, on the register port's pins, where the
  new wires pass close to the port's registers; most values moved by less
  than 1 ps. A chip timed with release 1.2's views keeps its margins within
  those figures.
* The clock arrivals at the registers, the latest ``clk`` sink (2.366 ns at
  the slow corner) and the scan chains (675 flops on each ``clk`` chain, 124 on
  chain 8) are release 1.2's. The four flops that the change uses were spare
  flops on those chains and keep their places in them.
* Of the 570 spare cells, 514 stay free, 46 flops and 468 gates, which the
  plan (Release 1.3) lists by type. The two clusters beside frame timing's state registers have 2 and 4 free
  spares left, so a later change there draws on clusters further away.
* ``ID`` reads 0x43520003, and software that checks it must take the new
  value. The window rule is what software can see: ``STATUS`` bit 0 and the
  frame count change on the window's last decision (*Carrier recovery block:
  interface*, Header windows in release 1.3).
* Power on sign-off's workload is 69.65 mW at the typical corner (release
  1.2: 69.6 mW), idle power 11.7% of full load as before, and the static IR
  drop 0.119% on the worst rail, as in release 1.2.

Release 1.2, the 140 MHz grade
------------------------------

Release 1.2 behaves like release 1.1 at every port on every cycle, with
``clk`` at 7.142 ns. It keeps release 1.1's outline, its 144 signal pins shape
for shape and in the same order (sign-off's frozen check against release
1.1's routed database), and its supply straps, so the chip's floorplan,
routing to the pins and power connection stay as they are. Its abstract LEF
equals release 1.1's but for its header line and the antenna areas of the
pins, which the chip's antenna check takes from the grade's LEF. What changes
for the chip:

* The functional timing views are at 7.142 ns, and every view is written
  again from the grade's own layout (``grade/views`` in the repository,
  ``make grade-handoff``). They were checked like release 1.1's, to
  0.5 ps of optimism and 0.4 ps of pessimism in both modes at every corner.
  With sign-off's drivers at the pins the slow views are up to 39 ps
  optimistic (``reg_rdata[7]``, against 26 ps in release 1.1), which the chip
  keeps as margin (Timing model limits).
* The SRAMs are clocked about 1.1 ns ahead of the registers in place of
  0.9 ns, so the registers' clock arrival is about 0.2 ns later than release
  1.1's. The means at the registers, which the port budgets count from, are:

  =====================  =================  =================
  corner                 ``clk`` mean (ns)  release 1.1 (ns)
  =====================  =================  =================
  ``slow_1p08V_125C``    2.187              1.955
  ``typ_1p20V_25C``      1.396              1.255
  ``fast_1p32V_m40C``    0.953              0.861
  =====================  =================  =================

  The means are timed as sign-off times the port budgets, with the block's
  own constraints, drivers and derates on each corner's extracted
  parasitics. The ``reg_clk`` means are 0.402, 0.259 and 0.179 ns (release
  1.1: 0.332, 0.209 and 0.140 ns), since the register port's tree is built
  anew too.

  A chip balanced for release 1.1 that takes the grade must bring the clock of
  the neighbouring registers to these means, or time its neighbours against
  the grade's views, as it must at 140 MHz in any case. The latest ``clk``
  sink is 2.366 ns after the pin at the slow corner, within the 2.7 ns
  cap.
* The GDS, the routed netlist and the SPEF are the grade's, laid out anew from
  release 1.1's RTL synthesized for 7.142 ns.
* The scan chains on ``clk`` are 675 flops each (release 1.1: 663 to 690),
  and chain 8 keeps its 124 flops. The 50 spare flops below are on them.
* The block carries 570 spare cells for a later change in metal alone to
  frame timing or the correlator, in 43 clusters over those units in the west
  zone, within 810 um of the west edge and from 90 to 1,170 um above the south
  edge in this placement:

  =====================  ======  ====================================================
  cell                   number  connection
  =====================  ======  ====================================================
  ``sg13g2_sdfrbpq_1``   50      D tied low, reset tied high, on the scan chains,
                                 two to each spare leaf buffer
  ``sg13g2_nand2_1``     100     inputs tied, output free
  ``sg13g2_nor2_1``      100     inputs tied, output free
  ``sg13g2_inv_1``       100     input tied, output free
  ``sg13g2_a21oi_1``     60      inputs tied, output free
  ``sg13g2_o21ai_1``     60      inputs tied, output free
  ``sg13g2_a22oi_1``     60      inputs tied, output free
  ``sg13g2_xor2_1``      20      inputs tied, output free
  ``sg13g2_xnor2_1``     20      inputs tied, output free
  =====================  ======  ====================================================

  The 25 spare leaf buffers stand at the depth of the ``clk`` tree's leaves,
  13 on the ungated branch and 12 behind the input branch's clock gate, and
  each has six of its eight loads free. Their names begin with ``spare_``, and
  ``build/layout/reports/spare_cells.rpt`` of the grade's layout lists each
  with its place. The chip's LVS sees them as ordinary cells.
* Power on sign-off's workload is 69.6 mW at the typical corner (release
  1.1: 56.2 mW at 115 MHz), and with the input idle the standard cells take
  11.7% of full load (``make check-idle-power``). The block's static IR drop
  is 0.12% of the supply on its worst rail (release 1.1: 0.082%), which leaves
  2.88% of the shared 3% to the chip.
* ``ID`` reads 0x43520002, as in release 1.1. The chip knows which grade it
  carries from its own identification.

The resets, the port budgets in nanoseconds, the pin side of every port and
the scan protocol are unchanged.

Release 1.1
-----------

Release 1.1 keeps release 1.0's outline, pins, pin order, supply straps and
clock tree. Its abstract LEF equals release 1.0's but for the header line, so
the chip's floorplan, routing to the pins and power connection stay as they
are. What changes for the chip:

* The timing views are written again from the ECO's layout (``eco/views`` in
  the repository, ``make eco-handoff``). They differ from release 1.0's by a
  few picoseconds at the pins, and were checked in the same way, to 0.5 ps of
  optimism and 0.4 ps of pessimism in both modes at every corner.
* The GDS, the routed netlist and the SPEF are the ECO's. About 470 cells were
  added near frame timing and the correlator, 190 were removed, and 1,124 nets
  were routed again. No release cell moved but one buffer that repair resized.
* Three scan chains are longer. The others keep their lengths.

  =====  ===========  ===========  ===========
  chain  clock        release 1.0  release 1.1
  =====  ===========  ===========  ===========
  3      ``clk``      664          676
  4      ``clk``      663          690
  5      ``clk``      664          665
  =====  ===========  ===========  ===========

  The longest chain, 690 flops, sets the shift time of a pattern, 4% more than
  release 1.0's 664.
* ``ID`` reads 0x43520002. Software that checks the version finds release
  1.1 by it.
* Frame timing locks one frame later than in release 1.0, and only on a
  header that the next header confirms (interface description, Acquisition).
  Software that waits for ``STATUS`` bit 0 after a write of ``NCO_FREQ`` or a
  core reset allows for that frame, and more at low SNR.

The clock insertion, the port budgets and the resets are unchanged. The
figures of the sections below are release 1.0's where a section does not
name release 1.1.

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
(Ports) places them. Every input pin carries its antenna gate area and every
output pin its diffusion area.

The abstract blocks Metal1 to Metal5 and TopMetal1 over the whole block, SRAMs
included, so nothing of the chip's may route across it below TopMetal2.
TopMetal2 is left to the chip. The supply pins are described under Power
below.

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
``slow_1p08V_125C``    1.143, 2.010      1.953             0.284, 0.292       0.332
``typ_1p20V_25C``      0.781, 1.312      1.254             0.181, 0.187       0.208
``fast_1p32V_m40C``    0.563, 0.914      0.861             0.124, 0.129       0.140
=====================  ================  ================  =================  ================

The minimum and maximum are the views' clock tree paths, of rising edges from
the pin and without derates. The means are sign-off's (run 10), timed under the
block's own constraints with their driving cells at the clock pins and their
derates, which is why the ``reg_clk`` mean lies above the view's maximum.

With the ``clk`` pin on the chip's ideal edge instead, the integration SDC
fails hold at the inputs by about the mean arrival, in the block and in the
view alike (``in_i[0]`` by 1.29 ns at the slow corner in run 08's views), and
that is no fault of the block.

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
``slow_1p08V_125C``    0.026 (``out_valid``)        0.023 (``out_valid``)
``typ_1p20V_25C``      0.014 (``rst_n``, func)      0.012 (``out_valid``)
``fast_1p32V_m40C``    0.007 (``rst_n``, func)      0.006 (``reg_rdata[21]``)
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

The figures are those of the views of run 10's layout. Each view was compared
at 142 ports.

=====================  =====  ===============================  ===============================
corner                 mode   worst optimism (ns)              worst pessimism (ns)
=====================  =====  ===============================  ===============================
``slow_1p08V_125C``    func   0.0005 (``out_q[0]`` setup)      0.0004 (``out_q[0]`` hold)
``slow_1p08V_125C``    shift  0.0005 (``out_q[0]`` setup)      0.0004 (``out_i[2]`` hold)
``typ_1p20V_25C``      func   0.0004 (``out_q[7]`` setup)      0.0003 (``out_q[7]`` hold)
``typ_1p20V_25C``      shift  0.0004 (``out_q[7]`` setup)      0.0003 (``out_q[7]`` hold)
``fast_1p32V_m40C``    func   0.0004 (``out_i[3]`` setup)      0.0003 (``out_i[3]`` hold)
``fast_1p32V_m40C``    shift  0.0004 (``scan_out[1]`` setup)   0.0003 (``scan_out[1]`` hold)
=====================  =====  ===============================  ===============================

The views that the flow of commit a1e517f wrote from run 08's layout, without
the block's derates in their setup and hold arcs, failed the same check at every corner: the inputs
were up to 0.178 ns optimistic at the slow corner (``in_valid`` setup), 0.111 ns
at the typical and 0.073 ns at the fast one, and ``rst_n`` 2.066, 1.316 and
0.902 ns, because its margin credited the clock tree against a bound that
ignores it.

Two builds of the views from the same layout gave identical LEF and Liberty
files, and so did a timing view written on one thread instead of four.

Fill and density
----------------

Sign-off's DRC of the block ran without the kit's density rules and without
fill (run 10). The block is delivered without metal fill and without shapes on
any filler purpose, and its rows hold plain fill cells only. The density rules
hold over the whole chip or over any window of 800 x 800 um, and a window that
crosses the block's edge takes in the chip around it, so they can be judged
only on the filled chip. The chip's fill covers the block's outline as it
covers the rest of the die, and the chip's DRC checks density on the filled
chip.

The rules are those of the kit's *SG13G2 Layout Rules*. Fill goes on each
layer's filler purpose, under the rules of its filler section (5.6 Activ:filler,
5.9 GatPoly:filler, 5.18 Metal(n):filler, 5.23 TopMetal1:filler and 5.26
TopMetal2:filler).

================  =======  ==========================================  ==================
layer             section  density                                     rules
================  =======  ==========================================  ==================
Activ             5.6      35% to 55% over the chip                    AFil.g, AFil.g1
Activ             5.6      25% to 65% in any 800 x 800 um window       AFil.g2, AFil.g3
GatPoly           5.9      at least 15% over the chip                  GFil.g
Metal1            5.16     35% to 60% over the chip                    M1.j, M1.k
Metal2 to Metal5  5.17     35% to 60% over the chip                    M2.j to M5.k
Metal1 to Metal5  5.18     25% to 75% with filler in any 800 x 800 um  M1Fil.h to M5Fil.k
                           window
TopMetal1         5.22     25% to 70% over the chip                    TM1.c, TM1.d
TopMetal2         5.25     25% to 70% over the chip                    TM2.c, TM2.d
================  =======  ==========================================  ==================

A fill step that reads the abstract leaves the outline empty, because the
abstract blocks Metal1 to TopMetal1 over the whole block. The chip fills the
merged layout with the block's GDS in place, where the filler can keep its
spacing to the block's shapes.

Inside the outline TopMetal1 holds only the supply straps and the ring's sides,
242,499 um2 or 6.5% of the block (run 10's abstract), far under the 25% of
TM1.c. The fill adds TopMetal1 between the straps, 3 um clear of them
(TM1Fil.c). The block has no TopMetal2, and its Metal5 carries only the
east-west supply straps and signal wires. The SRAMs carry no no-fill marker,
and they have no Metal5 or top metal of their own. In the kit's layout of the
macro Activ covers 35% of its area, GatPoly 20% and Metal1 to Metal4 38% to
48%.

LVS
---

Sign-off's LVS of the block (run 10, 10 of 10 items) compared the layout with
the block's netlist and took the eight ``RM_IHPSG13_1P_512x64_c2_bm_bist``
macros as the kit's black boxes. Each was compared at its pins, and its inside
was not compared. The macros' layout is the kit's, merged into the block's GDS
unchanged.

The chip's LVS treats the macro the same way. In the schematic the macro is the
subcircuit of the kit's CDL netlist of the macro (in the kit's SRAM library),
taken as a black box, that is by its port list alone, and in the layout the
macro's cell is left unextracted. The LVS then matches the macro's pins by name
and compares the nets that reach them. The kit's LVS rule deck has no option
for this, and the chip's LVS run names the macro as a black box itself (in
KLayout, a blank circuit of that name in both netlists). Two details matter
when the block's routed netlist is turned into the chip's schematic:

* The routed netlist writes the macro's buses as ``A_ADDR[8]``, and the CDL
  writes ``A_ADDR<8>``. The brackets are mapped, or no bus pin matches.
* The macro's supply pins ``VDD!`` and ``VDDARRAY!`` both join ``VDD``, and
  ``VSS!`` joins ``VSS``, in the layout and in the schematic alike.

The routed netlist leaves out the fill cells, which hold no devices. The kit's
CDL of the macro is a whole transistor netlist. A chip that wants the macros'
inside compared as well can take it as their schematic, which was not run for
this block.

Power
-----

The block's supply pins are TopMetal1 straps. They run north-south from y =
6.18 um to 1,536.06 um, and stand in pairs, a VSS strap with a VDD strap
10.2 um east of it. The table gives the west edge of each strap from the
block's lower left corner, as run 10's abstract has them.

=====  ===========  ==============================  =====
net    width (um)   west edge (um)                  count
=====  ===========  ==============================  =====
VSS    2.2          65.92 + 75.28 k, k = 0 to 31    32
VDD    2.2          78.32 + 75.28 k, k = 0 to 30    31
VDD    5.0          4.62 and 2,423.98               2
VSS    5.0          11.62 and 2,416.98              2
=====  ===========  ==============================  =====

The last 2.2 um VSS strap is at 2,399.60 um and the last VDD strap at
2,336.72 um. The 5 um straps are the west and east sides of the core ring, and
the VSS sides run from y = 13.18 um to 1,529.06 um. The pitch is that of the
macro columns over eleven, which puts one pair in the gap between the columns.
Inside the block the straps reach the Metal1 rails of the rows by via stacks
and the Metal5 straps, which run east-west every 60.48 um and cross the SRAMs'
Metal4 supply pins. The SRAMs' ``VDD!`` and ``VDDARRAY!`` are on VDD.

The chip's grid on TopMetal2 runs east-west across the block, which has no
TopMetal2 of its own, and drops TopVia2 onto every TopMetal1 strap of its net
that it crosses, the ring's sides included. A 2.2 um strap takes one column of
TopVia2 (cuts of 0.9 um with 0.5 um of TopMetal1 around them, TV2.a and TV2.c
of the layout rules, section 5.24).

The block's static IR drop was 0.083% of the supply on its worst rail, with
ideal supplies at its TopMetal1 pins (run 10). That figure ends at the straps.
The chip adds the drop of its grid from its pads to the straps, and the sum
stays within the 3% of the supply per rail that the block and the chip share,
which leaves 2.917% to the chip. A strap that the chip's grid does not reach is
outside what the block's figure covers.

Clocks and resets
-----------------

The latest ``clk`` sink is reached 2.097 ns after the ``clk`` pin at the slow
corner (run 10, ``make check-clock-tree``), within the 2.7 ns cap. The port
budgets count from the mean arrival at the block's registers, not from the
latest sink, so the chip's tree brings the clock of the neighboring registers,
timing recovery's outputs and the demapper's inputs, to the block's mean. The
means at each corner, and the insertion of ``reg_clk``, are in the table of
Clocks and budgets above. The register port's master matches the ``reg_clk``
mean in the same way.

Both resets are active low, asserted asynchronously and released through a
two-stage synchronizer on their own clock.

* ``rst_n`` low clears the synchronizer and, at once and without a clock, every
  core register that has a reset. Its release reaches the core on the second
  rising edge of ``clk`` after ``rst_n`` rises, or the third when it rises close
  to an edge, so ``clk`` must run for the core to leave reset. The first symbol
  taken is the one sampled on the edge after that.
* ``reg_rst_n`` does the same for the register port's front end on ``reg_clk``
  and leaves the core alone.

The integration SDC bounds the path from each reset pin to its synchronizer by
one core cycle, and recovery and removal are checked inside the block on the
synchronized reset. The chip needs no timing between a reset pin and its
clock. It drives each reset free of glitches, since any low pulse that reaches
the flops clears them. What each reset does to a register access is in
*Carrier recovery block: interface* (Resets). With ``test_mode`` at 1 the
synchronizers are bypassed, and each pin then drives its domain's resets
directly, in assertion and release alike.

Scan
----

Every flop of the block is a scan flop on one of nine chains, stitched by
location after the first global placement. No lockup latch is on the approved
cell list, so no chain crosses between the clocks. Chain ``k`` starts at
``scan_in[k]`` on the west edge and ends at ``scan_out[k]`` on the east edge.
Chains 0 to 7 share the ``clk`` flops in bands from south to north, and chain 8
holds the ``reg_clk`` flops. The lengths are those of the scan stitching report
of run 10's layout.

=====  ===========  =====
chain  clock        flops
=====  ===========  =====
0      ``clk``      663
1      ``clk``      664
2      ``clk``      664
3      ``clk``      664
4      ``clk``      663
5      ``clk``      664
6      ``clk``      664
7      ``clk``      664
8      ``reg_clk``  124
=====  ===========  =====

``test_mode`` is held at 1 through the whole test. It makes the four branch
clock gates pass the clock, bypasses both reset synchronizers, and opens the
AND gate before each ``scan_out``, which holds the output at 0 in functional
use. ``scan_en`` goes to the scan enable of each flop, at 1 while the chains
shift and at 0 for a capture. The shift SDC times both clocks at 40 ns with 10 ns
budgets each way at each port, chains 0 to 7 and their ports on ``clk`` and
chain 8 on ``reg_clk``. The scan check of ``make own-checks`` shifts a
pattern through each chain of the routed netlist at that period and passed on
run 10's layout.

Both resets are held released, at 1, while the chains shift. With
``test_mode`` at 1 the reset pins reach the flops' asynchronous clears without
the synchronizers, so a low ``rst_n`` or ``reg_rst_n`` would clear the chains
in the middle of a shift. The shift SDC holds them at 1 for the same reason.

Capture between ``clk`` and ``reg_clk`` passes the register port's
synchronizers, and the chip's test generation pulses one clock at a time in a
capture. The SRAMs are on no chain, and their BIST port is tied off, so they
are tested only through their functional pins. The block comes with no test
patterns and no fault coverage figure.
