Run 19: whole sign-off of release 1.3
=====================================

Release 1.3's layout (run 18, layout 3) went through its whole sign-off with
the figures recorded (``signoff run signoff/carrier_recovery_140_metal.toml -j
6 --record``), on the build of the tree that commit e1033ca holds. Its
views were committed in 6c3d54b, and its patch and configuration with the
bench's twelve runs only in e1033ca, after the run. The configuration
includes the locked 140 MHz limits, keeps release 1.2's base layers, ports, pins, pin order, outline and clock tree under
``[frozen]`` with no exception, plants release 1.2's ten faults redone on
release 1.3's sources and two new ones, and compares the views in
``eco/largest_peak/views`` with the ones just built. Before the run,
``--only lock`` passed with the 140 MHz limits (the ``clk`` period of 7.142
ns), and ``--only lock,design,bench`` failed once on fourteen bench runs
against sign-off's twelve, so the equal-pin window cases now run at the end
of ``false_peaks`` and ``idle`` at the end of ``gaps``.

Sign-off
--------

The run took 82 minutes on six threads, 69 of them in DRC with the kit's extra
rules, beside a release run on another clone, and gave SIGNOFF PASS with 32
checks passed. Levels is not applicable, and record wrote the figures rather
than compare them, since the configuration is new. Its last lines:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2840 s
   PASS  drc          3 of 3 items passed, 4127 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       12 of 12 items passed, 807 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS carrier_recovery_140-metal: 32 passed; not applicable: levels, record

The rebuilt check passed against the working build's views, whose three
shift views still carried the grade's header from a build of the views that
had been stopped. The clean build of run 20 writes release 1.3's header into
them, and commit cfc8b93 commits those, with the same content below the
header.

The frozen check found 0 changes in base layers, ports, pins, pin order,
outline and clock tree, with 0 cells added, removed, resized or moved and 118
nets rerouted. The equiv check proved all 5,479 registers and 57 outputs of
the routed netlist equal to the patched RTL's synthesis, the spare flops
included. The rtl check rests 488 of 18,764 compare points on random cycles,
frame timing's window registers as in release 1.2. The fault that restores the
first-peak rule failed ``largest_peak`` on an ``NCO_FREQ`` read after lock
(0x44e60000 against 0x00b20000), and the one that lets the decision after a
close seed failed ``false_peaks``. Coverage is 100% of lines and 99.6% of
branches, and the mutants check caught 27 of 30 and 19 of 20, with release
1.2's four survivors (11, 28, 30 and 107), none in the new logic.

================================  ==============================  ==============================
figure                            release 1.3, run 19             release 1.2, run 16
================================  ==============================  ==============================
period                            7.142 ns                        7.142 ns
setup slack (TNS)                 +0.244 ns (0)                   +0.492 ns (0)
worst setup path                  frame timing, decision strobe   correlator CORDIC
                                  to frame position
hold slack, slow, typical, fast   +0.333, +0.188, +0.096 ns       +0.333, +0.188, +0.096 ns
shift mode setup, slow corner     +6.106 ns                       +6.107 ns
port register skew                0.126 ns                        0.126 ns
``clk`` mean at the registers     2.187 ns                        2.187 ns
throughput, latency               140.017 Msym/s, 8,856 cycles    140.017 Msym/s, 8,856 cycles
power on the workload, typical    69.65 mW                        69.6 mW
static IR drop, worst rail        0.119%                          0.119%
synthesized cells                 44,587                          44,420
placed cells, cell area           53,325, 802,460 um2             53,325, 802,460 um2
wire length                       2.294 m                         2.285 m
DRC and router markers, LVS       0, 0, clean                     0, 0, clean
================================  ==============================  ==============================

The synthesized count is that of the patched RTL, which the equiv check
compares with; the layout's cells are release 1.2's, 52 gates and 4 flops of
them rewired from spares. Own checks on the same layout (``make
metal-own-checks``): scan shift through all nine chains, no unknown after
reset, clock insertion 1.223 to 2.366 ns with port register skew 0.127 ns,
area with hold repair at 0.60%, idle power 11.7% (8.00 of 68.32 mW), the
views to 0.5 ps in both modes at every corner, and the worst paths of every
class (frame timing +0.244 ns, the correlator's CORDIC +0.492 ns). Unit
benches, 11 of 11 (``make metal-unit``). The compare with release 1.2's RTL
(``make metal-compare``) passed on every stream and failed on both bad copies.
