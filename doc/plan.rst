Carrier recovery block: specification and plan
==============================================

The block sits between timing recovery and the demapper of a DVB-S2X very-low-SNR
demodulator. It takes one complex symbol per 115 MHz cycle, removes the carrier
frequency and phase offset, and hands each symbol to the demapper exactly six
pilot periods (8,856 symbols) after it arrived. A header correlator finds each
frame and seeds the carrier frequency. A pilot estimator refines the frequency in
a loop around the input derotator and measures one phase per pilot block. The
symbols wait in an eight-bank slot buffer until the pilot blocks on both sides of
them are measured, and the output derotator then applies a phase interpolated
between those blocks.

The estimators follow "Simple and Robust Carrier Frequency Recovery for DVB-S2"
(ICACT 2010), section II: the Luise-Reggiannini estimator with nine lags for the
fine frequency, the pilot-block phase detector, and the linear phase interpolation
over a pilot period of 1,476 symbols.

The top module and the only sign-off level is ``carrier_recovery``. It is
implemented flat. Ports, the register port protocol and the register map are in
*Carrier recovery block: interface*.

Frame geometry
--------------

A frame is a 90-symbol header followed by ``S`` slots of 90 symbols, with a
36-symbol pilot block after every 16th slot except after the last slot. With
``P = floor((S - 1) / 16)`` pilot blocks the frame is ``90 + 90 S + 36 P`` symbols
long. ``S`` comes from the ``FRAME_SLOTS`` register (reset value 360, so a frame
of 33,282 symbols with 22 pilot blocks). Values below 17 act as 17, because a
shorter frame has no pilot block.

Within a frame, symbol ``k = 0`` is the first header symbol. For ``k >= 90`` let
``j = k - 90``, ``q = floor(j / 1476)`` and ``r = j mod 1476``. The symbol is a
pilot when ``r >= 1440`` and ``q < P``, and otherwise a data symbol of slot
``16 q + floor(r / 90)``. A slot starts where ``r < 1440`` and ``r mod 90 = 0``.
The centre of pilot block ``q`` (its node) is the pilot with ``r = 1458``, the
19th of 36.

Every symbol after the header, pilots included, is scrambled by the PL scrambling
sequence of code 0 (EN 302 307 section 5.5.4), with index ``i = j``. The block
supports scrambling code 0 only. The sequences start as ``x(0) = 1``, ``x(1 .. 17)
= 0`` and ``y(0 .. 17) = 1``, and continue as ``x(i + 18) = x(i + 7) xor x(i)`` and
``y(i + 18) = y(i + 10) xor y(i + 7) xor y(i + 5) xor y(i)``. With ``z(i) = x(i)
xor y(i)``, the scrambling value is ``R(i) = 2 z((i + 131072) mod 262143) + z(i)``,
and a scrambled symbol is the plain one turned by ``R`` quarter turns
counter-clockwise.

Symbol format and positions
---------------------------

I and Q are 10-bit two's complement numbers. The nominal level from timing
recovery is a magnitude of about 256 (QPSK points near (181, 181)). Each unit that
needs positions counts the valid symbols of its own input stream from zero after
reset, modulo 11,808 (eight pilot periods). Position ``p`` is the ``p``-th valid
symbol sampled at the input since reset, modulo 11,808.

Cycle conventions
-----------------

A symbol is *sampled on edge t* when ``in_valid`` is high at rising edge ``t`` of
``clk`` and the input port registers take it. All fixed latencies below count
from that edge. The write side flows every cycle and carries a valid bit with each
symbol, so none of them stretches when the input has gaps.

====================================================  =========================
event                                                 edge
====================================================  =========================
symbol sampled (input port registers)                 t
derotated symbol leaves the input derotator           t + 5
peak decision (symbol after the peak sampled on t)    t + 7
seed written to the frequency register                t + 15
update written (last pilot of a block sampled on t)   t + 22
output of symbol ``n`` (symbol ``n + 8846`` on t)     t + 10
====================================================  =========================

Input derotator and NCO
-----------------------

The NCO holds a 32-bit phase ``P`` and a 32-bit frequency ``F``, both in units of
2^-32 turn, and both reset to zero. The symbol sampled on edge ``t`` is derotated
by the value that ``P`` holds during cycle ``t``. At edge ``t + 1``, if that symbol
was valid, ``P`` becomes ``P + F`` (modulo 2^32) with the value that ``F`` held
during cycle ``t``. A frequency written on edge ``w`` therefore first sets the
phase step after the first valid symbol sampled on or after ``w``. At full rate
that step reaches the symbol sampled on edge ``w + 1``. After an idle stretch the
first symbol of the resumed stream still carries the old step and the second the
new one.

The derotation uses the 10 top bits of the phase, ``a = P[31:22]``, and the table
values ``c = round(511 cos(2 pi a / 1024))`` and ``s = round(511 sin(2 pi a /
1024))``. Rounding is to the nearest integer. With input ``(x, y)`` the products
are

* ``u = x c + y s``
* ``v = y c - x s``

and the outputs are ``clamp((u + 256) >> 9)`` and ``clamp((v + 256) >> 9)``, where
``>>`` is an arithmetic shift (floor) and ``clamp`` limits to -512..511. The
output derotator uses the same arithmetic.

Three writers change ``F``, at most one of them in a cycle:

============  ====================================  ==========================
priority      writer                                effect on ``F``
============  ====================================  ==========================
1             register write of ``NCO_FREQ``        ``F = wdata``
2             seed from a header peak               ``F = angle << 16``
3             estimator update                      ``F = F + increment``
============  ====================================  ==========================

When a register write and a seed or an update fall on one edge, the register
write is applied and the others are dropped. A seed that meets an update applies
and the update is dropped. A register write of ``NCO_FREQ`` also cancels a seed
whose peak has been decided but not yet applied, cancels an update in flight,
clears the estimator's lag sums and block count, and returns frame timing to
acquisition. For a write on edge ``w``, a block whose last pilot is sampled on
or before edge ``w - 6``, and so was derotated before ``F`` changed, keeps its
block phase, and its event is pushed with the loss of lock. Its lag sums are
cleared with the others. A block still open is dropped. A seed cancels an
update in flight and clears the lag sums and block count. These rules make the
result independent of how close the writers come.

Header correlator
-----------------

The correlator works on the raw symbols from the input port registers, so the
angle of its peak is the whole carrier offset. For each valid symbol ``r_n`` with
previous valid symbol ``r_(n-1)`` (zero after reset) it forms the differential
product ``d_n = r_n conj(r_(n-1))``:

* ``dI = (xn x(n-1) + yn y(n-1)) >> 10``
* ``dQ = (yn x(n-1) - xn y(n-1)) >> 10``

each an 11-bit number. With ``N = CORRELATOR_TERMS`` (allowed 40 to 80) and
reference bits ``b_k`` from the ``HEADER_REF`` registers, the correlation at
symbol ``n`` is

``C_n = sum over k = 0 .. N-1 of (-1)^(b_k) d_(n-N+1+k)``

``N`` is 40, the fewest the range allows, because the trial synthesis at 64
terms (run 01) put the correlator at 20,323 cells and the block far over its
early estimate of size (section Size).

A header whose first symbol is at position ``h`` gives its peak at ``n = h + N``.
The header is pi/2-BPSK, so at zero offset the differential products of a clean
header are ``+j`` or ``-j`` times a sign. Reference bit ``k`` is 1 where the
product of header symbols ``k + 1`` and ``k`` is ``-j``, so that a clean header
gives ``C = j M`` with ``M > 0``. The correlator turns ``C`` by -90 degrees:
``A = CQ`` and ``B = -CI``. Its magnitude is ``m = max(|A|, |B|) + (min(|A|, |B|)
>> 1)``.

The reset value of the reference comes from the start-of-frame field (0x18D2E82,
26 bits) followed by the PLS code of PLS value 0 (the scrambling word
0x719D83C953422DFA, 64 bits), both sent MSB first and mapped as in EN 302 307
section 5.5.2 (even symbol indices from 0 on ``(1 + j)``, odd ones on ``(-1 + j)``,
times ``1 - 2y``). Bit ``k`` of the 80-bit reference is then bit ``k`` of
0x132415C22F3F8F2D910F. Only bits 0 to ``N - 1`` are used.

Symbol ``n`` is a peak when ``m_n >= PEAK_THRESHOLD``, ``m_n > m_(n-1)`` and
``m_n >= m_(n+1)``, where the neighbours are the previous and next valid symbols
(``m`` is zero before the first symbol after reset). Counting valid symbols from
0 after reset, only a symbol ``n >= N`` can be a peak, so that its window holds no
product from before the reset and the frame it starts lies wholly after it. A
stream that starts inside a header is then found at the next header, and no
frame event names a position before the first symbol.
The decision is made when the next valid symbol has been sampled, on edge ``t +
7`` after that symbol's sampling edge ``t``. For every peak decided while frame
timing is in acquisition, the angle ``alpha = atan2(B, A)`` is computed with the
vectoring CORDIC below, giving a 16-bit angle in units of 2^-16 turn, and the seed
``F = alpha << 16`` is written on edge ``t + 15``. Release 1.3 drops the seed of
a peak in a confirmation window that does not become the window's best
(section Release 1.3). Two adjacent symbols are never both peaks, so the next
peak decision comes two edges later at the earliest, and frame timing's state
must change on the edge after a decision. In release 1.3 a window's close,
which need not be a peak, can be followed by a peak on the next edge, and that
decision already sees the state the close left. A register write of
``NCO_FREQ`` that reaches the core on a decision edge drops that decision.

Arctangent
----------

Every arctangent in the block is the same CORDIC in vectoring mode. Its inputs
``(x, y)`` are sign-extended by two bits for growth, with no fractional bits. If ``x < 0`` the vector is turned by half a
turn (``x = -x``, ``y = -y``, ``z = 32768``), else ``z = 0``. Then for ``i = 0 ..
14``: if ``y >= 0``, ``x, y, z = x + (y >> i), y - (x >> i), z + T_i``, else ``x,
y, z = x - (y >> i), y + (x >> i), z - T_i``, where ``>>`` is an arithmetic shift
and

``T = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1``

(``T_i = round(65536 atan(2^-i) / (2 pi))``). The angle is ``z`` modulo 2^16, a
signed number of 2^-16 turn. The zero vector gives angle 0.

