Converter front end
-------------------

Each dual converter has one capture unit (``capture``) and two mixers and
decimators (``ddc``), all in the converter's own clock domains. The capture
unit turns the four lanes into one 12-bit sample per channel per word cycle.
Each decimator moves its antenna's IF image to baseband and decimates it to
22.4 MS/s complex. The pair of decimator outputs is written into the sector's
sample FIFO, which crosses to proc.

Capture
^^^^^^^

The DCO enters the bank edge clock through ECLKSYNCB and is divided by 2 in a
CLKDIVF to form the gear clock (134.4 MHz). Every lane has an IDDRX2F, which
delivers four bits per gear cycle. The frame clock pad drives the primary
clock network and is the word clock (89.6 MHz).

Twelve bits of a lane arrive in three gear cycles and form two words. Each
lane keeps its last 13 bits, and a word is taken out of this history on two
of every three gear cycles at the lane's own trained offset of 0 to 5 bits.
Each lane also keeps its last two words, so that the pair can take from every
lane the word of lane 0's sample (section "Word boundary"). The two 12-bit
samples of a word go into the gearbox FIFO (``cdc_fifo``, 16 x 24 bits) from
gear to word. The word side starts reading four cycles after the first word
arrives and then takes one word per cycle. The two clocks come from one
source, so the FIFO level stays where it started. If the FIFO runs empty the
word side stops and waits for a new fill, so ``cap_valid`` is low for a few
cycles.

The lanes sit next to their pads, while the gearbox FIFO and the word side
can be placed far from them on a full device. Every lane therefore has its
own one-hot copy of the gear cycle count, its own offset and training state,
and registers its shift one cycle ahead, so its word select reads only the
lane's own history and offset registers. The pair and its write strobe are
registered once more before the gearbox FIFO, so only registers drive its
write side. Lane 0's word is held for one word before it enters the pair, so
a pair is written one word (one or two gear cycles) later than with the
single offset that all lanes shared before.

Word boundary
^^^^^^^^^^^^^

The plan was to capture the frame clock in its own IDDRX2F and take the
word boundary from its 111000 pattern, while the same pad drives the word
clock network. We tried this on a small placed design in bank 7 (DCO on
PCLKT7_1, G3, and FCO on PCLKT7_0, F2, both LVDS), which
``tb/frontend/place.sh`` repeats. nextpnr-ecp5 0.11 stops at packing with
"IDDRX2F D input must be connected only to a top level input", so one pad
cannot drive both with the installed tools.

We therefore use the fall-back. The frame clock only drives the word clock,
and the boundary is trained on the converter's user test pattern, set over
the configuration bus. The training rule and the handshake with the capture
sequencer (``train_req``, ``aligned``) are in the interface note. The pattern
gives lane words 111000, which match at exactly one of the six offsets.

Each lane trains its own offset. A miss moves that lane's offset by one bit,
clears its count of matching words and skips its next two words. The lane
takes up the new offset one gear cycle after the move, so its words of three
gear cycles still carry the old one, and any three gear cycles hold exactly
two words. The unit raises ``aligned`` on the word in which every lane has
counted 16 matches in a row. The lanes search side by side, so a search still
takes at most 34 words (0.4 µs) once the converter sends the pattern.
``train_req`` is a flip-flop of its own, loaded with the inverse of
``aligned`` on the same edges, rather than an inverter after ``aligned``. An
inverter there served both the host's synchronizer and the training enables,
and was placed between the two, far from the pins.

The pattern repeats every word, so training tells a lane's offset only
within a word. The pair therefore takes from each lane its word of lane 0's
sample, reading the skew against lane 0, (offset of the lane - offset of
lane 0) mod 6, as -3 to +2 bits. That word is the lane's own word of the same
strobe, of the next strobe or of the strobe before. Lane 0's word is held for
one word, and each other lane's word for 0, 1 or 2 words:

.. list-table::
   :header-rows: 1

   * - Offset of the lane - offset of lane 0
     - Skew read
     - Words held
   * - -5, -4
     - +1, +2 (the lane leads)
     - 2
   * - -3 to +2
     - the same
     - 1
   * - +3, +4, +5
     - -3, -2, -1 (the lane lags)
     - 0

The number of words held is a register of each lane, loaded from its own
offset and lane 0's on every gear cycle, and it selects between three word
registers at the input of the pair register. The shift of each lane, and so
its word select, sees only the lane's own offset. We first widened every
lane's history to 18 bits and selected the word at lane 0's shift plus the
skew (13 positions instead of 8). That gave the same words, but the capture
alone took 510 LUT4 and 32 CCU2C in ``synth_ecp5``, against 352 LUT4 and 16
CCU2C with the word registers (section "Resources and timing").

Slip detection
^^^^^^^^^^^^^^

