Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and saw only the requirements and the plan. Each review took one kind of
failure across the whole design (ordinary operation, limits and errors and mode
changes, and the budgets), worked concrete cases through it and recomputed its
budgets. Every finding below came with a failing case, and the plan was fixed
before the RTL was written. The last column names the bench run (``+test=NAME``) or flow run that
covers the finding, and its state.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - The header is pi/2-BPSK, so adjacent products are plus or minus j. With
       real reference signs a clean header at zero offset gives a peak angle of
       +90 degrees and seeds the NCO a quarter cycle per symbol off, far outside
       the nine-lag estimator's range of plus or minus 0.1.
     - high
     - The correlation sum is turned by -90 degrees before the arctangent, in
       RTL and model alike.
     - ``acquisition``: seeds at offsets 0, +0.001, -0.15 and +0.31 against the
       model, passing
   * - R2
     - Every header peak re-seeded the NCO. A 64-term estimate is off by about
       0.0065 of the symbol rate at 10 dB, which drifts 60 rad over a pilot
       period and breaks unwrapping once a frame.
     - high
     - Seed only in acquisition. Once locked, peaks only retime frames. A seed
       clears the lag sums.
     - ``tracking``: over seven locked frames the frequency word, read after
       every update, changes only by estimator updates, passing
   * - R3
     - With the symbol path stalling on ``in_valid``, a gap after the last pilot
       stretched the frequency loop past 28 cycles (33 with a 10-cycle gap), and
       stalled valid bits kept the gates open in idle.
     - high
     - The write side flows every cycle with valid bits, the read side advances
       on the pipelined ``in_valid``, the loop is recounted at 23 cycles, and
       the frequency strobes join the input branch's gate enable.
     - ``loop``: gaps and idle right after a pilot block, bit-exact with the
       update on edge ``t + 22``, and a bench assertion of the 28-cycle limit
       from the output phase (the update acts on the symbol sampled 23 cycles
       after the last pilot); ``workload``: latency 8,856 at full rate;
       ``gaps``: output in step with input; all passing
   * - R4
     - Read and write banks can lie in one channel and access in one cycle. A
       shared channel address then sends one access to the wrong word.
     - medium
     - Separate read and write address registers per channel and a per-macro
       address select that is static for a bank period.
     - ``gaps``: 25% random gaps over 21,945 symbols through all eight
       write-bank positions, every output symbol against the model, passing
   * - R5
     - The ``in_i`` and ``in_q`` port registers sat behind the input branch's
       gate, so after an idle period the first symbol was lost.
     - medium
     - Input port registers, valid flags and ``out_valid`` on the ungated clock,
       and gate enables one cycle ahead.
     - ``idle``: idles of 33 to 300 cycles at headers, slot starts and right
       after pilot blocks, the first symbol after each checked, passing
   * - R6
     - A reset of one domain alone in mid-handshake could acknowledge a write
       that the core's reset wiped, or let the core use address and data that
       the front end's reset cleared.
     - high
     - A core-in-reset level clears the acknowledge synchronizer and holds
       ``reg_ack`` low, and the capture registers hold until the core's
       acknowledge is seen low. From release 1.4 a reset synchronizer on
       ``reg_clk`` also keeps ``reg_ack`` from rising from the moment the core
       reset is asserted.
     - ``core_reset`` and ``port_reset``: each domain reset one cycle after a
       request is captured and one cycle after ``reg_ack`` rises, then an
       access in the first cycle after the reset, passing. In release 1.4,
       the register port's unit bench (``make low-power-register-port``) also
       sweeps a core reset over the two ``reg_clk`` cycles between the core
       performing an access and ``reg_ack`` rising, for a write and a read,
       2 to 6 ``clk`` cycles long or pulses of 2, 5 and 12 ns, and reads the
       register back after each: 800 cases at the nominal clocks, passing,
       and failing in all 800 on release 1.4 before the change (run 23).
       Releases 1.0 to 1.3 are not covered and keep the fault.
   * - R7
     - A register write or seed of the frequency during an update was
       overwritten by the update, and a frequency step between pilot blocks
       bent the interpolated phase line.
     - high
     - The estimator adds increments, a seed or register write cancels an
       update in flight and clears the lag sums, a register write returns
       frame timing to acquisition, and the priority is register write, seed,
       update.
     - ``loop``: ``NCO_FREQ`` written 6, 10 and 14 cycles after a last pilot
       reads back exactly, passing. The edge on which the write lands cannot be
       seen at the pins, so that it lands before ``t + 22`` is shown only by the
       derotator's unit test
   * - R8
     - A write of the slot count in mid-frame made frame timing miss the next
       header or push a phantom frame start.
     - medium
     - Frame timing captures the slot count at each frame start.
     - ``registers``: ``FRAME_SLOTS`` written to 33, 17, 49, 5 and 0 in
       mid-frame, no phantom frame start, passing
   * - R9
     - The idle limit failed at about 60% of full load while valid bits held the
       branch gates open.
     - high
     - As R3 and R5. The input branch is enabled by the valid bits in flight
       and the frequency strobes.
     - ``make check-idle-power``: the ``idle`` run against the ``workload`` run
       on the routed netlist, 10.8% of full load (run 10)
   * - R10
     - The plan's read bank was six or seven banks behind. It is six for most of
       a period and five for the last symbols, so logic built on the old text
       reads the wrong bank.
     - medium
     - Plan corrected. The read bank comes from the read position.
     - covered by ``gaps`` (R4)
   * - R11
     - Standard-cell area was estimated at 0.55 mm2 after the tree and repair.
       The scan netlist alone is about 0.59 mm2, so an outline sized that way
       starts near 51.9% rather than 53%.
     - low
     - The outline is sized from the scan-inserted synthesized netlist.
     - runs 01 to 03: the scan netlist of the second issue sets the core at
       2,391.36 x 1,496.88 um for 52.9%