Because the shifts truncate, the error grows as the vector shrinks. Over the
model's tests it stayed within ``4 + 52150 / |v|`` units of 2^-16 turn for a
vector of magnitude ``|v|``. The estimator therefore normalizes both of its
arctangent inputs to 18 bits first: ``x`` and ``y`` are multiplied by ``2^e``,
with ``e`` the largest integer (negative for a right shift, which is arithmetic)
for which both results lie in -131072..131071. The zero vector is left as it is.
This also keeps its CORDIC narrow (18-bit inputs carried in 20 bits), so three
iterations fit in a cycle. The
correlator's sum is already at least 2,048 at a peak and goes in unscaled.

Frame timing
------------

Frame timing is either acquiring or locked. Acquisition takes three steps, each
counted in peak decisions, that is in valid symbols, so an input gap stretches
them in time but never changes their outcome.

#. *Idle.* The first peak decision, on symbol ``n0``, opens a search.
#. *Search.* The search covers the decisions on symbols ``n0`` to ``n0 + N - 1``.
   Its best peak is the largest one decided in it, the earliest of equal ones.
   The decision on symbol ``n0 + N - 1`` closes the search and makes the best
   peak, on symbol ``n1``, the candidate header ``h1 = n1 - N``. The closing
   decision also reads ``S1`` from ``FRAME_SLOTS``, and the candidate's next
   header is due at ``h1 + L1``, with ``L1`` the length of a frame of ``S1``
   slots.
#. *Confirmation.* The window of the candidate's next header holds the
   decisions on symbols ``h1 + L1 + N - 2`` to ``h1 + L1 + N + 2``. In
   releases 1.1 and 1.2 the first peak in it, on symbol ``n``, acquires: the
   first frame starts at ``h = n - N``, ``S`` is captured from
   ``FRAME_SLOTS`` on that decision, and frame timing is locked. In release
   1.3 the window's largest peak acquires on the window's last decision, and
   ``S`` is captured there (section Release 1.3). If the window closes with no peak, acquisition returns to
   idle, and the next peak opens a new search. A peak before the window that is
   larger than the candidate's drops the candidate and opens a new search, as
   in idle. Smaller peaks before the window are not used.

A partial header, where the correlator window holds only the first products of
a header, gives a peak up to ``N - 1`` symbols before the header's own peak, so
the search always holds both and keeps the larger. A peak from noise or a
partial header is rarely followed by a peak one frame later, so confirmation
rejects it. A header's peak is usually larger than a noise peak, so a header
that passes while a noise candidate waits takes its place rather than waiting
for the window to close. At 3 dB with the default threshold both happen. Random
data gives a peak about once in 5,500 symbols, and about one header in fourteen
gives no peak (section Verification of acquisition).

When the first header found gives the candidate and the next one gives a
peak, the first frame starts one frame later than it would have without
confirmation. The frame event is pushed on the edge after the decision on the
second header's peak, which is ``L1 + e`` valid symbols after the decision on
the first header's own peak, with ``e`` in -2..2. The added time to lock is
therefore at most ``L1 + 2`` valid symbols, 1,658 at 17 slots and 33,284 at the
reset value of 360 (about 290 us at 115 Msym/s and 238 us at 140 Msym/s). In
release 1.3 the event comes on the window's last decision, ``L1 + 2`` valid
symbols after the decision on the first header's own peak whatever ``e``
is, and the bound is the same. The first frame found, whose
header gave the candidate, has no frame event, and its symbols leave with all
flags 0. At low SNR a missed header or a larger noise peak adds further frames.
The model's 3 dB tests give the spread (section Verification of acquisition
below).

In releases 1.1 and 1.2, confirmation takes the first peak in its window, as
the locked state does. A noise peak two symbols ahead of the header's own
peak then starts the frame two symbols early, and the next header's window
retimes it. At 3 dB with the default threshold this happens to about 2.7
headers in a million, in confirmation and while locked alike, far fewer than
the noise-peak rate of random data suggests, because near a header's own peak
the correlation holds the header's products and only the noise varies.
Release 1.3 takes the largest peak in the window instead (section Release
1.3, Measured in the model).

When locked, the next header is expected at ``h + L`` where ``L`` is the captured
frame length. Locking clears the miss count. A peak at ``n = h_expected + N + e``
with ``e`` in -2..2 retimes the frame to ``h = h_expected + e``, and the miss
count is cleared. If no peak falls
in that window, the frame start is flywheeled at ``h_expected`` and the miss
count increments. When the miss count would exceed ``MISS_LIMIT``, frame timing
returns to acquisition (idle) instead and no frame starts. In releases 1.1 and
1.2 the first peak in the window wins. The window closes with the decision on symbol ``h_expected + N +
2``, and a flywheeled frame starts then. Peaks outside the window are ignored
while locked. ``S`` is read only at each frame start, so a register change
affects neither the frame being received nor frames in the buffer.

A peak seeds exactly when frame timing takes its decision while acquiring, in
any of the three steps, and the seed is written on edge ``t + 15`` under the
priority rules of the NCO. In release 1.3 a peak in the confirmation window
seeds only when it becomes the window's best. The confirming peak seeds, and so does a peak decided
just after a loss of lock. The frequency word therefore follows each candidate,
and the seed that stands at lock is that of the confirming peak. Seeds in
acquisition have nothing to disturb, since the estimator takes pilots only from
locked frames.

Each step changes state on the edge after the decision that ends the previous
one. A register write of ``NCO_FREQ`` acts on the edge ``w`` on which ``F``
takes the written value. Decisions before ``w`` act as usual, and a frame they
start is pushed even when that falls on ``w``. The decision on ``w`` is dropped,
and from ``w + 1`` on acquisition is idle. The other events during acquisition
act as follows.

=================================  ============================================
event during search or             outcome
confirmation
=================================  ============================================
register write of ``NCO_FREQ``     the best peak or candidate is dropped on
                                   the edge ``w`` on which ``F`` takes the
                                   written value, a decision on ``w`` is
                                   dropped too, and later decisions find
                                   acquisition idle
register write of                  read at each later decision. A best peak or
``PEAK_THRESHOLD``                 candidate already held stays, so raising the
                                   threshold above it drops nothing
register write of ``FRAME_SLOTS``  read on the closing decision for the
                                   confirmation window, and again on the
                                   confirming decision for the first frame
                                   (in release 1.3 the window's last
                                   decision).
                                   A candidate already waiting keeps its
                                   window
register write of ``MISS_LIMIT``   no effect until locked
core reset                         everything is cleared, and acquisition
                                   starts idle with the first symbol after it
register port reset                no effect on acquisition
input gap                          the search and the window wait for the
                                   decisions they count, and the outcome is
                                   that of the same symbols without the gap
=================================  ============================================

After a core reset the first search can close before any register write lands,
so it takes the reset value of ``FRAME_SLOTS``. A candidate with the wrong frame
length is rejected or replaced, and a search that closes after the write takes
the new value, so acquisition recovers within about one frame of the write.
Software that knows the frame length early writes ``FRAME_SLOTS`` and then
``NCO_FREQ``, which restarts acquisition at once.

Release 1.0 locked on the first peak decision in acquisition, with no search
and no confirmation. At 3 dB that let a partial header or a noise peak just over
the default threshold start a frame up to 40 symbols off the true header, which
lasted ``MISS_LIMIT + 1`` frames.

Verification of acquisition
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The model's tests measure acquisition at 3 dB with the default threshold of
2,048 and 40 terms, at 256 amplitude and 17 slots:

==============================================  ================================
measure                                         result
==============================================  ================================
peaks in 200,000 symbols of random data         36, one in 5,556 (one in 5,263
                                                to 6,667 over three seeds)
headers with no peak                            22 of 300, one in 13.6
lock, 24 seeds of four headers each             18 on the second header, 4 on
                                                the third, 2 not within the
                                                stream
frames started off a true header                none
==============================================  ================================

In the two streams that did not lock, a noise peak larger than the right
candidate replaced it, and a header gave no peak. The partial-header stream of
the tests (seed 2660) locked release 1.0's model on a peak 20 symbols ahead of
the header's own. The search here takes the header's own peak as the candidate,
and the next header confirms it at its exact position.

At each frame start frame timing pushes a frame event ``(h, S)`` to the read side,
registered on the edge after the decision.
It counts the frame's symbols on the derotated stream and gives the estimator,
for each derotated symbol, whether it is a pilot, the pilot's index in its block,
and a strobe on the first symbol after the header, where the scrambling sequence
starts.

Pilot estimator
---------------

The estimator takes derotated symbols, so it measures the residual offset left by
the NCO. For each pilot ``(x, y)`` with scrambling index ``i`` and scrambling
value ``R = R(i)`` (0 to 3), it first removes the scrambling by turning the
symbol by ``-R`` quarter turns (``R = 1`` gives ``(y, -x)``, ``R = 2`` gives ``(-x,
-y)``, ``R = 3`` gives ``(-y, x)``), then the pilot modulation ``(1 + j)`` by
multiplying with ``(1 - j)`` (giving ``(x + y, y - x)``), and rounds each part to
6 bits: ``z = clamp((w + 16) >> 5)`` limited to -31..31.

A pilot with index 0 starts a block, and a block counts only when its pilot with
index 35 arrives, so a block cut short by a return to acquisition is dropped.
Over the 36 pilots ``z_0 .. z_35`` of each block it accumulates, for ``m = 1 ..
9``,

``A_m = A_m + sum over k = m .. 35 of z_k conj(z_(k-m))``

(real part ``zk.I z(k-m).I + zk.Q z(k-m).Q``, imaginary part ``zk.Q z(k-m).I -
zk.I z(k-m).Q``). After ``UPDATE_BLOCKS`` blocks it forms the weighted sum ``W =
sum w_m A_m`` with ``w = 49, 51, 52, 54, 56, 58, 60, 62, 64`` (that is
``round(64 x 27 / (36 - m))``, the Luise-Reggiannini normalisation by ``36 - m``),
normalizes it as above, takes its angle ``beta`` with the CORDIC, and adds ``increment = beta x LOOP_GAIN``
(a signed 16-bit angle times an unsigned 16-bit gain, modulo 2^32) to ``F``. The
sums and the block count then clear. A gain of 13,107 (``2^16 / 5``) would be the
full correction ``beta / (pi (M + 1))`` for ``M = 9``. One block's estimate is
too noisy for that at low SNR, so the reset gain is 3,277, a quarter of it, which
averages over about four updates. ``UPDATE_BLOCKS = 0`` stops the updates, and the
sums then restart at every block. ``LOOP_GAIN`` is read when the increment is
formed and ``UPDATE_BLOCKS`` when a block completes, so lowering it below the
blocks already summed gives an update at the next block. The update lands on edge ``t + 22`` after the last pilot of the
block was sampled on edge ``t``, within the 28 cycles that the loop allows.

