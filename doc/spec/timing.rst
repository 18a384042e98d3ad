Timing, frequency and prefix removal
====================================

Each sector has one timing unit (``rtl/timing.sv``) in the proc domain. It
reads the sector's sample FIFO, finds the symbol timing and the fractional
carrier offset from the cyclic prefix, derotates both antennas and writes the
2,048 useful samples of every symbol to the transform engines. The bit-exact
model is ``model/timing.py`` (``TimingModel``), and ``fixed=False`` runs the
same algorithm in floating point.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Meaning
   * - ``clk``, ``rst``
     - 1, 1
     - proc clock and proc reset (asserted asynchronously)
   * - ``soft_rst``
     - 1
     - sector soft reset, synchronous to ``clk``
   * - ``rd_valid``, ``rd_ready``, ``rd_data``
     - 1, 1, 48
     - read side of the sample FIFO, {i0, q0, i1, q1}, s12 each
   * - ``sync_valid``, ``sync_seq``, ``sync_n``
     - 1, 8, 6
     - frame position from the estimator (doc/interface.rst)
   * - ``ts_*``
     - 66
     - stream to the engines (doc/interface.rst)
   * - ``relock``, ``relock_seq``
     - 1, 8
     - lock event to the estimator (doc/interface.rst)
   * - ``locked``
     - 1
     - tracking, every period's window is emitted
   * - ``synced``
     - 1
     - a sync message has taken effect since lock

The parameter ``SECTOR`` fills the sector field of ``ts_tag``.

Schedule
--------

The unit takes one sample pair at most every three cycles and holds
``rd_ready`` low otherwise. Every pipeline stage keeps its value for three
cycles, so each of the four multipliers forms one complex product per sample
from three partial products. Once per symbol period, at the search end, input
is held for 174 cycles while the angle of the correlation peak is computed by
a CORDIC that shifts one bit per cycle.

.. list-table::
   :header-rows: 1

   * - Clock
     - Cycles per symbol period
     - Cycles used
     - Load
   * - 112 MHz
     - 12,800
     - 2,560 x 3 + 174 = 7,854
     - 61%
   * - 89.6 MHz
     - 10,240
     - 7,854
     - 77%

A converter 5 ppm fast delivers 0.013 more samples per symbol period (0.04
cycles), so the load stays under the 80% that every schedule must meet at
89.6 MHz. The output word of a sample appears 13 cycles after the sample is
taken, with its tag and first flag.

Acquisition holds the input at the end of its search and of every extension
as well. Only the end that locks waits for the angle. At any other end the
next sample is taken 22 cycles after the last one, and the CORDIC result is
ignored. A search on silence, which extends until a symbol arrives, therefore
uses 20 x (127 x 3 + 22) = 8,060 cycles per 2,560 samples, 79% at 89.6 MHz.

Correlator
----------

The sliding prefix correlation is

  P(n) = sum over m = n-511 .. n of q(m),
  q(m) = floor((r0(m) r0*(m-2048) + r1(m) r1*(m-2048) + 1) / 4)

where r is the input rounded to 9 bits per part (round half up, saturated).
Each antenna's multiplier forms k1 = c(a+b), k2 = a(c+e) and k3 = b(c-e) for
(a + jb)(c - je), and the two antennas' partial products are added before they
are combined (re = k1 - k3, im = k1 - k2). The +1 in q is the carry into the
k1 sum. It rounds half down, which has the same 1/8 LSB bias as rounding half
up and saves an adder.
The line holds two things in five EBR:

- r(n - 2048) comes from a 2,048 x 36 line of r (four EBR), written one cycle
  after it is read at the same address.
- The term that leaves the sum, r(n-512) r*(n-2560), is q(n - 512), read from
  a 512 x 36 line of past q values (one EBR in 512 x 36 mode). Because the
  same rounded value is added and later subtracted, the sum never drifts.

q is forced to zero for the first 2,048 samples after reset and the
subtraction is off for the first 2,560, because the lines hold stale data.
The peak metric is max(|Re P|, |Im P|) + min(|Re P|, |Im P|) / 2, where the
magnitude of a negative part is taken as its ones' complement (-x - 1). The
tracked peak is the first sample that holds the maximum of a search, and
acquisition adds the conditions below.

