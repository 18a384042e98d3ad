Training estimator
------------------

Each sector has one estimator. It forms the least-squares (LS) product of
every bin with the training sequence, decides for every symbol whether it
looks like training, finds the T1 and T2 pair and classifies every symbol for
the tracking unit. For each pair found it smooths the estimate in the delay
domain on one 2,048-point pipeline and writes the finished H of all 1,536 used
bins into the tracking unit's H store. The model is ``model/estimator.py``
(``EstimatorModel``, fixed and float), and the RTL is ``rtl/estimator.sv`` with
its ``est_*`` sub-modules.

Ports
^^^^^

The bin, sync, relock, classification and store ports follow the interface
note. The unit adds the following.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Meaning
   * - ``soft_rst``
     - 1
     - sector soft reset, synchronous to ``clk``, same effect as ``rst`` one
       cycle later. Each part (two captures, frame logic, smoothing) takes
       its own registered copy of the two, set at once by ``rst``.
   * - ``cfg_n``, ``cfg_mod``
     - 6, 2
     - data symbols per frame and modulation, sampled when a T1 candidate is
       classified and used for the whole frame
   * - ``bin0_*``, ``bin1_*``
     - as ``bin_*``
     - bins of antenna 0 and antenna 1
   * - ``SECTOR``
     - parameter
     - sector number written into every header

LS product
^^^^^^^^^^

For a used bin u with training value P(u) = +-1 +-j the estimator forms
u = Y conj(P), which needs only sums, differences and sign changes. It is
sqrt 2 times the H scale: with both layers sending P/sqrt 2 in T1,
z1 = u1/sqrt 2 = h_i0 + h_i1, and with P/sqrt 2 and -P/sqrt 2 in T2,
z2 = h_i0 - h_i1. The product is saturated to s18 and written into the
antenna's LS buffer (1,536 x 36 bits). The factor 1/sqrt 2 is applied once,
at the inverse pass input, so the capture needs no multiplier.

The LS buffer and the training sequence table are addressed by bin rather than
by used index, so that no address needs an adder. The buffer has three banks
of 512 words:

.. list-table::
   :header-rows: 1

   * - Bank
     - Bins
     - Word
   * - 0
     - 1 to 511, and 768
     - bin modulo 512, and 0 for bin 768
   * - 1
     - 1536 to 2047
     - bin modulo 512
   * - 2
     - 512 to 767 and 1280 to 1535
     - bin modulo 512

Bin 768 would share word 256 of bank 2 with bin 1280, so it takes the free
word 0 of bank 0. A bank that is not addressed clears its read through the
block RAM's synchronous reset, so the bank select is an OR of the three RAM
outputs into one register.

Training detection
^^^^^^^^^^^^^^^^^^

A training symbol gives a product that changes slowly from bin to bin, a data
symbol does not. The metric uses the 767 pairs of adjacent used bins (2m, 2m+1).
Both components of u are quantized to -1, 0 or +1 with a dead zone of 23 LSB
(16.3 LSB in the H scale), and C = sum q(u_2m+1) conj(q(u_2m)) is
accumulated. In bit-reversed order the
odd bin of a pair arrives in the second half of the transform, so its
neighbour is read back from the LS buffer.

A symbol is training-like when ``|Re C| + |Im C| >= 640`` on both antennas. The
largest value is 2 x 767 = 1,534. Pedestrian B and Vehicular A training at
30 dB SNR gives about 1,500, and a data symbol gives a random sum well under
100, so the threshold sits clear of both. Silence
quantizes to zero and never passes. The RTL accumulates Re C + Im C and
Re C - Im C instead of Re C and Im C, because ``|Re C| + |Im C|`` is the larger
of their magnitudes, and compares each with the threshold without an adder.

Frame authority
^^^^^^^^^^^^^^^