A lost or extra DCO cycle moves every lane by two bits while the clocks keep
running. Without the frame clock pattern in the gear domain we detect it from
the phase of the word clock against the gear clock. A toggle flop on the
word clock is synchronized into the gear domain, and the gear cycle (mod 3)
of its rising and falling edges forms a signature. The word clock runs at
exactly 2/3 of the gear clock, so the signature is constant, and a lost or
extra DCO cycle shifts the gear clock by half a cycle, which always changes
the signature.

- The reference signature is taken when 16 toggle periods in a row agree
  after ``aligned`` rises.
- A slip is declared when 8 periods in a row differ from the reference, or
  when no toggle edge arrives for 7 gear cycles (word clock stopped).
- On a slip the unit stops writing at once, drops ``aligned``, raises
  ``train_req`` and increments ``realign_count_gray``. The sequencer sets the
  test pattern again and the unit retrains.

In simulation a lost DCO cycle lets 15 or 16 wrong sample pairs through
before the writes stop. In the front-end bench the unit is aligned again
1.8 µs after it drops ``aligned``, of which 1.5 µs is the pattern delay that
its converter model assumes. With the capture sequencer the four entry
writes take 17.8 µs on an idle bus, so a single slip is realigned after
about 18.3 µs (section "Training time" below gives the worst case).

The signature cannot tell a real slip from the word clock edge drifting
across a gear clock edge, which the clock network delays can do over
temperature. Such a drift causes one needless retraining. It never leaves
the boundary wrong, because realignment always goes through training.

The monitor watches the clocks only, and nothing checks the lane data once
the unit is aligned, because normal output carries no redundancy. A data
lane that slips by a bit on its own (for example through a converter fault)
is therefore not detected until the next training, which a converter reset,
a slip of the word clock or a lost clock starts. Until then the sector
equalizes wrong samples and usually loses its frame lock. The training finds
the lane's new offset, ``CAPTURE_STATUS`` shows it with bit 28 set, and the
pair takes the lane in its new place. Bit errors on a lane pass into the
samples in the same way and need no retraining.

In the top-level bench, lane 2 of converter 0 is one bit late from 1,900 µs
and converter 0 is reset at 2,100 µs. After the reset the capture retrains
and delivers no wrong pair, and sectors 1 and 2 stay bit for bit. The
sector is held in reset from the converter reset until the converter is
trained again (interface note, Resets at the register file), so its timing
unit never searches on the pattern pairs of the retraining. Sector 0
delivers its first symbol 1,256.1 µs (1.10 frames) after its reset ends,
against two frames. Without that hold the timing unit locked on the pattern
pairs and the sector resumed only after 2.13 frames.

Resets
^^^^^^

The gear and word domains of a converter are normally reset together, but
each can be reset alone.

- Gear reset alone. The training state, the slip monitor and the write side
  of the gearbox FIFO clear. ``aligned`` drops and ``train_req`` rises, so the
  unit retrains. The gearbox FIFO is cleared as one unit, which loses the
  words in it (up to 16) and the pairs still in the capture's registers, and
  the word side stops until new words arrive.
  The decimators keep their state.
- Word reset alone. The word side, both decimators and the read side of the
  gearbox FIFO clear, and the FIFO is cleared as one unit. The unit stays
  aligned and needs no training. In simulation the samples resume 38 words
  after the reset.

No sample leaves in the first cycle after either reset, because the gearbox
FIFO is still clearing. The toggle that the slip monitor watches is reset
only at power-on, so a word reset alone is not mistaken for a stopped word
clock.

Clock control
^^^^^^^^^^^^^

``eclk_stop`` and ``div_rst`` come from the clock sequencer as held levels.
The edge clock is started in this order: ``eclk_stop`` and ``div_rst`` high,
``div_rst`` low, ``eclk_stop`` low, then the gear and word resets released.
The divider is released while the edge clock is stopped, so it starts in a
known phase. ``div_rst`` also resets the IDDRX2F cells. The capture is
centred by the converter, so no DDRDLL or delay cell is used and there is no
DLL code to freeze. With ``EDGE_BRIDGE`` set the DCO passes through an
ECLKBRIDGECS (both inputs on the DCO, select low) before the ECLKSYNCB.

Mixer and decimator
^^^^^^^^^^^^^^^^^^^

The 156.8 MHz IF lies in the fourth Nyquist zone of 89.6 MS/s, so it
appears at 22.4 MHz (fs/4) with its spectrum inverted. The mixer multiplies
sample n by j^n, which shifts the inverted image by +fs/4 and so puts an IF
tone at 156.8 MHz + f at baseband +f. The other sideband lands at fs/2 - f
and is removed by the filter. Because I is zero on odd samples and Q on even
ones, the mix needs no multiplier.

Two halfband stages follow, each decimating by 2.