.. list-table::
   :header-rows: 1

   * - Signal
     - Format
   * - r
     - s9 per part, input / 8
   * - q
     - s18 per part
   * - P
     - s27 per part
   * - metric
     - 27 bits unsigned
   * - peak angle
     - s16, 2^-16 turn, 16-step CORDIC with a 20-bit angle, a negative
       real part turned by half a turn with the ones' complement
   * - carrier estimate ``f_track``
     - s16, 2^-16 bin
   * - oscillator phase and increment
     - 32 bits, 2^-32 turn, increment = ``f_track`` x 32 (the five low bits
       are zero and are not stored)
   * - rotator
     - s16, 32,767 full scale, 512 phase steps per turn
   * - output
     - s13, round(x e^(-j phase) / 2^15), round half up

The rotator takes the top nine bits of the phase and uses the midpoint of
that step, so the quarter-wave table has 128 entries, cos(2 pi (k + 1/2) / 512).
The sine is read from the mirrored entry (the address inverted), odd
quadrants swap the two reads, and a negative value is the ones' complement of
the entry. The phase step of 2 pi / 512 leaves a phase error of 3.5 mrad rms,
which is -49 dB against the signal and adds about 0.05 dB to the noise of a
256-QAM link at 30 dB SNR. The table sits in LUTs because the five EBR are
taken by the lines.

Acquisition
-----------

After reset the unit searches the 2,560 values P(2559) to P(5118), counted in
samples since reset, for the correlation peak that marks the end of a symbol.
A searched sample qualifies as a peak when its metric is at least ACQ_LEVEL
(4,096) and at least twice the floor (floor <= metric >> 1). The floor is the
lowest metric of the search before that sample and is all ones when the
search starts, so the first sample never qualifies. The best is the first
maximum among the qualifying samples. It has fallen once a later sample's
metric is at most half of it (metric <= best >> 1), and a new best must fall
again.

At the search end, acquisition ends when there is a best, it has fallen, and
it lies at least 2,176 samples (ACQ_STAND, a useful part and one extension)
before the end. Otherwise the search is extended by 128 samples (ACQ_STEP)
with the floor and the best kept, and the same test is made at the end of
every extension. Acquisition therefore ends only on a maximum that the
metric has risen to and fallen from and that no larger one follows within
a useful part, which is the end of a symbol:

- On silence, or on white noise alone up to about 60 LSB rms per part, no
  sample qualifies, and the search goes on until a symbol arrives.
- When noise precedes a subscriber's first symbol, P sums the symbol against
  that noise over the symbol's first 2,048 samples. The sum rises and falls
  within a few hundred samples and can qualify, but the symbol's own peak
  tops it within 2,048 samples and a few samples of its rise, so it never
  stands long enough. The first symbol after silence is therefore taken on
  its own peak with noise up to about 60 LSB rms per part ahead of it, the
  level up to which noise alone gives no lock. In model runs of 20 seeds
  each, at 400 LSB rms on the flat static and Pedestrian B channels with
  41, 50 and 60 LSB rms of noise ahead, every first symbol was taken.
- A search that opens on the falling side of an earlier peak, for example
  that of a stronger symbol or of a training symbol just before a reset is
  released, never qualifies its opening samples, because the metric has not
  doubled since a lower sample. The next symbol's peak is taken instead.
- A peak whose rise began before the search qualifies only if the metric at
  the start of the search was at most half of it. In a sweep of the symbol
  timing on the flat and Pedestrian B channels, every symbol that ended 340
  samples or more into the search was taken.

A best that has not fallen by the time it lies 2,048 samples or more before
the end of the search or of an extension is dropped, and the search goes on
with the floor at all ones. This keeps the 12-bit peak position from
wrapping, and only an input without symbols (a constant, for example) gets
there.

The peak marks the last sample of a symbol, so the unit starts a period of
2,560 samples there, with the peak at position 127 (BACKOFF - 1 with
BACKOFF = 128). Positions 512 to 2559 of every period are the FFT window, so
the window starts 128 samples before the useful part as the peak places it.
The angle of P at the peak gives the carrier offset, which is loaded into the
oscillator at once.

