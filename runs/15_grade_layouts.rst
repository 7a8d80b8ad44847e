Run 15: the 140 MHz grade's layouts
===================================

Run 14 showed that release 1.1's RTL synthesized for 7.142 ns meets the clock
by synthesis's estimate within 0.03 ns. The grade was therefore laid out from
that netlist with release 1.1's flow, and the flow was changed only where a
report gave the reason. Each layout below is a whole ``make grade-layout``
(about four minutes on four threads) and ``make grade-worst-paths``, with the
patch of the commit named. Slacks are at the slow corner with 5% OCV after
extraction, and hold at the fast corner.

==========================================  ========  ========  ===========  ==============================
layout                                      setup     hold      SRAM read    what it showed
==========================================  ========  ========  ===========  ==============================
1, release flow (4180869)                   +0.363    +0.090    +0.363       the SRAM read binds
2, SRAM lead 1.0 to 1.2 ns (b15550f)        +0.553    +0.099    +0.553       84 pins moved from release 1.1
3, release 1.1's pins (5731785)             +0.384    +0.110    +0.384       ``rst_n`` has no port buffer
3a, as 3 with the old lead (scratch)        +0.282    +0.110    +0.282       the lead's own gain
4, reset buffers (not committed alone)      +0.467    +0.089    +0.467       every early check passes
5, spare cells (555e2b5)                    +0.492    +0.096    +0.566       final
==========================================  ========  ========  ===========  ==============================

Layout 1
--------

With release 1.1's flow unchanged but for the period, the layout routed with
no overflow and no DRC marker, and its worst path was the SRAM read into the
capture registers, +0.363 ns. The correlator's CORDIC kept +0.404 ns and the
estimator's +0.551 ns. The read's path:

.. code-block:: text

   u_slot_buffer.u_bank0.u_macro/A_CLK     1.271  (late)
   u_slot_buffer.u_bank0.u_macro/A_DOUT   +6.775  8.047
   u_slot_buffer.capture[0][32]/CLK        2.050  (early, next edge)
   uncertainty -0.300, CRPR +0.031, setup -0.324

So the read needs 7.40 ns and gets the period plus 0.78 ns of lead after
derates. The lead is set in the tree stage, and 0.2 ns more moves every
register 0.2 ns later, which the 2.7 ns cap allows (2.19 ns latest sink).

Layout 2
--------

With the lead at 1.0 to 1.2 ns (measured 1.101 to 1.103 ns at the tree stage),
the read kept +0.553 ns and the latest sink was 2.401 ns. The first checks of
the grade's sign-off configuration then failed on the frozen pins: the pin
placer follows the netlist, and 84 of the 144 pins had moved from release
1.1's, 74 of them in order.

.. code-block:: text

   FAIL  frozen       2 of 4 items passed, 154 s
           fail pins: 84 changes: reg_ack (was Metal3 0.0 921.8 0.72 922.0,
           is Metal3 0.0 995.72 0.72 995.92), ...

Layout 3
--------

The grade's pin stage now reads release 1.1's routed DEF and gives each
signal pin its layer, shape and status, and fails if the two port lists
differ. The frozen check passed (ports, pins, pin order, outline). With the
placement that these pins give, the SRAM tree's top net routed longer, bank
7's clock arrived 0.13 ns later than in layout 2, and the read fell to
+0.384 ns. The same netlist and pins with the old lead, in a scratch root,
gave +0.282 ns, so the lead is worth 0.10 ns after routing on this placement
and the rest of the difference between layouts 2 and 3 is the SRAM tree's
route.

The electrical check then failed on a port without a buffer:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 209 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n

Synthesis buffers the data inputs but not the resets, which have no input
delay, and in release 1.1 a repair buffer on ``rst_n`` had passed the check by
chance. The pin stage now puts a buffer beside each reset pin whose net
reaches other cells than buffers.

Layout 4
--------