.. list-table::
   :header-rows: 1

   * - Stage
     - Rate in
     - Taps
     - Coefficients
     - Form
   * - 1
     - 89.6 MS/s
     - 11
     - 9, 0, -58, 0, 305, 512, 305, 0, -58, 0, 9 over 1024
     - shift-add; I takes only the centre tap
   * - 2
     - 44.8 MS/s
     - 23
     - centre 65536, pairs 41280, -12274, 5850, -2890, 1300, -498 over 2^17
       (innermost first)
     - three MULT18X18D, symmetric pairs pre-added

Stage 2 computes 12 products per output (six pairs each for I and Q), so
three multipliers work for four word cycles: I pairs 0 to 2, I pairs 3 to 5,
Q pairs 0 to 2, Q pairs 3 to 5. Both stages have unity gain at DC.

Every add in the decimator has two inputs and a register after it, because
Yosys maps a sum of three or more operands into LUT-based compressors. Stage 1
forms 9 p0 - 58 p1 + 305 p2 (p the pre-added pairs) in four register levels
from 5 p2 + 1, 15 p2, 9 p0 and 7 p1, and its rounding constant 64 enters as
the carry into 5 p2 + 1. Stage 2 adds its three products in two levels, and
the output rounding constant 2^18 is added to the centre sample (4 at bit
16). The operands that each multiplier selects from the pair line are
registered before the pre-add, which maps the four-way selects into fewer
LUTs. The output saturation tests the top four bits of the rounded sum
instead of comparing it, which saves two carry chains. None of this changes
the arithmetic. It adds four word cycles of latency, so ``out_valid`` rises
17 cycles after the input sample that completes an output is presented (13
before).

.. list-table::
   :header-rows: 1

   * - Band (baseband frequency)
     - Response of the chain
   * - used band, ±8.4 MHz
     - +0.032 dB to -0.009 dB
   * - 14 to 30.8 MHz, folds onto the used band (noise)
     - below -51.0 dB
   * - 36.4 to 44.8 MHz, the signal's own image
     - below -63.3 dB
   * - 11.2 MHz (output Nyquist)
     - -6.1 dB

The image band carries the full signal, so its -63 dB is what counts against
the -30 dB noise of a 256-QAM link at 30 dB SNR. The fold bands only carry
converter noise and whatever the IF filter leaves outside the channel, and
-51 dB keeps their share far below the channel noise.

Output r of the decimator is produced after input sample 4r + 3, counting
from the first valid sample after reset. The group delay is 27 input samples,
so output r is the baseband at input sample 4r - 24. All delay lines are
cleared by reset. The six-deep line of even stage-1 outputs, of which only the
last entry is read, is a ring in distributed RAM whose pointer counts modulo 6.
Until six entries have been written after reset, the register that takes the
centre sample from it is cleared through its own reset instead, as if it read
the cleared line. The strobe ``out_valid`` comes every fourth word cycle in
steady state, and only valid inputs advance the mixer phase and the filters.

Arithmetic and levels
^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Point
     - Format
     - Rule
   * - stage 1 output
     - s15, magnitude at most 11,904
     - sum over 1024 scaled by 8, rounded half up (add 64, shift right 7)
   * - stage 2 pre-add, coefficient
     - s16, s18
     -
   * - stage 2 accumulator
     - s34
     - exact
   * - output I and Q
     - s12
     - accumulator shifted right 19, rounded half up, saturated to
       -2048 and 2047

A real IF tone of amplitude a gives a complex baseband tone of amplitude a,
which is a gain of 2 on the kept sideband. At the converter's nominal 400 LSB
rms the output is 400 LSB rms on each of I and Q (566 LSB rms complex). The
output then has the same 14 dB of headroom as the converter, so a signal that
does not clip the converter does not saturate the decimator. The fixed-point
output differs from the float reference by less than 0.75 LSB (0.64 LSB is
the largest seen over 200,000 random samples).

Sample FIFO
^^^^^^^^^^^

The sample FIFO of each sector (64 x 48 bits, ``{i0, q0, i1, q1}``) is
written once per four word cycles (44.6 ns) and read by the timing unit in at
most 3 proc cycles per pair, 33.5 ns at 89.6 MHz and 26.8 ns at 112 MHz. The
reader is faster than the writer on average, but it stops reading for 174
proc cycles at the end of every peak search, as the timing unit's schedule
states. That is 1.94 us or 43.5 write intervals at 89.6 MHz, in which up to
44 pairs are written. The writer sees a freed entry at most 3 word cycles plus
1 proc cycle after the read, so up to 2 more entries look occupied. A depth of
64 therefore leaves 18 entries of margin. A depth of 16 was too small and
dropped 345 to 405 pairs per sector in the top-level testbench. The timing
unit can stop reading for up to 62 write intervals (2.76 us) without a drop.
A full FIFO drops the pair and the top level counts it.