On the channels of this note the metric falls to half of a peak 276 to 327
samples after it. Acquisition ends 2,176 to 2,303 samples after a peak that
lies beyond the first 384 samples of the search, so the lock comes by
position 2,431 of the peak's period. The unit then waits for the end of that
period and emits every following period's window.
The first window starts 2,945 samples after the peak, whatever the number of
extensions:

- With a subscriber on the air from reset, the peak lies at most about 2,900
  samples after the search opens (2,889 was the latest over a sweep of the
  symbol timing), and the first window starts within about 8,400 samples of
  the reset, 3.3 symbol periods (375 us).
- After silence the peak of the first symbol is taken, on its last sample.
- After a loss of lock the search starts on the next sample, because the
  correlation keeps running, with the floor at all ones. The first window
  follows within about 2,900 + 2,945 samples (2.3 periods).

ACQ_LEVEL sets the weakest subscriber that is acquired. At the nominal
400 LSB rms per part (doc/spec/frontend.rst), the peak metric of a data
symbol is 1.19 to 1.36 million on the flat static channel of the model
tests and about 1.35 million on Pedestrian B. The metric scales with the
square of the level, so ACQ_LEVEL lies 25 dB under the nominal peak. The
truncation of r to s9 and the doubling against the floor take some of that,
and in model runs a subscriber was acquired in the first search from
28 LSB rms per part on the flat static channel and from 35 LSB rms on
Pedestrian B at 30 dB SNR. The lowest level the design is held to is
50 LSB rms per part, 18 dB under nominal.

Noise alone sets the limit from the other side. In model runs over 40
symbol periods, white noise alone gave no lock at 50 and 60 LSB rms per part
and locks from 70 LSB rms (15 dB under nominal) upwards. At 40 dB under
nominal its metric peaked at 21. No training pair is found in the windows
of a lock on noise alone, so no data symbol is marked from it, and the lock
is dropped as Loss of lock describes.

Window and channel position
^^^^^^^^^^^^^^^^^^^^^^^^^^^

The window of 2,048 samples is free of interference from the neighbouring
symbols when it starts no earlier than the end of the last path's prefix and
no later than the start of the first path's useful part. On a channel whose
peak falls c samples after the first path, the first path sits 128 - c samples
into the window. As long as the peak is within 128 samples of the first path,
a delay spread of up to 384 + c samples is covered. In the estimator's delay domain the
channel appears at taps 128 - c to 128 - c + spread, about 105 to 211 for
Pedestrian B. Its smoothing window (taps -128 to 383) covers that.

Tracking
--------

While locked, the peak is searched over the 2,560 samples from position 1407
of one period to position 1406 of the next, so the expected position 127 sits
in the middle. Positions before the boundary count as p - 2560, and the error
e = position - 127 runs from -1,280 to 1,279. The first search after a lock
starts at the lock's position when that lies beyond 1407. At each search end:

- The sign of e is added to a vote sum and a vote count.
- ``f_track`` moves by round(d / 16), where d is the angle at the peak less
  ``f_track``, wrapped to s16. The result saturates at +-0.5 bin.
- Four consecutive periods with |e| >= 96 mark the lock as lost.

The window and the oscillator frequency change only at the boundary into an
expected T1, and only after a sync message has taken effect. There the window
steps by one sample when the votes since the last update lean one way by more
than half the count (2 x sum > count steps later, 2 x sum < -count steps
earlier), the vote counters clear, and the oscillator takes ``f_track``. A
later step drops one more prefix sample, and an earlier one drops one fewer.
Between lock and the first sync the window and frequency found at
acquisition are held, so the first training pair after lock is usable.

A +-5 ppm offset moves the timing by one sample in 78 symbols, at most 0.61
sample in a frame of 48 symbols, which the pilots remove downstream. On a flat
channel at 30 dB the vote loop keeps the window within 1.6 samples of its
first position relative to the drifting signal. On Pedestrian B the peak
position moves by up to about 15 samples from symbol to symbol, so a single
vote carries little weight. We estimate that the window can then lag the
drift by about 5 samples before it steps, which the 128-sample backoff
absorbs. The model test on that channel checks only that every window stays
free of interference.