The reviews also checked and found sound: queue depths of eight, 1,476 symbols
as exactly 492 words, the read bank never equal to the write bank, the SRAM
access and hold figures against the kit's Liberty, the macro column height within
the core, the scan flops and clock gate against the four-high stack rule, and the
32-bit NCO add and three CORDIC iterations a cycle.

Second review
-------------

A second review of the plan, after the RTL freeze, worked five more failing
cases. The specification as it stands already handled each of them, and the runs
below now show each rule on the RTL bit-exact against the model. The run for S3
found a further case in the register port, which the RTL now fixes (after the
table). Every new bench check was seen to fail once on a
deliberately broken copy of the RTL (the faults of the sign-off configuration).

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - id
     - failing case
     - severity
     - outcome
     - test or run
   * - S1
     - Once locked, a false correlator peak retimes the frame. At -3 dB with 64
       terms and the threshold at the mean peak, a 360-slot frame has about 27
       such crossings.
     - high
     - Handled by the plan, Frame timing: a locked frame is retimed only by a
       peak in the window of -2..2 symbols, and peaks outside it are ignored.
     - ``false_peaks``: header copies in slots, beside pilot blocks and 20
       symbols before a window are ignored, copies 3 symbols off flywheel and
       2 off retime; at -3 dB with 40 terms 224 crossings in locked frames
       are ignored. Passing
   * - S2
     - With the branch clocks gated while the input is idle, a register write
       of ``NCO_FREQ`` or a seed loses its clear of the lag sums and block
       count, and an update or a phase or frame event formed 20 to 64 cycles
       after the input stops never reaches its register or queue.
     - high
     - Handled by the plan, Clocks, gating and idle power: each enable covers
       the branch's own sequences and strobes, and ``P``, ``F`` and the
       estimator's sum state are on the free-running clock.
     - ``idle_strobes``: ``NCO_FREQ`` written and a seed landing in idle
       stretches of 400 to 700 cycles with three blocks summed, and stops
       right after last pilots and after the symbol that decides a peak, each
       stretch checked idle at the pins, the 28-cycle limit checked after the
       idle. Passing
   * - S3
     - A core reset changes ``reg_ack`` asynchronously to ``reg_clk``.
     - medium
     - Handled by the interface description, Resets: the core-in-reset level
       reaches the front end through a synchronizer, which clears the
       acknowledge synchronizer. ``reg_ack`` falls on the third rising edge of
       ``reg_clk`` after the reset.
     - Every run checks that ``reg_ack`` and ``reg_rdata`` change only on
       rising edges of ``reg_clk``. ``ack_reset``: resets 1 ns before and after
       an edge with ``reg_ack`` high, then the request held or a new one
       offered in the reset. Passing, see below
   * - S4
     - Smoothing the residual phase across the estimator's own update bends the
       block phase by a quarter of the step. An update that removes 1.3e-4
       cycles a symbol puts about 16 degrees into the block before it.
     - medium
     - Handled by the plan, Pilot estimator: the smoothing works on the
       carrier's phase at the node, the block phase plus the NCO phase.
     - Model test of the smoothed phases within 2 degrees of the true residual
       phase (16 degrees off when smoothing the residual). ``loop``: frames of
       81 slots with an update after every block. Passing
   * - S5
     - Lag sums kept past an update correct the same residual again, by about
       half of it at the next update at full gain.
     - high
     - Handled by the plan, Pilot estimator: the sums and the block count clear
       after each update.
     - Model test at full gain with an update after every block, later
       increments within 15% of the first (half of it with kept sums).
       ``loop``: full gain and an update after every block over 15 blocks.
       Passing

The ``ack_reset`` run found one more case. A master holds ``reg_req`` after a
read has been acknowledged, and the core is reset. The front end saw the request
still raised once ``reg_ack`` had fallen and started the read again. A master
that then lowered ``reg_req`` and offered a write while the core was still in
reset had the write taken for the repeated read and acknowledged with its read
data, and the write was never performed.

The RTL now serves a request level once (commit 8453f02), as the interface
description, Resets, states. An access acknowledged before a core reset is
complete and is not performed again while the master holds ``reg_req``, and the
master's next request starts a new access, also while the core is in reset. The
``ack_reset`` and ``core_reset`` runs hold the request long after the reset and
see no acknowledge, and the write offered in the reset is performed with its own
data and acknowledged with ``reg_rdata`` at 0. The register port's unit bench
counts the accesses that the core performs and checks the same at each of its
clock ratios. The two runs and the unit bench fail on the RTL before the
change, which the sign-off configuration keeps as a deliberate fault. Passing.

Review of the clock tree change
-------------------------------