Each antenna reports its symbol count, its training flag and its peak LS
component at the end of its transform. The reports are registered where
the frame logic sits, because the two capture parts lie with their block
RAMs away from it. A report waits in its antenna's holding register until
the other antenna reports the same count, and a pair always leaves its
count, flags and shifts in the two holding registers, where the
classification reads them. The tests on the symbol's index are registered
before the frame state takes them, which is safe because pairs come at most
once per transform (an assertion checks it, and ``tb/estimator`` shows it
failing on pairs of consecutive cycles). The bench measures 12 cycles from
the later ``bin_last`` to ``cls_valid``, against the 64 allowed.

.. list-table::
   :header-rows: 1

   * - State
     - Symbol
     - Action
   * - searching
     - training-like
     - becomes the T1 candidate, N and modulation are sampled
   * - searching
     - training-like, count = candidate + 1
     - pair found, ``sync_valid`` with the candidate's count, lock
   * - locked
     - index 2 to N + 1 from T1
     - ``cls_data`` with the header
   * - locked
     - index N + 2, training-like
     - next T1 candidate
   * - locked
     - index N + 3, training-like after a candidate
     - next pair found, frame number advances
   * - locked
     - any other case
     - sync is lost, the symbol is handled as in searching
   * - any
     - first after a relock
     - frame and candidate are dropped, the symbol is handled as in searching

Every symbol is classified once, training and lost symbols with ``cls_data``
low. A lost frame's data symbols are never marked as data because its training
was not found. Sync is lost on the first missed T1 or T2, and the next pair
found re-acquires it, so a sector resumes on the first complete training pair
after its samples return. The frame number counts the pairs found since the
sector's reset, from 0, modulo 2^14. The header of the first frame after
(re)acquisition is complete and the frame is usable, because its H is
estimated from its own pair. The symbol field is 6 bits, so N must not exceed
62.

A new lock of the timing unit ends the frame, because the symbol count does
not show the periods that the acquisition skipped. No symbol emitted after a
new lock may be classified by a frame found before it, and the sector resumes
on the first complete training pair after the new lock. The estimator keeps
the count of the last ``relock`` as pending. The first symbol classified at
that count or up to 127 counts later is the first after the relock (last row
of the table) and clears the pending count. It can itself become the T1
candidate. The range covers a first transform that the engine dropped.
Symbols emitted before the lock that are still in the transforms lie below
the count and are classified by their frame as before. A later ``relock``
replaces a pending one, and ``rst`` or ``soft_rst`` clears it.

Dropping the frame sends no sync message and adds no classification, and the
frame number runs on. A pair found from symbols before the lock still sends
its sync message, and the timing unit ignores it because it is not locked
before the acquisition ends. The acquisition takes at least 2,560 samples
after the last symbol before the loss (10,240 cycles at 89.6 MHz), and the
message follows that symbol's last sample by at most 8,563 cycles (Schedule
and deadline).

Delay-domain smoothing
^^^^^^^^^^^^^^^^^^^^^^

The chain (inverse transform, window, forward transform) is linear, so each
training symbol is smoothed on its own and the two results are combined per
bin. For each antenna the input of the inverse pass is, in natural order:

- the LS product on the used bins,
- DC as the rounded mean of bins -1 and +1,
- a bridge over the 511 guard bins from z at k = +768 to z at k = -768 along
  the smoothstep 3t^2 - 2t^3 (t = j/512). The RTL generates the step, scaled
  by 1/sqrt 2, by exact third differences in 42 bits, so the guard needs no
  table and no multiplier of its own.

Without the bridge the window sees a step at each band edge and at DC. The
flat noiseless channel then comes out about 40% low at the edges and 22% off
beside DC. With it the float chain reproduces the flat channel to 0.02%.

The window keeps delay taps -128 to 383 (512 taps, rectangular), which holds
the Pedestrian B spread of 83 taps with the 32-tap timing backoff and a wide
margin. The 16 outermost used bins of each edge keep the raw LS value, because
the noisy band-edge value that anchors the bridge leaks into them. The window
buffer holds each tap at its bin modulo 512, which keeps the two ranges of
bins apart without an adder.

Fixed point
^^^^^^^^^^^

