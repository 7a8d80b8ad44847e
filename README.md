# Carrier recovery block

`carrier_recovery` is the pilot-aided carrier recovery of a DVB-S2X very-low-SNR
demodulator, built for IHP SG13G2 with the yield-approved cell list at 115 MHz.
It takes one 10-bit complex symbol per cycle from timing recovery, removes the
carrier frequency and phase offset, and hands every symbol to the demapper exactly
8,856 cycles (six pilot periods) later with slot, pilot and header flags. A header
correlator seeds the NCO, a nine-lag Luise-Reggiannini estimator on the pilot
blocks closes the frequency loop within 28 cycles, and the output phase is
interpolated between pilot blocks while the symbols wait in eight 512x64 SRAMs.
The block has a request/acknowledge register port on its own 40 MHz clock.

![routed layout](doc/layout.png)

**The block passes sign-off** (SIGNOFF PASS in run 08, on the layout of commit
26a321e), and the cell check reports zero exceptions. The hand-off views are
built, checked and committed for that layout; see Hand-off views below.

| target | limit | measured | run |
|---|---|---|---|
| throughput | 115 Msym/s sustained | 115.009 Msym/s | bench `+test=workload`, runs/08 |
| latency | exactly 8,856 cycles | 8,856 cycles | bench `+test=workload`, runs/08 |
| setup, slow corner with 5% OCV | WNS >= 0 at 8.695 ns | +1.268 ns (TNS 0) | sign-off, runs/08 |
| hold, slow and fast corners | >= 0 | +0.329 ns slow, +0.086 ns fast | sign-off, runs/08 |
| port budgets | 3.1 ns in, 4.3 ns out, 10 ns register port | met (sign-off sdc, slack) | runs/08 |
| outline | 1.6:1, 53% at the start | 2,391.36 x 1,496.88 um (1.598:1), 52.9% | `make check-area`, runs/08 |
| core clock insertion delay | <= 2.7 ns | 2.310 ns latest sink (own check) | `make check-clock-tree`, runs/08 |
| idle standard-cell power | <= 15% of full load | 10.3% (5.47 of 53.25 mW, typical) | `make check-idle-power`, runs/08 |
| hold buffers | < 8% of cell area | 0.52% (475 cells) | `make check-area`, runs/08 |
| static IR drop | <= 3% per rail | 0.112% (ideal supplies at the block's TopMetal1 pins) | sign-off, runs/08 |
| unlisted cells | 0 | 0 in the synthesized, placed and routed netlists | `make check-cells`, runs/08 |
| size | about 32,000 instances | 41,431 cells synthesized at 40 correlator terms | runs/08 |

The figures come from the layout of commit 26a321e: the RTL freeze plus the
register port's fix of commit 8453f02. `make signoff` on a clean clone of
commit d551bc5 rebuilt it from nothing and gave SIGNOFF PASS again, with every
recorded figure within 2% of run 08 (lock was not applicable there, since the
clone has no locked limits beside it).

## State

RTL freeze is declared at commit d17dbe2: the second issue of the specification
plus the full-window rule for header peaks. The outline was computed from that
scan-inserted netlist at 53% utilization and 1.6:1, and is now fixed. Later RTL
changes need a reason from a report, a review or a failing test. One has come
since: the register port serves each request level once (commit 8453f02), after
the `ack_reset` run showed a core reset letting a held request take the
master's next write (design review, second review).

Open and known weaknesses:

- The timing views hold for sharp edges at the block's pins. With sign-off's
  drivers at the pins they are up to 25 ps optimistic on setup and 9 ps on hold
  at the slow corner (`make check-views` on the views of the layout of commit
  a1e517f), which the integration notes ask the chip to keep as margin. No view
  covers the capture cycle of test.
- The block is 42,089 cells against the planned 32,000, already at the smallest
  correlator (40 terms) that the specification allows (runs/01 and 03).
- The clock tree's margins come from placement, not from its scripts. In run 06
  sign-off's port register skew was 0.485 ns against the 500 ps it allows beside
  macros, and in run 08, with the same tree scripts, it is 0.085 ns.
- Four mutants survive the mutants check (27 of 30 and 19 of 20 caught, above
  the bars of 85% and 70%, in run 08). None of them changes what the interface
  defines at the pins.
  - The acknowledge synchronizer's first stage is not cleared while the core is
    in reset. With a request held through a core reset, `reg_ack` then rises one
    `reg_clk` cycle earlier for some phases of the two clocks. With the release
    swept over a `reg_clk` period in 0.5 ns steps, the design and the mutant
    both raise it on the fifth or sixth rising edge after `rst_n` rises, after
    the access is performed and with its read data settled, so no bound at the
    pins tells them apart.
  - `peak_valid` has no reset. It is reloaded from the peak decision on every
    `clk` edge, the decision is 0 while the reset holds the correlator's valid
    flags low, and the core reset synchronizer holds the reset over at least one
    `clk` edge after `rst_n` rises. It is therefore 0 before frame timing leaves
    reset. Only `test_mode`, which bypasses the synchronizer, could carry it
    past a reset.
  - The correlator's clock enable is stuck on, which keeps the input branch
    clock running while the input is idle, and the slot buffer writes the
    unfinished word after every symbol, which the write of its third symbol
    overwrites long before it is read. Both cost power alone. The top-level
    bench may not reach inside the design (sign-off's design check refuses
    even a `bind` to the kit's clock gate cell), so the checks of intent sit in
    the unit benches. `tests/unit/header_correlator_check.py`
    wants the enable low from 13 edges after the last symbol, and
    `tests/unit/slot_buffer_check.py` wants three symbols between bank writes.
    Both fail on these mutants. CI runs the unit benches, but the mutants
    check runs only the top-level bench.
- At 3 dB a partial-header correlation just over the default threshold locked
  frame timing 24 symbols early in the model's tests. It recovers after
  `MISS_LIMIT + 1` frames. The threshold is absolute, not normalized to the
  signal level.
- The edge on which a register write of `NCO_FREQ` lands cannot be seen at the
  pins, so its priority over an update on the same edge rests on the input
  derotator's unit test.
- DRC ran without density rules and without fill. LVS treats the SRAMs as the
  kit's black boxes. The rtl check rests 477 of 18,632 compare points on random
  cycles.
- In a clone without the locked limits beside it, `lock` reads N/A.
- The RTL assertions are disabled while the core is in reset, and lint counts
  that as a synchronous use of `reset_n` beside its asynchronous one
  (SYNCASYNCNET). The whole-design lint waives that warning on the top's
  `reset_n` alone, and the unit benches of the header correlator and the output
  derotator accept it on their `reset_n`, so a real misuse of that net would
  pass their lint too.

## Documents

- `doc/plan.rst`: the specification, with the arithmetic of every unit, the
  floorplan, clocking and budgets.
- `doc/interface.rst`: ports, pin timing, the register handshake and map, and
  the outcome of every reset and collision.
- `doc/design_review.rst`: the review findings and the test or run that covers
  each.
- `doc/integration.rst`: the hand-off views, their corners, the supply pins,
  clock insertion and budgets as the chip sees them, and how the views were
  checked.
- `runs/`: the table of runs and a record of each run that decided something.
- `tools/README.rst`: the synthesis, layout, simulation and equivalence tools,
  their versions and the step each one runs.

## Building and testing

The required tools are the installed IHP SG13G2 kit (`$PDK_ROOT`), OpenROAD, the
four tools named in `tools/README.rst`, and the `signoff` command, which is the
project's sign-off. The test command, which CI runs on a clean clone, is

    make ci

It runs the model's tests, every unit bench, the sign-off checks of the design,
bench, coverage and mutants, synthesis with the cell and equivalence checks, the
layout through detailed placement with its floorplan, scan and layout checks and
their bad inputs, and the early sign-off of the placed design. On a clean clone
with an empty home folder it took 14.5 minutes on commit d551bc5, on a machine
shared with other runs.

    make unit                    every unit bench against the model, logs in build/unit
    make unit-faults             each unit bench failing on its bad input
    make layout                  floorplan to routed database and GDS in build/layout
    make views                   hand-off views of the routed block in build/views
    make handoff                 the whole hand-off set, cell-checked, with its manifest in build/handoff
    make own-checks              scan shift, unknowns after reset, clock tree, area, idle power, views, worst paths
    make own-checks-faults       each own check failing on its bad input
    make worst-paths             worst setup and hold path of each path class, in build/reports
    signoff run signoff/carrier_recovery.toml -j 8     the whole sign-off (about an hour)
    make signoff                 all of the above from a clean checkout, in order

`make unit` runs the eleven benches of `tests/unit` four at a time. It took
2.6 minutes from an empty build folder on commit 0cac636, most of it in the
register port's bench, which builds and runs its clock ratios one after another.
`make unit-faults` runs each bench on a bad input, either with the bench's own
option that spoils its expected results or on one RTL file changed by a script
in `tests/faults`, and requires the failure named there. It took 3.3 minutes on
commit b3eccfe. CI leaves it out, since it would take CI past its 20 minutes.

`make worst-paths` times the routed block as sign-off does, each corner in a
session of its own: the final netlist with that corner's extracted parasitics
and `constraints/func.sdc`, with propagated clocks. For each path class it
writes the worst setup path at the slow corner and the worst hold path at the
fast corner to `build/reports/worst_paths_<corner>.txt`, with every path in
full, and the table of both corners to `build/reports/worst_paths.rst`. The
classes are the port budgets, the correlator's adder tree, the estimator's
CORDIC, the NCO phase accumulator, the SRAM inputs, the SRAM read, the read
mux, the register port both ways and the two crossings under their one-cycle
bound, each defined by queries on the flat netlist in
`scripts/worst_paths.tcl`. The SRAM inputs' hold is reported at both corners,
against the hold time that the macro's Liberty gives at the path's slews. A
query that matches nothing, a class without a path and a negative slack each
fail the target, and `make worst-paths-fault` shows the three on bad inputs.
On the layout of commit a1e517f, whose slack equals run 08's (setup +1.268 ns
at the slow corner, hold +0.086 ns at the fast one), every class met. The
tightest were the hold of the register port inputs (+0.107 ns at the fast
corner) and of the SRAM write data (+0.118 ns at the fast corner, against a
macro hold time of 0.358 ns). The target took 1.5 minutes and its bad inputs
3.0 minutes.

`make help` lists the other targets. `build/` is a scratch folder and is never
committed.

## Hand-off views

`make views` writes the views of the routed block to `build/views`: the GDS,
the abstract LEF, the routed netlist, SPEF at the slow (1.08 V, 125 C), typical
(1.2 V, 25 C) and fast (1.32 V, -40 C) corners, a Liberty timing view of the
functional and of the scan shift mode at each corner, and the integration SDC
of each mode. Each view is rebuilt when the content of its inputs changes. The
LEF and the Liberty views are committed in `views/` by `make update-views`, and
sign-off's rebuilt check compares them with the ones just built. `make handoff`
gathers the whole set with a manifest in `build/handoff`, once the views check
passes and the cell check finds no exception.

`make check-views` reads the LEF and each Liberty back into a top of their own,
with the derates that the integration notes give the chip, and times it against
the routed block under the same constraints and the block's own derates. A
view slack more than 2 ps above the block's fails. In the views of the layout
of commit a1e517f every port agreed with the block to 0.5 ps in both modes at
every corner, the views and the SDC of each mode agreed on clocks, pins and
held inputs, two builds gave identical views, and the rebuilt check passed 7 of
7 items. The integration notes give the corners, the supply pins, the clock
insertion, the derates and what the chip must keep.