The clock tree's new structure (plan, Clocks, gating and idle power) changes
the plan's clocking, so it was reviewed the same way, by a reviewer who had no
part in it and saw only the requirements and the plan. Two faults and one stale
figure came back.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - id
     - failing case
     - severity
     - outcome
     - test or run
   * - T1
     - The plan's regions hold registers alone and say nothing of the SRAM
       clock pins, yet the target is the SRAMs' arrival plus 0.9 ns. Fed from
       a channel's tree, the pins would move with every stage added in front
       of it, and the stages would never reach the target.
     - high
     - The plan left out the SRAMs' own tree, which the flow already had: a
       root buffer beside the buffer branch's gate and one tree over the eight
       pins, ahead of every delay stage. The plan now says so and gives the
       tolerance.
     - Run 10: SRAM pins within 0.03 ns of each other, lead 0.90 ns at the
       slow corner, SRAM input hold +0.097 ns at the fast corner (worst
       paths). Passing
   * - T2
     - Regions are balanced on their mean alone, and a register joins a
       region by where it is placed. An output group at mid-height in the east
       strip can fall in two read-side trees, and scan chains stitched before
       the tree cross region boundaries.
     - medium
     - No change. Every region ends within half a stage (0.05 ns) of one
       target, and each tree has a skew bound of 0.15 ns, so a port group in
       two regions stays within about 0.2 ns of the mean, inside the 0.5 ns
       that sign-off allows beside macros. The plan now states that bound.
     - Sign-off's port skew and hold in both modes, runs 09 and 10: port
       skew 0.086 ns and 0.162 ns on the two placements, shift hold +0.097 ns
       (run 10).
       Passing
   * - T3
     - The plan's idle figure of 10.3% is from run 08, before the new tree,
       whose ungated delay stages toggle while the input is idle.
     - low
     - Measured again on the new tree, and the plan gives run 10's figure.
     - ``make check-idle-power``, run 10: 10.8% of full load. Passing

Review of the acquisition change
--------------------------------

Release 1.1 changes how frame timing acquires (plan, Frame timing), so the
changed specification was reviewed the same way, by a reviewer who had no part
in the change and saw only the requirements, the plan and the interface
description. Eight findings came back, and the specification was fixed before
the RTL was final.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - id
     - failing case
     - severity
     - outcome
     - test or run
   * - A1
     - After a noise peak, acquisition waits a whole frame for the noise
       candidate's window and ignores the header that passes meanwhile. At
       3 dB with 360 slots a frame holds about five noise peaks, so only about
       one acquisition in five has the header as its first candidate, and the
       mean time to lock is about four frames.
     - high
     - A peak before the window that is larger than the candidate's drops the
       candidate and opens a new search. The plan gives the spread of lock
       times from the model's tests, and the interface asks software to allow
       several frames.
     - Model tests of search and confirmation (a larger peak replaces the
       candidate, an equal one does not); bench ``acquisition`` (a larger and a
       smaller peak before the window) and ``false_peaks`` (3 dB streams, no
       frame off a true header). Passing
   * - A2
     - The miss count at lock was not defined, so after a loss of lock and a
       new lock, one more missed header could either flywheel or lose lock.
     - medium
     - Locking clears the miss count, as the RTL already did.
     - Frame timing's unit bench, whose random episodes lose lock and lock
       again with changing miss limits against the model. Passing
   * - A3
     - Which decisions seed was ambiguous for a peak decided just after a
       window closes without a peak, and a gap in the input could change it.
     - medium
     - A peak seeds exactly when frame timing takes its decision while
       acquiring. The decision on the symbol after a loss of lock seeds.
     - Model test that every peak seeds while acquiring; every bench run
       reads ``NCO_FREQ`` in acquisition against the model. Passing
   * - A4
     - The edge on which a register write of ``NCO_FREQ`` acts on frame timing
       was given two ways, and a write on the edge after a confirming decision
       left the frame event undefined.
     - medium
     - One edge ``w``, on which ``F`` takes the written value. Decisions
       before ``w`` act as usual and their frame is pushed, the decision on
       ``w`` is dropped, and later decisions find acquisition idle.
     - Model test of a write on six edges across search and confirmation;
       bench ``acquisition`` (a write in each step, and the landing edges of
       ``acquire_collision`` swept). Passing
   * - A5
     - After a core reset the first search can close before a register write
       of ``FRAME_SLOTS`` can land, so the candidate's window comes from the
       reset value of 360 slots.
     - low
     - No change to the design. A candidate with the wrong length is rejected
       or replaced, and the next search takes the written value. The plan and
       the interface give the order of writes for software.
     - Model test of a write between the close and the confirmation; bench
       ``acquisition`` (a write in each step, and one in the first
       ``reg_clk`` cycle after a core reset). Passing
   * - A6
     - The interface said that no flag is set before lock, but frames already
       in the buffer keep their flags after a write of ``NCO_FREQ``.
     - low
     - Wording fixed: only frames that have not started wait for the lock.
     - Documents only
   * - A7
     - The added time to lock was stated against the first header's own
       peak, but a partial-header peak can come up to 39 symbols earlier.
     - low
     - The bound is now stated as counted from the first header's own peak.
     - Bench ``acquisition`` and ``gaps``: the first flagged frame comes
       1,656 symbols after the candidate header at 17 slots, and 3,134 at 33
       slots with the confirming header two symbols late, each within the
       bound. Passing
   * - A8
     - Confirmation takes the first peak in its window, so a noise peak two
       symbols ahead of the header's peak starts the first frame two symbols
       early.
     - low
     - No change. Confirmation uses the locked state's rule, the case has
       about three chances in 10,000, and the next header's window retimes the
       frame. The plan states it.
     - Model test of the window at two symbols either way and three
       outside. Passing

The review also checked and found sound: the frame lengths and the added time
of 1,658 and 33,284 symbols, the reference sequence against its reset value, the
largest sidelobe of the reference (12 of 40), the search's length, equal peaks,
a search that closes on a peak, window edges, the order of state changes, frame
events well ahead of the read side, and the magnitude's width.

Review of the 140 MHz grade
---------------------------