One ``fft_core`` instance (18-bit input, internal and output width) runs both
passes. The inverse pass uses the core's I and Q swap. The stage shifts are
static, so both passes halve after stages 1, 3, 5, 7, 9 and 10. One
multiplier pair forms the inverse pass input, rounded once by 16 + s bits:

.. list-table::
   :header-rows: 1

   * - Bins
     - Multiplier operands
     - Added before rounding
   * - used
     - u, 46341 (2^16/sqrt 2)
     -
   * - DC
     - round((u(-1) + u(+1))/2), 46341
     -
   * - guard j = 1 to 511
     - d = (u(-768) - u(+768)) >> 1, S(j)
     - z(+768) x 2^16

Here S(j) = round(92682 (1536 j^2 - 2 j^3) / 2^27) and z(+768) is the used
product rounded by 16 bits alone, which is also the value kept for the raw
edge bins. The third differences run on a quarter of 92682 (1536 j^2 - 2 j^3)
plus 2^24, whose top 17 bits are S(j) already rounded.

One carry chain adds, for both components at once, the product from bit 15 on,
2^s for the rounding and, in the guard, twice z(+768). The sum of the bin at
k = +768 holds the last two already, so it is kept for the guard, and its
rounding to z(+768) is completed by the carry in, because
2 round(p/2) = p + (p mod 2). The shift by 1 + s is then split into a shift by
1, 3 or 5 and one by 0 or 1 at the core input. The scale is closed as follows:

- The input shift is s = clip(b - 13, 0, 4) with rounding, where b is the
  signed bit length of the symbol's peak LS component on that antenna. The
  input then stays below 2^11.5, which keeps a flat channel at ten times the
  nominal level clear of saturation in the core.
- The forward output is multiplied by 2^(1 + s), since 2 x 6 - 11 = 1.
- Each halving stage rounds half up, which adds a quarter LSB on average to
  every element fed by a nonzero input. The offset that reaches the forward
  output is fixed and reaches 17 LSB near DC, and the final shift would
  magnify it by up to 32. The model computes the expected offset of both
  passes once, and the RTL subtracts it in half-LSB units (a table for used
  bins 640 to 895 and one constant elsewhere, ``est_bias_rom``).
- The pair is combined per bin as h_i0 = (S1 + S2)/2 rounded half up and
  h_i1 = (S1 - S2)/2 rounded down. Both round by a quarter LSB on average and
  neither can overflow s18.

Measured on the model over 100 channels at 30 dB SNR and a level of 3,000
LSB per entry, with the figures of the previous revision (1/sqrt 2 in the
capture, 17-bit rounding of the LS product) beside them:

.. list-table::
   :header-rows: 1

   * - Figure
     - Float
     - Fixed, previous
     - Fixed
   * - Raw LS error, Pedestrian B
     - -30.0 dB
     - -30.0 dB
     - -30.0 dB
   * - Smoothed error, Pedestrian B
     - -35.8 dB
     - -35.7 dB
     - -35.7 dB
   * - Worst bin outside the raw edges, smoothed against raw
     - -4.8 dB
     - -4.8 dB
     - -4.7 dB
   * - Fixed against float, Pedestrian B
     -
     - -57.5 dB
     - -55.3 dB
   * - Fixed against float, Vehicular A
     -
     - -58.1 dB
     - -55.8 dB
   * - Fixed against float, 300 and 1,000 LSB
     -
     - -46.8 dB, -57.1 dB
     - -46.8 dB, -54.5 dB
   * - Fixed against float, 10,000 and 20,000 LSB
     -
     - -57.9 dB, not run
     - -55.2 dB, -59.2 dB

The fixed chain is about 2 dB further from float than before at the nominal
level, because the input shift now leaves more headroom in the core, and it
still beats raw LS on every bin up to 20,000 LSB (six and a half times
nominal). The LS buffer holds u at the width that used to hold u/sqrt 2, so
it clips 3 dB earlier than before. At 30,000 LSB the LS products of the
strongest bins clip and the worst bin is 5.7 dB worse than raw, where the
previous revision still beat raw everywhere. The EVM check of
``tests/model/test_evm.py`` passes unchanged at the nominal level.

