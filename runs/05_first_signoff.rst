Run 05: first whole sign-off
============================

The whole sign-off (``signoff run signoff/carrier_recovery.toml -j 8``) on the
layout of run 04 (RTL at 0eb1fea with the bench of 6f29813), 53 minutes on eight
cores. 27 checks passed, and three failed:

.. code-block:: text

   FAIL  crossings    1 of 2 items passed, 134 s
           fail unlisted/func: 80 crossings with no [[crossing]] entry: reg_rst_n (asynchronous)
           to u_reg_reset_sync.second_stage (reg_clk), rst_n (asynchronous) to
           u_core_reset_sync.second_stage (clk), u_register_port.acknowledge (clk) to
           u_register_port.u_acknowledge_sync.first_stage (reg_clk) and 6 more.
   FAIL  drc          3 of 4 items passed, 3192 s
           fail rule/NW.b1: 520 of '5.1.NW.b1 : Min. PWell width between NWell regions
           (different net) is 1.8 um' at (2309.31, 770.40) in carrier_recovery, ...
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for carrier_recovery: run once with
           --record, and commit it

Causes and fixes:

* Crossings. The sign-off configuration listed none. The register port's two
  handshake levels, the core-in-reset level, the held address, data and read data,
  and both reset pins were listed with their schemes, and ``--only crossings``
  then passed 9 of 9 items.
* NW.b1. Every marker lay between the two middle macro rows, which stand back to
  back. Rounding the pair to whole rows left 1.44 um between their edges, under
  the 1.8 um of PWell that the kit wants between NWells of different nets. The
  floorplan now keeps the pair 52 rows apart (5.22 um between the macros, inside
  the macro halos, so no row is left there), and the floorplan check holds the gap
  to 1.8 to 8 um.
* Record. ``runs/signoff.csv`` is written by the next whole run with
  ``--record``.

Figures of this run, which passed every other check:

=================================  ==============  =========================
figure                             value           limit
=================================  ==============  =========================
setup slack, slow corner           +1.490 ns       >= 0
hold slack, fast corner            +0.087 ns       >= 0
clock latency (mean), slow corner  2.069 ns        own check: 2.7 ns at most
clock skew                         0.301 ns
port register skew                 0.175 ns        2% of the period
clock slew, typical                61.7 ps         150 ps
power, workload window             54.70 mW
static IR drop                     0.097%          3%
router violations                  0
lines and branches covered         99.8%, 99.6%    90%
mutants caught                     90%, 85%        85%, 70%
throughput                         115.009 Msym/s  115.0
latency                            8,856 cycles    8,856
logic cells (size check)           40,263
=================================  ==============  =========================

The IR figure is static, with ideal supplies on the 34 TopMetal1 pin shapes of
each rail, so it covers only this block's own grid. LVS passed with the SRAMs as
the kit's black boxes, and the rtl check rested 477 of 18,584 compare points on
20,000 random cycles rather than a proof.