Release 1.2 runs ``clk`` at 7.142 ns (plan, The 140 MHz grade). Before the
work began, the grade's targets were checked against the worst paths of runs
10 and 12, the SRAM Liberty and the sign-off rules (G1 to G5). Once the plan's
section on the grade was written, a reviewer who had no part in it checked it
against the requirements, the plan and the interface description, with the
grade's first layouts and their reports (G6 to G13).

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - id
     - failing case
     - severity
     - outcome
     - test or run
   * - G1
     - A slack list credited release 1.0's worst path (+1.365 ns) to the
       estimator's CORDIC. It is the correlator's, which no path class
       covered, and at 7.142 ns it falls to -0.19 ns, so a table by class
       would not have shown the block's worst path.
     - high
     - A class for the correlator's CORDIC was added to the grade's worst
       path report.
     - ``make grade-worst-paths`` and run 14: the correlator's CORDIC at
       -0.188 ns on release 1.1's layout. Passing
   * - G2
     - Adding a CORDIC stage would move the seed from ``t + 15`` to
       ``t + 16``, so every output after the first seed would differ from
       release 1.1's. A read-side stage would break the output edge on inputs
       with gaps, and a grade-specific ``ID`` would fail the unchanged bench.
     - high
     - The event table is kept exactly. No stage is added, and ``ID`` stays
       0x43520002. A change that moves an event is a change of the
       specification.
     - ``make grade-compare`` at both periods, and release 1.1's bench on the
       grade. Passing
   * - G3
     - Setting the period by a bench option fails sign-off, which adds the
       design description's first clock period to every run, and renaming the
       runs breaks the faults' run names.
     - high
     - The grade's design description gives ``clk`` 7.142 ns, and the twelve
       runs keep their names.
     - Sign-off's bench on the grade: 16 of 16, 140.017 Msym/s. Passing
   * - G4
     - Spare gates listed as allowed constant outputs match no finding,
       because that class covers the top's output ports only, so the
       structure check fails.
     - medium
     - No such entry. Spare gates drive nothing.
     - Sign-off's structure check on the grade's layout. Passing
   * - G5
     - Spare flops outside the chains fail the floorplan and scan checks,
       which flag a scan flop in no chain, a scan enable not on ``scan_en`` or
       a flop clocked by nothing, and they break full scan.
     - medium
     - Spare flops are stitched into the nearest ``clk`` chain, with their
       scan enable on ``scan_en``, their clock from a spare leaf buffer and D
       and reset tied.
     - ``make check-floorplan`` and ``make check-scan`` on the grade.
       Passing
   * - G6
     - The plan named spare cells, but the grade's patch held none, and the
       plan gave no count, place or test for them.
     - medium
     - The patch adds a spare-cell stage to the layout flow. The plan and the
       integration notes give their number, kinds and places, and why they
       are carried.
     - Run 15's spare report; the cell, scan, floorplan and equivalence
       checks and sign-off's LVS on the grade's layout. Passing
   * - G7
     - The larger SRAM lead moves the registers' mean ``clk`` arrival about
       0.2 ns later than release 1.1's (0.1 ns at the fast corner). A chip
       balanced for release 1.1 that takes the grade unchanged loses about
       0.1 ns of ``in_*`` hold at the fast corner and 0.2 ns of the
       ``out_*`` budget at the slow one.
     - medium
     - The plan no longer says the ports are unaffected. The integration
       notes give the grade's arrivals at each corner and ask the chip to
       time its neighbours against the grade's own views, as it must at
       140 MHz anyway.
     - Documents; the grade's views and their check. Passing
   * - G8
     - The plan's figures came from a layout whose pins the placer had
       chosen. With release 1.1's pins the figures moved (the SRAM read from
       +0.553 to +0.384 ns), and the runs behind them had no record.
     - medium
     - The plan lists every part of the patch and gives the figures of the
       final layout, and runs 14 to 16 have records. The lead's own gain was
       measured on one placement: +0.282 ns at 0.9 ns of lead, +0.384 ns at
       1.1 ns.
     - Runs 14, 15 and 16. Passing
   * - G9
     - The shift mode's bounds on the crossings stayed at 8.695 ns, though
       its constraints say they follow the functional mode's.
     - low
     - The patch sets them to 7.142 ns.
     - Sign-off's sdc and slack checks in both modes. Passing
   * - G10
     - The plan said a coinciding edge lets the ``clk`` side take a changing
       input before or after the change. Both sides sample with nonblocking
       assignments, so at a rising ``reg_clk`` edge each takes the value from
       before it. Only the bench's register master changes inputs at a
       falling edge, which no ``clk`` register samples, and a crossing from
       ``clk`` to ``reg_clk`` moves by a ``reg_clk`` cycle, not a ``clk``
       cycle.
     - low
     - The plan's paragraph is rewritten. The bench's comment, which says the
       edges never meet, is true only at 8.695 ns, and the plan says so.
     - ``make grade-compare`` at 7.142 ns: 41 coinciding edges, three of them
       moving a crossing level, with both grades equal. Passing
   * - G11
     - The grade's RTL equals release 1.1's, so comparing the two in
       simulation cannot find a fault of the period, the constraints or the
       layout.
     - low
     - The compare stays, since it is what holds any later RTL change of the
       grade to release 1.1. The layout is held to the RTL by the
       equivalence checker and by sign-off's equiv, rtl and gate-level
       bench runs.
     - ``make grade-equiv``; sign-off's equiv, rtl and gatesim on the grade.
       Passing
   * - G12
     - The interface still gave ``clk`` only at 115 MHz, and ``ID`` reads the
       same in both grades, so software cannot tell them apart by it.
     - low
     - The interface gives each grade's ``clk`` and says that ``ID`` names
       the function, not the grade, which the chip knows from its own
       identification.
     - Documents only
   * - G13
     - The plan's logic budget (5.9 ns) left out the clock tree's OCV, its
       two columns for release 1.1 mixed runs 10 and 12, and it credited the
       lead with 0.2 ns of SRAM input hold at the slow corner, where hold
       does not bind.
     - low
     - Budget given as about 5.8 ns less the tree's OCV (about 0.07 ns), both
       columns from release 1.1's routed layout, and the lead's gain given at
       the fast corner, where it adds about 0.09 ns of SRAM input hold.
     - Runs 14 and 15. Passing

