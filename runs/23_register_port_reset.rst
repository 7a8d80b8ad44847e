Run 23: release 1.4 with the register port mended under a core reset
=====================================================================

Release 1.4's RTL let ``reg_ack`` rise inside a core reset. With ``reg_req``
raised and the core's acknowledge already in the front end's synchronizer, a
core reset asserted in the last two ``reg_clk`` cycles before ``reg_ack``
completed the access on R5 while ``rst_n`` was still low. The front end learnt
of the reset only through the core-in-reset synchronizer, two edges late, and a
reset shorter than a ``reg_clk`` period could pass it altogether. A write was
lost, because the reset cleared it, and a read returned the value from before
the reset. Releases 1.0 to 1.3 share the defect and keep it.

The register port's unit bench got a sweep of that window: a core reset
falling at every point of the two ``reg_clk`` cycles before ``reg_ack`` would
rise, in 1 ns steps at the nominal clocks, two to six ``clk`` cycles long or
pulses of 2, 5 and 12 ns, for a write and a read of ``LOOP_GAIN``, with the
register read back after each. On release 1.4's RTL before the mend:

.. code-block:: text

   terms 40 +clk_period=8.695 +reg_period=25.0 +seed=1: register_port FAIL, 2095 errors
   core reset sweep: 800 cases (400 writes, 400 reads), 800 failed (400 writes, 400 reads), 0 acknowledged before the reset
       400 core reset sweep: read gave 000022b6, expected 00000ccd from after the reset
       382 reg_ack rose in a core reset
       380 core reset sweep: reg_ack high at a reg_clk edge in the reset
       210 0 writes performed where one was requested

The same 800 of 800 failed with 64 and 80 correlator terms.

The mend
--------

A reset synchronizer on ``reg_clk`` now takes the core reset, asserted at once
and released on the second ``reg_clk`` edge after the core's release.
``reg_ack`` rises only while its output is high, and it clears the acknowledge
synchronizer. The first trial let the request, ``served`` and ``reg_rdata``
read it too, which can leave them disagreeing on the edge that the reset
meets, and a second trial that dropped the request without ``reg_ack`` made
the core perform a write twice after a short reset (the new sweep: 79 of 400
writes). The design kept makes ``reg_ack`` the only handshake register that
reads it: the request falls one edge after ``reg_ack`` rises, and the core sees
the request end through a synchronizer of ``reg_ack``, on the same edge as
before. An independent review then found two faults in it (design review, C1
and C2), fixed before this layout.

The compare of release 1.3 against release 1.4 passes on all 48 streams,
whose bench holds the register port idle through every core reset, and the
unit bench passes its six runs with the sweep (800 nominal cases, 0 failed).
With ``reg_ack`` allowed to rise in the reset again, the sweep fails in 380 of
the 800 nominal cases (``make low-power-register-port``).

Layout and sign-off
-------------------

The layout of commit 759b10f's patch was made again from synthesis, with no
change to the flow:
synthesis gave 42,319 standard cells and 8 SRAMs (final DEF sha256
3248eec7). The first whole sign-off with ``--record`` passed every check but
one:

.. code-block:: text

   ERROR faults       18 of 19 items passed, 358 s
         error request_served_again: patch exited with 1: 1 out of 1 hunk FAILED

That fault's patch had been regenerated against a draft of the mend. It was
made again against the final RTL, every fault patch was checked to apply, and
the whole run was repeated:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2296 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       19 of 19 items passed, 275 s
   SIGNOFF PASS carrier_recovery_lp: 32 passed; not applicable: levels, record

The whole run took 47 minutes.

================================  ==========================================  ==========================
check                             run 23                                      run 22
================================  ==========================================  ==========================
power on the workload (typical)   37.67 mW against 45.0 mW                    37.85 mW
setup, slow corner                +1.385 ns                                   +1.411 ns
hold, fast corner                 +0.098 ns                                   +0.092 ns
register port inputs, hold        +0.299 ns at the fast corner                +0.306 ns
clock pin slew, typical           147.3 ps against 150 ps                     146.8 ps
latest ``clk`` sink               2.315 ns against 2.7 ns                     2.346 ns
port register skew                0.313 ns                                    0.313 ns
idle power                        11.8%, 4.325 of 36.645 mW                   12.3%
hold buffers                      715 cells, 0.87% of cell area               676 cells, 0.83%
utilization                       53.2% at the start, 55.5% routed            53.1%, 55.8%
static IR drop                    0.079% (VSS)                                0.080%
mutants                           28 of 30, 18 of 20                          27 of 30, 18 of 20
faults                            19 of 19                                    19 of 19
================================  ==========================================  ==========================

The own checks (scan, four-state reset, clock tree, area, idle power, views,
worst paths) and the floorplan check pass on this layout. The scan check's bad
input, one leaf gate's test enable cut, no longer failed: the held word's gate
passed the clock in shift mode anyway, because its enable stayed high through
the 64 pattern bits. The bad input now cuts every copy of the register port's
settings gate, which opens only on a write, and the check fails on it (chain
1, 64 of 64 bits wrong). The equivalence checker proved synthesis's netlist
equal to the RTL in seconds. On the routed netlist it ended INCONCLUSIVE
again after its 3,600 s budget, with 44 compare points of the CORDIC
pipelines undecided; sign-off's equiv and rtl checks pass. The survivors of
the mutants check are ``peak_valid`` without reset, the correlator's clock
enable stuck on, bit 12 of the priming count and the slot buffer's write of
the unfinished word; the acknowledge synchronizer's clear was not drawn this
time. ``make low-power-handoff`` built release 1.4's set, with the views check
passing in both modes at every corner and no unlisted cell in the routed
database, the routed netlist or the set's netlist. ``runs/signoff.csv`` holds
the run's figures, and ``doc/power_breakdown.rst`` the power by class and unit
against release 1.1's.

Not done in this run: the release run of the five configurations from a clean
clone with ``--release``, and ``make signoff`` as one call.