While its sector is held (power-on, a converter restart, a proc reset, the
sector's soft reset or disable), the FIFO's read side is held in reset, so
the FIFO stays clear and refuses every pair, and each refused pair is counted
in ``SAMPLE_DROPS``. After the release the timing unit starts on the first
pair written after the clear, never on one from before or during the hold.

The FIFO keeps 36 bits of each entry in one EBR (512 x 36, of which 64
entries are used) and the other 12 bits in distributed RAM. All 48 bits in
distributed RAM took 519 LUT slots after packing (48 DPR16X4 at six slots
each and a 4:1 read multiplexer), and the split takes 193 and one EBR, so
the three sectors use three EBR to save about 980 LUT slots. Both parts are
read on the proc clock into the same output register, so the FIFO behaves
exactly as before. ``cdc_fifo`` makes this split for every FIFO of 64 entries
or more, and the gearbox and link FIFOs (16 entries) stay in distributed RAM.

Crossings
^^^^^^^^^

Every clock crossing uses ``cdc_sync`` (a two-flop synchronizer, flops named
``stage_meta`` and ``stage_sync``), ``reset_sync`` (asynchronous assertion,
release on the second edge of its clock, flops ``rst_meta`` and
``rst_sync``) or ``cdc_fifo``.

``cdc_fifo`` is a Gray-pointer FIFO whose two sides are cleared as one unit.
Resetting one side alone is unsafe in the usual design. In a 64-word FIFO
with the write pointer at 100 and the read pointer at 90, a reader reset alone
makes the reader see 38 words and send 28 old ones again, and a writer reset
alone overwrites unread slots. Clearing the running side asynchronously is
also unsafe, because its pointer and full flag would change at an arbitrary
time before its clock edge. The FIFO therefore works as follows.

- A reset clears only the local control state of its own side, and that
  asynchronously, so a side whose clock has stopped still clears and closes
  its port. The pointer that the other side reads is not reset.
- The writer's reset sets ``wr_clear`` and the reader's reset sets
  ``rd_req``. Both are single flops read through synchronizers.
- On ``rd_req`` the writer closes its port and raises ``wr_clear``. On
  ``wr_clear`` the reader closes its port, zeroes its pointer on its own clock
  and raises ``rd_ack``.
- On ``rd_ack`` the writer zeroes its pointer on its own clock and drops
  ``wr_clear`` one cycle later. The reader then drops ``rd_ack`` and opens one
  cycle after that, empty. The writer opens when it sees ``rd_ack`` low.

A pointer therefore jumps to zero only on its own clock and only while the
other side has its port closed and ignores the synchronized pointer, so no
torn pointer is ever used. The writer never opens before the reader has
reported itself cleared and empty. Words in the FIFO at a clear are lost.
A clear always comes from a reset, which the host or the reset sequencer
knows of, and the producer counts the words offered while ``wr_ready`` is
low.

After the later of the two reset releases the writer opens within
(4S + 5) Tw + (2S + 4) Tr, where S = 2 is the synchronizer depth and Tw, Tr
the clock periods: 13 Tw + 8 Tr. That is 186 ns for the gearbox FIFO and
217 ns for the sample FIFO at 112 MHz. The port of the running side closes
within S + 1 of its own cycles after the other side's reset is asserted, and
the port of a side in reset is closed at once. A write in the first cycle
after a reset is refused.

If one side's clock stops while that side is in reset, the running side
closes and stays closed. The writer then refuses words and the producer
counts them, and the reader shows no data. Neither waits on anything else,
so the logic around the running side carries on. There is no timeout,
because reopening without the other side's acknowledgement could read a
pointer that has not been cleared. When the clock returns and its reset is
released, the handshake completes within the bound above. If a clock stops
without a reset, the FIFO holds its content and resumes where it stopped.

Resources and timing
^^^^^^^^^^^^^^^^^^^^

``tb/frontend/place.sh`` synthesizes each unit with Yosys ``synth_ecp5`` and
places one capture unit with two decimators on real bank 7 pins (DCO on G3,
FCO on F2, lanes on A2, C1, D2 and F4, all LVDS). The capture unit cannot be
run out of context, because its IDDRX2F cells need pads. The LPF constrains
the DCO port to 268.8 MHz, the gear clock net to 180 MHz and the FCO port
(the word clock) to 120 MHz, about a third above the gear and word rates. The
decimator alone is also run out of context at 150 MHz. LUTs below count LUT4
cells plus two per CCU2C. The decimator's earlier figures, before the two-input
adds and the registered operand selects, are given for comparison.

.. list-table::
   :header-rows: 1

   * - Unit
     - LUTs
     - LUT RAM
     - MULT18X18D
     - EBR
     - FFs
   * - capture, before the lane registers
     - 243 + 32 = 275
     - 6 DPR16X4
     - 0
     - 0
     - 270
   * - capture, one offset for all lanes
     - 252 + 32 = 284
     - 6 DPR16X4
     - 0
     - 0
     - 316
   * - capture
     - 352 + 32 = 384
     - 6 DPR16X4
     - 0
     - 0
     - 400
   * - ddc (each), before
     - 681 + 256 = 937
     - 0
     - 3
     - 0
     - 1,086
   * - ddc (each), first pass
     - 336 + 400 = 736
     - 0
     - 3
     - 0
     - 1,485
   * - ddc (each), second pass
     - 316 + 386 = 702
     - 0
     - 3
     - 0
     - 1,485
   * - ddc (each), multiplier registers in MULT18X18D
     - 316 + 386 = 702
     - 0
     - 3
     - 0
     - 1,333
   * - ddc (each), even-output line in distributed RAM, without the multiplier registers
     - 321 + 386 = 707
     - 7 DPR16X4
     - 3
     - 0
     - 1,321
   * - ddc (each), both
     - 321 + 386 = 707
     - 7 DPR16X4
     - 3
     - 0
     - 1,169
   * - capture and two ddc, synthesized together, before
     - 2,152
     - 6 DPR16X4
     - 6
     - 0
     - 2,432
   * - capture and two ddc, synthesized together, first pass
     - 886 + 830 = 1,716
     - 6 DPR16X4
     - 6
     - 0
     - 3,230
   * - capture and two ddc, synthesized together, second pass
     - 899 + 784 = 1,683
     - 6 DPR16X4
     - 6
     - 0
     - 3,230
   * - capture and two ddc, synthesized together, before the lane registers
     - 904 + 804 = 1,708
     - 20 DPR16X4
     - 6
     - 0
     - 2,614
   * - capture and two ddc, synthesized together
     - 912 + 804 = 1,716
     - 20 DPR16X4
     - 6
     - 0
     - 2,660

That is 842 LUTs and 3 multipliers per antenna, against a budget of 1,100
and 3. The first pass made the decimator 21% smaller and gave it 399 more
flip-flops in its pipeline registers. The second pass replaced the two
saturation compares, which takes one decimator from 822 to 784 TRELLIS_COMB
after ``nextpnr-ecp5 --pack-only``. Most of the remaining LUT4 cells are the
four-way operand selects of stage 2 (about 250). The ring of even stage-1
outputs then took the decimator from 1,485 to 1,321 flip-flops and from 784 to
831 TRELLIS_COMB, with 7 DPR16X4 for its 28 bits that are not constant. Out of
context at 150 MHz (seed 1, static placer, as ``flow/units.sh`` runs it) the
decimator reaches 174.6 MHz, against 181.8 MHz before. Both placements end in
the same path, from a pre-add register through a MULT18X18D into its product
register, and differ by 0.23 ns of routing.

The lane registers of the capture (see "Capture") cost 9 LUT4 and 46
flip-flops. The flip-flops are the 24-bit write register, its strobe, and per
lane three for the gear cycle count and three for the offset. The low offset
bit equals the low boundary bit in every lane, so Yosys keeps one of the four.
After ``nextpnr-ecp5 --pack-only`` the capture with two decimators takes
2,018 TRELLIS_COMB and 2,660 TRELLIS_FF, against 2,010 and 2,614 before.

The per-lane offsets were measured against the single offset of 41d5dd1
with the same Yosys and nextpnr, ``bash tb/frontend/place.sh 1`` on both
trees. These tools give 249 LUT4 for the earlier capture where the table
above has 252, and other clock rates than the table below.

.. list-table::
   :header-rows: 1

   * - Figure
     - One offset (41d5dd1)
     - Per-lane offsets
   * - capture alone, LUT4 + CCU2C, FFs
     - 249 + 16, 316
     - 352 + 16, 400
   * - capture and two ddc, LUT4 + CCU2C, FFs
     - 912 + 402, 2,660
     - 1,026 + 402, 2,744
   * - gear clock, seed 1 (180 MHz target)
     - 248.2 MHz
     - 252.8 MHz
   * - word clock, seed 1 (120 MHz target)
     - 239.9 MHz
     - 230.2 MHz

The added flip-flops are per lane the offset, the skip and match counts, the
match flag and the word registers, less the shared training state. The
three captures add about 310 LUT4 to the image. In both runs the limiting
gear path ends on the write side of the gearbox FIFO (the RAM write enable
with per-lane offsets, a write pointer enable before). The word clock logic
did not change, so its difference comes from placement.

.. list-table::
   :header-rows: 1

   * - Clock
     - Target
     - Seed 1
     - Seed 2
     - Seed 3
   * - gear, first pass
     - 180 MHz
     - 260.7 MHz
     - 248.6 MHz
     - 252.2 MHz
   * - gear, second pass
     - 180 MHz
     - 245.7 MHz
     - 243.3 MHz
     -
   * - gear, before the lane registers
     - 180 MHz
     - 246.3 MHz
     - 260.8 MHz
     - 260.2 MHz
   * - gear
     - 180 MHz
     - 286.9 MHz
     - 281.5 MHz
     - 272.9 MHz
   * - word, first pass
     - 120 MHz
     - 172.4 MHz
     - 171.2 MHz
     - 176.9 MHz
   * - word, second pass
     - 120 MHz
     - 169.8 MHz
     - 175.3 MHz
     -
   * - word, before the lane registers
     - 120 MHz
     - 243.7 MHz
     - 243.3 MHz
     - 245.3 MHz
   * - word
     - 120 MHz
     - 241.8 MHz
     - 249.0 MHz
     - 230.9 MHz
   * - ddc alone, out of context, first pass
     - 150 MHz
     - 182.6 MHz
     -
     -
   * - ddc alone, out of context, ``--placer static``
     - 150 MHz
     - 181.8 MHz
     - 177.0 MHz
     -
   * - ddc alone, out of context, ``--placer static``, multiplier registers
       in MULT18X18D
     - 150 MHz
     - 267.3 MHz
     - 272.6 MHz
     -

``place.sh`` runs the decimator alone with nextpnr's default seed and reports
179.1 MHz (177.2 MHz after the first pass). Before the first pass the word
clock reached 158.9, 155.3 and 151.7 MHz and the decimator alone 162.8 MHz.
The second pass was placed with ``bash tb/frontend/place.sh 1 2``, and the
lane registers with ``bash tb/frontend/place.sh`` (seeds 1 to 3).

With the lane registers the limiting gear paths are in the slip monitor
(seed 1), from ``word`` to ``pattern_seen`` (seed 2) and from the write
pointer of the gearbox FIFO to its RAM write enable (seed 3). Before, they
were that FIFO path (seeds 1 and 3) and the slip monitor (seed 2). The word
clock logic did not change. Its limiting path on every seed, before and
after, runs from ``cap_ch0`` or ``cap_ch1`` through a decimator's mixer
carry chain, so the spread of 231 to 249 MHz comes from placement.

The paths between the gear and word clocks, which are the synchronizer
inputs only, have routed delays of 0.91 to 1.13 ns against the 7.44 ns gear
period (0.94 to 1.15 ns after the second pass, 0.92 to 1.18 ns with the
lane registers). The same script packs a
variant with the FCO pad also on an IDDRX2F and fails if nextpnr accepts it,
so the training choice is revisited when the tools change.

Limits
^^^^^^

- The capture aligns only on the converter's test pattern. The capture
  sequencer sets it through the configuration bus with the assumed register
  map of the interface note, so the sequencer and the converter model must
  change together once the part's map is known. A top-level bench whose
  converter model has no configuration port switches the model to the
  pattern from ``train_req`` itself, as ``tb_frontend`` does.
- Each lane trains its own offset, but the skew of a lane against lane 0 is
  read as -3 to +2 bits. A lane that leads lane 0 by three bits or more, or
  lags it by four or more, is assembled into the wrong sample.
- A lane that slips on its own in normal output is found only at the next
  training (section "Slip detection").
- A converter that loses its bit clock but keeps its frame clock freezes the
  gear domain with ``aligned`` still high. The word side then delivers no
  samples, but neither the capture unit nor the frame-clock monitor reports
  it. A gear clock activity monitor in the ctrl domain would.
- The IDDRX2F model assumes that Q0 is the earliest bit of the four. If the
  device orders them the other way, training finds no match and the unit
  stays unaligned, which a first board test shows at once.

Verification
^^^^^^^^^^^^

``tb/frontend/run.sh`` runs all of the following and exits non-zero on any
failure.

- Model tests (``tests/model/test_converter.py``, ``tests/model/test_ddc.py``):
  serializer and ideal capture round trip, bit order, a tone at the IF landing
  at the right baseband frequency and sign, gain, passband and alias bands,
  fixed against float, output alignment and saturation.
- FIFO bench at three clock ratios: each side reset alone in traffic, short
  and overlapping resets, a write and a read in the first cycle after a
  release, each clock stopped during its reset, and both latency bounds. An
  Icarus run of the same bench checks that no port is unknown once reset has
  acted.
  Every word carries a sequence number, and the bench fails on a duplicated,
  stale or lost word that no clear explains.
- Decimator bench against ``model/ddc.py``, bit for bit, with 0, 25 and 70%
  idle input cycles.
- Front-end bench: the converter pins are driven bit by bit from
  ``model/converter.py`` with the DCO 100 ppm slow, 100 ppm fast, or
  wandering by up to ±100 ppm, a lost DCO cycle at the start and in the middle
  of a word, an extra DCO cycle, and the gear and the word domain each reset
  alone in traffic. The captured pairs must match the stimulus in one run
  before the event and one after it, and both decimator outputs must match
  the model bit for bit (from rest again after a word reset).
- Capture bench with each lane at its own skew against lane 0 (-3 to +2
  bits) and with all lanes equal at two common delays. After the pattern
  pairs the captured pairs must match the stimulus bit for bit in one run
  (``tb/frontend/run_lanes.sh``).
- Planted faults, each of which must make its bench fail: two FIFO reset
  faults, the slip monitor disarmed, a stage-2 coefficient off by one and a
  conjugated mixer.

Capture training
^^^^^^^^^^^^^^^^

The capture sequencer (``capture_seq``) puts each converter into its user
test pattern while the converter's capture unit trains, and returns it to
normal output once the unit is aligned. It runs in the ctrl domain on the
power-on reset only, so a ctrl reset never restarts a converter's training.
It follows ``train_req`` and ``aligned`` of the three capture units through
one ``cdc_sync`` and ``converter_in_reset`` from the reset sequencer, and
issues its writes through the sequencer port of ``cfg_bus``. The writes and
the register map are in the interface note.

Each converter has its own state.

.. list-table::
   :header-rows: 1

   * - State
     - Action
     - Leaves when
   * - Down
     - nothing
     - the converter's domains are out of reset (to Command, first entry
       write)
   * - Command
     - asks for its next write
     - the fourth entry write is done (to Wait), or the second exit write is
       done (to Ready)
   * - Wait
     - pattern on, waits for ``aligned``
     - ``aligned`` is high (to Settle), or 4,096 ctrl cycles (91 µs) pass
       without it (to Command, first entry write)
   * - Settle
     - counts 256 ctrl cycles (5.7 µs)
     - ``aligned`` drops (back to Wait), or the count ends (to Command, first
       exit write)
   * - Ready
     - normal output
     - ``train_req`` is high (to Command, first entry write)

