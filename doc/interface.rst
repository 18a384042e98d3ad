Interface
=========

The image takes three dual converters on LVDS, equalizes the two layers of every
sector and sends the symbols to the decoder board on one LVDS link. This note
gives what is seen at the pins, on the host port and on the streams between the
units. The algorithms and their fixed-point detail are in the specification.

Sectors are numbered 0, 1 and 2 (A, B and C). Converter k belongs to sector k,
and its channels 0 and 1 are the sector's antennas 0 and 1. Transmit layers are
numbered 0 and 1 in the same way.

.. include:: interface/pins.rst

.. include:: interface/converter.rst

Air format and bin numbering
----------------------------

A bin k runs from -1024 to 1023. Its transform index is k mod 2048. The used
bins are -768 to -1 and 1 to 768, numbered by a used index u from 0 to 1535 in
ascending k, so u = k + 768 for k < 0 and u = k + 767 for k > 0. A used bin is a
pilot when u mod 8 = 4, which gives 192 pilots from u = 4 (k = -764) to
u = 1532 (k = 765). The other 1,344 used bins carry data.

The training sequence P(u) is +-1 +-j. It is taken from PRBS11
(x^11 + x^9 + 1, all-ones seed, the output bit is the new bit), two bits per
used bin in ascending u: the first sets the sign of the real part and the second
that of the imaginary part, a 1 meaning negative. Both antennas transmit P/sqrt(2)
in T1. In T2 antenna 0 transmits P/sqrt(2) and antenna 1 transmits -P/sqrt(2).

A pilot m (0 to 191) on used index u = 8m + 4 carries P(u)/sqrt(2) on antenna 0
and (-1)^m P(u)/sqrt(2) on antenna 1, in every data symbol.

Data points are Gray-coded square QAM of unit average power. Of the 2b bits of a
point, the first b set the in-phase level and the last b the quadrature level,
most significant first. An axis value v with Gray code g = v xor (v >> 1) maps to
the level 2v - (2^b - 1), and the point is divided by sqrt(2(M - 1)/3).

A frame is T1, T2 and N data symbols. N is a register per sector, 46 in the
product. The symbol index in a frame counts from 0 at T1, so data symbols have
indices 2 to N + 1.

Internal streams
----------------

Every stream is valid-qualified and moves one word on each cycle that valid is
high. Only the equalized-symbol stream into the link has a ready. Every other
stream is sized by its schedule and never stalls, and its receiver must take a
word on every valid cycle. Signed values are two's complement, and sN means an
N-bit signed value.

Nominal levels
^^^^^^^^^^^^^^

The levels below are the design point from which the widths were sized. Signals
vary around them because the image has no gain control. A subscriber is
acquired and decoded from 50 LSB rms per part at the converter, 18 dB under
the nominal level. The acquisition level of the timing unit sets that limit
(doc/spec/timing.rst, Acquisition).

.. list-table::
   :header-rows: 1

   * - Point
     - Format
     - Nominal level
   * - Converter sample
     - s12
     - 400 LSB rms
   * - Decimator output (22.4 MS/s, I and Q)
     - s12
     - set by the decimator gain in the specification
   * - Derotated sample into the engines
     - s13
     - decimator output, gain 1
   * - Transform output bin
     - s18
     - DFT sum divided by 4
   * - H entry
     - 13-bit mantissa, 4-bit exponent per bin
     - Y scale: Y = H s for a unit-power point s
   * - Equalized value
     - s12
     - 1024 LSB for a unit-power point

Converter word to processing clock
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The mixer and decimator of both antennas of a sector write one pair per
baseband sample into the sector's sample FIFO, which crosses from word k to
proc.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``smp_valid``
     - 1
     - one baseband sample pair, at 22.4 MS/s on average
   * - ``smp_i0``, ``smp_q0``
     - 12 each
     - antenna 0, s12
   * - ``smp_i1``, ``smp_q1``
     - 12 each
     - antenna 1, s12

Timing unit to transform engines
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The timing unit of a sector drops the prefix, derotates and writes the 2,048
useful samples of each symbol of both antennas into the engine input buffers.
Both antennas of a sector move on the same cycles. Engine 0 serves streams
A0, A1 and B0 (its streams 0, 1 and 2) and engine 1 serves B1, C0 and C1.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``ts_valid``
     - 1
     - one sample of each antenna
   * - ``ts_first``
     - 1
     - first of the 2,048 samples of a symbol; ``ts_tag`` is valid with it
   * - ``ts_i0``, ``ts_q0``, ``ts_i1``, ``ts_q1``
     - 13 each
     - derotated samples, s13
   * - ``ts_tag``
     - 10
     - ``sym_tag_t``: sector and the sector's free-running 8-bit symbol count

