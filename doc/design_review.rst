Design review
=============

The plan was reviewed before design work by engineers who had no part in it and
saw only the requirements and the plan. Each hunted one kind of failure across
the whole design (ordinary operation, limits and errors and mode changes, and the
budgets), worked concrete cases through it and recomputed its budgets. Every
finding below came with a failing case, and the plan was fixed before the RTL was
written. The last column names the bench run (``+test=NAME``) or flow run that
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
       acknowledge is seen low.
     - ``core_reset`` and ``port_reset``: each domain reset one cycle after a
       request is captured and one cycle after ``reg_ack`` rises, then an
       access in the first cycle after the reset, passing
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
       on the routed netlist, 10.4% of full load (runs/06)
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
     - runs/01 to 03: the scan netlist of the second issue sets the core at
       2,391.36 x 1,496.88 um for 52.9%

The reviewers also checked and found sound: queue depths of eight, 1,476 symbols
as exactly 492 words, the read bank never equal to the write bank, the SRAM
access and hold figures against the kit's Liberty, the macro column height within
the core, the scan flops and clock gate against the four-high stack rule, and the
32-bit NCO add and three CORDIC iterations a cycle.