The capture unit finds the boundary within 0.4 µs of the pattern, so the
91 µs limit in Wait only acts when the converter missed its entry writes,
for instance after a power glitch of its own. The writes are then sent again.

The settle time is there because the capture unit takes the reference for
its slip monitor over the first 16 toggle periods after aligning and may drop
``aligned`` within about 0.5 µs if the signature does not hold. The converter
then still sends the pattern, and the unit retrains without another write.

A converter whose domains are put in reset goes to Down once any transfer of
its own on the bus has finished, whatever the length of the reset. A reset
that ends before that transfer does is kept in a flag of the converter. The
sequencer then sends nothing more to the converter, shows neither training
nor trained, and goes to Down when the transfer ends, so the completed
transfer does not advance the step. When it returns it gets the full entry
sequence whatever its ``train_req`` shows, because its clock loss may have
come with a loss of its settings, and the sequencer cannot tell which mode it
is in. A power-on reset starts every converter from Down for the same reason.

Arbitration and resets
""""""""""""""""""""""

The sequencer has one write in flight at a time. When the bus port is free
it serves the next converter with a write to send, counting round-robin from
the converter served last, so three converters in training take turns one
write each. Between two of its own transfers the sequencer leaves its port
idle for two cycles, and a waiting host command is started there. The host
is therefore never held off for more than one sequencer transfer, and the
sequencer for more than one host transfer.

``cfg_bus`` runs on the ctrl reset. The sequencer takes that reset as
``bus_rst``, keeps its port closed while it is high and sends the write that
was in flight again, in the first cycle after the reset ends. The converter
ignores the cut frame (or takes the repeated write a second time, which
changes nothing). The training state, the status outputs and the settle count
carry on through the ctrl reset.

Status
""""""

.. list-table::
   :header-rows: 1

   * - Output
     - Width per converter
     - Meaning
   * - ``training``
     - 1
     - from the first entry write until the last exit write is done
   * - ``trained``
     - 1
     - the converter is back in normal output with its capture aligned
   * - ``retrain_count``
     - 8
     - trainings started after the first completed one since power-on,
       wrapping; slips and converter resets both count

Training time
"""""""""""""

A transfer holds the bus for 197 ctrl cycles: one cycle to start, 48 SCLK half
periods of 4 cycles and a 4-cycle gap. The sequencer starts one every 199
cycles when nothing else is waiting. The worst case for the time from
``train_req`` to ``aligned`` is three converters asking at once while the host
keeps a command waiting all the time.

- The last converter's fourth entry write is the 12th sequencer transfer.
- One host transfer can go ahead of each of them, 12 in all.
- 12 × 199 + 12 × 197 = 4,752 ctrl cycles, which is 106.1 µs.
- The synchronizer, the search of at most 34 words (0.4 µs) and the return
  synchronizer add less than 0.6 µs.

The time to ``aligned`` is therefore at most 107 µs, and without host traffic
at most 54 µs. Normal output follows after the settle time (5.7 µs) and two
exit writes per converter, which take turns with the other converters' exit
writes and the host: at most 6 × 199 + 6 × 197 cycles (53.0 µs). Normal
output is back within 166 µs of ``train_req``.

After a clock loss the sector must resume within two frames (10.97 ms). The
clock is first present for 100 µs and the edge clock restart takes about
1 µs, so normal samples return within 0.27 ms of the clock's return. That
leaves more than 10.7 ms, almost two full frames (5.49 ms each), for the
sector to see its next training pair and form its estimate.

Converter model
"""""""""""""""