For each block it also sums ``B = sum z_k``, normalizes it and takes its angle
``theta_k`` with the CORDIC. That is the residual phase at the node. The block
phases are smoothed over neighbouring blocks. A frequency update between two
blocks bends the residual phase, so the smoothing works on the carrier's own
phase at the node, ``psi_k = theta_k + Q_k``, where ``Q_k`` is the top 16 bits of
the NCO phase ``P`` that derotated the node pilot. The carrier's phase is a
straight line whatever the NCO did, so its second difference is noise alone:

``s_k = theta_k + (wrap(psi_(k-1) - 2 psi_k + psi_(k+1)) >> 2)``

modulo 2^16, where ``wrap`` reads a 16-bit number as signed. Taking the difference
modulo one turn unwraps the phases. The smoothing applies only where both
neighbours lie exactly 1,476 symbols away (``c_k - c_(k-1) = c_(k+1) - c_k = 1476``
modulo 11,808), so never across a header. Elsewhere ``s_k = theta_k``.

The estimator pushes the phase event ``(c_k, s_k, step_k)`` with the node position
``c_k`` and the slope to the next node,

``step_k = trunc(wrap(s_(k+1) - s_k) x 65536 / D)``, with ``D = (c_(k+1) - c_k) mod 11808``

in 2^-32 turn per symbol, the division truncating toward zero. Within a frame
``D`` is 1,476, and across a header it is longer. The step needs ``s_(k+1)``, whose
smoothing needs ``theta_(k+2)``, so the event of block ``k`` is pushed within 64 cycles
after the last pilot of block ``k + 2`` is sampled, at most about 4,500 symbols
after its node and well ahead of the read side. A step that would not fit in 22
bits (only for nodes closer than a pilot period, which lock never gives) is held
at the largest value of its sign. When frame timing leaves the
locked state, up to two blocks are waiting. Within 64 cycles of the loss, or of the
last pilot of the newer block if that comes later, the older is pushed with its smoothed phase and a step toward the newer's
unsmoothed phase, and then the newer with ``s = theta`` and step 0. A single
waiting block is pushed with ``s = theta`` and step 0.

Slot buffer
-----------

Bank ``b`` holds the derotated symbols with ``floor(p / 1476) mod 8 = b``, three to
a word at word ``floor((p mod 1476) / 3)``, with the symbol ``p mod 3 = 0`` in bits
19:0, ``1`` in bits 39:20 and ``2`` in bits 59:40 (I in the upper ten bits of each
field). Bits 63:60 are written as zero. A word is written when its third symbol
arrives. The read side reads a word when the first of its symbols is due and
unpacks the next two from a holding register.

The read position is 8,846 symbols behind the write position, so the read bank is
five or six banks behind the write bank. A bank never sees a read and a write in
one cycle, so single-port macros suffice. Each bank's data out is captured by its
own register beside the macro, and the eight-way selection is made one cycle
later.

Output derotator
----------------

The read side advances on the pipelined ``in_valid``. Symbol ``n`` is read when
symbol ``n + 8846`` is sampled on edge ``t`` and leaves on edge ``t + 10``, so at
full rate every symbol leaves exactly 8,856 cycles after it was sampled. The first
8,846 symbols after reset produce no output. ``out_valid`` is high for one cycle
per symbol, and the other outputs hold their values while it is low.

Flags come from the frame events. When the read position reaches the position
``h`` of the oldest frame event, a frame of ``S`` slots starts there, and the
geometry above gives ``out_header`` (``k < 90``), ``out_pilot`` and
``out_slot_start`` (set on the first header symbol and on the first symbol of
every slot). After the frame's last symbol all flags stay low until the next frame
event.

The phase applied to symbol ``n`` is a 32-bit accumulator ``phi`` in 2^-32 turn.
When the read position reaches the node ``c_k`` of the oldest phase event, the
event is taken, ``phi = s_k << 16``, and ``step_k`` becomes the step for the
following symbols. At every other symbol ``phi = phi + step``. Before the
first event ``phi`` is zero. The symbol is derotated with the top ten bits of
``phi`` by the derotator arithmetic above.

Both event queues hold eight entries. At most seven pilot events fall in 8,856
symbols. Frame events wait from their push, at most ``N + 13`` symbols after
the frame's first symbol, until the read side reaches that symbol, and frames
of at least 17 slots start at least 1,654 symbols apart (1,656 less a retime
of two), so at most six frame events wait at once. An event that finds its queue full is dropped. Every event is
pushed long before the read side reaches its position, so none is passed.

Resets
------

``rst_n`` resets the core. ``P``, ``F``, every counter, both queues, frame timing,
the estimator and the registers go to their reset values, symbols are dropped
while it is low, and register requests wait unacknowledged. The SRAM contents are
not cleared. No stale word reaches the output because the read side starts only
after 8,846 new symbols. ``reg_rst_n`` resets only the register port front end.
Both are asserted asynchronously and released through two-stage synchronizers,
bypassed by ``test_mode``. What each reset does to a register access is stated in
the interface description.

Frequency loop budget
---------------------

A new frequency word must act on the input derotator no more than 28 cycles after
the last pilot symbol of a block is sampled. The estimator sits beside the
buffer, about 1 mm from the NCO, so both directions are pipelined.

==========================================  ======
step                                        cycles
==========================================  ======
input register                              1
phase accumulator                           1
sine and cosine                             2
complex multiply, round                     2
transport to the estimator                  2
descramble, round to 6 bits                 1
lag products, accumulate                    2
weighted sum of nine lags                   2
arctangent, three iterations a cycle        6
transport of the angle to the NCO           2
loop gain                                   1
frequency register                          1
total                                       23
==========================================  ======

The frequency register is written on edge ``t + 22``, so at full rate the first
symbol derotated with the new frequency is sampled on edge ``t + 23``. An update
that lands while the input is idle sets the step after the first symbol of the
resumed stream. The five spare cycles belong to placement. The angle crosses the die as 16 bits and the gain is applied beside
the NCO. The normalization before the arctangent shares the cycle that loads the
CORDIC's inputs.

Clocks, gating and idle power
-----------------------------

``clk`` runs everything but the register port front end, which runs on
``reg_clk``. Just after the root, integrated clock gates (``sg13g2_slgcp_1`` behind
the ``clock_gate`` wrapper, test enable on ``test_mode``) cut four branches: the
input branch (derotator, correlator and frame timing datapaths), the estimator,
the buffer interfaces and the read side. Each enable is the branch's own advance
signal one cycle ahead of the edge that needs it: the valid bits in flight on the
write side, the estimator's pilots and update sequence, the buffer's write and
read strobes, and the pipelined ``in_valid`` on the read side. ``P`` and ``F``
stay on the free-running clock, so an update that lands while the input is idle
is not lost. The input port registers, the
synchronizers, the gate enables, the stage valid flags and ``out_valid`` stay on
the ungated clock.

With the input idle and the register port live only those free-running registers
toggle, with the ungated branch's region trees and their delay stages. Run 10
measured 10.8% of full-load power at the typical corner, against the 15% that
the specification allows.

The insertion delay is planned at 2.4 ns at the slow corner against the 2.7 ns
cap. The macros' input hold is large (data 1.05 ns slow), so the SRAM clock
pins are tapped 0.8 to 1.0 ns ahead of the register leaves, which meets write
hold without delay cells and adds the same margin to the read path.

The tree is built in three parts, so that its margins come from its structure
and not from where placement happens to put the registers:

* The four gates and a buffer for the ungated registers stand beside the
  ``clk`` pin, and each drives a branch buffer there.
* Each branch buffer drives one region root for each logic region that holds
  the branch's registers: west of the macro columns, and the two channels
  between the macro rows. Registers east of the macros join the nearest
  channel. The tree builder then builds a tree from each region root over that
  region's registers alone. No clock net crosses a macro row, where only
  Metal5 is free and the router detours through the column gap or round the
  columns, far beyond what the tree builder estimates.
* The eight SRAM clock pins are not in any region. A root buffer beside the
  buffer branch's gate drives a tree of their own over the eight pins, so the
  macros are tapped ahead of every register by the same amount. After routing
  their arrivals lay within 0.03 ns of each other (run 10, slow corner).
* Delay stages go in front of each region root until the mean arrival at its
  registers is within half a stage (0.05 ns at the slow corner) of a common
  target, the mean arrival at the SRAM clock pins plus 0.9 ns. Branches behind
  a gate, the ungated branch and regions far from the root all end at the same
  mean, so the port registers sit near the mean wherever they are placed.

A register's arrival is then the target, within half a stage, plus its place
in its region's tree, for which the tree builder is given a skew bound of
0.15 ns. In run 10 the regions' means lay within 0.07 ns of each other at the
tree stage, the latest register was 0.6 ns inside the 2.7 ns cap, and the
worst port register 0.09 ns from the mean. Which region a register joins depends on where
it is placed, so a port group may fall in two regions. It then keeps within
the bound above, and sign-off's port skew and hold checks, in the shift mode
too, see any register that does not.

Run 06's tree, with one tree a branch from the root, had a level-3 buffer of
the buffer branch in the south channel driving level-4 buffers in the north
channel across the middle macro pair. The router took that net round the
macros, its slew reached 0.47 ns, and the registers below it arrived 0.4 ns
after the rest of their branch (latest sink 2.573 ns). The structure above
took the latest sink of that placement to 2.179 ns and of run 08's to
2.097 ns (runs 09 and 10).

Size
----

The block was first estimated at 32,000 instances. The frozen RTL at 40
correlator terms, the fewest the specification allows, synthesizes to 41,431
cells, 29% more, and that netlist now sets the planned size. The figures below
come from synthesis (``make synth``, which writes them by unit) of commit
a1e517f, whose RTL is that of run 08's layout (commit 26a321e). Areas are those
of the kit's slow-corner Liberty, before scan. The run 01 column is the trial
synthesis at 64 terms.

