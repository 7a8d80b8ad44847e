Run 14: release 1.1 timed at 7.142 ns
=====================================

The 140 MHz grade (plan, The 140 MHz grade) starts from release 1.1. Before
anything was changed, release 1.1's routed layout (``make eco-layout``) was
timed at 7.142 ns, and release 1.1's synthesized netlist was laid out again at
7.142 ns with the release's own flow. Both used the constraints of the grade's
patch as it stood at commit 4180869, which change only the period and the
one-cycle bounds of the crossings and reset inputs, with sign-off's 5% OCV and
0.3 ns setup uncertainty. The path classes are ``scripts/worst_paths.tcl``'s
with frame timing and a new class for the correlator's CORDIC
(``grade/worst_paths_classes.tcl``).

Release 1.1's routed layout
---------------------------

``make worst-paths`` in release 1.1's ECO root, with the grade's constraints
and classes, against the same layout timed at 8.695 ns by
``make eco-own-checks``:

====================================  ============  ============  ==========================================
class (slow corner, setup)            at 8.695 ns   at 7.142 ns   worst path at 7.142 ns
====================================  ============  ============  ==========================================
frame timing                          +1.024        -0.529        ``derotated_delay2`` to ``frame_count[15]``
correlator CORDIC                     +1.365        -0.188        ``g_iteration[2].x_stage[4]`` to
                                                                  ``g_iteration[5].y_stage[13]``
estimator CORDIC                      +1.495        -0.058        ``g_iteration[8].y_stage[0]`` to
                                                                  ``g_iteration[11].z_stage[15]``
NCO phase accumulator                 +1.676        +0.123        ``frequency[0]`` to ``phase[31]``
read mux to the output derotator      +1.769        +0.216        ``capture_select[3][3]`` to
                                                                  ``held_word[49]``
SRAM read to capture registers        +1.858        +0.305        bank 0 ``A_DOUT[24]``
correlator adder tree                 +2.512        +0.959        ``g_node[12]`` to ``g_node[1]``
``in_*`` to the input port registers  +2.982        +1.429        ``in_valid`` to ``sample_q[8]``
output registers to ``out_*``         +2.876        +1.323        ``out_q[1]`` register
SRAM address                          +5.281        +3.728        ``channel_read_address[1][3]``
crossing, ``reg_clk`` to ``clk``      +7.552        +5.999        ``capture_address[1]``
====================================  ============  ============  ==========================================

The correlator's CORDIC at 8.695 ns is the 7.142 ns figure plus the 1.553 ns
that the period gives, since the ECO root's classes at 8.695 ns had no class
for it. Hold does not depend on the period and kept its figures (+0.099 ns at
the fast corner, SRAM write data).

Three classes fail. Frame timing's path is the one the ECO made: the ECO copied
the changed cones from a netlist synthesized for 8.695 ns, and there the frame
counter's increment behind the frame start is a ripple chain of seven NAND and
NOR pairs (``u_frame_timing.eco_0979_`` to ``eco_1013_``), 3.2 ns of the 6.9 ns
path. Both CORDIC paths are three chained iterations, built by synthesis for
8.695 ns with small adders, since it spends spare time on area.

Release 1.1's netlist laid out at 7.142 ns
------------------------------------------

The same netlist through the release's flow with the grade's constraints (in
a scratch root, not committed): the tree stage ended at +0.232 ns after repair
and global routing at +0.290 ns, but two routing cells at the south channel's
mouth, at (1,498, 569) um, stayed over capacity after repair (usage 17 of 16
and 19 of 20 vertical tracks, estimator and buffer interface nets), and the
flow stopped there, as it must.

Synthesis at 7.142 ns
---------------------

Release 1.1's RTL synthesized with the grade's constraints gives 44,428 cells
against 41,755 (6.4% more) and 638,070 um2 of standard cells against 617,096,
with the same 5,474 registers. Synthesis's own estimate of the layout misses
the clock by 0.03 ns, on the correlator's CORDIC (``start_x[6]`` to
``g_iteration[2].y_stage[16]``), and says that within the 3% by which layouts
part from the estimate, more effort seldom helps.

Decision
--------

The grade is synthesized for 7.142 ns from release 1.1's RTL, unchanged, and
laid out anew (run 15). None of the failing paths calls for a change of the
RTL: each came from logic built for the slower clock.
