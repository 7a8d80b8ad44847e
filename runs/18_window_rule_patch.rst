Run 18: release 1.3's netlist patch and metal stages
====================================================

Release 1.3's window rule went onto release 1.2's routed database as a netlist
patch on spare cells (``eco/largest_peak/netlist_patch.txt``, mapped by
``scripts/eco_spares.py``) and the metal stages ``flow/metal_eco.tcl`` and
``flow/metal_final.tcl``, four layouts in all, each timed at 7.142 ns at the
slow and fast corners. Release 1.2's database is the one ``make
grade-layout`` rebuilds, byte for byte that of run 17.

Patch and proof
---------------

The patch names release nets that hold the signals the new logic needs. They
were found by simulating the routed netlist with random register values and
matching nets against the RTL's expressions: the peak decision strobe, the
comparator's ``larger`` and its complement, the frame start and its
complement, the flywheel, the search's best and its opened half, and the
register port's ID address decode. Four moves of the first patch were
wrong, which the same simulation showed before any proof: comparing the
next-state function of every register of the patched netlist with that of the
patched RTL's synthesis over 512 random states, 15 registers of the derotated
counters and the frame position differed. Release 1.2's logic feeds the
counters a detected frame start apart from the flywheel, and one load of the
position took the start's complement. With those moves corrected all 5,478
registers agreed, and the equivalence checker proved the patched netlist equal
to the patched RTL in 3 minutes (``make metal-netlist-equiv``).

Layouts
-------

======  ============================================  ==========  ===========  ========  ================
layout  patch                                         setup, ns   hold, ns     nets      new wire
======  ============================================  ==========  ===========  ========  ================
1       first mapping, one take gate, one restart     -0.836      +0.096       108       6.8 mm, estimate
2       nearest spares moved while wire falls         -1.038      +0.096       not kept  7.4 mm, estimate
3       take next to each load group, five restarts   +0.243      +0.096       118       8.7 mm
4       layout 3 with new wires below Metal5          +0.061      +0.043       4,574     not measured
======  ============================================  ==========  ===========  ========  ================

Setup is the block's worst at the slow corner and hold its worst at the fast
corner. Layouts 1 and 2 failed on the same path, from the correlator's peak
magnitude through the comparator to the derotated counters:

.. code-block:: text

   2     0.055    0.844    0.354    4.911 ^ remap9844/Y (sg13g2_o21ai_1)
   3     0.063    0.346    0.503    5.414 v remap9845/Y (sg13g2_inv_2)
   6     0.074    1.128    1.078    6.493 ^ spare_o21ai_52/Y (sg13g2_o21ai_1)
   1     0.004    0.199    0.353    6.845 v u_frame_timing._1013_/Y (sg13g2_nand3_1)
   ...
                                     9.520   data arrival time
                                    -1.038   slack (VIOLATED)

The comparator's output comes about 3.1 ns after the clock edge, and release
1.2's frame-start logic behind the counters takes another 2.7 ns, which it
could afford while the frame start came from registers alone. The take gate
of fanout six with 400 um of wire took 1.08 ns. Layout 3 makes the take next
to each group of loads, in both polarities, from the comparator's two
outputs, gives the restart's 16 release loads five drivers, and weights the
nets on that path in the mapping, so that their gates stand beside their
loads. Layout 1 also put nine loads on a reset buffer and twelve on one
restart gate, over the kit's fanout of eight, and the mapping now refuses that.

Layout 3's worst path runs from the decision strobe through the decided peak
to the frame position (+0.243 ns), and the correlator's CORDIC keeps release
1.2's +0.492 ns. Layout 4 held the new wires to Metal2 to Metal4 to save the
Via4 and Metal5 masks, but the router then rewired 4,458 neighbours, still
changed Metal5, and lost 0.18 ns of setup and 0.05 ns of hold, so layout 3
was kept. In layout 3 the router rewired the 116 nets whose pins changed and
two neighbours, found no DRC or antenna fault, and left every cell, fill and
spares included, where it was.

Sign-off on layout 3 (``--only frozen,routing,antenna,slack,electrical``)
passed all five checks, with 0 cells added, removed, resized or moved and 118
nets rerouted. ``make metal-compare-gds`` found nine layers changed, Metal1 to
Metal5 and Via1 to Via4, and every base layer equal, and it failed on a copy
of release 1.2's GDS with one inverter moved by 2.4 um, naming Activ,
GatPoly, Cont, pSD, NWell and the cell boundary. The equivalence checker
proved the routed netlist equal to the patched RTL (``make metal-equiv``).

Spares used and left
--------------------

The patch used 52 gates and 4 flops: 16 ``nor2``, 14 ``inv``, 10 ``nand2``, 4
``a22oi``, 3 ``o21ai``, 2 ``a21oi``, 2 ``xnor2``, 1 ``xor2`` and 4
``sdfrbpq``. By tile of 120 um (lower left corner in um), against each tile's
free spares before the change:

======  ======  ====  ===========
x       y       used  free before
======  ======  ====  ===========
120     960     9     26
240     600     3     12
240     720     12    14
240     840     2     4
240     960     17    21
240     1080    8     21
360     960     5     12
======  ======  ====  ===========

The longest new net is the window's take (``eco_take_n``, 423 um routed).
Left for a later change: 468 gates and 46 flops, but only 2 and 4 free spares
in the two tiles beside frame timing's state registers.