``sim/models/converter_cfg.sv`` models one converter's configuration port
with the register map of the interface note. A testbench instantiates one
per converter on the shared SCLK and SDIO and resolves SDIO itself, with a
pull-up.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``rst``
     - in
     - converter power-on, clears every register
   * - ``sclk``, ``cs_n``, ``sdio_in``
     - in
     - the bus as seen at the converter's pins
   * - ``sdio_out``, ``sdio_oe``
     - out
     - read data and its enable
   * - ``pattern_mode``, ``pattern``
     - out
     - the active test mode is the user pattern, and the 12-bit pattern
   * - ``test_mode``
     - out
     - the active ``TEST_MODE`` value
   * - ``write_count``, ``read_count``, ``update_count``
     - out
     - complete write and read frames, and ``TRANSFER`` writes with bit 0 set
   * - ``cut_count``, ``error_count``
     - out
     - frames ended before the 24th bit, and frames that break the format
       (SCLK high at select, nonzero bits after the read flag, more than 24
       bits)

The lane driver sends ``pattern`` on both channels while ``pattern_mode`` is
high.

Verification of the sequencer
"""""""""""""""""""""""""""""

``tb/sequencer/run.sh`` runs ``capture_seq`` with ``cfg_bus``, three converter
models and a stand-in for each capture unit, which aligns 51 gear cycles
after the converter starts sending 0xE38, keeps its alignment when the
converter returns to normal output and drops it on a slip or a converter
reset. The script exits non-zero on any failure. It covers:

- power-on with three converters at once, and three slips at once, each with
  12 transfers in strict rotation and the bound above (54.2 µs in the
  bench);
- a host command in the same cycle as a sequencer command (the sequencer goes
  first, the host command stays pending and completes with the right read
  data), and a slip during a host transfer (not cut);
- three slips under continuous host reads (bound 107.0 µs in the bench);
- a ctrl reset in the middle of a sequencer transfer and one during the
  settle time, a slip during the settle time, a reset of one converter during
  training, a power-on reset during training and one with the converters
  running, whose first writes meet the end of the bus reset;
- a sequencer write accepted in the first cycle after a ctrl reset ends;
- a converter that loses its entry writes, which must get them again after
  91 µs;
- a converter reset of 16 cycles inside a transfer to that converter, once
  in an entry write and once in an exit write, after which the sequencer
  must show neither training nor trained in the first cycle, send the four
  entry writes from the first once the transfer has finished and count one
  more training;
- on every return to normal output, that the capture is aligned and that the
  exit began only after 256 cycles of alignment;
- no SDIO contention and no format error over the whole run.

.. list-table::
   :header-rows: 1

   * - Case
     - train_req to aligned
     - train_req to normal output
   * - three slips at once
     - 53.5 µs
     - 79.8 µs
   * - three slips at once, host reading all the time
     - 103.5 µs
     - 155.9 µs

The same bench runs in Icarus, four-state, and the script then plants four
faults in copies of the sources and requires the bench to fail on each: no
repeat of a transfer cut by a ctrl reset, fixed-priority arbitration, a
settle time of two cycles, and a nonzero bit after the read flag in the
``cfg_bus`` frame.

Synthesized alone with ``synth_ecp5``, ``capture_seq`` takes 263 LUT4 and 33
CCU2C (329 LUTs) and 111 flip-flops, against 245 LUT4 and 108 flip-flops
before the restart flag.

The following are not covered yet.

- A converter reset that ends before a sequencer transfer to that converter
  does (the restart flag).
- The register map is assumed, and nothing reads a converter register back
  to confirm a write.
- The stand-in capture switches on the pattern at once. A converter that
  needs time after ``TRANSFER`` only delays ``aligned``. A converter that
  never sends the pattern is sent the entry writes every 91 µs, with
  ``training`` set and no interrupt.
- The real capture unit is not in the bench, so its search time and its slip
  monitor after alignment are taken from the capture bench.