Store writes
^^^^^^^^^^^^

The estimator raises ``est_req`` when it classifies a T1 candidate and holds it
until ``est_done``. If the candidate's pair is not found the request stays up
and the next candidate reuses it. Nothing is written before ``est_gnt``. The
four forward passes write the store as scratch, by read-modify-write through
the separate read port. The read of a bin is issued two cycles after the
core delivers it. Its data arrives two cycles later from the store's output
registers, and the estimator registers the word on entry with no logic ahead
of it, because the route from the tracking unit's store crosses the memory
columns. From that register the word goes into the sum, the difference and
the H word register, together with the core's result after its fifth
register.

.. list-table::
   :header-rows: 1

   * - Pass
     - Word written at u (108 bits, three 36-bit fields)
   * - T1, antenna 0
     - unused, unused, S1_0
   * - T1, antenna 1
     - S1_0, unused, S1_1
   * - T2, antenna 0
     - S1_1, h00, h01
   * - T2, antenna 1
     - final H word

Every pass copies the bottom field it reads to the top field, so the top
field holds the S1 that a T2 pass combines with and no field needs a select.
The final word takes the exponent e = max(0, b - 13) from the largest signed
bit length b among its eight s18 components, and each mantissa is the
component shifted right by e with rounding, saturated to 13 bits. Each
component then fits in 13 + e bits, so only 12 bits and the rounding bit are
shifted, by 0 or 3 in one stage and by 0 to 2 in the next. ``est_done``
follows the last write by one cycle, with ``est_req`` falling.

Schedule and deadline
^^^^^^^^^^^^^^^^^^^^^

A job is, for each antenna, a pre-read of 8 cycles and its inverse pass,
then the two forward passes, which start when the antenna's inverse output is
complete and the store is granted. With the core's latency of about 2,100
cycles a job takes about 10,400 cycles, and we measured ``est_done`` 10,364
cycles after the later ``bin_last`` of T2 in simulation with the current core.
The T1 job starts when T1 is classified and runs into T2's period. The T2 job
starts when T2 is classified and the T1 job is complete. The raw edge values
of both symbols share one 64-entry RAM because of that order.

We take t = 0 when the timing unit takes the last sample of T2's window,
which is 128 - c samples before T2's own last sample (Timing, frequency and
prefix removal, Window and channel position). T2's bins are
complete at E2 and T1's at E1 - P, where P is the symbol period and E1 and E2
lie between the engine's load and drain time and its worst case. The T2 job
starts at max(E2, E1 - P + 10,364).

The transform section derives the engine's worst case as 8,238 cycles from
the last sample at the engine input (Transform engines, Schedule). The
timing unit's output word follows the take by 13 cycles (Timing, frequency
and prefix removal, Schedule), so from t = 0 the worst case is 8,251 cycles.
The table keeps the bound of 8,550 cycles that Sizes and margins uses, so the
times below are up to 299 cycles pessimistic. The bins reach the estimator
through the register of its own bin copy in the top level (Floorplan,
Routes between units), so both symbols' bins are complete there one cycle
after the engine's, and the table adds that cycle to E1 and E2.

.. list-table::
   :header-rows: 1

   * - Term (cycles)
     - 112 MHz
     - 89.6 MHz
   * - Symbol period P
     - 12,800
     - 10,240
   * - Latest end of the T1 job, E1 = 8,550 + 1
     - 6,115
     - 8,675
   * - Latest start of the T2 job
     - 8,561
     - 8,675
   * - ``est_done``
     - 18,925
     - 19,039
   * - Inversion in the tracking unit, two bins per slot (measured)
     - 3,224
     - 3,224
   * - New estimate in use
     - 22,149
     - 22,263
   * - Deadline (two symbol periods)
     - 25,600 (86.5%)
     - 20,480, missed by 1,783

The inversion row is the tracking unit's pass at two bins per slot, from
``est_done`` to the first data symbol taken in the tracking unit bench
(Tracking, inversion and equalizer, Inversion pass, two bins per slot). At
98.56 MHz, the grade 7 clock, the T2 job starts at 8,561 as at 112 MHz and
the estimate is in use after 22,149 cycles, 379 within the 22,528-cycle
deadline, which must also cover the front end (Sizes and margins, Grade 7
processing clock).

