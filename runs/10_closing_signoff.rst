Run 10: closing sign-off on the region tree
===========================================

The RTL of commit 8453f02 with the layout scripts of commit fb1b763 (the
region tree and the 1.0 ns repair margin of run 09), from synthesis to GDS,
the views, the own checks, the hand-off set and the whole sign-off with
``--record`` (``signoff run signoff/carrier_recovery.toml -j 10 --record``),
with the locked limits beside the project. The locked limits now hold the
outline fixed at RTL freeze as a goal on the die area (3,753,000 to 3,753,400
um2). A full rebuild of the layout from the same commit gave a DEF and a
netlist identical to those of the run 09 build.

Sign-off
--------

The whole run took 58 minutes on ten threads, 52 of them in DRC, and gave
SIGNOFF PASS with 31 checks passed (frozen, levels and record not applicable).
The lock and goals checks passed with the new outline goal (die area
3,753,195 um2), the rebuilt check found the seven committed views equal to the
ones just built, and the eight deliberate faults were each caught. Its last
lines:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3098 s
           note: density was not checked
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       8 of 8 items passed, 141 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS carrier_recovery: 31 passed; not applicable: frozen, levels, record

=================================  ===============  ==============================
figure                             run 08           run 10
=================================  ===============  ==============================
setup slack, slow corner           +1.268 ns        +1.365 ns
hold slack, slow and fast corner   +0.329, +0.086   +0.329, +0.097 ns
port register skew (sign-off)      0.188 ns         0.086 ns
mean ``clk`` arrival (sign-off)    2.019 ns         1.953 ns
latest ``clk`` sink (own check)    2.310 ns         2.097 ns
hold cells                         475 (0.52%)      600 (0.62%)
idle power against full load       10.3%            10.8% (5.95 of 55.13 mW)
static IR drop, worst rail         0.112%           0.083%
die area (goal)                    not a goal       3,753,195 um2
mutants caught                     27/30, 19/20     27/30, 19/20
DRC markers                        0                0
=================================  ===============  ==============================

The own checks (``make own-checks``) passed: nine chains of 663 and 664 flops
(eight) and 124 flops shift a pattern through the routed netlist, no control
output is unknown after reset, the latest sink is 2.097 ns, utilization 52.9%
at the start and 54.8% routed, idle power 10.8%, every view within 0.5 ps of
the block in both modes at every corner, and every path class met.
``make handoff`` built the set, and the cell check found no unlisted cell in the
routed DEF (174,460 instances with fill), the routed netlist and the set's
netlist (48,282 each).

Worst path of each class
------------------------

From ``make worst-paths`` on this layout (setup at the slow corner, hold at
the fast one, the SRAM inputs' hold at both, against the hold time that the
macro's Liberty gives at the path's slews).

==================================  =====  ======  ==========  ================================================  ==============================================
class                               check  corner  slack (ns)  start point                                       end point
==================================  =====  ======  ==========  ================================================  ==============================================
``in_*`` to input registers         setup  slow    +2.984      ``in_valid``                                      ``sample_q[8]``
``in_*`` to input registers         hold   fast    +0.189      ``in_i[6]``                                       ``sample_i[6]``
output registers to ``out_*``       setup  slow    +2.874      ``out_q[1]`` register                             ``out_q[1]``
output registers to ``out_*``       hold   fast    +0.242      ``out_i[5]`` register                             ``out_i[5]``
correlator adder tree               setup  slow    +2.512      ``g_node[12]`` register                           ``g_node[1]`` register
correlator adder tree               hold   fast    +0.295      ``g_node[8]`` register                            ``g_node[1]`` register
estimator CORDIC                    setup  slow    +1.496      ``g_iteration[8]`` ``y_stage[0]``                 ``g_iteration[11]`` ``z_stage[15]``
estimator CORDIC                    hold   fast    +0.214      ``start_z[0]``                                    ``g_iteration[2]`` ``z_stage[0]``
NCO phase accumulator               setup  slow    +1.685      ``frequency[0]``                                  ``phase[31]``
NCO phase accumulator               hold   fast    +0.237      ``phase[0]``                                      ``phase[0]``
SRAM write data                     setup  slow    +5.791      ``channel_write_data[1][40]``                     bank 7 ``A_DIN[40]``
SRAM write data                     hold   slow    +0.365      ``channel_write_data[1][40]``                     bank 5 ``A_DIN[40]`` (macro 0.921)
SRAM write data                     hold   fast    +0.097      ``channel_write_data[0][48]``                     bank 0 ``A_DIN[48]`` (macro 0.365)
SRAM address                        setup  slow    +5.281      ``channel_read_address[1][3]``                    bank 7 ``A_ADDR[3]``
SRAM address                        hold   slow    +0.469      ``read_select[3]``                                bank 3 ``A_ADDR[0]`` (macro 0.815)
SRAM address                        hold   fast    +0.124      ``read_select[1]``                                bank 1 ``A_ADDR[2]`` (macro 0.331)
SRAM read to capture registers      setup  slow    +1.858      bank 0 ``A_DOUT[24]``                             ``capture[0][24]``
SRAM read to capture registers      hold   fast    +1.850      bank 6 ``A_DOUT[45]``                             ``capture[6][45]``
read mux to the output derotator    setup  slow    +1.769      ``capture_select[3][3]``                          ``held_word[49]``
read mux to the output derotator    hold   fast    +0.150      ``read_q[5]``                                     ``stage6_y[5]``
register port in                    setup  slow    +14.063     ``reg_wdata[25]``                                 ``data_pin[25]``
register port in                    hold   fast    +0.107      ``reg_wdata[16]``                                 ``data_pin[16]``
register port out                   setup  slow    +14.040     ``reg_rdata[26]`` register                        ``reg_rdata[26]``
register port out                   hold   fast    +0.152      ``reg_rdata[17]`` register                        ``reg_rdata[17]``
crossing ``clk`` to ``reg_clk``     setup  slow    +7.480      ``read_data[17]``                                 ``reg_rdata[17]`` register
crossing ``reg_clk`` to ``clk``     setup  slow    +7.578      ``capture_address[1]``                            ``core_address[1]``
==================================  =====  ======  ==========  ================================================  ==============================================

The crossings are timed against their bound of one core cycle (8.695 ns). The
block's worst setup path is in the correlator's CORDIC (+1.365 ns, ``x_stage[4]``
of iteration 2 to ``y_stage[13]`` of iteration 5), outside the classes above,
and its worst hold path the SRAM write data above.

The tightest class is the register port's input hold, +0.107 ns at the fast
corner. Data from ``reg_wdata[16]`` passes the input buffer and one hold buffer
that the ECO added, and the capturing register's leaf is 16 ps later than the
register that the budget counts from. The same inputs have 14 ns of setup to
spare, so the next step would be to pad these inputs alone in the ECO, with a
larger hold margin on ``reg_clk`` for the hold repair only. The next tightest,
the SRAM write data hold at the fast corner (+0.097 ns), rests on the SRAM clock
lead, which is 0.38 ns at the fast corner against 0.90 ns at the slow one.

What stays unchecked: DRC ran without the density rules and without fill, LVS
takes the SRAMs as the kit's black boxes, and the rtl check rests 489 of 18,632
compare points on 20,000 random cycles.