A symbol is 2,048 valid cycles from ``ts_first`` on. The timing unit never
starts a symbol before the previous one is complete.

Transform engine outputs
^^^^^^^^^^^^^^^^^^^^^^^^

Each engine emits the bins of one transform at a time, one bin per cycle, in
bit-reversed order of the transform index. The top level routes a transform to
the estimator and the tracking unit of its sector on the port of its antenna, so
each of these units has one bin port per antenna. The two ports of sector B can
be active on the same cycle, because its antennas sit on different engines.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``bin_valid``
     - 1
     - one bin
   * - ``bin_first``, ``bin_last``
     - 1 each
     - first and last of the 2,048 bins of a transform
   * - ``bin_index``
     - 11
     - transform index k mod 2048
   * - ``bin_i``, ``bin_q``
     - 18 each
     - s18, the DFT sum divided by 4, rounded and saturated
   * - ``bin_tag``
     - 10
     - the symbol's ``sym_tag_t``, constant through the transform

An engine drops a transform whose sector is in reset when it would start, and
stops one in flight when its sector's reset is asserted, so a consumer can see a
transform end without ``bin_last``. A consumer treats ``bin_first`` as the start
of a new transform in every case.

Estimator to timing unit
^^^^^^^^^^^^^^^^^^^^^^^^

The estimator detects the training pair and tells its sector's timing unit where
the frame starts, so that the timing unit changes its window and oscillator only
ahead of a T1.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``sync_valid``
     - 1
     - a training pair was found, one cycle
   * - ``sync_seq``
     - 8
     - symbol count of its T1
   * - ``sync_n``
     - 6
     - N latched for this frame, so the next T1 is expected at
       ``sync_seq`` + N + 2

A sync message takes effect at the boundary into symbol ``sync_seq`` + 4 when
it arrives before the last sample of symbol ``sync_seq`` + 3 is accepted. The
timing unit also reports ``locked`` and ``synced`` as status levels.

Timing unit to estimator
^^^^^^^^^^^^^^^^^^^^^^^^

The symbol count runs on through a loss of lock, so the timing unit tells its
sector's estimator when it locks again and which count the new lock starts
with.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``relock``
     - 1
     - acquisition has ended, one cycle
   * - ``relock_seq``
     - 8
     - symbol count of the first symbol emitted after this lock, valid with
       ``relock``

The pulse comes at every lock, the first after a reset included, and always
before the first symbol of the lock reaches the engines.

Estimator to tracking unit
^^^^^^^^^^^^^^^^^^^^^^^^^^

The estimator is the frame authority of its sector. It classifies every symbol
once both antennas' bins have passed, within 64 cycles of the later
``bin_last``, and the tracking unit stores each symbol speculatively and keeps
only those classified as data.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``cls_valid``
     - 1
     - one cycle per symbol
   * - ``cls_seq``
     - 8
     - symbol count of the symbol classified
   * - ``cls_data``
     - 1
     - the symbol is a data symbol of a frame whose training was found
   * - ``cls_header``
     - 32
     - ``sym_header_t`` of a data symbol, status bits zero

The H store belongs to the tracking unit. The estimator uses it as scratch for
the smoothed T1 and then writes the finished H, through a port that the
tracking unit grants.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``est_req``
     - 1
     - estimator asks for the H store for a new frame, held until ``est_done``
   * - ``est_gnt``
     - 1
     - tracking unit has finished every data symbol of the previous frame and
       hands over the store; held while ``est_req`` is high
   * - ``est_addr``
     - 11
     - used index u of a write
   * - ``est_we``, ``est_wdata``
     - 1, 108
     - write of one H word
   * - ``est_re``, ``est_raddr``, ``est_rdata``
     - 1, 11, 108
     - read of used index ``est_raddr``, data two cycles after ``est_re``.
       The read port is separate from the write port, and a read and a
       write of different bins can share a cycle.
   * - ``est_done``
     - 1
     - one cycle, with ``est_req`` dropping: the final H of every used bin is
       written