With the reset buffers, sign-off's size, placement, structure, crossings,
grid, equiv, antenna, frozen, macros, electrical, constrained, exceptions, sdc
and routing checks passed (14 of 14), at +0.467 ns.

Layout 5, with spare cells
--------------------------

The spare cells of the plan (The 140 MHz grade, Spare cells) were added as a
stage after global placement, with the spare leaf buffers made after the clock
tree. The report of the final database:

.. code-block:: text

   master               wanted placed
   sg13g2_sdfrbpq_1         50     50
   sg13g2_nand2_1          100    100
   ...
   tie cells                 -    200 (1280 tied inputs)
   spare leaf buffers        -     25

The spare flops joined the chains, which are now 675 flops each on ``clk``
and 124 on ``reg_clk``, against release 1.1's 663 to 690. The worst path is
now the correlator's CORDIC, +0.492 ns (``g_iteration[2].y_stage[16]`` to
``g_iteration[5].y_stage[11]``), and the SRAM read keeps +0.566 ns. The
latest ``clk`` sink is 2.413 ns, the lead 1.108 to 1.111 ns, and the spread of
the registers' arrivals at the tree stage grew from 0.107 to 0.152 ns, since
the spare flops sit on leaves of their own. The standard cells take
802,460 um2, of which 4,812 um2 (0.60%) are hold buffers. The utilization at
the start is 53.6%, and the spares add 9,451 um2 (0.26% of the core) after
that figure is taken.

The classes of the final layout, against release 1.1 (run 14):

====================================  ============  ============  ============
class (slow corner, setup)            1.1, 8.695    1.1, 7.142    grade
====================================  ============  ============  ============
correlator CORDIC                     +1.365        -0.188        +0.492
SRAM read to capture registers        +1.858        +0.305        +0.566
estimator CORDIC                      +1.495        -0.058        +0.846
read mux to the output derotator      +1.769        +0.216        +0.950
correlator adder tree                 +2.512        +0.959        +1.285
frame timing                          +1.024        -0.529        +1.371
NCO phase accumulator                 +1.676        +0.123        +2.023
``in_*`` to the input port registers  +2.982        +1.429        +1.671
output registers to ``out_*``         +2.876        +1.323        +1.349
SRAM address                          +5.281        +3.728        +2.229
crossing, ``reg_clk`` to ``clk``      +7.552        +5.999        +6.107
``reg_*`` inputs to registers         +14.063       +14.063       +13.830
====================================  ============  ============  ============

====================================  ============  ============
class (fast corner, hold)             1.1           grade
====================================  ============  ============
SRAM write data                       +0.099        +0.096
``reg_*`` inputs to registers         +0.107        +0.099
frame timing                          +0.149        +0.133
``in_*`` to the input port registers  +0.189        +0.161
read mux to the output derotator      +0.149        +0.160
====================================  ============  ============

A restructured CORDIC was tried beside these layouts: the second and third
iteration of each stage computed for both directions at once, the sign
picking one. The equivalence checker proved it equal to release 1.1's module
at widths 17, 18 and 32, a million random vectors at each width agreed, and a
copy with one bit broken failed both. Synthesized alone at 7.142 ns it gained
0.03 to 0.07 ns, and a version that also took the z chain as one add of a
constant picked by the three directions was slower and larger. Neither was
taken, since the routed grade keeps +0.49 ns on that class without it.

What went wrong on the way
--------------------------

* A first pin stage made the grade's root depend on release 1.1's routed DEF
  through make. In the root that pulled in release 1.1's ECO rules, which
  remade the ECO's patched copy through the root's links and removed the
  generated test cases of ``build/eco/design``. The dependency was taken out,
  the pin stage checks the file itself, and ``make eco-design`` made the
  cases again.
* A grade copy made afresh gave every layout script a new date, so make redid
  the whole layout after any change of the patch. The copy is now written over
  the old one by content.
