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

**Release 1.0.** The block passes sign-off: SIGNOFF PASS in run 10 on the
layout of commit fb1b763, and in run 11, where `make signoff` rebuilt
everything from a clean clone of commit 3711dcb beside the locked limits and
ran sign-off with its release bars (`--release`), with nothing open. Run 11's
layout was identical to run 10's, and the commits after 3711dcb change
documents alone. The cell check finds no cell outside the approved list in any
netlist or the routed database. The figures below are those of run 10.

| target | limit | measured | run |
|---|---|---|---|
| throughput | 115 Msym/s sustained | 115.009 Msym/s | bench `+test=workload`, run 10 |
| latency | exactly 8,856 cycles | 8,856 cycles | bench `+test=workload`, run 10 |
| setup, slow corner with 5% OCV | WNS >= 0 at 8.695 ns | +1.365 ns (TNS 0) | sign-off, run 10 |
| hold, slow and fast corners | >= 0 | +0.329 ns slow, +0.097 ns fast | sign-off, run 10 |
| symbol input, 3.1 ns budget | >= 0 | +2.984 ns setup, +0.189 ns hold | `make worst-paths`, run 10 |
| demapper output, 4.3 ns budget | >= 0 | +2.874 ns setup, +0.242 ns hold | `make worst-paths`, run 10 |
| register port in, 10 ns budget | >= 0 | +14.063 ns setup, +0.107 ns hold | `make worst-paths`, run 10 |
| register port out, 10 ns budget | >= 0 | +14.040 ns setup, +0.152 ns hold | `make worst-paths`, run 10 |
| port register skew | <= 0.5 ns beside macros | 0.086 ns | sign-off, run 10 |
| outline | 1.6:1, 53% at the start, fixed at RTL freeze | 2,391.36 x 1,496.88 um core (1.598:1), 52.9%; die 3,753,195 um2 | `make check-area`, sign-off goals, run 10 |
| core clock insertion delay | <= 2.7 ns | 2.097 ns latest sink | `make check-clock-tree`, run 10 |
| idle standard-cell power | <= 15% of full load | 10.8% (5.95 of 55.13 mW, typical) | `make check-idle-power`, run 10 |
| hold buffers | < 8% of cell area | 0.62% (600 cells) | `make check-area`, run 10 |
| static IR drop | <= 3% per rail | 0.083% (ideal supplies at the block's TopMetal1 pins) | sign-off, run 10 |
| unlisted cells | 0 | 0 in the synthesized, placed and routed netlists and the routed database | `make check-cells`, `make handoff`, run 10 |
| size | about 32,000 instances (early estimate) | 41,431 cells synthesized, the planned size since the plan's Size section | synthesis, run 10 |

RTL freeze is declared at commit d17dbe2. One RTL change has come since, with a
reason from a failing test: the register port serves each request level once
(commit 8453f02, design review, second review). The outline and the locked
limits are those of the freeze.

## Hand-off set

`make handoff` builds the set that chip integration receives into
`build/handoff`, from a clean checkout, with a manifest that names each file,
the target that made it, its checksum and the commit of the tree:

| file | content |
|---|---|
| `carrier_recovery.gds` | the layout, with the cells and SRAMs merged in |
| `carrier_recovery.lef` | abstract: outline, pins, supply pins on TopMetal1, obstructions |
| `carrier_recovery.v` | routed netlist |
| `carrier_recovery_CORNER.spef` | parasitics at the slow, typical and fast corners |
| `carrier_recovery_MODE_CORNER.lib` | timing view of the functional and the scan shift mode at each corner |
| `carrier_recovery_MODE.sdc` | integration constraints of each mode |
| `approved_cells.py`, `approved.txt` | the cell-list script and the approved list it derives from the installed kit |

The set is made only once `make check-views` passes in both modes at every
corner and the cell check finds no exception in the routed database, the routed
netlist and the set's netlist. The LEF and Liberty views are also committed in
`views/`, and sign-off's rebuilt check compares them with the ones just built.
`doc/integration.rst` says how the chip uses them, and `doc/release.rst`
lists what the release contains.

## What stays open

- The timing views hold for sharp edges at the block's pins. With sign-off's
  drivers at the pins they are up to 26 ps optimistic at the slow corner
  (`make check-views`, run 10), which the integration notes ask the chip to
  keep as margin. No view covers the capture cycle of test.
- At 3 dB a partial-header correlation just over the default threshold locked
  frame timing 24 symbols early in the model's tests. It recovers after
  `MISS_LIMIT + 1` frames. The threshold is absolute, not normalized to the
  signal level, and lock is declared on the first peak in acquisition.
- Four mutants survive the mutants check (27 of 30 and 19 of 20 caught, above the bars of
  85% and 70%, in run 10). None can be told apart at the pins, and none changes
  what the interface defines there.
  - The acknowledge synchronizer's first stage is not cleared while the core is
    in reset. With a request held through a core reset, `reg_ack` then rises one
    `reg_clk` edge sooner for some phases of the two clocks, but never before
    the access is performed and always with the same read data. With the
    release swept over a `reg_clk` period in 0.5 ns steps, both raise it on the
    fifth or sixth rising edge after `rst_n` rises, and the interface gives no
    tighter bound.
  - `peak_valid` has no reset. It is reloaded from the peak decision on every
    `clk` edge, the decision is 0 while the reset holds the correlator's valid
    flags low, and the core reset synchronizer holds the core in reset for at
    least one more `clk` edge. Only `test_mode`, which bypasses the
    synchronizer, could carry a stale peak past a reset.
  - The correlator's clock enable stuck on keeps the input branch clock running
    while the input is idle, and every register there either loads under its
    own valid flag or reloads the value it holds. The slot buffer's write of
    the unfinished word after every symbol is overwritten by its third symbol
    long before the read side, which runs 8,846 symbols behind in another bank,
    reaches it. Both cost power alone. The top-level bench may not reach inside
    the design, so the checks of intent sit in the unit benches:
    `tests/unit/header_correlator_check.py` wants the enable low from 13 edges
    after the last symbol, and `tests/unit/slot_buffer_check.py` wants three
    symbols between bank writes. Both fail on these mutants, but the mutants
    check runs only the top-level bench.
- The edge on which a register write of `NCO_FREQ` lands cannot be seen at the
  pins, so its priority over an update on the same edge rests on the input
  derotator's unit test.
- The header correlator's threshold case uses a threshold of 2,048 at 40
  terms, so a fault in the comparison's upper bits would still pass.
- DRC ran without the density rules and without fill, and LVS takes the SRAMs
  as the kit's black boxes. The integration notes (Fill and density, LVS) say
  what the chip's fill and LVS must do. The rtl check rests 489 of 18,632
  compare points on random cycles.
- The RTL assertions are disabled while the core is in reset, and lint counts
  that as a synchronous use of `reset_n` beside its asynchronous one
  (SYNCASYNCNET). The whole-design lint waives that warning on the top's
  `reset_n` alone, and the unit benches of the header correlator and the output
  derotator accept it on their `reset_n`, so a real misuse of that net would
  pass their lint too.
- The tightest class of paths is the register port's input hold, +0.107 ns at
  the fast corner (`reg_wdata[16]`). Its setup has 14 ns to spare, so the next
  step would be a larger hold margin on those inputs alone in the ECO.
- In a clone without the locked limits beside it, `lock` reads N/A.

## Documents

- `doc/plan.rst`: the specification, with the arithmetic of every unit, the
  planned size by unit, the floorplan, clocking and budgets.
- `doc/interface.rst`: ports, pin timing, the register handshake and map, and
  the outcome of every reset and collision.
- `doc/design_review.rst`: the review findings and the test or run that covers
  each.
- `doc/integration.rst`: the hand-off views and how the chip times them, the
  supply straps and IR drop, clock insertion and resets, the scan chains, and
  what the chip's fill and LVS must do.
- `doc/release.rst`: what release 1.0 contains, its figures and its known
  limitations.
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
with an empty home folder it took 14.6 minutes on commit 3711dcb, on a
machine shared with other runs.

    make unit                    every unit bench against the model, logs in build/unit
    make unit-faults             each unit bench failing on its bad input
    make layout                  floorplan to routed database and GDS in build/layout
    make views                   hand-off views of the routed block in build/views
    make check-views             each view timed against the block in both modes at every corner
    make handoff                 the whole hand-off set, cell-checked, with its manifest in build/handoff
    make own-checks              scan shift, unknowns after reset, clock tree, area, idle power, views, worst paths
    make own-checks-faults       each own check failing on its bad input
    make worst-paths             worst setup and hold path of each path class, in build/reports
    signoff run signoff/carrier_recovery.toml -j 8     the whole sign-off (about an hour)
    make signoff                 all of the above from a clean checkout, in order

`make signoff SIGNOFF_FLAGS=--release` runs sign-off with its release bars,
under which nothing may stay open. From a clean clone it took 44 minutes in
run 11.

`make unit` runs the benches of `tests/unit` four at a time, and `make
unit-faults` runs each on a bad input, either with the bench's own option that
spoils its expected results or on one RTL file changed by a script in
`tests/faults`, and requires the failure named there. CI leaves the bad inputs
out, since they would take it past its 20 minutes.

`make worst-paths` times the routed block as sign-off does, each corner in a
session of its own, and writes the worst setup path at the slow corner and the
worst hold path at the fast corner of each path class to `build/reports`. The
classes are defined by queries on the flat netlist in `scripts/worst_paths.tcl`,
and a query that matches nothing, a class without a path and a negative slack
each fail it. Run 10's table is in its record.

`make check-views` reads the LEF and each Liberty back into a top of their own,
with the derates that the integration notes give the chip, and times it against
the routed block under the same constraints and the block's own derates. A
view slack more than 2 ps above the block's fails.

`make help` lists the other targets. `build/` is a scratch folder and is never
committed.