The T2 job cannot start before both antennas' bins of T2 are complete,
because the inverse pass takes natural order. Feeding the inverse pass in the
engines' bit-reversed order (a core variant that takes bit-reversed input)
would let it start with the first bin and remove about 2,100 cycles. Starting
antenna 0's inverse pass when its own bins are complete saves up to 2,048 more
for sectors A and C.

At 112 MHz a grant later than about 6,500 cycles after T1 is classified delays
``est_done`` cycle for cycle. The tracking unit finishes the previous frame's
last data symbol well before that at 112 MHz.

The LS buffers hold one symbol. Each job reads them for about 4,100 cycles
after it starts, and the next symbol's bins must not arrive before that. At
112 MHz the next bins come at least 6,400 cycles later. At 89.6 MHz the gap
can fall to about 3,900 cycles when one transform waits the full 4,300 cycles
and the next does not, and the T2 job can start up to 114 cycles late (8,674
against 8,560 in the table), so the first data symbol can overwrite the end of
the T2 LS. This is a known issue of the grade-7 schedule.

Resources
^^^^^^^^^

The estimator's own logic is everything outside its ``fft_core`` instance. We
count it by synthesizing the unit with a registered stand-in for the core
(``tb/estimator/core_stub.sv``, 9 LUT4, 6 CCU2C and 67 flip-flops, which are
subtracted below) and place and route it out of context on the LFE5U-85F,
CABGA381, grade 8, at 150 MHz with seed 1 and the default placer. The tools
are Yosys 0.69 (``synth_ecp5``) and nextpnr-ecp5 0.11.1, and
``tb/estimator/synth.sh`` makes both runs. The previous revision, with the
edge RAM in distributed RAM, was measured the same way.

.. list-table::
   :header-rows: 1

   * - Own logic
     - Previous
     - Now
     - Change
   * - LUT4
     - 1,967
     - 1,865
     - -5%
   * - CCU2C
     - 367
     - 367
     -
   * - LUT4 + 2 x CCU2C
     - 2,701
     - 2,599
     - -4%
   * - Flip-flops
     - 1,951
     - 1,951
     -
   * - MULT18X18D
     - 2
     - 2
     -
   * - EBR
     - 9
     - 10
     - +1
   * - Distributed RAM (16x4)
     - 36
     - 0
     -
   * - LUT slots after packing (with the stand-in)
     - 3,096
     - 2,778
     - -10%
   * - Fmax, own paths
     - 169.9 MHz
     - 163.3 MHz
     -

The LUT slots are read from ``nextpnr-ecp5 --pack-only`` on the stand-in
netlist. Every carry chain costs about four slots beyond its CCU2C, and
every TRELLIS_DPR16X4 four. The worst own path now runs from an LS bank's
block RAM output through the bank OR to its register (4.44 ns of logic and
1.68 ns of routing). Before, it ran from the training sequence table's
output to the sign register (5.89 ns).

The unit holds these block RAMs:

.. list-table::
   :header-rows: 1

   * - Memory
     - Words x bits
     - DP16KD
     - Read
   * - LS buffers, both antennas
     - 2 x 3 x 512 x 36
     - 6
     - address registered, unaddressed banks cleared by the RAM reset
   * - Training sequence table
     - 2,048 x 2
     - 1
     - registered twice
   * - Window buffer
     - 1,024 x 36
     - 2
     - address registered, cleared outside the window
   * - Edge RAM
     - 64 x 36
     - 1
     - addressed one cycle ahead of the result register that uses it
   * - Core delay lines, spans 1,024 to 128
     - 36 bits
     - 2, 1, 1, 1
     - every cycle
   * - Core twiddle tables
     - 36 bits
     - 2
     - every cycle

