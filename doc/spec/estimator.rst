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

The bin, sync, classification and store ports follow the interface note. The
unit adds the following.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Meaning
   * - ``soft_rst``
     - 1
     - sector soft reset, synchronous to ``clk``, same effect as ``rst``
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
z = Y conj(P) / sqrt 2. With both layers sending P/sqrt 2 in T1, z1 = h_i0 +
h_i1 in the H scale, and with P/sqrt 2 and -P/sqrt 2 in T2, z2 = h_i0 - h_i1.
Each bin component is multiplied by 92682 (2^17/sqrt 2), the products are
added or subtracted by the signs of P, rounded half up by 17 bits and
saturated to s18. The product of each antenna is written into its own LS
buffer (1,536 x 36 bits) at address u.

Training detection
^^^^^^^^^^^^^^^^^^

A training symbol gives a product that changes slowly from bin to bin, a data
symbol does not. The metric uses the 767 pairs of adjacent used bins (2m, 2m+1).
Both components of z are quantized to -1, 0 or +1 with a dead zone of 16 LSB,
and C = sum q(z_2m+1) conj(q(z_2m)) is accumulated. In bit-reversed order the
odd bin of a pair arrives in the second half of the transform, so its
neighbour is read back from the LS buffer.

A symbol is training-like when |Re C| + |Im C| >= 640 on both antennas. The
largest value is 2 x 767 = 1,534. Pedestrian B and Vehicular A training at
30 dB SNR gives about 1,500, and a data symbol gives a random sum well under
100, so the threshold sits clear of both. Silence
quantizes to zero and never passes.

Frame authority
^^^^^^^^^^^^^^^

Each antenna reports its symbol count, its training flag and its peak LS
component at the end of its transform. A symbol is classified on the cycle
both antennas have reported the same count. The bench measures 11 cycles
from the later ``bin_last``, against the 64 allowed.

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

Every symbol is classified once, training and lost symbols with ``cls_data``
low. A lost frame's data symbols are never marked as data because its training
was not found. Sync is lost on the first missed T1 or T2, and the next pair
found re-acquires it, so a sector resumes on the first complete training pair
after its samples return. The frame number counts the pairs found since the
sector's reset, from 0, modulo 2^14. The header of the first frame after
(re)acquisition is complete and the frame is usable, because its H is
estimated from its own pair. The symbol field is 6 bits, so N must not exceed
62.

Delay-domain smoothing
^^^^^^^^^^^^^^^^^^^^^^

The chain (inverse transform, window, forward transform) is linear, so each
training symbol is smoothed on its own and the two results are combined per
bin. For each antenna the input of the inverse pass is, in natural order:

- the LS product on the used bins,
- DC as the rounded mean of bins -1 and +1,
- a bridge over the 511 guard bins from z at k = +768 to z at k = -768 along
  the smoothstep 3t^2 - 2t^3 (t = j/512). The RTL generates the step by
  third differences, so the guard needs two multipliers and no table.

Without the bridge the window sees a step at each band edge and at DC. The
flat noiseless channel then comes out about 40% low at the edges and 22% off
beside DC. With it the float chain reproduces the flat channel to 0.02%.

The window keeps delay taps -128 to 383 (512 taps, rectangular), which holds
the Pedestrian B spread of 83 taps with the 32-tap timing backoff and a wide
margin. The 16 outermost used bins of each edge keep the raw LS value, because
the noisy band-edge value that anchors the bridge leaks into them.

Fixed point
^^^^^^^^^^^

One ``fft_core`` instance (18-bit input, internal and output width) runs both
passes. The inverse pass uses the core's I and Q swap. The stage shifts are
static, so both passes halve after stages 1, 3, 5, 7, 9 and 10, and the scale
is closed as follows:

- The inverse input is shifted right by s = clip(b - 13, 0, 4) with rounding,
  where b is the signed bit length of the symbol's peak LS component on that
  antenna. This keeps a flat channel at four times the nominal level clear of
  saturation.
- The forward output is multiplied by 2^(1 + s), since 2 x 6 - 11 = 1.
- Each halving stage rounds half up, which adds a quarter LSB on average to
  every element fed by a nonzero input. The offset that reaches the forward
  output is fixed and reaches 17 LSB near DC, and the final shift would
  magnify it by up to 32. The model computes the expected offset of both
  passes once, and the RTL subtracts it in half-LSB units (a table for used
  bins 640 to 895 and one constant elsewhere, ``est_bias_rom``).

Measured on the model over 100 Pedestrian B channels at 30 dB SNR and a level
of 3,000 LSB per entry:

.. list-table::
   :header-rows: 1

   * - Figure
     - Float
     - Fixed
   * - Raw LS error
     - -30.0 dB
     - -30.0 dB
   * - Smoothed error
     - -35.7 dB
     - -35.7 dB
   * - Worst bin outside the raw edges, smoothed against raw
     - -4.8 dB
     - -4.8 dB
   * - Fixed against float, levels 300 to 10,000 LSB
     -
     - -47 to -58 dB

Vehicular A gives the same figures within 0.1 dB. At 30,000 LSB (ten times
nominal) the fixed chain still beats raw LS on every bin, by at least 1.2 dB.

Store writes
^^^^^^^^^^^^

The estimator raises ``est_req`` when it classifies a T1 candidate and holds it
until ``est_done``. If the candidate's pair is not found the request stays up
and the next candidate reuses it. Nothing is written before ``est_gnt``. The
four forward passes write the store as scratch, by read-modify-write through
the separate read port.

