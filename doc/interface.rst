Carrier recovery block: interface
=================================

The block has a symbol input from timing recovery and the register port on the
west edge, and the symbol output to the demapper on the east edge. Symbols move on
``clk`` (115 MHz, or 140 MHz in the speed grade of release 1.2), and the
register port on ``reg_clk`` (40 MHz), which is asynchronous to ``clk``. The
arithmetic behind the outputs is in *Carrier recovery block: specification
and plan*. Releases 1.1 and 1.2 behave the same at every port, cycle for
cycle, and only the ``clk`` period differs. Release 1.3, at 140 MHz, differs
from release 1.2 in the header window rule and ``ID`` alone.

Ports
-----

===================  ====  =====  ===========  =====  ==================================
port                 dir   width  clock        edge   function
===================  ====  =====  ===========  =====  ==================================
``clk``              in    1                   west   core clock, 8.695 ns (7.142 ns)
``rst_n``            in    1      async        west   core reset, active low
``in_valid``         in    1      ``clk``      west   a symbol is on ``in_i``, ``in_q``
``in_i``             in    10     ``clk``      west   in-phase, two's complement
``in_q``             in    10     ``clk``      west   quadrature, two's complement
``reg_clk``          in    1                   west   register port clock, 25 ns
``reg_rst_n``        in    1      async        west   register port reset, active low
``reg_req``          in    1      ``reg_clk``  west   request level
``reg_write``        in    1      ``reg_clk``  west   1 for a write, 0 for a read
``reg_addr``         in    8      ``reg_clk``  west   word address
``reg_wdata``        in    32     ``reg_clk``  west   write data
``reg_ack``          out   1      ``reg_clk``  west   acknowledge level
``reg_rdata``        out   32     ``reg_clk``  west   read data of the last access
``test_mode``        in    1      static       west   1 in scan shift and test
``scan_en``          in    1      static       west   scan shift enable
``scan_in``          in    9                   west   scan chain inputs
``out_valid``        out   1      ``clk``      east   a symbol is on the outputs
``out_i``            out   10     ``clk``      east   corrected in-phase
``out_q``            out   10     ``clk``      east   corrected quadrature
``out_slot_start``   out   1      ``clk``      east   first symbol of the header or a slot
``out_pilot``        out   1      ``clk``      east   pilot symbol
``out_header``       out   1      ``clk``      east   header symbol
``scan_out``         out   9                   east   scan chain outputs, 0 unless
                                                      ``test_mode``
===================  ====  =====  ===========  =====  ==================================

Every symbol and register port signal is registered at the port. Chains 0 to 7
of the scan chains run on ``clk`` and chain 8 on ``reg_clk``. In functional use
``test_mode`` and ``scan_en`` are held at 0.

Timing at the pins
------------------

Budgets count from the mean clock arrival at the registers.

=====================================  ===========  ===========================
ports                                  clock        budget outside the block
=====================================  ===========  ===========================
``in_*``                               ``clk``      3.1 ns input delay
``out_*``                              ``clk``      4.3 ns output delay, 20 fF
``reg_req``, ``reg_write``,            ``reg_clk``  10 ns input delay
``reg_addr``, ``reg_wdata``
``reg_ack``, ``reg_rdata``             ``reg_clk``  10 ns output delay
every port in scan shift (40 ns)       both         10 ns each way
=====================================  ===========  ===========================

Symbol input and output
-----------------------

A symbol is taken on every rising edge of ``clk`` with ``in_valid`` high, at up to
one per cycle. There is no back pressure. The symbol taken ``n``-th after reset
leaves on ``out_valid`` in step with the input: exactly 10 cycles after the
symbol ``n + 8846`` is taken. At full rate that is 8,856 cycles after it entered.
When the input pauses, the output pauses with it, and the last 8,846 symbols wait
in the buffer until the input resumes. The first 8,846 symbols after a core reset
produce no output.

``out_i``, ``out_q`` and the three flags hold their values while ``out_valid`` is
low. The flags come from the frame that frame timing found (the plan's frame
geometry): ``out_header`` on the 90 header symbols, ``out_pilot`` on the 36
symbols of each pilot block, and ``out_slot_start`` on the first header symbol
and the first symbol of each slot. Outside a known frame all three are 0.

Acquisition
-----------