=========================  ==========  ======  =========  ===========
unit                       run 01      cells   registers  area (um2)
=========================  ==========  ======  =========  ===========
header correlator          20,323      15,014  1,630      213,240
pilot estimator            15,184      12,343  1,221      167,161
output derotator           5,817       6,035   903        91,184
slot buffer, logic         2,714       2,796   881        60,479
input derotator            3,122       3,154   328        42,918
register port              1,079       976     295        21,056
frame timing               880         829     151        13,726
top, synchronizers, gates  280         276     25         3,157
standard cells             49,399      41,423  5,434      612,920
SRAM macros                8           8                  1,200,819
total                      49,407      41,431  5,434      1,813,739
=========================  ==========  ======  =========  ===========

The 41,423 standard cells are the synthesized cells that sign-off recorded for
runs 08 and 10.

The estimate was one figure for the whole block, and no share of it was set
down for each unit. It fell short in the two units that carry the block's
arithmetic. At 64 terms the correlator and the estimator alone took 35,507
cells, more than the estimate for the block. The correlator's window of
differential products and its adder tree grow with the number of terms, and
the estimator's CORDIC then ran at 30 bits and took 6,100 cells. Forty terms
and the estimator's normalized 18-bit arctangent inputs brought the two to
15,014 and 12,343 cells, which is still two thirds of the block. In the
correlator the window alone holds 880 of the 1,630 flops (40 products of two
11-bit parts), and the CORDIC is 3,633 cells. The rest is the products, the tree
that sums the window, the magnitude and the peak decision. In the estimator the CORDIC is 3,800 cells, and the rest holds the scrambling
sequence, the descrambler, the lag products and sums, the normalizer, the
smoothing and the step's divider. The other units changed little between the
two syntheses (13,892 cells in run 01 and 14,066 now, macros aside).

Release 1.1's RTL synthesizes to 41,755 cells (41,747 standard cells and the
eight SRAMs), with 5,474 registers. Frame timing grows by 150 cells to 979 and
the correlator by 45 to 15,059 for the search and confirmation. Synthesis
builds the unchanged units a little differently, which adds another 129, but
the ECO copies only the cones of the changed registers into release 1.0's
layout, 388 cells, so the routed block grows by 276 cells net (466 added, 190
removed) to 48,550 standard cells.

Floorplan
---------

Eight macros of 784.48 x 191.34 um make 1.20 mm2. The plan's estimate for the
standard cells of the scan-inserted netlist was 0.59 mm2. At RTL freeze (commit
d17dbe2, laid out in run 06) that netlist holds 692,783 um2 of cells, so at 53%
utilization with the macros the core is 2,391.36 x 1,496.88 um (3.58 mm2, 1.598
to 1, whole rows and sites). The outline is now fixed, and the floorplan check
holds the layout to it.

The macros stand in two columns of four at the east side. Their pins are on the
bottom edge, on Metal2, and they block Metal1 to Metal4, so they are paired to
face shared channels. From south to north, row 0 sits on the core edge mirrored
(pins up), row 1 unmirrored above the south channel, row 2 mirrored back to back
with row 1, and row 3 unmirrored on the north core edge above the north channel.
The south channel is 364 um tall and the north one 362 um, and each holds the
interfaces of its four banks. The back-to-back pair stands 5.22 um apart,
because the kit wants 1.8 um of PWell between the two macros' NWells. A
vertical channel of 43.5 um between the columns and an east strip of 101.6 um
carry north-south wires, since only Metal5 crosses a macro. The channel's edges
lie on the global router's grid of 7.2 um, the west one to within 0.32 um,
because a grid cell that a macro half covers keeps only a few of its vertical
tracks. No cell stands in the channel, so its Metal2 is not held back for pin
access as it is beside cells.

The west zone holds the input port registers, NCO, derotator, correlator and
frame timing near the ``in_*`` pins, and the register port near the ``reg_*``
pins. The packer and the estimator sit at the west mouths of the two channels,
and the read merge, interpolator and output derotator in the north channel.
Placement is not fenced. In runs 08 and 10, which share one placement, the
input port registers stand about 450 um in from the west pins and the output
registers at the east end of the north channel, about 450 um in from the
``out_*`` pins, and the east strip holds few cells. The port budgets still
leave 2.98 ns of setup at the inputs and 2.87 ns at the outputs (run 10).

.. figure:: placement.png

   Detailed placement of runs 08 and 10 (cells grey, SRAMs green, north up),
   drawn by ``make placement-picture``.

Power grid
----------

Metal1 rails follow the rows. Metal5 straps run east-west over logic and macros
and cross the macros' vertical Metal4 supply pins. TopMetal1 straps run
north-south and are the block's supply pins. TopMetal2 belongs to the chip and is
left empty. Signals use Metal1 to Metal5. The static drop budget is 3% of the
supply on each rail.

Scan and test
-------------

Every register is a scan flop, stitched by location after the first global
placement: eight chains on ``clk`` and one on ``reg_clk``, because no lockup latch
is on the approved cell list. In shift mode ``scan_en`` and ``test_mode`` are 1,
the clock gates pass the clock and the reset synchronizers are bypassed.
``scan_out`` is gated by ``test_mode``, so it is constant in functional mode.

Approved cell list
------------------

A build-time script reads the installed kit and writes the approved subset. It
removes four-input NAND and NOR, every cell with a series stack of four
transistors, four-input muxes, tristate buffers and inverters, latches other than
integrated clock gates, and the smallest delay cell. Synthesis, every repair and
the tree builder read only that list, and the project's own check finds no other
cell in any netlist or in the routed database.

Units
-----

One module per file. Each unit that counts positions counts its own input
stream. ``reset_n`` below is the synchronized core reset.

=======================  ==================================================================
module                   function
=======================  ==================================================================
``carrier_recovery``     top: port registers, reset synchronizers, branch clock gates,
                         unit instances
``input_derotator``      NCO (phase, frequency and its three writers), sine and cosine,
                         complex multiply
``header_correlator``    differential products, sliding correlation, magnitude, peak
                         decision, seed arctangent
``frame_timing``         acquisition and lock, frame geometry on the derotated stream,
                         frame events
``pilot_estimator``      scrambling sequence, descrambling, lag sums, frequency update,
                         block phase, smoothing, phase events
``slot_buffer``          packing, bank rotation, write and read addressing, capture
                         registers, eight-way read select, unpacking
``sram_bank``            wrapper of one ``RM_IHPSG13_1P_512x64_c2_bm_bist``
``output_derotator``     event queues, read-side frame tracker, phase interpolation,
                         derotation, output registers
``register_port``        request/acknowledge front end on ``reg_clk``, crossing, register
                         file on ``clk``
``cordic_vectoring``     the arctangent, pipelined three iterations a cycle
``sincos_table``         the 1,024-point sine and cosine table, by quadrant symmetry
``event_queue``          eight-entry queue
``clock_gate``           wrapper of ``sg13g2_slgcp_1``
``synchronizer``         two-stage synchronizer
``reset_synchronizer``   asynchronous assert, synchronous release, ``test_mode`` bypass
=======================  ==================================================================

The signals between units, with the edge on which each is registered, relative to
the sampling edge ``t`` of the symbol concerned:

=================================================  ==================================  ==========
signal                                             from, to                            edge
=================================================  ==================================  ==========
``sample_valid``, ``sample_i``, ``sample_q``       port registers, derotator and       t
                                                   correlator
``derotated_valid``, ``derotated_i``,              derotator, frame timing,            t + 5
``derotated_q``, ``derotated_phase``               estimator, buffer
``peak_valid``, ``peak_magnitude``                 correlator, frame timing            t + 7
                                                   (``t`` of the symbol after the
                                                   peak)