The reviewer also checked and found sound: the event table and the 23-cycle
frequency loop against the unchanged RTL, the register port at 7.142 ns (an
access still takes six ``reg_clk`` cycles in simulation and at most eight),
the one-cycle bounds on the crossings and reset inputs, the SRAM read budget
from the Liberty (6.453 ns to ``A_DOUT``, 7.40 ns with derate, uncertainty
and setup), the insertion delay against the 2.7 ns cap, 140.017 Msym/s and
8,856 cycles in the bench's log, and the classes the table leaves out
(clock-gate enables, reset recovery), none tighter than those listed. The
reviewer did not check the idle power and IR drop, which run 16 measures, or
the SRAM's fast view, which the kit gives at -55 C only.

Review of the window rule (release 1.3)
---------------------------------------

Release 1.3 takes the largest peak in a header window instead of the first,
as a metal-only change on release 1.2 (plan, Release 1.3). Its job was
reviewed before the work began, and five faults were fixed in it (M1 to M5).
Once the plan's section and the interface's were written, a reviewer who had
no part in the change worked the rule's cases through them, cycle by cycle,
against the requirements (N1 to N12).

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - id
     - failing case
     - severity
     - outcome
     - test or run
   * - M1
     - Building the change as release 1.1's netlist stage does, by copying
       the whole cone of each changed register and sweeping the old cells,
       needs frame timing's counters and comparators (release 1.1 copied 388
       cells for much the same registers) against 520 spare gates, and the
       sweep removes cells, which a metal-only change may not.
     - high
     - A netlist patch at named nets of release 1.2's routed netlist that
       keeps every unchanged cone and leaves no release cell unconnected,
       counted against the spares by type and cluster before layout: 52
       gates and 4 flops.
     - ``make metal-netlist`` (the spare table), the equivalence checker on
       the patched netlist, and sign-off's frozen check with base layers.
       Run 18: 52 gates and 4 flops, proved equal before and after layout,
       no cell added, removed or moved. Passing
   * - M2
     - In confirmation the window's closing decision is usually not a peak.
       A peak on the next symbol is decided on the edge after the close
       while frame timing still reads confirmation, so its seed would be
       written after lock.
     - medium
     - The decision after a close that locks sees frame timing locked and
       does not seed.
     - Bench cases ``same_after_close`` (run ``false_peaks``) and
       ``largest_after_close`` (run ``largest_peak``), the unit bench of frame
       timing and the model's tests. Passing
   * - M3
     - A compare test that wants equal outputs wherever no window holds two
       peaks fails on correct RTL: ``ID`` reads differ, a single peak at the
       window's first position followed by a gap changes ``STATUS`` and the
       effect of an ``NCO_FREQ`` write in the gap, and once the rules choose
       differently the seed and the estimator's pilots differ for the rest of
       the stream.
     - medium
     - ``ID`` reads masked, a stop point for each stream named from the
       model, and the rest of the stream checked against the model.
     - ``make metal-compare`` and ``make metal-compare-fault``. Passing, and
       failing on a changed CORDIC step and on the first-peak rule
   * - M4
     - Five of the nine bench cases of the job give equal pins under both
       rules, so they could not fail on release 1.2, and the case that the
       new rule makes worse (a larger noise peak after the header's own) was
       missing.
     - medium
     - The cases are split into a run that must fail on release 1.2
       (``largest_peak``) and cases that must pass on both, with the larger
       peak after the header's own added. Sign-off takes twelve runs at
       most, so the second group runs at the end of ``false_peaks``, and
       ``idle`` at the end of ``gaps``.
     - Release 1.3's bench on release 1.2's RTL: each of the seven cases of
       ``largest_peak`` fails and the five others pass. Passing on release
       1.3
   * - M5
     - At 3 dB with the default threshold the first-peak rule's event is too
       rare for a run of the plan's size, so "better" could not be shown.
     - low
     - A direct count at a lowered threshold, and the default threshold's
       figures derived from measured rates and magnitudes, with the run
       lengths stated.
     - The model's measurement (plan, Release 1.3, Measured in the model).
       The event turned out far rarer still (N11)
   * - N1
     - With peaks of 3,000 and 2,500 on window offsets 0 and 2 in
       confirmation, three passages (plan, Header correlator and Frame
       timing, and the interface's Acquisition) still said that every peak
       decided while acquiring seeds, so ``F`` would end at the second
       peak's angle, where the rule keeps the first's.
     - medium
     - All three now say that a window peak in confirmation seeds only when
       it becomes the window's best.
     - Bench case ``largest_ahead`` reads ``NCO_FREQ`` after lock, and the
       unit benches of frame timing and the correlator check every dropped
       seed. Passing
   * - N2
     - The case of a peak on the symbol after the close in confirmation
       cannot fail on release 1.2: with a peak in the window release 1.2
       locked earlier and the peak is decided while locked, and without one
       both releases reject and seed alike. The job listed it among the cases
       that must differ.
     - medium
     - Moved to the cases that must pass on both, with a locked variant, and
       a deliberate fault that takes the correlator's acquiring level from the
       raw peak (so the decision after the close seeds) must fail them.
     - ``same_after_close``, and the fault ``seed_after_close``, which must
       fail the run ``false_peaks`` in sign-off. Passing
   * - N3
     - One peak on window offset 0, a gap and a write of ``FRAME_SLOTS`` from
       360 to 17 in the gap: release 1.2 reads 360 on the peak and release
       1.3 reads 17 on the close, so the frames differ from symbol
       ``h + 1,656`` on. The job listed the write among the cases with equal
       pins.
     - medium
     - The write between a peak and the close is a case that must differ,
       and the equal-pin case writes before the first peak.
     - ``largest_slots_write`` and ``same_slots_write``. Passing
   * - N4
     - The plan called the best-peak register free while confirming, but it
       holds the candidate's magnitude until the window, and a window whose
       only peak is smaller than the candidate must still lock. When the
       window flag and count clear was not written down.
     - medium
     - The plan says that the window's first peak loads the register whatever
       its size, and when the flag and the count clear.
     - The unit bench of frame timing (windows whose peaks are smaller than
       the candidate) and the model's tests. Passing
   * - N5
     - Two passages disagreed on when the derotated counters take their
       frame: at each new best or at the close. With ``FRAME_SLOTS`` written
       between the best and the close, the estimator and the read side could
       see different frame lengths.
     - low
     - The counters restart at each new best, and their geometry comes from
       the ``S`` that the close captures, two edges after it.
     - ``largest_slots_write`` checks the pilot flags through the outputs.
       Passing
   * - N6
     - The edge on which the close reads ``FRAME_SLOTS`` was not given.
     - low
     - The interface says the close reads the register's value on its
       decision edge, and that a write's edge relative to the symbols is not
       defined, as for every write.
     - Model tests of a write on the peak's decision edge and two edges
       later
   * - N7
     - No run for a ``PEAK_THRESHOLD`` raise above the held best, a
       ``MISS_LIMIT`` change before an empty window's close, an
       ``NCO_FREQ`` write landing on the close's edge or the edge after it, a
       register port reset in an open window, or a larger peak just before
       the window followed by a smaller one in it.
     - medium
     - Writes of ``NCO_FREQ`` on the close's edge and on the edge after it
       are in the unit bench of frame timing, where the edge can be chosen.
       Through the register port's synchronizer the top-level bench cannot
       place a write on an exact edge. The other four cases have no run, and
       the README lists them.
     - Unit bench of frame timing, passing. The rest open
   * - N8
     - The interface said that from the first window holding two peaks the
       releases differ, but equal peaks or a larger peak first give equal
       pins.
     - low
     - It now says they can differ only from the first window where the
       rules choose different peaks.
     - ``make metal-compare`` runs the streams of equal pins to their end
   * - N9
     - The output derotator's section said at most seven frame events wait,
       and the release 1.3 section six.
     - low
     - Six in both: waiting events span at most 8,805 symbols, and frames
       start at least 1,654 symbols apart.
     - Document review
   * - N10
     - Stale text: confirmation's first peak and ``S`` on that decision with
       no release named, the added time to lock given at 115 MHz only, the
       next decision said to come two edges after a decision, the
       acquisition table's ``FRAME_SLOTS`` row, and the interface saying that
       both grades behave alike.
     - low
     - Each now names releases 1.1 and 1.2 or gives release 1.3's rule, and
       the time to lock is given at both rates.
     - Document review
   * - N11
     - The plan's "about 1.8 headers in 10,000" for a noise peak two symbols
       ahead of the header's own came from the peak rate of random data,
       which does not hold beside a header, where the correlator holds the
       header's products.
     - low
     - Measured in the model: about 2.7 headers in a million for the
       first-peak rule at 3 dB and the default threshold, so the first-peak
       rule loses one frame every 88 s, not three every four seconds.
     - ``model/measure_window_rule.py`` (plan, Release 1.3, Measured in the
       model)
   * - N12
     - A frame two symbols early also moves the scrambler's start, so most of
       its pilots are descrambled wrongly and its updates push ``F`` by
       close to random steps that outlast the frame. The plan understated
       the damage.
     - low
     - Stated in the plan's Why the change.
     - Document review

The reviewer also checked and found sound: the event table and the latency,
the frame event at most ``N + 13`` symbols after the frame's first symbol,
the event queue with at most six events at 17 slots and one at 1,023, the
estimator's first flag at least 42 symbols after the close with gaps too,
the seed after the close against release 1.2's seed after a loss of lock,
seeds landing in decision order so that the best's stands, the outcomes of
``NCO_FREQ`` writes on every edge against the rule for edge ``w``, and that
the interface's condition for when the releases can differ is complete. The
reviewer did not check the RTL, the timing of the new logic, the spare count
or the decision index arithmetic, which the equivalence checker, the unit
benches and the layout cover.

Review of the power release (release 1.4)
-----------------------------------------

Release 1.4 recovers a fifth of the 115 MHz product's power with leaf clock
gates, a clock tree sized for power and spares behind closed gates (plan,
Release 1.4). Its job was read against release 1.1's measured power table, the
clock tree stage, sign-off's rules and the synthesis notes before the work
began, and five faults were fixed in it (P1 to P5). Once the plan's section
was written, a reviewer who had no part in it recomputed its budgets and
worked its gates, tree and spares through the RTL, the kit's Liberty and
sign-off's checks (Q1 to Q12). The RTL was changed only after that review.
The last column names the run that covers each finding.

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - id
     - failing case
     - severity
     - outcome
     - test or run
   * - P1
     - The tree lever asked for a larger leaf fanout, which sign-off's limit
       of eight loads on every net forbids, and one ``sg13g2_slgcp_1``
       drives only about seven flops within the 150 ps clock slew at the
       typical corner.
     - high
     - Each RTL gate is copied over groups of at most seven flops as a leaf
       driver, and the tree's buffers are sized for their loads.
     - Tree stage report; sign-off's clocks and electrical checks, passing in runs 22 and 23
   * - P2
     - The named enable groups and the tree add up to about 11 mW against
       the 11.2 mW to be found. About 5.9 mW of quiet flops with no enable
       fell outside the survey.
     - high
     - Every register group's load duty is measured on the workload (``make
       low-power-activity``), and the budget is written per lever over
       every quiet group.
     - ``make low-power-estimate``; measured at the clock tree stage
   * - P3
     - A gate added as a stage takes the latest sink to 2.65 to 2.72 ns on
       the grade's SRAM lead, and the released tree stage takes every gate
       on the ``clk`` net for a branch gate beside the root.
     - high
     - The SRAM lead goes back to 0.8 to 1.0 ns, the gates stand at the
       leaves' depth, and release 1.4 has a tree stage of its own that takes
       the branch gates by name.
     - Clock tree check: latest sink 2.315 ns against 2.7 ns (run 23). 353
       of 729 gate copies still stand a stage deeper, listed as open
   * - P4
     - Inferred gates cannot be checked by the compare test, the gate faults
       or the scan check, and sign-off's equivalence, which runs with
       ``test_mode`` at 0, would pass a gate whose test enable is tied low.
     - high
     - The gates are in the RTL behind ``clock_gate`` with the test enable on
       ``test_mode``, and the scan shift check must fail with one test
       enable cut.
     - ``make low-power-compare``; ``make low-power-scan-fault``, failing as
       it must (runs 22 and 23, on run 23's layout with every copy of the
       register port's settings gate cut)
   * - P5
     - With a pending row the release run cannot end SIGNOFF OPEN under
       ``--release``, and ``make signoff`` stops at its first failure.
     - medium
     - ``make signoff`` runs release 1.4's configuration last, so the four
       earlier releases still give their verdicts.
     - ``make signoff`` runs it last; the release run is still to be made
   * - Q1
     - A gate for each read channel over ``read_select``: when the read moves
       from bank 3 to bank 4, 14,750 symbols after reset, only the north gate
       opens, bank 3's address mux stays on the stale south read address,
       and all 492 writes of bank 3's next pass land on word 491. The pins
       are wrong from 25,082 symbols on.
     - high
     - ``read_select`` stays on the branch clock, and one gate on
       ``read_issue`` takes both channels' read addresses.
     - ``make low-power-compare`` on the workload stream, which runs past
       25,082 symbols
   * - Q2
     - Frame timing's geometry (``pilot_blocks``, ``last_end``,
       ``window_start``) loads from ``frame_event_slots`` on the edge after
       it loads, which the planned enable did not cover, and that enable
       also missed the search's close. After a core reset the geometry stays
       that of one slot, and lock comes one header late, or never.
     - high
     - The geometry stays ungated, and the enable of the event registers
       takes the close.
     - ``make low-power-compare`` on the acquisition streams
   * - Q3
     - Spare gates with their enable tied low leave the spare flops
       unclocked in the timer in both modes, about 50 unconstrained scan
       endpoints, which sign-off's constrained check fails.
     - high
     - Each spare gate's enable comes from a hold flop of its unit with D
       tied low, which the timer does not take as a constant. In the
       functional mode it loads 0 on its first edge and keeps the gates
       closed.
     - The layout's scan stitch check (it failed on the tied version with
       194 unclocked pins); sign-off's constrained check, passing in runs 22
       and 23
   * - Q4
     - Five enables were worded so that a literal reading closes a gate on an
       edge that must load: the estimator's CORDIC without ``phase_start``,
       the correlator's seed without ``seed_start``, the pilot data without
       ``pilot_c``, the frame tracker without ``frame_pop`` and the capture
       registers on ``capture_select[3]``.
     - medium
     - The gating plan gives each enable as signals, and each gate has an
       RTL assertion that its registers' old load condition implies its
       enable.
     - The assertions in every bench run; ``make low-power-compare``
   * - Q5
     - Tree sizing cannot give 2.4 mW from release 1.1's table (at most
       about 1.3 mW), and with release 1.1's leaf clusters the gates need
       623 copies, not 459, so the gating saving is nearer 16.2 mW. The
       estimate is about 38.8 mW, not 36.5.
     - medium
     - The budget is corrected, and the clock tree stage measures each
       lever.
     - Clock tree stage measurements
   * - Q6
     - A copy over seven flops spread farther than the tree builder's
       clusters reaches 150 ps of slew at typical at 34.7 fF. About 61 of
       some 450 copies would exceed it, among them the pilot data's.
     - medium
     - Each copy's group is split until its estimated load is within 31 fF.
     - Sign-off's clocks check: clock pin slew within 150 ps at typical
       (147.3 ps, run 23)
   * - Q7
     - The released region balance stops at the first cell that is no
       buffer, so it counts a gate copy as one register at the leaf's input,
       reads the region mean about 0.09 ns early and adds a delay stage too
       many.
     - medium
     - The balance counts the flops behind a leaf gate.
     - Tree stage report
   * - Q8
     - The plan had no idle target. With full load near 35 mW, idle must be
       at most 5.3 mW for 15%, and the levers give about 13% or more.
     - medium
     - The plan states the idle target, at most 15% of full load and no
       more than release 1.1's 6.03 mW, and the idle check runs on release
       1.4's layout.
     - Idle power check: 11.8%, 4.325 of 36.645 mW (run 23)
   * - Q9
     - The compare is the only check of an enable's exactness, and its reach
       depends on stream length. A widened enable cannot be caught by a
       bench, and the plan did not say that the scan check runs on the
       routed netlist, where the copies are.
     - medium
     - Per-gate assertions, the scan check on the routed netlist, and the
       four-state, idle, views and integration checks listed in the plan.
     - Own checks on release 1.4's layout, all passing (runs 22 and 23)
   * - Q10
     - ``reg_rdata`` is a port register and was in the plan's gates, where
       the plan said port registers are not gated.
     - low
     - ``reg_rdata`` stays ungated.
     - Sign-off's clocks check, port skew within its bound (runs 22 and 23)
   * - Q11
     - The latest sink estimate started from release 1.0's tree. Release
       1.4's own tree is at 2.233 ns before leaf gates, so 2.35 to 2.45 ns is
       nearer.
     - low
     - The plan's figure now starts from release 1.4's tree.
     - Tree stage report
   * - Q12
     - The estimate is pessimistic for the estimator's CORDIC, whose gate
       opens on under 0.6% of cycles against the 2.54% used, not
       optimistic, and the per-unit duty table did not say that it counts
       each bit by its own rate.
     - low
     - Both statements are corrected.
     - Document review