After a core reset, and after every loss of lock or write of ``NCO_FREQ``,
frame timing acquires again, and no new frame gets flags until it locks. Frames
that started before keep their flags at the output. The first correlator peak
opens a search over the next 39 symbols (``CORRELATOR_TERMS - 1``), and the
largest peak in it becomes the candidate header. The block then waits one frame
of ``FRAME_SLOTS`` slots, and locks only if a peak falls within two symbols of
the position where the candidate's next header is due. That header is the first
frame with flags. Otherwise the search starts over at the next peak, and a
peak larger than the candidate's, before its window, starts it over at once.
The plan (Frame timing) gives the edges and what each register write and reset
does during acquisition.

Releases 1.1 and 1.2 take the first peak in a header window, both in
confirmation and while locked. Release 1.3 takes the largest, the earliest of
equal ones, and decides on the window's last symbol, so a smaller noise peak
two symbols ahead of the header's own no longer starts the frame early. Its
window rule is given below (Header windows in release 1.3).

For software this means:

* ``STATUS`` bit 0 rises one frame after the first header found, where release
  1.0 set it on the first header. Counted from that header's own peak, the
  added time is at most one frame plus two symbols of input, 1,658 symbols at
  17 slots and 33,284 at the reset value of 360 slots. At low SNR a missed
  header or a noise peak adds frames, so a time-out in software allows several
  frames.
* ``NCO_FREQ`` is seeded from every peak found while acquiring, so during
  acquisition it may change several times. Its value at lock is the seed of the
  confirming header. In release 1.3 a peak in the confirmation window seeds
  only when it is larger than every earlier peak of the window.
* The frame count in ``STATUS`` counts frame starts only, so the candidate
  header adds nothing to it.
* ``FRAME_SLOTS`` sets where the candidate's next header is expected. Write it
  before ``NCO_FREQ``, whose write restarts acquisition. A later write takes
  effect at the next search.

Register port
-------------

Each access is a four-phase handshake, synchronous to ``reg_clk`` at the pins:

#. The master drives ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises
   ``reg_req``. They must stay stable until ``reg_ack`` is seen high.
#. The block performs the access in the core and raises ``reg_ack``. For a read,
   ``reg_rdata`` is valid from the same edge. For a write it is 0.
#. The master lowers ``reg_req``.
#. The block lowers ``reg_ack`` two ``reg_clk`` cycles after ``reg_req``
   falls. The master may start the next access on the next edge after it sees
   ``reg_ack`` low.

``reg_rdata`` changes only on the ``reg_clk`` edge that raises ``reg_ack``, and
holds its value until the next access is acknowledged. The one exception is a
core reset that meets an access (Resets, below). While ``reg_ack`` is low
it therefore shows the data of the last access, which is 0 after a write. A
register port reset clears it to 0, and a core reset leaves it as it is.

The request level crosses into the core through a synchronizer, the address and
data are crossed as qualified data held by the handshake, and the acknowledge
returns through a synchronizer. At the nominal clocks an access takes 6
``reg_clk`` cycles, counted from the ``reg_clk`` edge after which ``reg_req`` is
high, or from the second rising edge of ``reg_clk`` after ``reg_rst_n`` rises if
that is later, to the edge that raises ``reg_ack``. A late acknowledge
synchronizer adds one, and a late request synchronizer at most one. A write
takes effect, and a read takes its value, on the core edge on which the core
performs the access, one ``clk`` cycle plus two to three ``reg_clk`` cycles
before ``reg_ack`` rises.
A write of ``NCO_FREQ`` reaches ``F`` one ``clk`` cycle later.

``reg_ack`` and ``reg_rdata`` are synchronous to ``reg_clk`` in every case, a core
reset included, and change only on a rising edge of ``reg_clk``. The core reset
reaches the front end twice for this: at once, through a reset synchronizer on
``reg_clk`` that keeps ``reg_ack`` from rising and clears the acknowledge
synchronizer, and as a core-in-reset level through a two-stage synchronizer
that lowers ``reg_ack``. Only the register port's own reset clears them at
once. ``reg_clk`` may stop between accesses while ``clk`` runs, and the core is
not affected.

Register map
------------

Addresses are word addresses. Unlisted addresses read 0 and ignore writes. Bits
not listed read 0 and ignore writes.

=======  ==================  ======  =====================  ==================================
addr     name                access  reset                  function
=======  ==================  ======  =====================  ==================================
0x00     ``ID``              RO      0x43520003             block and version: 0x43520001
                                                            in release 1.0, 0x43520002 in
                                                            releases 1.1 and 1.2,
                                                            0x43520003 in release 1.3