``seed_valid``, ``seed_frequency``                 correlator, derotator               t + 14
``pilot_valid``, ``pilot_index``,                  frame timing, estimator             t + 6
``data_start``
``update_valid``, ``update_increment``             estimator, derotator                t + 21
                                                   (``t`` of the block's last pilot)
``frame_event_valid``, position, slots             frame timing, output derotator      any
``phase_event_valid``, position, phase, step       estimator, output derotator         any
``read_valid``, ``read_i``, ``read_q``             buffer, output derotator            t + 5
                                                   (``t`` of symbol ``n + 8846``)
``freq_write``, ``freq_value``                     register file, derotator            any
=================================================  ==================================  ==========

The derotator writes ``F`` on the edge after each strobe, so the seed lands on
``t + 15`` and the update on ``t + 22``. ``acquiring`` (frame timing to the
correlator) is sampled at each peak decision to decide whether a seed follows.
``peak_magnitude`` is the peak's magnitude ``m`` at the correlator's own width,
16 bits at 40 terms.
``freq_write`` also goes to the correlator (cancel a pending seed), the estimator
(cancel and clear) and frame timing (return to acquisition). ``seed_valid`` also
goes to the estimator (cancel and clear).

Each unit in a gated branch takes ``clk`` and its branch's ``gated_clk``, and
drives ``clock_enable``, registered on ``clk``, which must be high in the cycle
before every edge on which a register on ``gated_clk`` has to change. The top ORs
the enables of the derotator, correlator and frame timing for the input branch.
The estimator, the buffer and the output derotator each have their own gate.
Registers that must change while their branch is idle (valid flags, counters that
follow ``in_valid``, the enables themselves) stay on ``clk``. The register file is
on ``clk``.

``derotated_phase`` is ``P[31:16]`` of the symbol, for the estimator's smoothing.
The transport registers toward and from the estimator are inside
``pilot_estimator``.

The 140 MHz grade
-----------------

Release 1.2 is a speed grade of release 1.1 for terminals that run higher
symbol rates. It has release 1.1's function, pins, register map and outline,
so the chip can take either grade without a floorplan change, and it runs
``clk`` at 140 MHz (7.142 ns). Every other limit is the 115 MHz grade's: the
port budgets in nanoseconds, the uncertainties and derates, the 2.7 ns cap on
insertion delay, idle power, hold buffers, IR drop and the cell list.

What stays exactly as it is
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The grade keeps the event table of *Cycle conventions* edge for edge: decision
at ``t + 7``, seed at ``t + 15``, update at ``t + 22``, and each output 10
cycles after symbol ``n + 8846`` is sampled. Latency stays at exactly 8,856
cycles, one symbol per cycle, ``ID`` reads 0x43520002, and every reset and
register write has the outcome that *Carrier recovery block: interface* gives.
No stage is added anywhere. The grade's bench, model and model tests are
release 1.1's, unchanged, and sign-off runs the bench at 7.142 ns.

Its sources are release 1.1's with one patch, ``grade/speed_140.patch``,
applied to a copy in ``build/grade/design``. The patch holds everything the
grade changes: the period in both modes' constraints and in the design
description, the SRAM clock lead, the pins taken from release 1.1's routed
layout, a buffer on each reset input, and the spare cells. It changes no RTL,
for the reasons below.

Period budget by path class
^^^^^^^^^^^^^^^^^^^^^^^^^^^

At 7.142 ns every core path loses 1.553 ns against 115 MHz. The budget of a
register-to-register path is the period less 0.3 ns of uncertainty, the
capture flop's setup (0.32 ns for ``sg13g2_sdfrbpq_1`` at the slow corner) and
the launch flop's clock-to-output (about 0.37 ns), with 5% added to every
delay, which leaves about 5.8 ns of logic and wire, less the clock tree's OCV
on the part of the tree that launch and capture do not share (about 0.07 ns
on the CORDIC paths). The table gives each class's worst setup slack at the
slow corner, from ``make worst-paths``: release 1.1's routed layout timed at
8.695 ns and at 7.142 ns (run 14), and the grade's final layout (run 15).

====================================  ==========  ==========  ==========  ==============================
class                                 1.1, 8.695  1.1, 7.142  grade       what bounds it
====================================  ==========  ==========  ==========  ==============================
correlator CORDIC                     +1.365      -0.188      +0.492      three iterations a cycle
SRAM read to capture registers        +1.858      +0.305      +0.566      macro access, SRAM clock lead
estimator CORDIC                      +1.495      -0.058      +0.846      three iterations a cycle
read mux to the output derotator      +1.769      +0.216      +0.950      eight-way select, two levels
correlator adder tree                 +2.512      +0.959      +1.285      tree levels per stage
frame timing                          +1.024      -0.529      +1.371      window start arithmetic
NCO phase accumulator                 +1.676      +0.123      +2.023      32-bit add, one cycle
``in_*`` to the input port registers  +2.982      +1.429      +1.671      3.1 ns input budget
output registers to ``out_*``         +2.876      +1.323      +1.349      4.3 ns output budget
SRAM address                          +5.281      +3.728      +2.229      address select per macro
====================================  ==========  ==========  ==========  ==============================

The register port's classes and the crossings keep more than 6 ns. Hold does
not depend on the period: the tightest is the SRAM write data at the fast
corner, +0.096 ns against release 1.1's +0.099 ns.

Why no RTL changes
^^^^^^^^^^^^^^^^^^

Three classes fail when release 1.1's layout is timed at 7.142 ns. Each was
traced to how its logic was built for 8.695 ns, not to its depth.

* Frame timing, -0.529 ns from ``derotated_delay2`` to ``frame_count[15]``.
  The frame counter's increment in release 1.1 came from the ECO, which copied
  the new cones of a netlist synthesized for 8.695 ns. There it is a ripple
  chain of seven NAND and NOR pairs behind the frame start, because synthesis
  had time to spare and spent it on area. Synthesized for 7.142 ns the same
  RTL gives a faster increment, and the class keeps +1.37 ns.
* The correlator's CORDIC, -0.188 ns from ``g_iteration[2].x_stage`` to
  ``g_iteration[5].y_stage``, and the estimator's, -0.058 ns. Three chained
  iterations a cycle fit 7.142 ns once synthesis builds the adders for that
  clock. The synthesis estimate of the whole block misses by 0.03 ns on the
  correlator's CORDIC, and the routed grade keeps +0.49 ns there, which is the
  block's worst path. A version of the CORDIC that computes both directions of
  the second and third iteration of each stage at once, and picks one by the
  sign, was proved equal to release 1.1's at widths 17, 18 and 32. It gained
  only 0.03 to 0.07 ns in synthesis of the module alone, so it was not taken.

Release 1.1's own netlist, laid out at 7.142 ns with the release's flow,
reached +0.29 ns at global routing, but two routing cells at the south
channel's mouth were over capacity (run 14). Resynthesis at 7.142 ns adds
2,673 cells (6.4%) and about 21,000 um2 of standard cells, and the layout then
routes with no overflow. The utilization at the start is 53.6% against
release 1.1's 52.9%, within the band of 53% +- 1%.

SRAM read budget
^^^^^^^^^^^^^^^^

The macro's clock-to-``A_DOUT`` is 6.45 ns at the slow corner with the
capture registers' load, 6.77 ns with the 5% late derate. With 0.3 ns of
uncertainty and 0.32 ns of setup the read needs 7.40 ns, 0.26 ns more than a
cycle, so the SRAM clock pins must be clocked at least that much ahead of the
capture registers, after the early and late derates of the two trees. The
macros have their own tree beside the buffer branch's gate (see *Clocks,
gating and idle power*), and delay stages in front of every register region
bring the registers' mean arrival to the SRAMs' mean arrival plus the lead.

At 115 MHz the lead is 0.8 to 1.0 ns. The grade raises it to 1.0 to 1.2 ns,
and the tree stage stops if the lead it measures leaves that band. The final
layout has 1.108 to 1.111 ns at the slow corner (0.47 ns at the fast one).
After routing, with the late SRAM clock against the early capture clock, that
is 0.79 ns, and the read keeps +0.566 ns. On one placement with release 1.1's
pins, the read kept +0.282 ns with the old lead and +0.384 ns with the new
one (run 15). How much of the lead survives routing varies by about 0.13 ns
from one placement to another, because the SRAM tree's top net crosses the
west zone to the macro columns.

The lead moves every register about 0.2 ns later than in release 1.1: the
latest ``clk`` sink is 2.37 ns against the 2.7 ns cap, and the registers' mean
is 2.19 ns at the slow corner and 0.95 ns at the fast one, against release
1.1's 1.96 and 0.86 ns (run 16, as sign-off times the ports). The block's port
budgets count from that mean, so they hold inside the block, but the chip's
clock balance does not carry over from release 1.1. The integration notes
give the grade's arrivals, and the chip times its neighbours against the
grade's own views, as it must at 140 MHz in any case. The lead also takes
0.2 ns from the SRAM inputs' setup, which keep more than 2.2 ns, and adds
about 0.09 ns to their hold at the fast corner, where hold binds.

Spare cells
^^^^^^^^^^^

A later change to frame timing or the correlator should be possible in metal
alone, which release 1.1's change was not: it needed 40 flops and about 350
gates, and the leaves near frame timing had no free fanout (run 12). The grade
therefore carries 570 spare cells over those two units in the west zone:

=====================  ======
cell                   number
=====================  ======
``sg13g2_sdfrbpq_1``   50
``sg13g2_nand2_1``     100
``sg13g2_nor2_1``      100
``sg13g2_inv_1``       100
``sg13g2_a21oi_1``     60
``sg13g2_o21ai_1``     60
``sg13g2_a22oi_1``     60
``sg13g2_xor2_1``      20
``sg13g2_xnor2_1``     20
=====================  ======

A stage after global placement cuts the area over the units' placed cells into
tiles of 120 um and puts a cluster of spares at the centre of each tile that
holds at least 40 of their cells, 43 clusters in the final layout. The gates
are dealt to the clusters in turn, and the flops go two to a cluster, the
pairs alternating between the ungated ``clk`` branch and the input branch
behind ``u_input_gate``, as the two units' own flops do.

Every input of a spare gate is tied, by tie cells that each cluster shares (at
most eight inputs each, 200 in all), and its output drives nothing. A spare
flop has D tied low, its reset tied high (inactive), its scan enable on
``scan_en`` and its scan input and output in the nearest ``clk`` chain, which
the scan stitching balances with the others. After the clock tree is built,
each pair of spare flops moves to a spare leaf buffer of its own, a copy of the
nearest leaf buffer of its region hung on that leaf's parent net, so that it
stands at the leaves' depth. The 25 spare leaf buffers each drive two flops
and have six of their eight loads free, 13 on ``clk`` and 12 on the input
branch. The spare gates, the tie cells and the spare leaves are kept from
every repair, and ``build/layout/reports/spare_cells.rpt`` lists where each
stands, which chain each flop joined and what each leaf drives; the report
stops the flow if a spare is missing.

The spares, their ties and leaves take 9,451 um2, 0.26% of the core. They
serve no function until a change connects them, which is the reason they are
carried. The cell check, the scan check and sign-off's LVS see them like any
other cell. A spare flop has no counterpart in the RTL. In functional mode its
output reaches only the next flop's scan input, which ``scan_en`` at 0 leaves
unused, so the equivalence checker takes it as an unpaired register.

Bench at 7.142 ns
^^^^^^^^^^^^^^^^^

The bench is release 1.1's, unchanged. Its comment that no event of its own
shares a time step with a ``clk`` edge holds at 8.695 ns only. At 7.142 ns a
``reg_clk`` edge and a ``clk`` edge fall in the same picosecond every 44.6 us
of simulated time, alternately a rising and a falling ``reg_clk`` edge, a few
times in each run. Nothing changes what the runs show:

* At a rising ``reg_clk`` edge every register of both clocks samples with a
  nonblocking assignment, so each takes the value from before the edge,
  whatever order the simulator gives the two clocks.
* At a falling ``reg_clk`` edge only the bench's register master changes the
  ``reg_*`` inputs, which the block samples on the rising edge alone.
* The bench changes a reset 1.0 to 24.0 ns after a ``reg_clk`` edge, so only a
  change at one of the two ends can meet a ``clk`` edge, about one chance in
  3,600 each. Such a release would leave the core in reset for one more or one
  less ``clk`` cycle, and the bench's checks already allow for either, since
  the reset synchronizer itself can take one cycle more.

A crossing from ``reg_clk`` into the core can therefore move by one ``clk``
cycle, and one from the core into the front end by one ``reg_clk`` cycle, as
the interface allows (a late synchronizer adds a ``reg_clk`` cycle to an access). The runs
repeat exactly, and the comparison of the two grades below runs both in one
simulation, so both see the same order.

Verification of the grade
^^^^^^^^^^^^^^^^^^^^^^^^^

The grade must equal release 1.1 at every output on every cycle. A bench of
its own (``make grade-compare``) runs release 1.1's RTL and the grade's RTL
side by side on the same stimulus at 8.695 ns and at 7.142 ns and compares
every output from the first reset on, and it is seen to fail on a copy of the
grade's RTL with one bit changed. Since no event moves, no difference is
allowed from the first cycle. While the grade's RTL equals release 1.1's, the
compare guards it against a later change, and the layout is held to the RTL by
the equivalence checker and by sign-off's equivalence, RTL and gate-level
bench runs. Sign-off runs release 1.1's bench, coverage and mutants on the
grade's design.