Oscillator phase
^^^^^^^^^^^^^^^^

The oscillator phase advances on every sample taken, including the prefix,
the dropped samples and acquisition, and is never reset except by a reset. A
new increment applies from the first sample after the last window sample of
the symbol before T1. The common phase of each symbol is therefore fixed by
the input alone, and the tracking unit removes it with the pilots.

Sync messages
-------------

A message is recorded when ``sync_valid`` is high while ``locked`` is high. A
new message replaces an older one. A boundary is the acceptance of the last
window sample of a symbol, after which the symbol count is s'. At each
boundary a recorded message with ``sync_seq`` = s:

- takes effect when s' = s + 4,
- is kept when s' - s is 1, 2 or 3 (mod 256),
- is dropped otherwise.

A message counts as recorded before a boundary when ``sync_valid`` is high in
a cycle before the one in which that last window sample is taken. Since T2
ends at the boundary into s + 2, the estimator has two symbol periods of input
after T2 to report. A message that takes effect sets ``synced`` and expects T1
at s + k(N + 2), from k = 1 when N + 2 >= 4 and from k = 2 otherwise. Later
messages re-anchor the frame the same way. The model's ``sync(seq, n)``
follows the same rule, with "recorded" meaning called between two ``feed``
calls.

Loss of lock
------------

The unit drops lock when four consecutive tracked periods have a peak error
of 96 samples or more, or when 256 symbol periods pass without a sync message
taking effect. The decision is made at the search end and acted on at the next
boundary, so the symbol in progress is completed. The unit then clears
``locked`` and ``synced``, drops any recorded message and starts acquisition.
The symbol count keeps counting emitted symbols and is cleared only by a
reset, so the periods spent in acquisition leave no gap in it. When
acquisition ends, ``relock`` is high for one cycle with ``relock_seq`` set to
the count that the first symbol after the lock will carry. The estimator
uses it to drop the frame it found before the lock (Training estimator,
Frame authority). The model adds a ``relock`` event with that count after
each ``lock`` event.

After a converter outage the sector is held in reset, and the unit starts from
acquisition when the reset is released. It emits symbols within 3.3 periods,
the next complete training pair follows within one frame (48 periods), and
the estimator reports it within two more, so the sector resumes within about
53 periods (6.1 ms) of the release, inside the two-frame limit of 10.97 ms.

Resets
------

``rst`` and ``soft_rst`` each clear the control state, the correlation sum and
every pipeline valid. ``rd_ready`` is low while either is asserted, and a
sample can be taken in the first cycle after the reset ends. ``ts_valid`` and
``ts_first`` clear asynchronously on ``rst``. The rest of the unit clears on
the clock edge for either reset, so that both use the flip-flops' own
set/reset input instead of a LUT per bit. This is safe because ``rst`` is held
for several cycles and the proc clock runs through it. A symbol that was
being emitted stops short of 2,048 samples, and the engines drop it. The
lines keep their stale contents, which the start-up gating ignores.

Resources and timing
--------------------