The reviewer also checked and found sound: the budget's arithmetic as
written, the estimate script, the other enables of the plan, a gate's slew
with seven flops (132 ps) and its delay against a ``buf_4`` leaf, the free
loads above release 1.1's leaves, enable setup and hold, port skew on
``clk``, the crossing check with a gate behind a synchronizer and the test
enable's reasoning. The reviewer did not check anything that needs a layout
or a sign-off run, how gate-level simulation orders a leaf gate behind a
branch gate, mutants, coverage, the register port's hold repair or IR drop.

Review of the register port's core reset change (release 1.4)
-------------------------------------------------------------

Release 1.4 keeps ``reg_ack`` low from the moment a core reset is asserted
and ends the request one edge after ``reg_ack`` rises (plan, Register port
under a core reset). A reviewer who had no part in the change worked it
through the RTL, the interface and the crossing declarations, and ran the old
and new front ends side by side in simulation at every phase of several clock
ratios, with resets of both domains at random times. The faults below were
fixed before the layout of run 23, and a second pass on the fixed RTL ran the
failing cases and the side-by-side runs again (1,480 runs, no difference from
release 1.3 in normal operation or around a register port reset, and no
access acknowledged with a value from before a core reset).

.. list-table::
   :header-rows: 1
   :widths: 4 34 7 30 25

   * - id
     - failing case
     - severity
     - outcome
     - test or run
   * - C1
     - ``served`` was set whenever ``reg_ack`` was high, even with the request
       pin already low. After a register port reset, a master that raised
       its next request in the cycle when the repeated access's ``reg_ack``
       rose found that request marked served, and it was never performed.
     - medium
     - ``served`` is set only while the request pin is high.
     - The reviewer's case and 9,450 variations of it match release 1.3 on
       the fixed RTL; unit bench passing
   * - C2
     - After a core reset too short for the core-in-reset synchronizer, the
       acknowledge synchronizer kept its value from before the reset for two
       edges, and ``reg_rdata`` could load the read data on the edge on which
       the core rewrote it for the repeated read (a 1 ns pulse, 24 ps apart at
       8.695 ns).
     - medium
     - The core reset's own synchronizer on ``reg_clk`` clears the acknowledge
       synchronizer too. The load can still meet the rewrite when six ``clk``
       cycles are shorter than a ``reg_clk`` period (``clk`` under about
       4.2 ns, outside every release), with ``reg_ack`` low and the right
       value loaded again before it rises.
     - The reviewer's cases pass on the fixed RTL, and its sweeps found no
       such load at 8.695 ns or slower
   * - C3
     - Two crossing reasons and two sentences of the interface were false of
       the change: ``reg_ack`` and the request can fall on the same edge,
       ``reg_rdata`` can load while ``reg_ack`` stays low, and the acknowledge
       synchronizer was not cleared by a reset too short for the core-in-reset
       synchronizer.
     - low
     - The reasons and the interface say what the fixed RTL does.
     - Crossings check (run 23); document review
   * - C4
     - The unit bench read ``+reg_phase`` after its clock had started its
       first delay, so its phase run used the default phase.
     - medium
     - Each clock reads its own plusargs before its first delay.
     - Unit bench, the phase run now starts ``reg_clk`` 11.9 ns in
   * - C5
     - In every release, after a register port reset with ``reg_req`` held, the
       access that the held level starts can raise ``reg_ack`` just as a
       master that had already seen the earlier acknowledge raises its next
       request. That master takes the ``reg_ack`` as the answer to its new
       request, which is never performed.
     - medium
     - No RTL change. The interface gives the master's rule: a ``reg_req``
       still high after the release starts a new access, which a ``reg_ack``
       seen before the reset does not answer, so the master lowers
       ``reg_req`` before the release unless it wants that access.
     - The reviewer's directed case, with ``reg_req`` held through the
       release, alike on releases 1.3 and 1.4
   * - C6
     - With C2's fix, the acknowledge synchronizer's second stage samples the
       core reset's assertion through its clear, and its output feeds the
       front end's decisions directly, so an assertion inside that
       register's sampling window settles there and not in a first stage.
     - low
     - Kept. Either settled value is safe, within the same one-period
       budget as ``reg_ack``'s. Clearing the synchronizer asynchronously
       instead would let ``reg_ack`` and the 32 ``reg_rdata`` registers
       disagree on that edge and acknowledge a torn read.
     - Reasoning only; no simulation can show it

Checked by the reviewer and found sound: every pin and core output of the
old and new front ends in normal operation with the fastest legal master,
back-to-back accesses and random holds; the reconvergence of the request and
``reg_ack`` synchronizers in the core, since the request rises at least two
``reg_clk`` edges after ``reg_ack`` falls; ``core_ready`` reaching, besides the
acknowledge synchronizer's clear, only the ``reg_ack`` register. Not checked:
gate-level simulation, the timing of the new reset path (sign-off's slack
check covers it), ``test_mode``, and metastability beyond a model that
resolves each synchronizer at random within 1.5 ns.