0x01     ``STATUS``          RO      0                      bit 0 locked, bit 1 output
                                                            running, set with the first
                                                            ``out_valid`` after a core reset
                                                            and cleared only by a core
                                                            reset, bits 31:16 frame starts
                                                            since reset (wraps)
0x02     ``NCO_FREQ``        RW      0                      frequency word ``F`` in 2^-32
                                                            turn per symbol; reads the
                                                            current value
0x03     ``FRAME_SLOTS``     RW      360                    bits 9:0, slots per frame ``S``
                                                            (values below 17 read back as
                                                            written and act as 17)
0x04     ``PEAK_THRESHOLD``  RW      2048                   bits 17:0, correlator peak
                                                            threshold
0x05     ``LOOP_GAIN``       RW      3277                   bits 15:0, estimator gain
0x06     ``UPDATE_BLOCKS``   RW      4                      bits 3:0, pilot blocks per
                                                            frequency update, 0 stops updates
0x07     ``MISS_LIMIT``      RW      3                      bits 3:0, flywheeled headers
                                                            before acquisition
0x08     ``BLOCK_PHASE``     RO      0                      bits 15:0, the last smoothed block
                                                            phase pushed, 2^-16 turn
0x10     ``HEADER_REF0``     RW      0x8F2D910F             reference bits 31:0
0x11     ``HEADER_REF1``     RW      0x15C22F3F             reference bits 63:32
0x12     ``HEADER_REF2``     RW      0x00001324             reference bits 79:64
=======  ==================  ======  =====================  ==================================

Reference bits at and above ``CORRELATOR_TERMS`` read 0 and ignore writes. At the
40 terms of this design, ``HEADER_REF1`` holds bits 39:32 only (0x3F after reset)
and ``HEADER_REF2`` reads 0.

``ID`` names the function and its version, not the speed grade, since both
grades behave alike at the ports. A chip that needs to know its grade takes it
from its own identification. Release 1.3 changes the window rule of frame
timing, which software can see, so its ``ID`` differs.

Where requests meet
-------------------

The frequency word ``F`` has three writers. A register write of ``NCO_FREQ`` wins
over a seed and an update on the same edge, a seed wins over an update, and the
loser is dropped. A register write of ``NCO_FREQ`` also cancels a pending seed and
an update in flight, clears the lag sums and returns frame timing to acquisition,
which drops a search or candidate in progress, so the next header found seeds
``F`` again. The plan (Input derotator and NCO) gives which pilot blocks keep
their phase across the write. A seed cancels an update in flight.
Because the register write reaches the core through a synchronizer, its edge
relative to the symbol stream is not defined. Software that needs a known
frequency writes ``NCO_FREQ`` while the input is idle.