Release 1.3
-----------

Release 1.3 changes one rule of frame timing on release 1.2's 140 MHz layout,
as a change in metal alone. A header window, in confirmation and while
locked, now takes its largest peak instead of its first. Everything else is
release 1.2's: the pins, outline, clock tree, register map but ``ID``, the
event table of *Cycle conventions* and the latency of exactly 8,856 cycles.

Why the change
^^^^^^^^^^^^^^

A peak is a local maximum of the correlator's magnitude, so a noise peak two
symbols ahead of the header's own is a peak too, and under the first-peak rule
it wins. The frame then starts two symbols early. Every slot, pilot and header
flag of that frame is two symbols off, and the demapper loses the frame. The
estimator takes two data symbols into every pilot block of it and starts the
scrambling sequence two symbols early, so most of the frame's pilots are
descrambled wrongly, and the frame's updates push ``F`` by close to random
steps that outlast the frame, until the next header's window retimes it. A noise peak one symbol ahead cannot stand beside
the header's own peak, since adjacent symbols are never both peaks. At 140
Msym/s and 360 slots a locked terminal sees about 4,200 headers a second, and
at 3 dB with the default threshold the first-peak rule loses one frame every
88 s or so to this (Measured in the model, below).

The rule
^^^^^^^^

The window holds the decisions on the symbols ``h_expected + N - 2`` to
``h_expected + N + 2``, as before. Inside it:

#. A peak becomes the window's best when it is the window's first peak or
   larger than the best so far. The largest peak is therefore the best, and
   of equal ones the earliest.
#. Nothing acts on a peak when it is decided. The window's last decision (the
   close, on symbol ``h_expected + N + 2``) acts for the window: with a best
   peak on symbol ``n`` the frame starts at ``h = n - N``, which locks in
   confirmation and retimes while locked, and clears the miss count. ``S`` is
   captured from ``FRAME_SLOTS`` on the close, and the frame event is pushed on
   the edge after it. Without a peak the close rejects the candidate,
   flywheels or loses lock as before.
#. In confirmation, a peak in the window seeds only when it becomes the best,
   so the seed that stands at lock is that of the peak that starts the frame.
#. The close is usually not a peak, so the symbol after it can be one. When
   the close locks, the decision on that symbol already sees frame timing
   locked, so it does not seed and lies outside any window. Under the
   first-peak rule this could not happen, since a window peak that locked was
   itself the decision before.

Peaks before the window, the search, idle, the loss of lock and the other
rules of *Frame timing* stay as they are. ``ID`` reads 0x43520003.

The event table is unchanged. A flywheeled frame already started on the close,
and a detected frame now starts there too, so its frame event comes up to
four decisions later than in release 1.2. Both consumers of the frame take it
in time:

* Frame timing's own counters of the derotated stream, which give the
  estimator its pilot flags and the scrambler start, restart at each new best
  as if the frame started there, because a new best always lies inside the
  header. The last restart is the frame's start, so the counters are right
  when the close comes. Their frame geometry (pilot blocks, the last slot)
  comes from the ``S`` that the close captures, two edges after it, long
  before the first pilot. The best is the peak on symbol ``h + N``, and the
  first flag after the header is due on symbol ``h + 90``, 50 symbols later,
  counted in valid symbols, so input gaps do not matter.
* The read side takes a frame event when it reads the frame's first symbol,
  8,846 symbols after that symbol was sampled, and the event is pushed at
  most ``N + 13`` symbols after it at full rate. The queue holds eight events. At 17 slots a
  frame is 1,656 symbols, so at most six events wait, as before, and at the
  largest frame of 1,023 slots at most one does. With gaps the read side
  advances with the input, so the margin in symbols is the same.

The outcome of every request that lands in an open window is given in
*Carrier recovery block: interface* (Header windows in release 1.3).

How the RTL builds it
^^^^^^^^^^^^^^^^^^^^^

The change reuses the search's best-peak register and its comparator. In
confirmation the register holds the candidate's magnitude until the window's
first peak, which loads it whatever its size, and from then on it holds the
window's best. While locked the register is free. The comparator's "larger"
gives a new best. Four registers are new: a flag that the window holds a
peak, and a three-bit count of the decisions since the best (plus one), which
gives the low bits of the decision index when the close starts the frame at
the best. The flag clears on every frame start (every close that starts a
frame, and a flywheel), on every new search and on a write of ``NCO_FREQ``,
and a window that closes without a peak never set it. The count restarts at
each new best and is read only at a close with the flag set. A core reset
clears both. Release 1.2's logic of the window stays
as it is, with its peak input replaced by a decided peak: outside a window the
correlator's peak, and inside one a peak only on the close, when the window
holds one. A seed of a window peak that is not the best is dropped in the
correlator's seed pipeline on the edge after its decision.

Measured in the model
^^^^^^^^^^^^^^^^^^^^^

The model runs both rules (``window_rule``), and ``model/measure_window_rule.py``
in the ECO's sources measures them at 3 dB, 256 amplitude, 40 terms and 17
slots, on 400,000 headers (seeds 1001 to 1080, 40,000,800 symbols), in about 6
minutes on four processes. Each header is followed by 10 data symbols. The window's decisions
depend only on the symbols from three before the header to three after its
own peak, and locked frame timing ignores every decision outside its
windows, so the frames started while locked are exact.

With the threshold lowered to 1,600, random data gives a peak every 286
symbols, and frame timing was counted directly over 399,836 locked windows:

=======================  ======================  ==============================
rule                     frames off the header   rate per header
=======================  ======================  ==============================
first peak (1.1, 1.2)    59                      1.48e-4, +-13%
largest peak (1.3)       0                       below 7.5e-6 (95%)
=======================  ======================  ==============================

The largest-peak rule started no frame off its header there, so its figure is
only a bound. At 1 dB, with the same threshold, both rules start enough
frames off to be counted directly (100,000 headers, seeds 2001 to 2020, a
minute of the script's 6):

======================  =====================  ========================  ===========
rule                    incidents per header   smaller noise peak ahead  no own peak
======================  =====================  ========================  ===========
first peak (1.1, 1.2)   3.97e-3, +-5%          353 of 397                40
largest peak (1.3)      4.7e-4, +-15%          0 of 47                   40
======================  =====================  ========================  ===========

Under the largest-peak rule the rest were 4 noise peaks ahead of the header's
own that were not smaller and 3 larger ones after it. The first-peak rule
also misplaced 43 more frames after its incidents, because the next window
was misplaced with them, and lost lock 8 times, where the largest-peak rule
never did.

At the default threshold of 2,048 the counts are too small to compare
directly (one frame off for the first-peak rule, none for the largest, in
400,000 headers). The rates come from the measured rate of noise peaks at
each window offset, fitted as an exponential tail of the window's local
maxima above 1,400 (the fit matches the direct counts at 1,600, 1,800 and
1,900), and from the measured magnitudes of the header's own peaks (mean
2,686, standard deviation 373, missing in 8.8% of headers). Offsets one
symbol from the header's own peak never hold a peak.

=====================================  ==========  ==========  ===============
window at 2,048                        offset 0    offset 4    result
=====================================  ==========  ==========  ===============
noise peaks per header (fit)           2.2e-6      5.5e-6
noise peak at least the own peak       0.064       0.066
frames off per header, first peak                              2.7e-6
frames off per header, largest peak                            1.1e-6
=====================================  ==========  ==========  ===============

At 140 Msym/s and 360 slots a locked terminal sees 4,206 headers a second, so
the first-peak rule loses one frame every 88 s or so and the largest-peak
rule one every 210 s. The case that the new rule makes worse, a noise peak
two symbols after the header's own and larger than it, comes to about 3.3e-7
per header at 2,048 and was not seen at 1,600. Noise peaks are about twice as
frequent two symbols after the own peak as two symbols before it, because the
clean correlation is larger there (252 against 125), so part of the gain goes
to that case. Both rules lost lock 30 times in 399,734 locked windows, about
0.3 times a second at 360 slots and ``MISS_LIMIT`` 3, which the window rule
does not change.

Acquisition is no worse. In the cycle model's 3 dB streams of four headers,
both rules lock on the second header in 18 of 24 seeds, on the third in 4 and
not within the stream in 2, and over 400 seeds both give 323, 35, 29 (on the
fourth) and 13, with the same header of lock for every seed and no frame off
a true header.

The metal-only change
^^^^^^^^^^^^^^^^^^^^^

Release 1.1's ECO copied the whole cone of every changed register and swept
the old cells. Here that would need several hundred gates for frame timing's
counters and comparators, more than the spares, and the sweep removes cells,
which a metal-only change may not. The change is therefore a netlist patch at
named nets of release 1.2's routed netlist (``eco/largest_peak/netlist_patch.txt``):
it adds the new logic on spare cells, moves some input pins of release cells
onto the new nets, and keeps every unchanged cone. No release cell is left
unconnected.

The patch needs 52 gates and 4 flops. ``scripts/eco_spares.py`` maps each onto
the nearest free spare of its type, moves gates among the spares of a type
while the estimated wire falls, and weights the nets on the tight paths
below. Each new flop is a spare flop on a ``clk`` leaf, as frame timing's
state registers are, and keeps its leaf and its place in its scan chain. Its
D input leaves its tie for the new logic and its reset input leaves its tie
for the nearest frame timing reset net with a load to spare. The ``ID`` bit
is two spare gates in the register port's read path.

===================  ======  ======  ======
spare type           used    before  left
===================  ======  ======  ======
``sdfrbpq_1``        4       50      46
``nand2_1``          10      100     90
``nor2_1``           16      100     84
``inv_1``            14      100     86
``a21oi_1``          2       60      58
``o21ai_1``          3       60      57
``a22oi_1``          4       60      56
``xor2_1``           1       20      19
``xnor2_1``          2       20      18
===================  ======  ======  ======

The gates come from seven clusters over frame timing and the correlator's
peak registers. The two clusters beside frame timing's state logic, in the
tiles whose lower left corners are at (240, 720) and (240, 960) um, gave 12 of
their 14 and 17 of their 21 free spares, so a later change there finds few spares left beside those
registers, while 468 gates and 46 flops stay free over the two units.