An H word holds the four entries h00, h01, h10 and h11 of a bin (row = receive
antenna, column = transmit layer) as 13-bit signed real and imaginary mantissas,
h00 real in the top bits and h11 imaginary just above the exponent, and a 4-bit
exponent e in bits 3:0. An entry's value is the mantissa times 2^e, in the scale
of the transform output, so y = H s for a unit-power point s.

The tracking unit grants only between frames, so the estimator never writes an
entry that is being read for a data symbol of the previous frame. Data symbols
of the new frame wait in the symbol store until the tracking unit has formed W
from the new H. Where requests meet on the store, the outcome is as follows.

- ``est_gnt`` rises only in a cycle in which the tracking unit is idle, starts
  no symbol and has equalized every data symbol of the previous frame, and
  never in the cycle in which ``est_req`` rises. A symbol start and a grant
  that fall due in the same cycle go to the symbol. If W is not valid, the
  waiting data symbols of the previous frame cannot be equalized, and they are
  freed at the grant and counted nowhere.
- While ``est_gnt`` is high the tracking unit starts no symbol and does not
  write the store. Data symbols of the new frame wait in the two slots of the
  symbol store, and a third is an overrun (``STORE_OVERRUNS``).
- The estimator writes a bin five cycles after it reads it and reads each bin
  at most once per pass, so it never reads and writes one bin in the same
  cycle. The
  store has no bypass, and such a read would return an undefined word in the
  device (the RTL model returns the old word).
- A sector reset clears ``est_gnt`` through the tracking unit's copy of the
  reset, and the estimator's store writer enters and leaves the reset one
  proc cycle later, so a write that it issues in that cycle is dropped. The
  store keeps what was written, W is invalid, and no data symbol is
  equalized until a later frame's H has been written in full and inverted.
  A proc reset reaches both units in the same cycle.

Tracking unit to link
^^^^^^^^^^^^^^^^^^^^^

Each tracking unit sends each data symbol as a header word followed by 336
quads. Quad q is a noise word and the bin words of data bins 4q to 4q + 3, in
ascending used index, skipping pilots. This stream has a ready, and the
tracking unit holds a word until it is taken.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``eq_valid``, ``eq_ready``
     - 1 each
     - transfer when both are high
   * - ``eq_first``
     - 1
     - header word; ``eq_header`` is valid
   * - ``eq_last``
     - 1
     - last bin word of the symbol
   * - ``eq_header``
     - 32
     - ``sym_header_t``: sector, modulation, symbol index, frame and status
   * - ``eq_data``
     - 48
     - bin word: layer 0 I and Q, layer 1 I and Q, s12 each, layer 0 I in the
       top bits. Noise word: the noise field of the quad's four bins, bin 4q
       layer 0 in bits 47:42, then layer 1, then the next bins, bin 4q + 3
       layer 1 in bits 5:0

The noise field of a bin and layer is a 6-bit code v. For v from 0 to 61 it
gives the variance of the error of the equalized value, I and Q together, as
2^((v - 54) / 3) times the power of a unit-power point (1024^2 LSB^2), in
steps of 1.003 dB. Code 0 stands for -54.2 dB and anything below.

- Code 62 stands for +8.0 dB and anything above, and also for any estimate
  at or above half the slicer's fold ceiling of the symbol's modulation,
  1 / (2 (M - 1)) of a unit-power point (-7.8, -14.8, -21.0 and -27.1 dB for
  QPSK, 16-, 64- and 256-QAM). Above that level the decision errors pull the
  estimate down, so its value cannot be trusted and the bin should be
  weighted least.
- Code 63 means no estimate. It is sent in every bin of the first eight data
  symbols after a reset of the unit or a change of modulation, and in a bin
  whose equalizer is zeroed (W clamped).

The estimate is formed from the errors of earlier data symbols only, so it
does not contain the noise of the symbol it is sent with. The specification
gives the estimator bit for bit (Tracking, inversion and equalizer, Noise
variance).

.. include:: interface/link.rst

.. include:: interface/host.rst

Resets
------

Every clock domain has its own reset, asserted asynchronously and released on
its own clock. A sector also has a soft reset in proc. No port accepts a
transfer while the logic behind it is in reset. The specification gives what a
reset of each domain alone does, and the host port section above gives what
the registers show in and after each reset.