The edge RAM is written by the inverse pass and read by the forward pass of
the same antenna, which starts only when the inverse output is complete.
The block RAM returns an undefined word when a read meets a write of its
word on the other port, so the simulation assertion on it watches the cycle
on which the read address is presented.

Both LUT slots and flip-flops limit the placement of the whole image. All
flip-flops of a logic tile share one clock and one set or reset net, and the
two of a slice share one enable. The logic is kept small as follows:

- The LS buffers, the training sequence table and the window buffer are
  addressed by bin. The used-index counter of the inverse pass, the
  neighbour address and the tap offsets need no adder.
- A block RAM read that is not needed is cleared by the RAM's synchronous
  reset, which covers an LS bank that is not addressed and a window read
  outside the window or while idle. The LS bank select is then an OR into
  one register per antenna, and the window read takes a registered address
  instead of a second data register.
- The frame state keeps T1's count and that count plus N. The symbol index
  and the index less N then take one subtraction each, and every range test
  on them is bit logic.
- The training metric accumulates Re C + Im C and Re C - Im C and compares
  them with the threshold in bit logic, without absolute values or a sum.
- The training signs are registered twice, to keep the block RAM output
  delay off the product. The sum and difference of the bin's components are
  formed while the signs are read, and one carry chain then selects,
  negates and saturates both parts, so the product takes one register stage
  less than the signs. The capture's ``done`` takes one cycle more to keep
  the classification latency, and the symbol count, training flag and input
  shift are read from their holding registers.
- The smoothstep runs on a quarter of its Q27 value with a rounding offset
  (42 bits instead of 45, and no rounding adder). DC and d share one carry
  chain per component, and the first read of each pre-read pair waits in
  the register that later holds DC and d. The rounding constant and the
  guard's anchor go into the one carry chain that adds the product, and
  both components share that chain.
- The input shift, the output shift and the exponent shift are each split
  into a select of two or three inputs before a register and another after
  it, because Yosys maps a three-way select to two LUTs but a four-way one
  to four.
- The edge RAM is one DP16KD addressed by antenna and used index. The store
  read address serves as its read address, and its write address follows
  from ``pos``, because the inverse pass runs without gaps. In distributed
  RAM it took 36 TRELLIS_DPR16X4 and a read multiplexer, about 330 LUT
  slots.
- The scratch words copy the bottom field to the top in every pass, which
  removes the field select of the store writer. The store read data is
  used without a register of its own, and the bits that set the exponent of
  the final word are found as the H word is formed, so the coarse shift
  follows the H word directly. Those bits are found separately for the four
  components read from the store and the four from the carry chains and
  joined after the register, which shortens the logic behind the read
  from the tracking unit (the worst path of the whole image at 298c72b).
  One more register stage of the finished S,
  the narrowest point of the path, keeps ``est_done`` on its cycle. The
  rounding bit of a final component takes bit 14 of its shifted value,
  which the mantissa does not use.
- The inverse and forward inputs of the core are zero when idle and are
  combined by an OR.

The tracking unit keeps its bank registers in logic, because the static
placer did not legalize the whole image with its banks cleared through the
block RAM reset. The estimator's six LS banks and two window RAMs use that
reset, and the whole image has not yet been placed with them.

The whole unit, placed with ``--placer static`` on seed 1 as ``make units``
does:

.. list-table::
   :header-rows: 1

   * - Part
     - LUT4
     - CCU2C
     - EBR
     - MULT18X18D
     - FF
     - LUT slots
     - Fmax
   * - Budget per sector
     - 3,200
     -
     - 8
     - 6 to 9
     -
     -
     -
   * - Estimator in all, previous
     - 4,184
     - 1,517
     - 16
     - 14
     - 5,658
     - 8,608
     - 159.4 MHz
   * - Estimator in all, now
     - 4,067
     - 1,517
     - 17
     - 14
     - 5,658
     - 8,275
     - 155.6 MHz