Timing sets the structure in three places. The comparator's "larger" is late
(about 3.1 ns after the clock edge at the slow corner), and the derotated
counters' restart follows it through release 1.2's deep frame-start logic,
so the take is made twice, next to each group of loads, in both polarities
straight from the comparator's two outputs, and five gates share the
restart's 16 release loads. A first mapping with one take gate of fanout six missed
by 1.04 ns. No net may exceed the fanout of eight that the kit's Liberty
sets, which also chose the reset nets of the new flops.

The layout stages rewire the 192 pins on release 1.2's routed database and
route only the 116 nets whose pins changed, 8.7 mm of new wire in all, the
longest net 423 um. The router also rewired two neighbours. Every cell, fill
included, stays where it was. The routed block keeps +0.243 ns of setup at
the slow corner, on a path from the decision strobe through the decided peak
to the frame position, and release 1.2's hold of +0.333 and +0.096 ns. Nine
masks change, Metal1 to Metal5 and Via1 to Via4, and no base layer (``make
metal-compare-gds``). Holding the new wires below Metal5 would have saved two
masks, but the router then rewired 4,458 neighbours, changed Metal5 anyway
and left +0.061 ns of setup and +0.043 ns of hold, so it was not taken.

Verification of release 1.3
^^^^^^^^^^^^^^^^^^^^^^^^^^^

* The model runs both rules and its tests cover each case of the rule.
* The bench's run ``largest_peak`` holds the cases whose pins differ between
  the rules: a smaller noise peak two symbols ahead of the header's own, in
  confirmation and while locked, a larger noise peak two symbols after it,
  in both states, a single peak at the window's first position followed by an
  input gap with a ``STATUS`` read and a write of ``NCO_FREQ`` in the gap, a
  single peak there followed by a write of ``FRAME_SLOTS``, and a smaller
  noise peak ahead together with a peak on the symbol after the close. Each
  fails on release 1.2's RTL. The cases whose pins are equal under both rules
  run at the end of the run ``false_peaks``, since sign-off takes twelve runs
  at most: a larger noise peak ahead of the header's own, two equal peaks, a
  single peak at each edge of the window, a window without a peak, a write of
  ``FRAME_SLOTS`` before the window's peak, a peak on the symbol after the
  close, in confirmation (where it must not seed) and while locked, and a
  core reset in an open window. They pass on both releases. The bench's
  option ``+case=NAME`` runs one case alone.
* Deliberate faults that restore the first-peak rule and that let the
  decision after a close seed must fail the runs ``largest_peak`` and
  ``false_peaks`` in sign-off.
* ``make metal-compare`` runs release 1.2's RTL and release 1.3's side by
  side at 7.142 ns and compares every output on every cycle, with ``ID``
  reads masked, up to a stop point that the model gives for each stream, and
  checks the rest of the stream against the model.
* The equivalence checker proves the patched netlist equal to the patched RTL
  before layout, and the routed netlist after it.

Release 1.4
-----------

Release 1.4 is the 115 MHz product at about one fifth less power, in release
1.1's outline and pins, so that the chip's floorplan does not change. It is a
new base-layer release, so it also takes in the function released since,
release 1.3's window rule, and reads ``ID`` 0x43520003 as release 1.3 does.
``clk`` runs at 8.695 ns again. The bench, the event table of *Cycle
conventions*, the latency of exactly 8,856 cycles and the frequency update 23
cycles after the last pilot are release 1.3's. The goal is at most 45.0 mW on
sign-off's workload at the typical corner, 20% below release 1.1's 56.17 mW.

Its sources are release 1.3's with one more patch (``low_power/low_power.patch``),
applied to a copy in ``build/low_power/design``. The patch sets the clock back
to 8.695 ns, adds the clock gates below to the RTL, gives the release its own
clock tree stage and spare cells, and holds ``reg_ack`` low from the moment a
core reset is asserted (Register port under a core reset).

Where the power goes
^^^^^^^^^^^^^^^^^^^^

``make low-power-breakdown`` runs sign-off's power check alone on release
1.1's routed database and classes each instance of its table by cell and unit
(``scripts/power_breakdown.py``). Power is that of the workload's busy window,
with extracted parasitics, at the typical corner. A buffer is in the clock
tree when the tree stages named it. The flops of a unit are counted apart from
its logic.

.. include:: power_breakdown.rst

Flops and the clock tree take 45.3 mW of the 56.17. No flop draws less than
1.30 uW, and a flop whose data never changes draws about 4 uW, which is its
clock pin. The 764 leaf buffers take 8.75 mW of the tree's 13.52, about 11.5 uW
each with their nets. At full rate the four branch gates open on every edge, so
every register's clock pin toggles on every cycle whether or not it loads.
The fifth has to come from the clock network and the flops' clock pins.

How often registers load
^^^^^^^^^^^^^^^^^^^^^^^^

``make low-power-activity`` runs the bench's workload on release 1.3's RTL at
8.695 ns in Verilator with a dump of every register, and counts on how many
rising edges of the busy window (21,610 ``clk`` cycles) each register group
changes (``scripts/register_activity.py``). A load that writes the value
already held does not count, so the figure is the least duty that a gate's
enable must cover. Of the 5,676 register bits of the RTL, 3,409 are in groups
that change on fewer than 20% of cycles. The table counts each bit by the
share of cycles on which that bit alone changes.

==================  =====  ==========  ===========  ==========
unit                bits   under 10%   10 to 50%    over 50%
==================  =====  ==========  ===========  ==========
header correlator   1,746  29%         43%          28%
pilot estimator     1,319  86%         9%           5%
output derotator    903    80%         14%          7%
slot buffer         881    83%         15%          3%
input derotator     328    19%         52%          30%
register port       295    100%        0%           0%
frame timing        179    89%         8%           3%
top                 25     20%         44%          36%
==================  =====  ==========  ===========  ==========

The groups that the gating plan turns on:

* The estimator's accumulators (history, weighted and phase sums, block sums)
  change on 2.5% of cycles, once for each pilot (36 of 1,476 symbols), and
  the totals on 0.07%. Its waiting-block, smoothing, divider and event
  registers change on 0.03 to 0.8%.
* The estimator's CORDIC stages (350 bits) change on 2.5% of cycles, because
  they have no enable and pass along their inputs on every pilot. The
  correlator's CORDIC (340 bits), its inputs and the seed angle do not change
  at all once the frame is locked.
* The output derotator's event queues (608 bits) change on 0.1% of cycles and
  its step and frame tracker on under 1%.
* Each bank's 60 read capture registers change on 2.3 to 4.6% of cycles, the
  write channels on 15 to 18%, the held word on 33% and each lane of the word
  packing on 33%.
* The register port's registers change on under 0.6% of their clock's
  cycles, and frame timing's event, count and window registers on under 0.01%.

The correlator's window (880 bits), its adder tree and products, the
derotators' data paths, the estimator's scrambler and the slot buffer's
strobes and read data change on nearly every cycle, as do about 1,350 flops
that have a load enable today, 1,025 of them in the correlator. Gating them
would gain nothing, since a gate costs power too.

The levers
^^^^^^^^^^

Leaf clock gates
  Each group that holds on most cycles gets a clock gate of its own, whether
  or not its RTL has a load enable. The gating plan (``low_power/gating_plan.tsv``)
  lists 24 RTL gates over 3,048 flops of release 1.1's netlist, and ``make
  low-power-estimate`` (``scripts/gating_estimate.py``) estimates each
  one's saving from release 1.1's power table and the measured duty. A gated
  flop saves its power in the cycles when its gate is closed. Its leaf buffer
  (11.5 uW for 7.2 flops in release 1.1) goes, and a gate cell for each seven
  flops comes in its place, at 2.5 uW with its clock pin and input load when
  closed, and about 5 uW more for its output net in the cycles when it is
  open. These figures come from the kit's typical Liberty.

  .. include:: gating_estimate.rst

  The smallest group worth a gate follows from the same figures. One gate
  cell over seven flops saves about 6 uW per flop less 2.5 uW for the cell at
  a duty near zero, and breaks even at a duty of about 85%. Each RTL gate also
  brings its enable's logic and fanout, so we gate groups of 14 flops or more
  that load on fewer than half of the cycles, and leave single control flags
  on their branch clock. The spare flops go behind gates of their own held
  closed (*Spare cells* below).

  The estimate takes each group's measured change duty as its gate's duty.
  That is optimistic where an enable is wider than the changes it covers,
  and pessimistic for the estimator's CORDIC, whose gate opens on under 0.6%
  of cycles against the 2.54% of changes counted. It counts one gate copy for
  each seven flops, where release 1.1's placement gives about 620 copies in
  all, so the gating saving is nearer 16 mW. The enable groups alone (the
  estimator's accumulators, the output derotator's per-block registers, the
  word packing, the register port and frame timing) give about 7 mW of it.
  The rest is in the read capture registers, both CORDIC pipelines, the
  estimator's pilot data and smoothing, which have no enable today or one
  that sits elsewhere.

  Three groups stay on their branch clocks. ``read_select`` loads on every
  read whichever channel it is on, so a gate for each channel over it would
  leave a bank's address on the other channel's stale read address, and one
  gate on ``read_issue`` takes both channels' read addresses instead. Frame
  timing's geometry (``pilot_blocks``, ``last_end``, ``window_start``) loads
  from ``frame_event_slots`` on the edge after it, which the event registers'
  enable does not cover. ``reg_rdata`` is a port register.

How the gates are built
  Each gate is a ``clock_gate`` in the RTL with its test enable on
  ``test_mode``, as the four branch gates have it, so the compare test, the
  gate faults and the scan check all see it. A unit in a gated branch takes
  its branch clock into its leaf gates, so that a leaf gate passes an edge only
  when both gates are open, and every leaf enable must be high whenever the
  registers under it must load. The registers keep their load conditions, so a
  gate that opens on more edges than needed changes nothing and one that
  closes early shows at the pins. Where a group has no enable today, the gate's
  enable is the valid flag of the stage that feeds it, one cycle ahead, and the
  registers then hold their value in cycles that no reader uses. Each gate
  has an RTL assertion that its registers' old load condition implies its
  enable, which every bench run checks. The estimator's CORDIC is the
  exception: its stage valid flags follow the update
  sequence alone, while the block phase passes through the same stages two
  edges earlier, so its gate takes both sequences.

  The kit has one gate size, ``sg13g2_slgcp_1``. Driving seven flops (20.6 fF
  of clock pins and about 9 fF of wire) its output slew at the typical corner
  is about 130 ps, within sign-off's 150 ps, and the kit's fanout limit of
  eight holds on every clock net. So the tree stage makes each RTL gate a
  leaf driver: it clones the gate over groups of at most seven nearby flops,
  and hangs each clone on the parent net of a nearby leaf buffer with a free
  load, in place of the leaf buffer that those flops would have had. The
  clones share the RTL gate's enable and test enable, and add no stage.
  A group's flops may lie farther apart than the tree builder's own
  clusters, so each copy's group is split until its estimated load (clock
  pins, and the clock wire's capacitance over 1.2 times the group's half
  perimeter) is within 31 fF, at which the slew is about 135 ps. The region
  balance counts the flops behind a leaf gate, not the gate's clock pin.