A write of ``FRAME_SLOTS`` affects the next frame start only, a detected or a
flywheeled one, and, during acquisition, the next search to close. A write of ``PEAK_THRESHOLD``, ``HEADER_REF*``, ``MISS_LIMIT``,
``UPDATE_BLOCKS`` or ``LOOP_GAIN`` takes effect within a few core cycles, in
whatever state the units are. A decision or an update already in flight (one
whose symbol, or whose block's last pilot, has been sampled and whose edge in
the plan's cycle table has not yet come) may use the old or the new value, and
for four cycles after a ``HEADER_REF*`` write the correlation mixes old and new
signs. A read of ``NCO_FREQ`` in the cycle of a seed or update returns either
the old or the new value.

Header windows in release 1.3
-----------------------------

A header window is the five peak decisions on the symbols from two before to
two after the position where a header's own peak is due, in confirmation and
while locked. In release 1.3 a peak in the window only becomes the window's
best when it is the first one or larger than the best so far. The window's
last decision (its close) then starts the frame at the best peak, locking in
confirmation, or flywheels or rejects as before when the window holds no
peak. The frame event and the ``STATUS`` change come one edge after the close,
up to four decisions later than in release 1.2, and the frame's slots are
read from ``FRAME_SLOTS`` on the close. In confirmation, only a peak that
becomes the window's best seeds ``NCO_FREQ``, so the seed that stands at lock
is that of the peak that starts the frame. The decision after a close that
locked already sees the lock and does not seed.

=====================================  =========================================
in an open window, after a peak        outcome in release 1.3
=====================================  =========================================
a second peak, larger                  it becomes the best, and its seed stands
                                       in confirmation
a second peak, equal or smaller        the earlier peak stays the best, and no
                                       seed is written for the second
register write of ``NCO_FREQ``         the held peak is dropped with the
                                       candidate or the lock. No frame event is
                                       pushed for the window, and acquisition
                                       is idle from the edge after the write.
                                       A close decided before the write's edge
                                       still pushes its frame
register write of ``FRAME_SLOTS``      the close reads the value the register
                                       holds on its decision edge, so the new
                                       value sets the length of the frame the
                                       window starts (release 1.2 read it on
                                       the first peak). The write's edge
                                       relative to the symbols is not defined,
                                       as for every write
register write of ``PEAK_THRESHOLD``   later decisions use it. The held peak
                                       stays, even below the new threshold
register write of ``MISS_LIMIT``       no effect on a window with a peak. A
                                       window without one compares the miss
                                       count with the value at its close
read of ``STATUS``                     shows the state before the window's
                                       decision: bit 0 low in confirmation,
                                       and the frame count without the
                                       window's frame
core reset                             everything is cleared, as at any time
register port reset                    no effect
input gap                              the window waits for its decisions, and
                                       the outcome is that of the same symbols
                                       without the gap
=====================================  =========================================

Where release 1.2 and release 1.3 see the same peaks, their outputs can differ
only where a window holds two peaks or a register access lands between a
window's first peak and its close. From the first window where the two rules
choose different peaks, the seed, the frame positions and the estimator's
pilots of the two releases differ for the rest of the stream.

Resets
------

=================================  ======================================================
event                              outcome
=================================  ======================================================
``rst_n`` low                      the core returns to its reset state, symbols are
                                   dropped, ``out_valid`` is 0, ``reg_ack`` is held low
                                   and a pending request waits
``rst_n`` released                 the core starts empty, the first output appears after
                                   8,846 symbols, a request still raised and not yet
                                   acknowledged is served
``reg_rst_n`` low                  ``reg_ack`` is 0, the front end ignores ``reg_req``,
                                   and the core is not affected
``reg_rst_n`` released             a request that is high after the release, whether
                                   held through the reset or raised later, starts a
                                   new access
=================================  ======================================================

A reset of one domain alone in the middle of an access ends as follows.

* Core reset after the request is captured: the access has either not reached the
  core, or it was performed and its effect was then cleared by the reset.
  ``reg_ack`` does not rise from the first rising edge of ``reg_clk`` after
  ``rst_n`` falls until the second edge after the core leaves reset, however
  short the reset, and the acknowledge synchronizer is cleared. Once the core
  leaves reset, the request, if still raised, is performed once and
  acknowledged. A write is therefore applied after the reset, never lost
  silently, and a read returns the value from after the reset. If the core had
  performed the access before the reset, ``reg_rdata`` may take its read data
  (0 for a write) on the edge where ``reg_ack`` would have risen, while
  ``reg_ack`` stays low.
* Core reset after ``reg_ack`` rose: ``reg_ack`` falls on the third rising edge
  of ``reg_clk`` after ``rst_n`` falls, as the bench measures with the reset 1 ns
  before and 1 ns after an edge (``ack_reset`` run). A synchronizer that resolves
  late in silicon adds one edge, and a reset too short for it to sample can
  leave ``reg_ack`` high until ``reg_req`` falls. The access is complete and is
  never performed again, even while the master still holds ``reg_req``. The
  front end starts an access only on a request level that it has not yet
  acknowledged, so the master lowers ``reg_req`` as usual and its next request
  starts a new access. The reset clears the effect of a write like that of any
  earlier write.
* Front-end reset after the request is captured: ``reg_ack`` stays 0. The address
  and data that the core may already be using are held until the core's
  acknowledge is seen low, so the core performs the access exactly once with the
  captured address and data, before any access started after the reset, or not
  at all. The master cannot tell which, and repeats the access after the reset.
* Front-end reset after ``reg_ack`` rose: ``reg_ack`` falls at once. The access has
  been performed exactly once. A ``reg_req`` still high after the release starts
  a new access with the lines then on the pins, which a ``reg_ack`` seen before
  the reset does not answer, so the master lowers ``reg_req`` before the release
  unless it wants that access.

The first access after either reset behaves as any other, including one whose
``reg_req`` rises in the first ``reg_clk`` cycle after ``reg_rst_n`` is released,
or in the first cycle after the core's reset ends.