On seeds 2 and 3 the unit reached 160.8 and 154.9 MHz now, against 160.9 and
159.1 MHz before. The worst path of the whole unit lies inside the core, on
every run above (stage 9 delay-line write data, about 2.4 ns of logic and
4.0 ns of routing). With the image's LUT mapping (``flow/lut_map.ys`` and
the carry-chain rewrite) the unit packs into 7,761 LUT slots against 8,098
and reaches 167.2 and 169.6 MHz with the HeAP placer on seeds 1 and 2,
against 162.9 and 167.4 MHz. The core still exceeds the unit's multiplier
and LUT budget on its own.

Verification
^^^^^^^^^^^^

- ``python3 -m pytest tests/model/test_estimator.py`` checks the H word, the
  metric on both profiles and on silence, framing, loss and re-acquisition,
  count wrap, the bridge recurrence, the flat channel, that the smoothed
  estimate is no worse than raw LS on any bin over both profiles in float and
  fixed point, fixed against float on Pedestrian B and on a flat channel at
  3,000 and 20,000 LSB, the offset model against the core, and that
  ``rtl/est_bias_rom.sv`` matches the model.
- ``tb/estimator/run.sh`` drives model bins into the RTL on Verilator in ten
  runs. Six carry no relock: antennas one after the other, both on the same
  cycles with the grant held back 3,000 cycles, two runs where a sector reset
  cuts a transform short (a data symbol of a lost frame, and a T2 while the
  T1 job runs), one at 60,000 LSB, where the LS products, the input shift and
  the H exponent saturate, and one at 150 LSB. A store model checks that
  nothing is accessed without the grant, the bench checks every
  classification against the 64-cycle limit, and every sync, classification
  and H word is compared with the model bit for bit.
- Four more runs pulse ``relock`` during a symbol's bins (``gen.py --relock
  SYMBOL:AHEAD``, for the count AHEAD symbols on). ``gen.py --skip`` leaves
  symbols on air out while the count runs on, as an acquisition does.

  .. list-table::
     :header-rows: 1

     * - Run
       - Stimulus
       - Expected
     * - ``mid_frame``
       - relock during the symbol at index 2 of a frame, for the next count
       - that symbol keeps its frame, the two after it are not data, and the
         next pair is found
     * - ``first_t1``
       - as ``mid_frame`` with two symbols skipped, so T1 and T2 follow at
         counts where the old frame expects data
       - the pair is found at once and its data follow
     * - ``pending``
       - a relock replaces a pending one with an earlier count, and later
         another with a later count
       - the replacing count takes effect, and the symbols below it keep
         their frame
     * - ``reset``
       - relock for two counts on, 500 cycles before a sector reset cuts the
         transform
       - the reset clears it, and the pair right after the reset is found

- ``tb/estimator/frame_check.py`` holds all ten runs to the frame rule
  without the model. It reads the symbol kinds on air that ``gen.py`` writes
  to ``air.txt`` and checks that data come only from a pair found since the
  last relock or reset, at their distance from its T1, that the first
  complete pair after every relock and reset is found, and that every data
  symbol of a found frame is classified as data until a relock or reset ends
  the frame. ``run.sh`` shows each of the three checks failing on a
  fabricated output of ``mid_frame``. Scratch builds of the RTL with
  ``relock`` tied low, with the pending count never cleared, with a pending
  count that a later relock does not replace and with one that ``soft_rst``
  does not clear each failed the rule check in at least one of the four
  runs.
- Simulation assertions check that no LS, window or edge RAM read in use
  meets a write of its word, and that the inverse pass runs without gaps
  while it writes the edge RAM, because the edge RAM's write address is
  taken from ``pos``. ``tb/estimator/run.sh`` shows each of them failing on
  a planted hazard (``tb/estimator/tb_est_hazards.sv``).
- ``tb/estimator/synth.sh`` synthesizes the unit, whole and with the core
  stand-in, and places and routes both out of context at 150 MHz.

The bench does not yet exercise a grant held past the T1 job, one antenna's
transform lost alone, a relock whose first symbol the engine drops (the
127-count range), or the 89.6 MHz symbol period, and no stimulus puts the
training metric near its threshold. The stand-in build was placed and routed
on seed 1 with the default and the static placer, and the whole unit on
seeds 1 and 2 with the static placer.