.. list-table::
   :header-rows: 1

   * - Pass
     - Word written at u (108 bits)
   * - T1, antenna 0
     - S1_0, zero, zero (36 bits each)
   * - T1, antenna 1
     - S1_0, S1_1, zero
   * - T2, antenna 0
     - h00, h01, S1_1 with h = (S1 +- S2) / 2 rounded, s18
   * - T2, antenna 1
     - final H word

The final word takes the exponent e = max(0, b - 13) from the largest signed
bit length b among its eight s18 components, and each mantissa is the
component shifted right by e with rounding, saturated to 13 bits.
``est_done`` follows the last write by one cycle, with ``est_req`` falling.

Schedule and deadline
^^^^^^^^^^^^^^^^^^^^^

A job is a pre-read of 8 cycles, the two inverse passes back to back, and the
two forward passes, which start when the first inverse output is complete and
the store is granted. With the core's latency of about 2,100 cycles a job takes
about 10,410 cycles, and we measured ``est_done`` 10,413 cycles after the later
``bin_last`` of T2 in simulation. The T1 job starts when T1 is classified and
runs into T2's period. The T2 job starts when T2 is classified and the T1 job
is complete.

We take t = 0 at T2's last sample. T2's bins are complete at E2 and T1's at
E1 - P, where P is the symbol period and E1 and E2 lie between the engine's
load and drain time and its worst case of 8,550 cycles. The T2 job starts at
max(E2, E1 - P + 10,410).

.. list-table::
   :header-rows: 1

   * - Term (cycles)
     - 112 MHz
     - 89.6 MHz
   * - Symbol period P
     - 12,800
     - 10,240
   * - Latest end of the T1 job, E1 = 8,550
     - 6,160
     - 8,720
   * - Latest start of the T2 job
     - 8,560
     - 8,720
   * - ``est_done``
     - 18,970
     - 19,130
   * - Inversion in the tracking unit
     - 3,072
     - 3,072
   * - New estimate in use
     - 22,042
     - 22,202
   * - Deadline (two symbol periods)
     - 25,600 (86%)
     - 20,480, missed by 1,722

The grade-7 deadline is not met. The T2 job cannot start before both antennas'
bins of T2 are complete, because the inverse pass takes natural order. Feeding
the inverse pass in the engines' bit-reversed order (a core variant that takes
bit-reversed input) would let it start with the first bin and remove about
2,100 cycles. Starting antenna 0's inverse pass when its own bins are complete
saves up to 2,048 more for sectors A and C.

At 112 MHz a grant later than about 6,500 cycles after T1 is classified delays
``est_done`` cycle for cycle. The tracking unit finishes the previous frame's
last data symbol well before that at 112 MHz.

The LS buffers hold one symbol. Each job reads them for about 4,100 cycles
after it starts, and the next symbol's bins must not arrive before that. At
112 MHz the next bins come at least 6,400 cycles later. At 89.6 MHz the gap
can fall to about 3,900 cycles when one transform waits the full 4,300 cycles
and the next does not, and the T2 job can start up to 170 cycles late, so the
first data symbol can overwrite the end of the T2 LS. This is a known issue
of the grade-7 schedule.

Resources
^^^^^^^^^

Yosys 0.69 (``synth_ecp5``) on the estimator of one sector, with the core
synthesized alone for the split:

.. list-table::
   :header-rows: 1

   * - Part
     - LUT4
     - CCU2C
     - EBR
     - MULT18X18D
     - FF
   * - Budget per sector
     - 3,200
     -
     - 8
     - 6 to 9
     -
   * - ``fft_core`` (18-bit, 6 shifts)
     - 3,430
     - 1,436
     - 6
     - 12
     - 3,803
   * - Estimator in all
     - 7,001
     - 2,371
     - 15
     - 18
     - 8,423

nextpnr-ecp5 0.11 out of context (85k, CABGA381, grade 8, seed 1) reaches
141.5 MHz against the 150 MHz unit target. The worst path lies inside the core
(stage 3 delay-line write data, 2.75 ns logic and 4.32 ns routing), so every
path of the estimator's own logic is faster than 141.5 MHz on this run. We did
not check separately whether they all reach 150 MHz.

The core alone exceeds the unit's multiplier and LUT budget. The estimator's
own logic uses about 3,570 LUT4 and 935 carry cells, 6 multipliers (four for
1/sqrt 2, two for the bridge) and 9 EBR (two LS buffers of 3, the window buffer
of 2 and the training sequence). The offset table and the edge values sit in
LUTs. Most of the own logic goes to the pipelined rescaling and H word
formatting at one bin per cycle, and about 4,600 flip-flops to the pipeline
registers of 108- and 144-bit words.

Verification
^^^^^^^^^^^^

- ``python3 -m pytest tests/model/test_estimator.py`` checks the H word, the
  metric on both profiles and on silence, framing, loss and re-acquisition,
  count wrap, the bridge recurrence, the flat channel, that the smoothed
  estimate is no worse than raw LS on any bin over both profiles in float and
  fixed point, fixed against float, the offset model against the core, and
  that ``rtl/est_bias_rom.sv`` matches the model.
- ``tb/estimator/run.sh`` drives model bins into the RTL on Verilator in four
  runs: antennas one after the other, both on the same cycles with the grant
  held back 3,000 cycles, and two runs where a sector reset cuts a transform
  short (a data symbol of a lost frame, and a T2 while the T1 job runs). A
  store model checks that nothing is accessed without the grant, the bench
  checks every classification against the 64-cycle limit, and every sync,
  classification and H word is compared with the model bit for bit.
- ``tb/estimator/synth.sh`` synthesizes the unit and places and routes it out
  of context at 150 MHz.

The bench does not yet exercise a grant held past the T1 job, one antenna's
transform lost alone, or the 89.6 MHz symbol period.
