# Carrier recovery block

`carrier_recovery` is the pilot-aided carrier recovery of a DVB-S2X very-low-SNR
demodulator, built for IHP SG13G2 with the yield-approved cell list at 115 MHz,
at 140 MHz in a speed grade and its metal-only revision, and at 115 MHz again
at lower power. It takes one
10-bit complex symbol per cycle from timing recovery, removes the carrier
frequency and phase offset, and hands every symbol to the demapper exactly
8,856 cycles (six pilot periods) later with slot, pilot and header flags. A
header correlator seeds the NCO, a nine-lag Luise-Reggiannini estimator on the pilot
blocks closes the frequency loop within 28 cycles, and the output phase is
interpolated between pilot blocks while the symbols wait in eight 512x64 SRAMs.
The block has a request/acknowledge register port on its own 40 MHz clock.

![routed layout](doc/layout.png)

**Release 1.4** is the 115 MHz product at one third less power, with release
1.3's frame rule. It replaces release 1.1 in the same outline and pins, so the
chip's floorplan does not change, and runs `clk` at 8.695 ns again. Its
function is release 1.3's at every pin on every cycle (`make
low-power-compare`), but for one mend: a core reset asserted between the core
performing a register access and `reg_ack` rising no longer lets `reg_ack`
rise inside the reset, and the held request is performed after it (`make
low-power-register-port`, interface, Resets). `ID` reads 0x43520003. 32
clock gates in the RTL stop the clocks of register groups that hold on most
cycles: the estimator's
accumulators and CORDIC, the output derotator's event queues, the slot
buffer's read capture registers, the register port and others. The layout
copies them into 701 leaf gates of at most seven flops. The release's own
clock tree stage sizes every tree buffer for its load, and 570 spare cells
stand over all seven units, their flops behind spare clock gates held closed
(plan, Release 1.4). Power on sign-off's workload is 37.67 mW at the typical
corner against release 1.1's 56.17 mW, below the 45.0 mW goal. Release 1.4's
sources are release 1.3's with one patch (`low_power/low_power.patch`),
applied to a copy in `build/low_power/design`. Run 21 measured each lever at
the clock tree stage. Run 22 signed off its first layout, and run 23 is the
whole sign-off of the layout with the register port mended, SIGNOFF PASS with
32 checks. In run 24 `make signoff` rebuilt the five releases from a clean
clone of commit 166bb56 and each configuration gave SIGNOFF PASS. The picture is release 1.4's layout (`make
low-power-layout-picture`).

| power on the workload (typical) | release 1.1 | release 1.4 |
|---|---|---|
| all | 56.17 mW | 37.67 mW |
| scan flops | 31.74 mW | 18.94 mW |
| clock tree buffers | 13.52 mW | 7.60 mW |
| clock gates | 0.03 mW | 1.47 mW |
| other logic | 9.59 mW | 8.27 mW |
| SRAMs | 1.29 mW | 1.29 mW |
| spare cells | none | 0.11 mW |

**Release 1.3** changes one rule of frame timing on release 1.2's 140 MHz
layout, in metal alone. A header window, in confirmation and while locked,
now takes its largest peak (the first of equal ones) on its last decision,
where releases 1.1 and 1.2 take its first peak, so a smaller noise peak two
symbols ahead of a header's own no longer starts the frame two symbols early
(plan, Release 1.3). In the model at 3 dB that happens to 2.7 headers in a
million under the first-peak rule and 1.1 under the new one (one frame lost
every 88 s against every 210 s for a locked terminal at 140 Msym/s), and at
1 dB to 3.97 in 1,000 against 0.47. `ID` reads 0x43520003. The change is a
netlist patch at named nets of release 1.2's routed netlist
(`eco/largest_peak/netlist_patch.txt`) mapped onto 52 spare gates and 4 spare
flops, with the RTL, model and bench changes in one patch
(`eco/largest_peak.patch`). Every cell, fill included, stays where release
1.2 put it, the pins, outline and clock tree are release 1.2's, and nine masks
change: Metal1 to Metal5 and Via1 to Via4. There is no 115 MHz release with
the new rule: release 1.1 keeps the first-peak rule at 115 MHz, as release 1.2
does at 140 MHz. Release 1.3 is commit cfc8b93, and the commits after it
change documents only. Run 18 records how the patch and its layout were made,
and run 19 is its whole sign-off, SIGNOFF PASS. Run 20 rebuilt releases 1.0
to 1.3 from a clean clone beside the locked limits and gave SIGNOFF PASS for
all four with the release bars, with nothing open and every database equal to
the working build's.

**Release 1.2** is a 140 MHz speed grade of release 1.1, for terminals that
run higher symbol rates. It has release 1.1's function, cycle for cycle, and
its pins, register map and outline, so the chip can take either grade without
a floorplan change, and it runs `clk` at 7.142 ns. Its RTL is release 1.1's,
synthesized again for the faster clock and laid out anew. The grade's patch
(`grade/speed_140.patch`, applied to a copy of release 1.1's sources) changes
the period, clocks the SRAMs 1.1 ns ahead of the registers in place of 0.9 ns,
takes the pins shape for shape from release 1.1's routed layout, buffers the
reset inputs, and adds 570 spare cells beside frame timing and the correlator
for a later change in metal alone (plan, The 140 MHz grade). Release 1.2 is
commit 0d9d76f, and the commits after it change documents and add one make
target for a check, none of which changes a built file. Runs 14 to 16 record
how it was closed, and run 16 is its whole sign-off, SIGNOFF PASS. Run 17
rebuilt releases 1.0, 1.1 and 1.2 from a clean clone of commit 0d9d76f beside
the locked limits and gave SIGNOFF PASS for all three with the release bars,
with nothing open and every database equal to the working build's.

| target | limit | release 1.4, run 23 | release 1.3, run 19 | release 1.2, run 16 | release 1.1, run 12 | release 1.0, run 10 |
|---|---|---|---|---|---|---|
| core clock | 7.142 ns (1.3, 1.2), 8.695 ns (1.4, 1.1, 1.0) | 8.695 ns | 7.142 ns | 7.142 ns | 8.695 ns | 8.695 ns |
| throughput | one symbol per cycle sustained | 115.009 Msym/s | 140.017 Msym/s | 140.017 Msym/s | 115.009 Msym/s | 115.009 Msym/s |
| latency | exactly 8,856 cycles | 8,856 cycles | 8,856 cycles | 8,856 cycles | 8,856 cycles | 8,856 cycles |
| frequency update after the last pilot | <= 28 cycles | 23 cycles, as release 1.3 | 23 cycles | 23 cycles (bench `loop`) | 23 cycles | asserted within 28 in every run |
| setup, slow corner with 5% OCV | WNS >= 0 | +1.385 ns (TNS 0) | +0.244 ns (TNS 0) | +0.492 ns (TNS 0) | +1.024 ns (TNS 0) | +1.365 ns |
| hold, slow and fast corners | >= 0 | +0.282 ns slow, +0.098 ns fast | +0.333 ns slow, +0.096 ns fast | +0.333 ns slow, +0.096 ns fast | +0.329 ns slow, +0.099 ns fast | +0.329, +0.097 ns |
| symbol input, 3.1 ns budget | >= 0 | +2.734 ns setup, +0.150 ns hold | +1.671 ns setup, +0.162 ns hold | +1.671 ns setup, +0.161 ns hold | +2.982 ns setup, +0.189 ns hold | +2.984, +0.189 ns |
| demapper output, 4.3 ns budget | >= 0 | +2.528 ns setup, +0.284 ns hold | +1.349 ns setup, +0.258 ns hold | +1.349 ns setup, +0.258 ns hold | +2.876 ns setup, +0.242 ns hold | +2.874, +0.242 ns |
| register port in, 10 ns budget | >= 0 | +13.401 ns setup, +0.299 ns hold | +13.830 ns setup, +0.099 ns hold | +13.830 ns setup, +0.099 ns hold | +14.063 ns setup, +0.107 ns hold | +14.063, +0.107 ns |
| register port out, 10 ns budget | >= 0 | +13.887 ns setup, +0.161 ns hold | +13.826 ns setup, +0.183 ns hold | +13.826 ns setup, +0.183 ns hold | +14.040 ns setup, +0.152 ns hold | +14.040, +0.152 ns |
| port register skew | <= 0.5 ns beside macros | 0.313 ns | 0.126 ns | 0.126 ns | 0.084 ns (0.049 ns functional) | 0.086 ns |
| outline | 1.6:1, 53% at the start, fixed at RTL freeze | release 1.1's, with its pins (frozen check); 53.2% at the start | release 1.2's, every cell in place (frozen check with base layers) | release 1.1's, with its pins (frozen check); 53.6% at the start | 2,391.36 x 1,496.88 um core, die 3,753,195 um2 | same |
| core clock insertion delay | <= 2.7 ns | 2.315 ns latest sink | 2.366 ns latest sink | 2.366 ns latest sink | 2.119 ns latest sink | 2.097 ns |
| idle standard-cell power | <= 15% of full load | 11.8% (4.33 of 36.65 mW, typical) | 11.7% (8.00 of 68.32 mW, typical) | 11.7% (8.00 of 68.28 mW, typical) | 10.9% (6.03 of 55.08 mW, typical) | 10.8% (5.95 of 55.13 mW) |
| hold buffers | < 8% of cell area | 0.87% (715 cells) | 0.60% (588 cells) | 0.60% (588 cells) | 0.67% (651 cells) | 0.62% (600 cells) |
| static IR drop | <= 3% per rail | 0.079% | 0.119% | 0.119% | 0.082% | 0.083% |
| DRC, LVS | clean | 0 markers, clean | 0 markers, clean | 0 markers, clean | 0 markers, clean | 0 markers, clean |
| unlisted cells | 0 | 0 in every netlist and the routed database | 0 in every netlist and the routed database | 0 in every netlist and the routed database | 0 in every netlist and the routed database | 0 |
| power on the workload | at most 45.0 mW (release 1.4's goal) | 37.67 mW (release 1.1: 56.17 mW) | 69.65 mW | 69.6 mW | 56.17 mW | within 0.2 mW of release 1.1 |
| size | about 32,000 instances (early estimate) | 42,319 standard cells and 8 SRAMs synthesized, 50,463 and 8 routed | 44,587 standard cells and 8 SRAMs synthesized, 53,325 and 8 routed (release 1.2's cells) | 44,420 standard cells and 8 SRAMs synthesized, 53,325 and 8 routed | 41,747 and 8, 48,550 and 8 | 41,423 and 8, 48,274 and 8 |

Release 1.4's figures come from run 23's whole sign-off and `make
low-power-own-checks` and `make low-power-worst-paths` on the same layout,
release 1.3's from run 19's whole sign-off and `make metal-own-checks`, and
release 1.2's from run 16's whole sign-off of the grade's configuration and
`make grade-own-checks`. Cell counts
are of standard cells, with the eight SRAMs named beside them. The routed
count of releases 1.2 and 1.3 includes the 570 spare cells, their 200 tie
cells and 25 spare leaf buffers, and release 1.3's synthesized count is that
of its patched RTL, which sign-off's equivalence check compares with the
routed netlist.

**Release 1.1** (commit 239db15) changed frame timing's acquisition to a
search and a confirmation, as an ECO on release 1.0's routed database (a patch
in `eco/`, and the ECO stages `flow/eco_*.tcl`): 466 cells added, 190 removed,
one moved, and the outline, pins and clock tree kept. Its ECO configuration
gave SIGNOFF PASS in run 12, and run 13 rebuilt releases 1.0 and 1.1 from a
clean clone of commit 1473459 and gave SIGNOFF PASS for both with the release
bars, as run 17 did again.

**Release 1.0** (commit 419a3fa) stays buildable beside them: `make layout`
rebuilds its database, and its configuration gives SIGNOFF PASS (runs 10, 11,
13 and 17). The RTL of release 1.0 was frozen at commit d17dbe2, with one fix
since (commit 8453f02). Release 1.1's RTL is release 1.0's with
`eco/acquisition.patch` applied, and release 1.2's RTL is release 1.1's. The
outline and the locked limits are those of the freeze, and the 140 MHz
grade's limits are the 115 MHz grade's with the faster clock.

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

`make handoff` also builds release 1.1's set, with the same files and checks,
from the ECO's layout into `build/eco/handoff` (`make eco-handoff` builds it
alone). Its manifest names the ECO's stages, and its LEF and Liberty views are
committed in `eco/views`. The LEF equals release 1.0's but for its header line.
`make handoff` builds release 1.2's set too, from the grade's layout into
`build/grade/handoff` (`make grade-handoff` builds it alone), with its
functional views at 7.142 ns and its shift views, each checked to 2 ps in both
modes at every corner. Its LEF and Liberty views are committed in
`grade/views`. It builds release 1.3's set as well, from the metal-only
layout into `build/metal/handoff` (`make metal-handoff` builds it alone),
checked in the same way, with its LEF and Liberty views committed in
`eco/largest_peak/views`; the LEF equals release 1.2's but for its header.
`doc/integration.rst` says how the chip uses the views and what changed in
releases 1.1 to 1.3, and `doc/release.rst` lists what each release contains.

## What stays open

Each item holds for every release unless it names one.

- Release 1.4 only: 353 of the 729 leaf gate copies stand one stage below a
  leaf buffer, because the parent nets of the tree builder's leaves had no
  free load, where the plan puts every copy at the leaves' depth. The latest
  sink is still 2.315 ns against 2.7 ns, and the clock pin slew at typical is
  within sign-off's 150 ps, with little to spare (147.3 ps, run 23).
- Release 1.4 only: `make signoff` builds and signs off release 1.4 after
  the four earlier releases, and passed from a clean clone in run 24, but it
  runs its steps in order, and no release run with `--release` from a clean
  clone has been made for the five releases. The job asks for one `make -j` call that ends within about four
  hours, with the independent steps and the later sign-offs side by side.
- Release 1.4 only: a gate enable made wider than needed reproduces release
  1.3 exactly, so no bench can catch it; the per-gate assertions catch only
  an enable that closes early. The mutant that inverts bit 12 of the slot
  buffer's priming count survives because it changes nothing at the pins
  (runs 22 and 23).
- Release 1.4 only: the core reset's assertion reaches the `reg_ack` register
  and, as a clear, the acknowledge synchronizer between `reg_clk` edges. A
  register that it meets inside its sampling window settles to either value
  within the edge's budget, and either is safe, but no simulation can show
  that case (design review, C6). With a `clk` period under about 4.2 ns,
  outside every release, `reg_rdata` can load while the core rewrites the read
  data after a very short core reset, with `reg_ack` low and the right value
  loaded again before it rises (C2).
- After a register port reset, a `reg_req` still high starts a new access
  with the lines then on the pins, which a `reg_ack` seen before the reset
  does not answer. In every release the master must therefore lower `reg_req`
  before the release unless it wants that access, as the interface's Resets
  section states. A master that breaks this rule can take that access's
  `reg_ack` as the answer to its next request (design review, C5).

- The timing views hold for sharp edges at the block's pins. With sign-off's
  drivers at the pins they are up to 26 ps optimistic at the slow corner in
  releases 1.0 and 1.1 (`make check-views`, runs 10 and 12) and up to 39 ps
  in releases 1.2 and 1.3 (`reg_rdata[7]`, runs 16 and 19), which the
  integration notes ask the chip to keep as margin. No view covers the capture cycle of test.
- Release 1.0 only: at 3 dB a partial-header or noise peak just over the
  default threshold can lock frame timing up to 40 symbols early, for
  `MISS_LIMIT + 1` frames. Release 1.1's search and confirmation remove this in
  every stream tested (26 headers found while acquiring in the bench's 3 dB
  cases, 24 seeds in the model's), but a false lock is still possible there.
  It needs a second peak within two symbols of where a false candidate's next
  header is due, about one chance in 1,100 for each false candidate at 3 dB.
  A noise peak two symbols ahead of the confirming header's own peak starts
  the first frame two symbols early until the next header retimes it.
- Release 1.1 locks one frame later than release 1.0, and at low SNR a missed
  header or a larger noise peak costs further frames. In the model's 3 dB
  streams of four headers, 18 of 24 locked on the second header, 4 on the
  third and 2 not at all. The bound of one frame plus two symbols holds only
  when both headers give peaks.
- Four mutants survive the mutants check (27 of 30 and 19 of 20 caught, above
  the bars of 85% and 70%, in run 10 on release 1.0 and again on releases 1.1
  and 1.2, where the slot buffer's mutant is drawn as 107). None is in the new logic,
  none can be told apart at the pins, and none changes what the interface
  defines there.
  - The acknowledge synchronizer's first stage is not cleared while the core is
    in reset (drawn in releases 1.0 to 1.3 and in run 22, not in run 23).
    With a request held through a core reset, `reg_ack` then rises one
    `reg_clk` edge sooner for some phases of the two clocks. In release 1.4 it
    still never rises before the access is performed after the reset, and
    always with the same read data, because the core reset's own synchronizer
    on `reg_clk` holds it low until the second edge after the core's release.
    Releases 1.0 to 1.3 lack that synchronizer, and there even the unmutated
    RTL can raise `reg_ack` inside a core reset (`doc/release.rst`). With the
    release swept over a `reg_clk` period in 0.5 ns steps, both raise it on
    the fifth or sixth rising edge after `rst_n` rises (run 10), and the
    interface gives no tighter bound.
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
- Release 1.0 only: the header correlator's threshold case uses a threshold of
  2,048 at 40 terms, so a fault in the comparison's upper bits would still
  pass. Release 1.1's bench adds thresholds of 0x3F800, 0x20800, 0x10800 and
  0x08800 and one just above a real peak, and a 16-bit comparison fails it.
- DRC ran without the density rules and without fill, and LVS takes the SRAMs
  as the kit's black boxes. The integration notes (Fill and density, LVS) say
  what the chip's fill and LVS must do. The rtl check rests 489 of 18,632
  compare points on random cycles in release 1.0, 483 of 18,752 in release
  1.1 and 491 of 18,752 in release 1.2, most of them frame timing's window
  registers.
- The RTL assertions are disabled while the core is in reset, and lint counts
  that as a synchronous use of `reset_n` beside its asynchronous one
  (SYNCASYNCNET). The whole-design lint waives that warning on the top's
  `reset_n` alone, and the unit benches of the header correlator and the output
  derotator accept it on their `reset_n`, so a real misuse of that net would
  pass their lint too.
- The tightest class of paths is the register port's input hold, +0.107 ns at
  the fast corner (`reg_wdata[16]`) in releases 1.0 and 1.1 and +0.099 ns in
  release 1.2. Its setup has 14 ns to spare, so a later ECO could give those
  inputs alone a larger hold margin. Releases 1.1 and 1.2 leave them as they
  are.
- Release 1.1's 40 new flops joined the nearest clock leaves with room, since
  the leaves near frame timing were at the fanout limit of 8. Some sit up to
  765 um from their leaf, and one of them is now the latest `clk` sink
  (2.119 ns against 2.7 ns). Scan chain 4 grew to 690 flops against 664, so a
  pattern shifts 4% longer (integration notes, Release 1.1).
- The ECO's netlist stage compares cones by its own simulation and SAT proof,
  with registers paired by name. The equivalence checker proves the result
  independently, and sign-off's equiv and rtl checks pass, but the equivalence
  checker gave no verdict within 11 minutes on a gate swapped inside frame
  timing (it found one swapped in the register port in 66 s).
- The ECO configuration's frozen exceptions name the 190 swept cells one by
  one. A patch that sweeps other cells needs the list written again from the
  netlist stage's report.
- Release 1.1's committed views in `eco/views` carry the header that the
  release's view targets write, which names `views/`.
- Releases 1.2 and 1.3: the SRAM read into the capture registers keeps
  +0.566 ns at 7.142 ns, and its margin rests on how much of the SRAM clock lead survives
  routing. On another placement of the same netlist the same lead left
  +0.384 ns (run 15). A later relayout of the grade can move it by about
  0.13 ns either way.
- Releases 1.2 and 1.3: the larger SRAM lead puts the registers' mean `clk`
  arrival about 0.2 ns later than release 1.1's, so a chip balanced for
  release 1.1 retimes its neighbours with the grade's views (integration
  notes, Release 1.2).
- Releases 1.2 and 1.3: the spare cells cover frame timing and the correlator,
  over the part of the west zone where placement put those units, and a
  change to another unit finds no spare near it. They hang on 200 tie cells, some
  of which serve one or two inputs, and some spare leaf buffers are
  `sg13g2_buf_16` for two flops, since each copies its neighbouring leaf. The
  spare flops widen the spread of the registers' arrivals at the tree stage
  from 0.107 to 0.152 ns.
- Release 1.2 only: the grade's RTL equals release 1.1's, so `make
  grade-compare` cannot find a fault of the layout. The equivalence checker
  and sign-off's equiv, rtl and gate-level bench runs hold the layout to the
  RTL.
- Releases 1.2 and 1.3: the bench is release 1.1's (release 1.3's a patched
  copy of it), and its comment that its own events never meet a `clk` edge
  holds at 8.695 ns only. At 7.142 ns they
  meet every 44.6 us, which changes nothing the runs check (plan, The 140 MHz
  grade, Bench at 7.142 ns).
- Release 1.3 only: a noise peak larger than the header's own in its window
  now wins and starts the frame off the header. At 3 dB with the default
  threshold the model puts that at 3.3e-7 headers, against the 2.7e-6 that
  the first-peak rule lost to smaller noise peaks ahead (plan, Release 1.3).
  The job's estimate for the old rule, 1.8 headers in 10,000, came from the
  noise-peak rate of random data, which does not hold beside a header.
- Release 1.3 only: frame timing is now the block's tightest class,
  +0.243 ns of setup at 7.142 ns on a path through the new logic, against
  +1.37 ns in release 1.2. A later change in frame timing has little time to
  spend there.
- Release 1.3 only: the clusters of spares beside frame timing's state
  registers have 2 and 4 free spares left. 468 gates and 46 flops stay free
  over frame timing and the correlator, further away.
- Release 1.3 only: no run covers a write of `PEAK_THRESHOLD` above a window's
  held best, a write of `MISS_LIMIT` before an empty window's close, a
  register port reset in an open window, or a larger peak just before a
  confirmation window followed by a smaller one in it. The interface gives
  their outcomes, and the first and last follow from rules that other cases
  test. Writes of `NCO_FREQ` on a close's edge and the edge after it are
  covered by the unit bench of frame timing alone, since the register port's
  synchronizer does not let the top-level bench choose the edge.
- Release 1.3 only: the compare with release 1.2 plays release 1.3's case
  streams with a core reset before each, so it sees no reset in mid-traffic,
  and at the points of `acquire_port_reset` it writes `MISS_LIMIT` without the
  port reset that the top-level bench applies there.
- Release 1.3 only: frame timing drives the correlator's seed drop for every
  window peak that does not become the best, locked or not. While locked no
  seed is in flight, so it has no effect, and the unit bench checks it as
  driven.
- Release 1.3 only: the router rewired two neighbouring nets with the 116
  nets of the change, and the timing views moved by up to 14.7 ps at the slow
  corner (register port pins), against release 1.2's.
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
- `doc/release.rst`: what each release contains, its figures and its known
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
their bad inputs, the early sign-off of the placed design, and the documents
check of `doc/` and `runs/` (any docutils warning fails it) with its bad
inputs. For release 1.1 it also applies the patch, runs the patched model's
tests, and runs the ECO configuration's lock, design and bench checks. For
release 1.2 it applies the grade's patch, runs the grade's configuration's
lock, design and bench checks at 7.142 ns, and compares release 1.1's RTL with
the grade's cycle by cycle at both periods, with its bad inputs. For release
1.3 it applies the ECO's patch, runs the patched model's tests and the ECO
configuration's lock, design and bench checks, and compares release 1.2's
RTL with release 1.3's, with its bad inputs. For release 1.4 it applies its
patch, runs the configuration's lock, design and bench checks, compares
release 1.3's RTL with release 1.4's on every case stream with its bad
inputs, runs the bad inputs of the power breakdown, the register activity
and the gating estimate, and runs `make low-power-register-port`. `.ci/run`
runs the steps three at a time (`make -k -j 3 ci`), each naming the steps whose
results it reads, with thread counts pinned to stay within 15 cores. On a
clean clone with an empty home folder it took 7.6 minutes on commit e9ac041,
and 12.6 minutes on commit 335bdf7 while a sign-off held most of the
machine's cores.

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
    make eco-design              release 1.1's sources: the patch applied to a copy in build/eco/design
    make eco-synth               the patched RTL synthesized with release 1.0's settings
    make eco-layout              the ECO stages on release 1.0's routed database, in build/eco/layout
    make eco-equiv               the ECO's netlist proved equal to the patched RTL and its synthesis
    make eco-views, eco-own-checks, eco-handoff, eco-unit
                                 the release's own targets on release 1.1, in a root of links in build/eco/root
    signoff run signoff/carrier_recovery_eco.toml -j 8  the ECO's whole sign-off
    make grade-design            release 1.2's sources: the grade's patch applied to a copy of release 1.1's
    make grade-synth, grade-layout, grade-equiv, grade-views, grade-update-views, grade-own-checks,
      grade-check-floorplan, grade-worst-paths, grade-handoff, grade-unit, grade-layout-picture
                                 the release's own targets on the grade, in a root of links in build/grade/root
    make grade-compare           release 1.1's RTL and the grade's side by side, every output on every cycle,
                                 at 8.695 and 7.142 ns (grade-compare-fault: on a copy with one bit changed)
    signoff run signoff/carrier_recovery_140.toml -j 8  the grade's whole sign-off
    make metal-design            release 1.3's sources: the ECO's patch applied to a copy of release 1.2's
    make metal-synth             the patched RTL synthesized with the grade's settings
    make metal-netlist           the netlist patch mapped onto release 1.2's spare cells, with its spare table
    make metal-netlist-equiv     the patched netlist proved equal to the patched RTL, before layout
    make metal-layout            the metal stages on release 1.2's routed database, in build/metal/layout
    make metal-equiv             the routed netlist proved equal to the patched RTL
    make metal-compare-gds       the GDS layers that differ from release 1.2's, failing on a base layer
                                 (metal-compare-gds-fault: on a copy with one cell moved)
    make metal-views, metal-update-views, metal-own-checks, metal-worst-paths, metal-handoff, metal-unit,
      metal-layout-picture       the release's own targets on release 1.3, in a root of links in build/metal/root
    make metal-compare           release 1.2's RTL and release 1.3's side by side up to each stream's stop point,
                                 the rest against the model (metal-compare-fault: two bad copies)
    signoff run signoff/carrier_recovery_140_metal.toml -j 8  release 1.3's whole sign-off
    make low-power-design        release 1.4's sources: its patch applied to a copy of release 1.3's
    make low-power-synth, low-power-layout, low-power-equiv, low-power-views, low-power-update-views,
      low-power-own-checks, low-power-check-floorplan, low-power-worst-paths, low-power-handoff,
      low-power-unit, low-power-layout-picture
                                 the release's own targets on release 1.4, in a root of links in build/low_power/root
    make low-power-compare       release 1.3's RTL and release 1.4's side by side, every output on every edge
                                 (low-power-compare-fault: on the bad copies in tests/cases)
    make low-power-breakdown     power by class and unit of releases 1.1 and 1.4 (doc/power_breakdown.rst)
    make low-power-activity      how often each register group changes in the workload, in build/activity
    make low-power-estimate      the estimated saving of each planned clock gate (doc/gating_estimate.rst)
    make low-power-scan-fault    the scan shift check failing with one leaf gate's test enables cut
    make low-power-register-port the register port's unit bench with a core reset swept over each access,
                                 and failing on a copy whose reg_ack ignores the core reset's own synchronizer
    signoff run signoff/carrier_recovery_lp.toml -j 8   release 1.4's whole sign-off
    make signoff                 all of the above for the five releases from a clean checkout, in order

`make signoff SIGNOFF_FLAGS=--release` runs the five sign-off configurations,
release 1.4's last, with their release bars, under which nothing may stay open. From a clean clone
it took 44 minutes for release 1.0 alone in run 11, and 102 minutes for
releases 1.0 and 1.1 in run 13. It took 157 minutes for the three releases in
run 17. Run 20 took 187 minutes for the four releases, with the last three
sign-offs side by side and a stop of two minutes to fix the ECO root's
links. `make signoff` of the five releases, with the default bars, took 225
minutes from a clean clone of commit 166bb56 in run 24. No release run of the
five releases has been made yet.

The ECO stages start from release 1.0's routed database as `make layout`
rebuilds it. The netlist stage finds the registers whose next-state function
changed between release 1.0's synthesized netlist and the patched one,
copies their cones into the database and sweeps what no longer drives
anything. The later stages place the new cells with every release cell
locked, put each new flop on its nearest clock leaf and scan chain, route the
changed nets again, and repair timing on extracted parasitics. Each stage saves
its database, and the thread count is pinned, so a rebuild repeats exactly.

`make unit` runs the benches of `tests/unit` four at a time, and `make
unit-faults` runs each on a bad input, either with the bench's own option that
spoils its expected results or on one RTL file changed by a script in
`tests/faults`, and requires the failure named there. CI leaves the bad inputs
out. `make eco-unit` runs release 1.1's unit benches, from the patch, in 3.5
minutes, and all 11 passed on commit 4461e7d. `make grade-unit` runs them on
the grade's sources, which change no RTL, and all 11 passed in 3.1 minutes on
commit 84a1f88. CI runs release 1.0's.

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