Out-of-context results of one unit, Yosys ``synth_ecp5`` and
``nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context``, 150 MHz
target. The first column is the unit before the first area pass, the second
after it, the third after the second pass. TRELLIS_COMB is read from
``nextpnr-ecp5 --pack-only``. The Fmax of the second pass up to the
acquisition rule is from ``--placer static`` with seeds 1 and 2. The last
column is ``tb/timing/synth.sh`` as it stands, with the default HeAP placer.

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - First pass
     - Second pass
     - Multiplier registers in MULT18X18D
     - Flip-flop pass
     - Acquisition rule
     - Acquisition stand
     - Budget
   * - LUT4 + 2 x CCU2C
     - 1,966 + 1,272 = 3,238
     - 1,273 + 948 = 2,221
     - 1,151 + 780 = 1,931
     - 1,169 + 780 = 1,949
     - 1,118 + 790 = 1,908
     - 1,182 + 874 = 2,056
     - 1,137 + 874 = 2,011
     - 2,600
   * - TRELLIS_COMB after packing
     - 3,560
     - 2,475
     - 2,117
     - 2,135
     - 2,094
     - 2,254
     - 2,209
     -
   * - Flip-flops
     - 2,365
     - 2,301
     - 2,090
     - 1,911
     - 1,499
     - 1,530
     - 1,531
     -
   * - EBR
     - 5
     - 5
     - 5
     - 5
     - 5
     - 5
     - 5
     - 5
   * - MULT18X18D
     - 4
     - 4
     - 4
     - 4
     - 4
     - 4
     - 4
     - 4 (plan 6)
   * - Fmax
     - 167.6, 167.4 and 171.4 MHz (seeds 1 to 3)
     - 162.2, 165.3 and 165.2 MHz (seeds 1 to 3)
     - 156.6 and 172.2 MHz (seeds 1 and 2)
     - 189.5 and 174.6 MHz (seeds 1 and 2)
     - 178.6 and 186.4 MHz (seeds 1 and 2)
     - 188.6 and 165.8 MHz (seeds 1 and 2)
     - 173.5 and 173.8 MHz (seeds 1 and 2)
     - 150 MHz
   * - Cycles per symbol period
     - 7,838
     - 7,854
     - 7,854
     - 7,854
     - 7,854
     - 7,854
     - 7,854
     - 8,192

After the second pass, seed 1 was limited by a derotating multiplier, from its
operand register to its product register with 2.9 ns of routing. Those
registers are now inside the MULT18X18D (fourth column), and the limiting path
of that build was not recorded.

The acquisition rule adds three 27-bit subtractions beside the peak compare
(the half metric against the floor, the metric against the floor and the
metric against half the best), the 26-bit floor and four flags. The same
commands on the unit without it gave 1,101 + 790 = 1,891, 2,077 cells,
1,500 flip-flops and 181.1 and 183.1 MHz. With it both seeds are limited by
a block RAM output into its register, the sample line on seed 1 (1.04 ns of
routing) and the product line on seed 2 (1.77 ns).

The changes of the first pass were these:

- The CORDIC complements its shifted copies instead of its adder inputs and
  takes the missing 1 as a carry in, turns a negative x by the ones'
  complement and starts the angle at the rounding constant. It fell from
  about 630 to 268 LUTs, at the cost of one copy cycle per step (16 cycles
  per symbol period).
- The rotator table went from 257 to 128 entries (512 phase steps at their
  midpoints), and the quadrant logic became address inversion and a ones'
  complement. The table fell from about 280 to 117 LUTs.
- Both resets act on the flip-flops' own set/reset input (about 190 LUTs).
- The correlator adds the two antennas' partial products before combining
  them and no longer negates the delayed sample's imaginary part. The sliding
  sum adds the difference of the entering and leaving terms, and the rotator
  rounding constant enters with k1. Every add has two inputs, because Yosys
  maps a sum of three or more operands into LUT-based compressors.

The second pass changed no arithmetic and no schedule:

- Yosys gives every relational operator its own carry chain, and nextpnr adds
  a feed-in cell to each chain. Compares against constants (the search window,
  the loss threshold, the prefix window, the lock wrap) are therefore written
  bit by bit, and so are the rounding increment and the saturation of the
  9-bit quantizer.
- Both correlator lines are marked ``no_rw_check``, which removes the
  collision bypass of the two block RAM read ports (about 70 LUTs). The
  sample line is read and written in different cycles. The product line's
  read and write meet when takes are three cycles apart, but the read then
  belongs to the next sample and its address is one further on.
- The acquisition count and the symbol position are never live in the same
  mode, so they share one register and one adder.
- The fill count became two flags (2,048 and 2,560 samples since the clear),
  the vote moves up or down through one adder, the rounding of the frequency
  update is the carry into its adder, and the phase and its increment no
  longer store the five low bits, which are always zero.
- The position step at T1 compares |vote_sum| with half the vote count in one
  adder (the ones' complement of a negative vote and its sign as the carry
  in) instead of two compares of twice the vote against the count.

The flip-flop pass changed no arithmetic, no schedule and no output cycle. Most
of it takes a value from a register that still holds it, because takes are at
least three cycles apart:

- The outputs ``ts_i*``, ``ts_q*`` and ``ts_tag`` come straight from the
  rotator and control word registers, which hold them through the cycle that
  ``ts_valid`` marks (60 flip-flops).
- The rotator reads its samples from the input registers in cycle 3, its cos
  part from the table output in the cycle the value arrives and its sin part
  from there in cycle 5 (79).
- The correlator takes a and both operand sums of cycles 4 and 5 from the
  sample registers, forms k1 - k2 and k1 - k3 in one subtractor in cycles 7
  and 8, and writes the entering term to the product line from the registers
  it is formed from (114).
- The derotation forms im as k2 leaves the multiplier, so k2 is not held (56).
- The metric sums both orders of the two magnitudes and lets the compare pick
  one, and the peak is taken from the magnitude and sign registers, which hold
  it until cycle 14. The CORDIC takes the magnitudes and signs (103).
- The peak compare is the borrow of a subtraction and its search flag is
  registered, which keeps it one LUT from the enables of the peak registers.
  Written as a compare, it was mapped to LUTs, and it set the limit in most
  runs of the earlier builds of this pass.

On seed 1 the limit is again the sample line's block RAM output into its
register, 4.26 ns clock-to-out and 1.34 ns of routing (1.01 ns before).

The largest parts are now the two derotating multipliers with their
pre-adders and recombining adders, the CORDIC, the rotator table (about 120
LUTs), the metric and sums, and the control.

Verification
------------

- ``python3 -m pytest tests/model/test_timing.py`` checks the model:
  acquisition on Pedestrian B with the first path 1,337 samples late and
  carrier offsets of +-0.45 bin, the carrier residue, +-5 ppm drift with
  every step on a T1 boundary, loss of lock and reacquisition with the count
  reported at each lock, the sync timeout, and the float reference. On a
  flat static 2x2 channel it also checks acquisition after silence, with the
  first symbol ending 96, 127,
  250, 380 and 511 samples after P(5118), with a second symbol twice as
  strong as the first ending 300 samples after it, and after a loss of lock
  with the new subscriber's first symbol ending 300 samples after that
  search. The lock must place the peak within 4 samples of the symbol's last
  sample, 2,176 to 2,303 samples before the search end, every tracked peak error
  must stay within 12 samples without a loss of lock, and every window from
  the first must start 128 +-4 samples ahead of its useful part, the first
  on the second symbol after the peak's own. A weak subscriber that sends
  before the release, at 50 and 35 LSB rms per part on the flat channel and
  at 50 LSB rms on Pedestrian B at 30 dB, must be acquired by the first
  search: one lock by sample 7,758 and the first window within 8,400
  samples of the release. Noise alone at 40 LSB rms per part must give no
  lock in 40 periods. A subscriber whose first symbol follows noise at 41.2
  or 29.2 LSB rms per part must be locked on that symbol's last sample
  (doc/verification.rst, Unit benches).
- ``tb/timing/run.sh`` runs the RTL in Verilator against the model, bit for
  bit, on five cases with valid gaps (60%, 100%, 35%, 80% and 70% offered).
  They cover sync messages at random times up to the last allowed sample,
  late messages that are dropped, window steps both ways, a loss of lock on a
  timing jump and one on the sync timeout, and a soft reset and a proc reset
  in mid-symbol, each with a sample offered in the first cycle after it.
  Every ``relock`` pulse and its count must match the model's ``relock``
  events. The fifth case starts after silence with the first symbol ending
  200 samples after P(5118), and after the loss of lock that follows the end of that
  burst a second subscriber's first symbol ends 450 samples after the new
  search. Its stimulus is refused unless both searches were extended and
  locked within 4 samples of those last samples. With
  samples always offered the bench also fails if a symbol period takes more
  than 8,192 cycles (7,854 were measured). Case 10 is the weak flat
  subscriber at 50 LSB rms per part with a symbol ending on P(2559), so the
  search is extended to the next symbol. Its stimulus is refused unless the
  model locks by sample 7,422 and starts the first window within 8,400
  samples of the release. Case 11 has noise ahead of the first symbol.
- ``tb/timing/synth.sh`` gives the figures above.