A clock tree built for power
  The leaf fanout cannot rise above eight, so the gain is in buffer size. A
  ``buf_16`` draws about 16.8 uW open, a ``buf_8`` 8.5 uW and a ``buf_4`` 4.3
  uW. The tree stage sizes each buffer it built down to the smallest one that
  keeps the slew at its loads within 120 ps at the typical corner, removes the
  ``buf_16`` leaves that drove two spare flops, and uses as few delay stages
  as the balance needs. From release 1.1's table, sizing the remaining
  ``buf_8`` and ``buf_16`` leaves to ``buf_4`` and the 69 ``buf_16`` upper
  buffers to ``buf_8`` gives about 1.3 mW.

  The SRAM clock lead goes back to release 1.1's 0.8 to 1.0 ns. Release 1.3's
  sources carry the grade's 1.0 to 1.2 ns, which 8.695 ns does not need and
  which puts release 1.3's latest sink at 2.366 ns.

  Release 1.4's tree stage is its own copy. The released stage takes every
  gate on the ``clk`` net as a branch gate beside the ``clk`` pin and builds
  no tree behind a gate. Release 1.4's takes the four branch gates by name and
  every other gate as a leaf gate.

Sizing
  Repair downsizes cells and removes buffers on paths with slack, keeping the
  design's own setup margin of at least +0.25 ns at the slow corner after
  routing. Release 1.1 has +1.024 ns, so release 1.4 may give up as much as
  0.77 ns of it. Other logic takes 9.59 mW, and we expect 0.3 to 0.5 mW here.

SRAM enables
  The eight macros take 1.29 mW. Each macro's chip enable must be active
  only on its own reads and writes, which the activity dump shows. Only a
  fault would be worth a change here.

The budget
^^^^^^^^^^

=====================================  ==============  =====================================
lever                                  estimate (mW)   cost in the estimate
=====================================  ==============  =====================================
leaf clock gates                       16.2            about 620 gate copies, 1.6 mW
clock tree sizing                      1.3             none
logic sizing                           0.3 to 0.5      setup margin down to +0.25 ns
spares behind closed gates             0.4             28 gate cells and 9 hold flops
enable fanout buffers                  -0.3            about 60 buffers at the enables' duty
all                                    18.0            against 11.2 mW to be found
=====================================  ==============  =====================================

The estimate is about 38 mW against the goal of 45.0 mW. The enable groups and
the tree alone give about 8 mW, which is not enough, so the plan rests on the
groups without an enable too. Each lever is measured at the clock tree stage
with the workload's activity on that database before any routing, and the run
record keeps the measured gains beside these estimates.

Idle power must stay within 15% of full load and at no more than release
1.1's 6.03 mW. The leaf gates close in idle too, but the free-running
registers and the ungated tree stay, so the idle share rises, and with full
load near 38 mW it must come under about 5.7 mW. ``make low-power-own-checks``
runs the idle check on release 1.4's layout.

Clock tree timing
^^^^^^^^^^^^^^^^^

The released stage balances each region to the SRAMs' mean arrival plus the
lead, so the SRAM lead of 0.9 ns sets the register mean: 2.018 ns at the slow
corner and 0.926 ns at the fast one in release 1.0's tree, with the latest
register at 2.168 ns. Release 1.4's own tree on release 1.3's RTL puts the
latest register at 2.233 ns before any leaf gate. A gate copy is slower than
the ``buf_4`` leaf it replaces: 0.28 against 0.18 ns at the slow corner with
30 fF on its output, and 0.13 against 0.09 ns at the fast one. Gated flops
therefore arrive about 0.10 ns later at the slow corner and 0.04 ns later at
the fast one than the flops beside them. We plan the latest ``clk`` sink at
2.35 to 2.45 ns against the 2.7 ns cap. The port registers (the input
samples, the output registers, the register port's pin registers and
``reg_rdata``) are not gated, so their skew stays near release 1.1's 0.084
ns, against 0.5 ns.

A gate samples its enable at the rising edge of its own clock pin, which
comes one leaf earlier than its flops' clock pins. Its setup at the slow
corner is about 0.1 ns, and the deepest enable in the plan is about nine logic
levels, so the enables have several nanoseconds to spare at 8.695 ns. Hold on
the enables is repaired with the rest at both corners.

Spare cells
^^^^^^^^^^^

Release 1.4 carries the grade's 570 spare cells, dealt over every logic unit
in proportion to its cells, so that a later metal change anywhere finds spares
near it. Release 1.3 found frame timing's clusters nearly used up and none
near the other units. The spare flops stand in pairs behind a gate of their
own, with its test enable on ``test_mode``, in place of the grade's spare leaf
buffer. A gate's enable tied low would leave its flops unclocked in the timer,
which sign-off's constrained check fails, so each enable comes from a hold
flop of the unit with D tied low, on the ungated clock and in a scan chain,
which drives the enables of up to six spare gates. The hold flop loads 0 on
its first edge, so in the functional mode the spare flops draw no clock
power, in shift mode they shift like the rest, and a metal change opens a
gate by moving its enable to a new net. Their power counts in the figure.

Register port hold
^^^^^^^^^^^^^^^^^^

The register port's inputs and the SRAM write data are the block's two
tightest hold classes since release 1.0 (+0.099 and +0.096 ns in release 1.3).
The port inputs have 14 ns of setup to spare, so hold repair gives them 0.2 ns
more than its margin elsewhere, and the target is +0.2 ns at the fast corner.

Register port under a core reset
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The core reset reaches the front end twice. The core-in-reset level crosses
through a plain two-stage synchronizer, which lowers ``reg_ack`` on the third
``reg_clk`` edge after the reset and clears the acknowledge synchronizer from
then until the core has left reset. That is two edges late for an access whose
acknowledge is already in its synchronizer, and a reset shorter than a
``reg_clk`` period may never reach it. So the core reset also drives a reset
synchronizer on ``reg_clk`` (``u_core_ready_sync``), asserted at once and
released on the second ``reg_clk`` edge after the core's release, and
``reg_ack`` rises only while its output is high. The request then stays raised,
and the core performs the access once after its reset.

The reset's assertion comes between ``reg_clk`` edges, so only the ``reg_ack``
register reads it. Two registers reading it could disagree on the edge it
meets. The request therefore falls one edge after ``reg_ack`` rises, instead of
on the same edge, and the core sees the request end through a synchronizer of
``reg_ack`` (``u_completion_sync``), as early as before. The core takes an
access only on a rising request with ``reg_ack`` low, so a front-end reset that
drops both levels at once starts nothing. ``served``, which keeps a request
level from being served twice, follows ``reg_ack``, and ``reg_rdata`` loads when
the access finishes in the front end whether or not ``reg_ack`` may rise. At
the pins release 1.4 therefore differs from release 1.3 only where a core reset
is asserted between the core performing an access and ``reg_ack`` rising, as
the interface description states under Resets. The register port's unit bench
sweeps that window (Verification of release 1.4).

The layout of release 1.4
^^^^^^^^^^^^^^^^^^^^^^^^^

Each lever was measured at the clock tree stage (run 21): the leaf gates saved
14.4 mW against the 16.2 estimated, the tree sizing 3.4 mW against 1.3, the
spares behind closed gates 0.4 mW, and logic sizing 0.04 mW, which was not
taken. The tree's slew target went from 0.20 to 0.12 ns at the slow corner,
since the smaller buffers of the first target spread the registers over
0.54 ns. The routed layout gives 37.67 mW on sign-off's workload, one third
below release 1.1, with setup +1.385 ns at the slow corner, so no margin is
given up against release 1.1's +1.024 ns, and the register port's inputs have
+0.299 ns of hold at the fast corner (run 23). The 32 RTL gates became 701
gate copies, and 353 of all 729 copies stand a stage below a leaf buffer
where the parent nets had no free load, which the latest sink of 2.315 ns
absorbs. Utilization is 53.2% at the start and 55.5% routed.

Verification of release 1.4
^^^^^^^^^^^^^^^^^^^^^^^^^^^

* All twelve bench runs pass on the RTL and on both netlists, unchanged.
* ``make low-power-compare`` runs release 1.3's RTL and release 1.4's side by
  side at 8.695 ns on all 48 case streams, and compares every output on every
  edge with no mask. It must fail on a copy with one gate's enable dropped a
  cycle early. Its bench holds the register port idle through every core
  reset, so it never plays the window in which the two releases differ.
* ``make low-power-register-port`` runs the register port's unit bench, in
  which a core reset falls at every point of the two ``reg_clk`` cycles before
  ``reg_ack`` would rise, in steps of 1 ns at the nominal clocks, for a write
  and a read of ``LOOP_GAIN``, lasting two to six ``clk`` cycles or 2, 5 and
  12 ns. After each, the held request must be acknowledged once after the
  reset and the register read back. It must fail on a copy whose ``reg_ack``
  ignores the core reset's own synchronizer.
* Sign-off's faults are release 1.3's twelve, redone on release 1.4's sources,
  and a gate that closes one cycle early in each gated unit that a bench run
  can see, each failing a named run.
* The scan shift check runs on the routed netlist, where the gate copies
  are, and must fail with one gate's test enable cut. It is the check that
  sees the test enable, since sign-off's equivalence runs in the functional
  mode alone, where a gate whose test enable is tied low would pass.
* Every gate's assertion holds in every bench run, and the own checks (scan,
  four-state reset, clock tree, area, idle power, views, worst paths) run on
  release 1.4's layout.
* The unit benches pass on release 1.4's sources, frame timing's with the four
  window cases that release 1.3 left without a test. Mutants and coverage meet
  the same bars, and a survivor in new logic gets a better test.
* The equivalence checker proves synthesis's netlist equal to release 1.4's
  RTL and the routed netlist equal to synthesis's netlist, which together
  prove the routed netlist equal to the RTL, and sign-off's equiv and rtl
  checks pass.
