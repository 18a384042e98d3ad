Tracking, inversion and equalizer
---------------------------------

Each sector has one tracking unit. It stores every symbol that leaves the
engines, keeps the ones the estimator classifies as data, and equalizes them
with a per-bin 2x2 zero-forcing inverse W of the channel H. Before each symbol
it measures the common phase and the timing slope on the 192 pilots, and after
slicing it updates H from its own decisions and forms a new W, so the channel
is tracked through the frame. The model is ``model/tracker.py``
(``TrackerModel``, fixed and float), and the RTL is ``rtl/tracker.sv`` with the
sub-modules ``trk_datapath``, ``trk_inverse_lane``, ``trk_noise``, ``trk_cmul``,
``trk_mult``, ``trk_cordic``, ``trk_delay``, the package of rounding helpers
``trk_math`` and the generated table package ``trk_tables`` (``python3 -m
model.tracker rtl/trk_tables.sv``).

Ports
^^^^^

The bin, classification, H store and equalized-symbol ports follow the
interface note. The unit adds the following.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Meaning
   * - ``sector_rst``
     - 1
     - sector soft reset from a ``proc`` register, same effect as ``rst``
   * - ``bin0_*``, ``bin1_*``
     - as ``bin_*``
     - bins of antenna 0 and antenna 1
   * - ``overrun_count``
     - 16
     - symbols dropped because both store slots were busy, wraps
   * - ``MU_SHIFT``
     - parameter
     - LMS step 2^-MU_SHIFT, 3 in the product
   * - ``NOISE``
     - parameter
     - 1 builds the noise-variance field and sends quads, 0 (the default)
       sends the bin words alone (Noise field in the RTL)

Operation per data symbol
^^^^^^^^^^^^^^^^^^^^^^^^^

The datapath takes one bin every four cycles (a slot) through a pipeline of 36
slots (X0 to X35). A data symbol makes three passes over the stores.

- Pilot pass. The 192 pilots are read in the order m = 0, 96, 1, 97 and so on.
  Each is rotated by the phase predicted from the previous symbol, and its
  correlation c_m with H p (p the pilot values of both layers) is summed into
  A. Each pair adds c_(m+96) conj(c_m) into B.
- Fit. A shift-and-add CORDIC gives the angles of A and B. The residual phase
  is the angle of A, the residual slope is the angle of B over 769 bins (pilot
  m + 96 is 769 bins above pilot m, across DC). Both are added to the running
  phase and slope of the frame.
- Main pass. The header word goes out first, then the 1,536 bins in ascending
  used index. Every bin is rotated by the phase at its bin k, equalized
  (s = W y), sliced, and used to update its H (pilots with their known values),
  and a new W is formed from the updated H. Data bins go to the output FIFO.

The pilot pair spans half the band. A slope from adjacent pilots is scaled by
96 to reach the band edge, and in the model it cost 3 dB of EVM on
Pedestrian B.

The running phase and slope restart at zero when a new estimate is in use, so
H stays anchored to the training estimate and the pilots only measure what
changed since the previous symbol. A residual that stays small keeps the fit
close to linear, and the unweighted centre of the pilots sits at k = 0.5.

Formats
^^^^^^^

.. list-table::
   :header-rows: 1

   * - Value
     - Format
     - Scale
   * - y, rotated y
     - s18 I and Q
     - transform output
   * - y in mantissa units
     - s18
     - y * 2^(2 - e), e the bin's H exponent
   * - H entry (store)
     - s13 mantissa, 4-bit exponent e per bin
     - interface H word, H = m 2^e
   * - W entry (store)
     - s13 mantissa, 4-bit exponent f per bin
     - W of the mantissas, M^-1 = w 2^-(f + 11)
   * - equalized value
     - s12
     - 1024 per unit-power point
   * - decision value
     - s16, level times C
     - C = round(2^14 / sqrt(2(M - 1)/3)), 11585 for QPSK down to 1257 for 256-QAM
   * - phase, slope
     - 24 bits
     - 2^24 per turn, sine table indexed by the top 12 bits
   * - sine table
     - 1,024 entries, 17 bits unsigned
     - 2^16 sin(2 pi (i + 0.5) / 4096), one EBR read on both ports

The W word has the layout of the H word: w00 real in the top 13 bits, w11
imaginary above the 4-bit f. Because W is the inverse of the mantissa matrix M,
the H exponent cancels and the equalizer works on y in mantissa units:
s = (w y_m) 2^-(f + 3), rounded and saturated to s12.

Every rounding is half up (add half an LSB, shift right). Where a rounding is
followed by a saturation, the RTL shifts first and adds the rounding bit as a
short increment, and where a sum of products is rounded, the half LSB rides on
the first product. Where the rounded value goes straight into an addition (the
error, the LMS update and the scaled slope span), the rounding bit rides on an
extra low bit of that adder instead. All of these give the model's result
exactly.

Update and inverse
^^^^^^^^^^^^^^^^^^

- Slicer. Each part v of s gives the level 2 floor(v K / 2^20) + 1, clipped to
  the constellation, with K = round(2^20 sqrt(2(M - 1)/3) / 2048).
- Error. e = y_m - round(M d 2^-12), saturated to s18 (d in decision values).
  The symbol-domain slicer error for the later noise-variance field is
  s - d / 16 per layer. The decision d is in the stage X9 registers and s in
  X7, so the field needs s carried two stages, a subtraction, a square and a
  per-bin store there.
- LMS. M += round(e conj(d) 2^-(16 + MU_SHIFT)) for all four entries.
- Block exponent. If a new mantissa leaves s13, all eight are halved and e
  rises by one (saturated at 15). If all eight fit in s11 and e > 0, they are
  doubled and e falls by one. One step per symbol is enough because H moves
  slowly.
- Determinant. det = m00 m11 - m01 m10 is shifted to 17 bits (dm, shift sh).
- Reciprocal. q = |dm|^2 lies in [2^30, 2^33] and is shifted to 17 bits (qh)
  with its leading one on top. The next six bits index a 64-entry seed
  r0 = round(2^22 / (64 + i + 0.5)), and one Newton step,
  r1 = r0 floor((2^33 - qh r0) 2^-16) 2^-16, gives about 16 correct bits.
- Adjugate. P = adj(M) round(conj(dm) r1 2^-16) is normalized to s13 with the
  exponent f = bits(q) + sh - bits(P).

A bin whose f would be negative has a condition number above about 2^12. Its W
is set to zero and the header reports it, so such a bin gives a zero symbol
rather than a saturated one. A singular bin (det = 0) is treated the same way.

Pipeline and multipliers
^^^^^^^^^^^^^^^^^^^^^^^^

Six complex multipliers run one operation per cycle, so each serves four
operations per slot. The operands of a unit are selected by
the slot phase, and results land three cycles later in the next stage's
registers. A stage may read such a late result only when it loads the stage
after it. The W tail (X34) shares one pair of shifters over the four phases,
so the last pair of W mantissas is ready on phase 1 of X35 and W is written on
phase 2. The renormalized H mantissas are formed in the same way, pair k on
phase k of X15. A pair is replaced only after the H write (phase 0) and the
determinant unit (phases 0 and 1) of X16 have read the previous bin's pair.
The mantissas of two bins share one register. Pair k of the bin in X14 is
written on the cycle on which the bin in X15 hands its pair k to the
rounding, so grow and shrink are formed from a complete register at the end
of X14.
The determinant is scaled to 17 bits by one shifter, the real part on phase 1
of X18 and the imaginary part at the end of the slot.

Each section of the pipeline (store addressing, rotation, pilots,
equalization, error, update, determinant, inverse) and the operand selects
of the rotation, update and adjugate units count the slot phase in a
counter of their own, equal to the others on every cycle, so that synthesis
shares no phase decode between distant stages. On routed seed 1 such a
shared decode carried the worst proc_clk path (98.7 MHz) across 41 tile rows.
One ``adv`` register still enables the pipeline. With a copy of it per
section (nine enables instead of one), the placer's strict legalization of
the whole image had not finished after 20 minutes on any of four seeds, so
the copies were left out. Without them it finished in about 10 minutes on
four seeds of four, but the same stall was also seen on two of three seeds
of a netlist with only the transform engine change, so the copies are not
proven to be its cause.

.. list-table::
   :header-rows: 1

   * - Unit
     - Phase 0 and 1
     - Phase 2 and 3
   * - rotation
     - y0 and y1 times the phasor (X1)
     - Newton steps qh r0 (X22) and r0 e2 (X24)
   * - zero forcing
     - y0 w00, y1 w01; pilots y conj(H p)
     - y0 w10, y1 w11; pilots the slope term in two halves (X7)
   * - error
     - m00 d0, m01 d1
     - m10 d0, m11 d1
   * - update
     - e0 conj(d0), e0 conj(d1)
     - e1 conj(d0), e1 conj(d1)
   * - determinant
     - m00 m11, m01 m10 (X16)
     - |dm|^2 (X19), r1 conj(dm) (X26)
   * - adjugate
     - a00 g, a01 g
     - a10 g, a11 g

Every unit uses three MULT18X18D, forming b_re (a_re + a_im), a_re (b_im -
b_re) and a_im (b_re + b_im), with the sums ahead of the operand registers.
The update multiplies by conj(d), so both sums of b change sign and the
a_re product is subtracted, and no decision is negated. The sums of b parts
must fit 18 bits. The error and determinant units keep the sum of a parts in
18 bits too, because the H mantissas, the decisions (below 2^15), dm (below
2^16) and r1 (below 2^17, paired with a zero part) all qualify.

In the other four units the a operand is a full 18-bit value (y, y in
mantissa units, the error and g), so its sum s takes 19 bits. The
MULT18X18D takes h = floor(s / 2), and the odd part (s - 2h) b_re is added to
the doubled product together with the output sums. This keeps the carry chain
that a 19-bit operand needs out of the multiplier's cycle. The b operands stay
within 18 bits for their sums: the phasor (the magnitudes of cos and sin add
up to less than 2^17), W, H p, the decisions and the adjugate entries. The
sign of an adjugate entry is put on g, whose parts stay below 2^17 in
magnitude because dm stays within 2^16 and r1 below 2^17. The Newton factors
r0 and e2 go on b as imaginary parts, so their products are the imaginary
results.

The pilot slope term c_(m+96) conj(c_m) has full 18-bit parts on both sides.
The zero-forcing unit forms it on the idle phases 2 and 3 of the pilot pass,
as c_(m+96) c_m,re and c_(m+96) (-j c_m,im), with c_(m+96) as a. The symmetric
limit of c keeps -c_m,im within 18 bits. The pair is taken in X7, where c is
formed, so c is not carried further. Both halves are added into the slope
sum, on phases 1 and 2 of X8. No main or inversion bin is in X4 while a pilot
is in X7, because the fit lies between the passes. The |dm|^2 and r1 conj(dm)
steps take their results from the cross products (a = dm, b = (dmi, dmr), and
a = (0, r1)), so neither operand is negated. One more MULT18X18D forms the
slicer products for the four parts of s, 19 in all.

Every multiplier is a ``trk_mult``, whose operand and product registers are
those of the MULT18X18D (``dsp_mult``).

The slicer registers floor(v K / 2^20) together with its two clip tests
(q >= 2^m and q < -2^m for the modulation m). One shared table then turns the
clipped level into its decision value as it is stored, once per phase,
instead of four tables at X9. The slicer reads a registered copy of the
modulation, because the pass control sits away from the datapath. The
control changes the modulation only when it takes a symbol, with no main
bin between issue and X9, which an assertion of the datapath checks on
every cycle of the benches.

Stored words are not carried down the pipeline. The H store's read port is
idle for three of the four cycles of a slot, so it is read once per phase.

.. list-table::
   :header-rows: 1

   * - Phase of the read
     - Bin at
     - Word lands
     - Used by
   * - 0
     - X27
     - phase 2 of X27, then held through X28
     - adjugate, from the H written at X16
   * - 1
     - X8
     - phase 3 of X8, taken into X9
     - error unit, H d
   * - 2
     - X0
     - phase 0 of X1
     - rotation exponent and H p (X1 to X3)
   * - 3
     - X12
     - phase 1 of X13
     - LMS update

Every store word goes into a register with at most a multiplexer in front,
because nextpnr-ecp5 times every DP16KD with the figures of an unregistered
read (4.1 ns from the clock, also with REGMODE OUTREG). The X8 read therefore
lands a cycle before the error unit needs it, and the mantissas of the X0 read
are registered before H p is formed. The W store is read once, for the bin in
X3. Note that the X27 read returns the updated H, so the inverse is formed
from exactly the word that was written. The read address is registered a
cycle ahead, so the store address comes from a flip-flop.

The used index rides with the bin's metadata up to X3. From there it goes
through a 16-word ring of distributed RAM (three TRELLIS_DPR16X4), written as
the bin leaves X3 and read for X8 on phase 0, for X12 on phase 2 and for X15
on phase 3. The X15 word is registered as the H write address of X16. Ring
words of slots without a bin are read but never used. Main and inversion
passes issue every index once and in order, so X26 and X35 count the main and
inversion bins that leave them, wrapping at 1,536. From X17 on, the valid bit
of the metadata marks only main and inversion bins, so the mode is not carried
there. ``busy``, which is read only at the end of a main or inversion pass,
still sees every bin, because pilots leave the pipeline during the fit. The
long delays of y in mantissa
units to X10, of the 17-bit determinant to X26 and of the exponent base to X30
sit in distributed RAM (``trk_delay`` with a 16-word ring), and so does the
unscaled inverse from X29 to X34 (a 32-word ring for its four pairs). A
``trk_delay`` ring counts its pointer modulo the delay and never writes word
15, which keeps its power-up zero. Until the delay has filled after reset the
ring reads word 15, so its output is exactly that of a cleared shift register.
The decisions to X12 and the singular flag stay in flip-flops, because a
distributed RAM word costs a LUT per bit and these delays are too short or too
narrow to pay for it. The X27 read of H is loaded on phase 2 and still holds
the bin of X28 on phases 0 to 2, so only m00, which the adjugate unit takes on
phase 3, is copied at the end of X27.

Inversion pass, two bins per slot
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The inversion pass forms W for a pair of bins in every slot, so that the
estimate is in use within two symbol periods at the grade 7 clock (Sizes and
margins, Grade 7 processing clock). The slot keeps its four phases, and the
even bin 2i goes down the pipeline exactly as before (lane A). The odd bin
2i + 1 (lane B) rides with it, with its own registers from X16 to X35, and
takes its products from the units that the inversion pass leaves idle. Every
value of the odd bin is formed by the same arithmetic as that of the even
bin, so the results are exactly those of the model.

The pass issues 768 slots with ``used`` = 2i, the last at 1,534, and the
bin's metadata carries a ``pair`` bit. The counters at X26 and X35 step by
two for a pair and wrap when the odd index reaches 1,535, so they give the
even index, and lane B's address is the same with bit 0 set. The pass runs
only on an empty pipeline and the next pass starts only after it has
drained, so a register ``pair_pass`` (set by the first inversion issue,
cleared when the pipeline is empty, cleared by reset) selects the lane B
duties below for the whole pass, including the drain.

.. list-table::
   :header-rows: 1

   * - Product
     - Lane A unit, phase, result taken
     - Lane B unit, phase, result taken
   * - m00 m11, m01 m10
     - determinant, 0 and 1 of X16, phase 3 of X16 and phase 0 of X17
     - error, 0 and 1 of X16, the same edges
   * - \|dm\|^2
     - determinant, 2 of X19, phase 1 of X20
     - error, 2 of X19, phase 1 of X20
   * - r1 conj(dm)
     - determinant, 3 of X26, phase 2 of X27
     - error, 3 of X26, phase 2 of X27
   * - qh r0
     - rotation, 2 of X22, phase 1 of X23
     - rotation, 1 of X22, phase 0 of X23
   * - r0 e2
     - rotation, 3 of X24, phase 2 of X25
     - rotation, 0 of X24, phase 3 of X24
   * - g m11, -g m01, -g m10, g m00
     - adjugate, 0 to 3 of X28, phase 3 of X28 to phase 2 of X29
     - zero forcing, the same phases and edges

Each lane B product has the operands of its lane A twin on a unit of the
same kind. The error unit, like the determinant unit, has three multipliers
and 18-bit sums of parts for both operands (mantissas, dm below 2^16, r1
below 2^17 alone in its operand), and the zero-forcing and rotation units
take the 19-bit sum of parts of a as the adjugate and rotation units do. On
the zero-forcing unit the sign of an adjugate entry goes on the mantissa (b)
instead of on g, which gives the same product. Lane B takes every result
from the unit's own output registers, at full width (37 bits), into
registers of its own, and none of the main-pass sums of those outputs is
used.

The operand selects in front of the multipliers do not change. Lane B's
operands are loaded into the 18-bit registers that those selects already
read, and in the pair pass these loads take priority over the stage loads:

- error unit: at the end of X15 ``hm_9`` takes m00 and m01 and the decision
  registers take m11 and m10 of the odd bin in X15, from an H read on phase 1
  (the read of X8 in a main pass). Its address is the ring word of the bin in
  X15 with bit 0 set. At the end of phase 1 ``hm_9`` takes dm of X19 and
  (0, r1) of X26, and the decision registers (dmi, dmr) of X19 and dm of X26
  (``hm_9`` is 18 bits wide, as the decision registers are).
- rotation unit: at the end of X23 ``y0_1`` takes (r0, 0) and ``nsin1`` e2 of
  the bin entering X24, and ``cos1`` is cleared. At the end of phase 0
  ``y1_1`` takes (qh, 0) and ``nsin1`` r0 of X22. The X22 product lands on
  phase 0 of X23, and e2 is formed from it on phase 1, a cycle ahead of the
  edge that needs it.
- zero-forcing unit: ``ymr`` takes g of the bin entering X28, rounded as for
  lane A. The b operand is registered a cycle ahead as now and takes m11,
  -m01, -m10 and m00 of the odd bin, which an H read on phase 2 (the read of
  X0 in a main pass) fetches in X26 and ``hm_1`` holds from phase 1 of X27.
  m10 and m00 are copied at the end of X27, because ``hm_1`` is reloaded on
  phase 0 of X28.

The borrowed units feed the main-pass datapath, whose results are not used
in the pass: equalized words, the clipped flag and the pilot sums are taken
only for main and pilot bins. The exception is the LMS update of lane A,
which must leave H unchanged. The decision delay therefore takes zeros
during ``pair_pass``, so every update product of the pass is zero, as it is
with one bin per slot. The phasor bound (|cos| + |sin| < 2^17) is checked
only for main and pilot bins, and the sum-of-parts checks cover every lane B
use.

Both lanes are instances of ``trk_inverse_lane`` (``even_lane`` and
``odd_lane``), which holds everything of one bin from the X17 product
registers to the W mantissas: the determinant sizing and shifter, the seed
table, the Newton and rounding registers, the fold, the exponent and clamp
stages, the delays (determinant, exponent base, singular flag) and the
unscaled-inverse ring (64 bits by 32 words). The instances differ in their
product sources and phase copies (the determinant or the error unit, the
adjugate or the zero-forcing unit) and in the parameter ``LATE``. Lane B's
ring is read with lane A's pointers on the same cycle and, with ``LATE``
set, the word is registered once more, so its W shifter runs one cycle
behind lane A's and its last pair is ready on phase 2 of X35. W is written
for bin 2i on phase 2 and for bin 2i + 1 on phase 3, two writes per slot. The W-clamped status bit takes the
clamp of either bin.

The pass issues 768 slots and drains 35, and the bench measures the last W
write 3,213 to 3,216 cycles after ``est_done`` and the first data symbol of
the late frame taken 3,224 cycles after it, against 6,288 with one bin per
slot. Lane B costs no multiplier and no block RAM. Synthesized alone
(``tb/tracker/synth.sh``), the unit grows from 5,580 to 7,209 LUT4, from
5,662 to 6,802 flip-flops and from 77 to 120 TRELLIS_DPR16X4. With the two
lanes as instances of one module the gate netlist ahead of LUT mapping has
the same count of every cell type, and the LUT mapping gives 7,136 LUT4 in
place of 7,209. The flip-flop, carry, block RAM, multiplier and distributed
RAM counts are unchanged.

Symbol store and classification
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The store has two slots of 1,536 bins per antenna (s18 I and Q, 12 EBR). A
slot moves through free, filling, full, data and busy.

- ``bin_first`` on a port joins the slot that is filling with the same
  sequence number, or takes a free slot. With none free the transform is
  dropped, the symbol is counted once in ``overrun_count`` (one cycle after
  the flag, from a register of its own) and the overrun flag is raised. The other antenna's transform of that symbol is refused too,
  without a second count.
- ``bin_first`` on a port that was filling a slot abandons that slot.
- A slot is full when both ports saw ``bin_last``. The classification of its
  sequence number makes it a data slot, or frees it. The classification must
  come at least one cycle after the later ``bin_last``, and one that finds the
  symbol incomplete frees the slot.
- The pass control takes the older eligible data slot (by sequence number),
  reads it through the three passes and frees it when the last W is written.
  Eligibility and age are registered, so a slot is taken one cycle after it
  qualifies.

Guard and DC bins are never written. The two ports may write on the same cycle
and into the same slot. The bin ports and the classification are registered
on entry, and every slot decision reads the registered slot state. In the
top level the bins reach the unit through a register copy of its own, one
cycle after the engine, so the used-index function of the entry stage reads
only this unit's registers.

Every store (``trk_store``) has a low part of 2^n words and a high part of
half as many, each word split over EBR that are instantiated as DP16KD, with
port A writing and port B reading through its output register (REGMODE
OUTREG). The read word therefore arrives two cycles after its address, and a
registered address bit selects the part, so the store multiplexer is a
two-way one with a single select.

.. list-table::
   :header-rows: 1

   * - Store
     - Low part
     - High part
     - EBR
   * - H, W (1,536 x 108 each)
     - 1,024 words, six EBR of 1,024 x 18
     - 512 words, three EBR of 512 x 36
     - 9 each
   * - symbol, per antenna (3,072 x 36)
     - 2,048 words, four EBR of 2,048 x 9
     - 1,024 words, two EBR of 1,024 x 18
     - 6 each

The symbol store is addressed by slot times 1,536 plus u. A write above the
last word is dropped, and a read there returns a word of the high part, which
no user of the stores reads. The store words feed the datapath's registers
directly, which take a word on a known phase, so every read reaches the
datapath two cycles after its address (the same as ``est_rdata``).

The stores use neither the block RAM resets nor output registers in logic.
The banks used to be three per store, with their output registers in logic,
each cleared through its own synchronous reset when its bank was not
addressed, so that the bank multiplexer was an OR. Those registers were 864
flip-flops on 12 reset nets. With the banks cleared through the block RAM's own reset instead,
the static placer of the whole image left 17% of its RAM group overlapping
after more than 2,000 iterations (every block RAM of the device is in use).
The whole image has not been placed with the output registers in the EBR.

A read and a write of the same address on one cycle give an undefined read
word. In the datapath this happens only when the stages between the writer
and the reader hold no bins, and the read word is then discarded. The symbol
store writes only a filling slot and, during a pass, reads only the busy one.
The estimator must not read the bin it writes on the same cycle. The RTL
simulation model of ``trk_store`` returns the old word, and so does
``sim/gate/DP16KD.v``.

Grant and frames
^^^^^^^^^^^^^^^^

A data slot carries the epoch in which it was classified, and the epoch
toggles when ``est_req`` rises. W belongs to one epoch. The unit raises
``est_gnt`` only when it is idle and no data slot of the previous epoch is
left, so every data symbol of the previous frame has been equalized and its H
reads are over. While granted, the estimator owns both H ports and W is
invalid. H is then written at ``est_addr`` and read at ``est_raddr`` on every
cycle, so ``est_rdata`` follows ``est_raddr`` by two cycles whether or not
``est_re`` is high. A read and a write of different bins may share a cycle,
which the estimator's read-modify-write needs. After ``est_done`` the
inversion pass reads every H and writes W, and the phase and slope restart at
zero. Data slots of the new epoch become eligible four cycles later, because
a symbol that waited through the grant is taken on the first idle cycle and
its start phases are registered from the cleared phase and slope. If
``est_req`` rises while W was never valid, old data slots are freed at the
grant.

The estimator must not raise ``est_req`` before it has classified the last data
symbol of the previous frame. An assertion (not synthesized) fails if
``est_we`` is seen while a data symbol's passes are running.

Noise variance
^^^^^^^^^^^^^^

The unit estimates the variance of the equalizer's error in every data bin
and layer from its own decisions, and sends it with the bins as a 6-bit
field. The decoder weights its soft decisions with it. Zero forcing makes
this variance very uneven across bins, because an ill-conditioned bin
amplifies the noise of both antennas.

- Error. For each layer, e = sat16(16 s - d) in I and Q, with s the s12
  equalized value as sent and d its decision value (s16). The error is in
  units of 1/16 LSB of s, and each part saturates to s16 (two unit-power
  amplitudes).
- Power. p = e_I^2 + e_Q^2, at most 2^31 (both parts at -2^15). With the
  slicer's decisions |e| stays below 21,200 on data bins, so the saturation
  never acts there and p stays below 2^30.
- Logarithm. For p >= 1 with leading one at bit n, x is the five bits below
  it (zero-filled when n < 5) and l = 256 n + T[x], with
  T[x] = round(256 log2(1 + (x + 0.5) / 32)). For p = 0, l = 0. So l is
  256 log2 p within 6/256 = 0.0234 octaves, in 13 bits.
- Average. Each data bin and layer holds a 13-bit state V, the running mean
  of l. At the c-th data symbol since the unit's last reset or the last
  change of modulation,
  V becomes V + floor((l - V + h) / 2^k), with k = 0, 1, 2, 2, 3, 3, 3, 3 for
  c = 1 to 8 and k = 4 from c = 9 on, and h = 2^(k - 1) (0 for k = 0). The
  first symbol sets V = l, the next seven approximate a plain mean, and from
  then on V is an exponential mean with a time constant of 16 symbols.
- Field. A bin's field in the symbol of count c is formed from V before that
  symbol's update, so it never contains the error of the symbol it is sent
  with. It is code = clamp(floor((3 V - 6,912) / 256), 0, 62), and a code at
  or above the fold code F of the symbol's modulation is sent as 62, with
  F = 46, 39, 33 and 27 for QPSK, 16-, 64- and 256-QAM. Code 63 means no
  estimate: it is sent in every bin while c <= 8, so the first eight data
  symbols after a reset or a change of modulation carry none, and in every
  bin whose W in use is zero (a clamped or singular bin, Update and
  inverse).

The mean of log p is log2 of the variance less gamma / ln 2 = 0.833 octaves
(gamma the Euler constant) when e is complex Gaussian, and the constant
6,912 puts that correction back. Code v therefore stands for a variance of
2^((v - 54) / 3) relative to a unit-power point (1024^2 LSB^2 of s), in steps
of 1.003 dB from -54.2 dB (code 0, and anything below) to +8.0 dB (code 62,
and anything above, or at or above the fold code). The average in the log domain costs about a third more
spread than a linear mean of the same time constant, and needs no divider or
wide store. With k = 4 the spread of one estimate is about 1.0 dB for
Gaussian errors in the steady state, and 1.3 dB over symbols 9 to 46 of
the first frame after a reset (``runs/noise-variance.md``).

- Pilots carry no field, and their errors are not averaged. The store is
  addressed by used index, so the pilot words are unused.
- A bin whose W in use is zero has its state set to 8,191 (above code 62)
  in every symbol, so that a bin that comes out of the clamp starts from a
  high estimate and falls with the time constant.
- The slicer takes the nearest point, so once the noise reaches the decision
  spacing the error folds into the decision cell, and its variance can
  never exceed 1 / (M - 1) of a unit-power point for M-QAM (-24.1 dB for
  256-QAM). The field would then read low exactly where the decoder most
  needs a high variance (``runs/noise-variance.md``). F sits 3 dB below that
  ceiling, at 1 / (2 (M - 1)), so every estimate that folding can have pulled
  down is sent as 62, which the decoder reads as a bin to trust least.
  Estimates just below F can still be pulled down: with 256-QAM at 30 dB,
  9.9% of the values left unflagged have a truth above the fold level and
  read up to 3 dB low, while 72% of all values are flagged
  (``runs/noise-variance.md``).
- The modulation changes only at a frame's T1, where the estimator latches
  it. A change restarts c, because the fold moves with the modulation.
- A new training estimate does not restart the average. The variance after
  the equalizer follows the channel, which moves little between two frames,
  so a restart would only leave the first symbols of each frame with a poor
  estimate. ``runs/noise-variance.md`` shows the step at the frame boundary.
- Decision errors make the error smaller than the noise, because the slicer
  takes the nearest point, so the field reads low when the decisions err
  (256-QAM at 20 dB in ``runs/noise-variance.md``).
- ``rst`` and ``sector_rst`` set c to 0. The store keeps its contents, which
  the first data symbol overwrites.
- The field travels from the tracking unit in quads of a noise word and four
  bin words. The link sends the 12 noise words of a cell right after its
  header word, ahead of the 48 bin words, so the decoder has the weights of
  a cell before its values (interface note, Cells).

Noise field in the RTL
^^^^^^^^^^^^^^^^^^^^^^

The field is a build option. ``darter_top`` passes its parameter ``NOISE`` to
the three tracking units and to the link. With ``NOISE`` = 0, the default and
the setting of the image, the unit has no ``trk_noise``, no noise store and no
extra multiplier, and it sends the header and 1,344 bin words as before. With
``NOISE`` = 1 the unit sends the header and 336 quads, and the link sends
format 1 cells. The image cannot hold the field yet, because the store needs
9 more block RAMs than the device has free and the image's LUT slots are
nearly all packed (Sizes and margins, ``runs/room-2.0.md``).

``trk_noise`` runs beside the main pass. It reads a bin's two states with the
bin's other store words near X0 and writes them back after X11, so the field
sent with a bin is formed from the state before the symbol's update. Its slot
phase is a register of its own, like those of the other sections, and an
assertion compares it with the datapath's phase.

.. list-table::
   :header-rows: 1

   * - Stage
     - Step
   * - X0
     - noise store read at the bin's used index, the W store read a second
       time on phase 3
   * - X1
     - both states V taken at the end of X0. The W word lands on phase 1 and
       is folded to a zero flag on phases 1 and 2
   * - X2
     - floor(3 V / 256) of both layers
   * - X3
     - codes final as the bin enters, shifted into the noise word of its quad
   * - X7
     - noise word pushed on phase 1 when the quad's first bin is in X7, ahead
       of that bin word on phase 3
   * - X8, X9
     - s carried, then e of one part per phase from s and the X9 decisions
   * - X9, X10
     - squares on the unit's 20th multiplier, power of layer 0 on phase 0 of
       X10 and of layer 1 on phase 2
   * - X10, X11
     - logarithm in three register steps: the highest non-zero byte with five
       bits below it, then the leading one and x, then 256 n + T[x]
   * - X11
     - l - V, then the new state with its rounding bit on an extra low bit of
       the adder, layer 0 on phases 0 and 1 and layer 1 on phases 2 and 3
   * - X12
     - store write on phase 0

The code is formed as floor(3 V / 256) - 27, because 6,912 is 27 x 256. It
is 0 below 27, and at or above 27 + F it is 62, which covers the clamp at 62
as well because F is at most 46. The W in use is zero exactly when the bin
was clamped, so the zero flag is the NOR of the 104 mantissa bits. The OR is
registered in groups of four bits first, because a store word may have at
most a multiplexer in front of its first register. p reaches 2^31 when both
parts of e saturate at -2^15, so the power register has 32 bits, and l still
fits 13 bits.

c counts the main passes (bin 0 leaving X0) and saturates at 9, where k stays
4. It restarts at 1 when the modulation of the symbol differs from that of
the previous one, and ``rst`` and ``sector_rst`` clear it. The modulation and
its fold code are latched with c, because the control takes the next symbol
while the last bins of the previous one are still in the pipeline. Code 63 is
sent while c <= 8 and for a zero W, and a bin with a zero W has both states
set to 8,191.

The store is a ``trk_store`` of 1,536 x 36 bits with the two 13-bit states in
bits 25:0, layer 0 on top, in three DP16KD. It is read once per slot for the
bin in X0 and written once for the bin in X12. The states are not read again
for the update. They ride from X1 to X11 with the zero flag and the used index
in a ``trk_delay`` ring of 38 bits in distributed RAM. The X0 read and the X12
write are of different bins of one pass, and a bin's words are read again
only in the next main pass. Assertions of the unit check the noise store word
and the second W word on the cycles a bin takes them.

The squares take one more MULT18X18D per unit, 20 in all. It squares e_I and
e_Q of layer 0 and then of layer 1 on the four phases of X9, both operands
from one 16-bit register. The rotation unit's products on phases 2 and 3 of a
main slot multiply by zero during the Newton steps, and could take the
squares instead, but that change is not made.

A quad's noise word enters the FIFO ahead of its first bin word, so its four
fields must be known when the first bin reaches X7. With ``NOISE`` = 1 the
issue therefore treats a quad as one unit:

- The first data bin of a quad is issued only when the words reserved leave
  room for five (at most 11 of 16 reserved), and it reserves all five.
- The other three bins, and a pilot between them, are issued in the
  following slots without a test.

The last bin of a quad is then issued at most four slots after the first, so
it enters X3 no later than the first enters X7, and the next quad's last bin
enters X3 after the push. An assertion of ``trk_noise`` checks on every push that
exactly one word more has been gathered than pushed. The header still
reserves one word, and back-pressure on ``eq_ready`` still only spaces the
issue.

Out of context, with the commands of ``flow/units.sh`` (``read_slang`` of
every RTL file, ``synth_ecp5``, nextpnr-ecp5 at speed 8 and 150 MHz, seed 1,
static placer), one unit measures as follows. The first column is the base
of ``runs/tracker-size.md``, before the sine table went into one block.

.. list-table::
   :header-rows: 1

   * - Resource
     - ``runs/tracker-size.md``
     - ``NOISE`` = 0
     - ``NOISE`` = 1
     - Growth over ``NOISE`` = 0
   * - LUT4
     - 7,209
     - 7,169
     - 7,644
     - 475
   * - CCU2C
     - 1,446
     - 1,446
     - 1,511
     - 65
   * - LUT slots (LUT4 + 2 CCU2C)
     - 10,101
     - 10,061
     - 10,666
     - 605 (6.0%)
   * - TRELLIS_COMB after packing
     -
     - 11,363
     - 12,068
     - 705
   * - TRELLIS_DPR16X4
     - 120
     - 120
     - 130
     - 10
   * - Flip-flops
     - 6,802
     - 6,802
     - 7,266
     - 464 (6.8%)
   * - DP16KD
     - 32
     - 31
     - 34
     - 3
   * - MULT18X18D
     - 19
     - 19
     - 20
     - 1
   * - Fmax, seed 1
     - 133 MHz
     - 140.9 MHz
     - 135.5 MHz
     -

Against ``runs/tracker-size.md`` the unit with the field has 565 LUT slots,
464 flip-flops, 2 block RAMs and 1 multiplier more, within the tenth that the
field may take (about 990, 660, 3 and 1). With both settings the worst
path runs from the pointer of the determinant delay ring into its
distributed RAM, and no path of ``trk_noise`` is the worst.
``runs/noise-option.md`` has the runs.

Output and header
^^^^^^^^^^^^^^^^^

Equalized words go through a 16-entry FIFO, with ``NOISE`` = 1 the header
first and then per quad the noise word and four bin words. A bin is issued
only when the FIFO and the words already in the pipeline leave room, so
back-pressure on ``eq_ready`` only spaces the issue and never stops the
pipeline. The header is
``cls_header`` with these status bits.

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Set when
   * - 0
     - overrun
     - a transform was dropped since the previous header
   * - 1
     - W clamped
     - the W in use has at least one zeroed bin
   * - 2
     - clipped
     - a value of the previous data symbol was saturated to s12 (for the
       first data symbol of a frame, the last data symbol of the frame before)
   * - 3
     - new estimate
     - first data symbol after an inversion pass
   * - 7 to 4
     - zero
     -

Resets
^^^^^^

``rst`` or ``sector_rst`` clears the slots, the pass control (``pair_pass``
and the X26 and X35 counters included), the pipeline valid bits, the output
FIFO, the overrun count and the grant. The stores keep their contents, but
W is marked invalid, so data symbols wait until the next estimate has been
inverted. A symbol in equalization is lost, and the link sees its cell cut
short. While either reset is high no bin, classification or store write is
taken, ``est_gnt`` is low and ``eq_valid`` is low. The first bin after
``sector_rst`` falls is taken, because the unit's reset is the OR of the two
register outputs and ends with the edge that ends ``sector_rst``.

Schedule
^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - pilot pass, 192 slots and 13 to finish the sums
     - 820
   * - two CORDIC angles (two cycles per step), scaling, phase update
     - about 110
   * - main pass, 1,536 slots and 36 to drain
     - 6,288
   * - total without back-pressure, measured in the bench
     - 7,216 (56% of a symbol at 112 MHz, 70% at 89.6 MHz)

With the three sectors in step their cells keep the link busy for 75.2 us per
symbol period (Output link framer, Link budget). That is 8,422 cycles at
112 MHz and 6,738 at 89.6 MHz, both longer than the main pass, so the link
paces the unit at either clock and the main pass stretches to the link's time.
The whole symbol then takes the 928 cycles of pilot pass and fit
(7,216 - 6,288) plus the link's time, 9,350 cycles at 112 MHz (73%) and 7,666
at 89.6 MHz (75%). The bench at 20% ``eq_ready`` measured 8,108 cycles.

The inversion pass issues two bins per slot (Inversion pass, two bins per
slot) and starts on ``est_done``, so W is in use 3,224 cycles later (bench,
late frame). Counted from the timing unit's take of T2's window end, with
the engine's worst case and ``est_done`` as in the estimator section
(Schedule and deadline), W is in use after at most 8,561 + 10,364 + 3,224 =
22,149 cycles, the cycle of the estimator's bin copy in the top level
included. That is 86.5% of the 25,600-cycle deadline at 112 MHz and 98.3%
of the 22,528-cycle deadline at 98.56 MHz, the grade 7 clock. The first
data symbol of a frame waits for W, and Sizes and margins counts its latency with that wait.

Model
^^^^^

``TrackerModel(sector, fixed=True)`` has ``set_h``, ``push`` and ``classify``
as the chain uses them. ``set_h`` takes the 1,536 H words (the estimator
model's ``words``), a (mantissa, exponent) pair, or complex values, which it
quantizes itself. ``classify`` returns ``(header, data)`` per data symbol with
data (1344, 2) in s12 integers (fixed) or unquantized values on the same scale
(float). ``pilot_correction`` and ``tracking`` switch off the fit and the
update for tests.

The model always keeps the noise-variance state. With ``noise=True``,
``classify`` returns ``(header, data, codes)``, codes being the (1344, 2)
field of the symbol (integer codes 0 to 63 in fixed point). The float model
runs the same estimator with an exact logarithm and an exact mean and returns
unclamped real codes, with NaN for no estimate. It uses 7,040 in place of
6,912 because the fixed floor of (3 V - 6,912) / 256 equals the rounding of
(3 V - 7,040) / 256. A new ``TrackerModel`` stands for the unit's reset.
``noise_shift_max`` changes the final shift of 4 for studies only, and
``record=True`` keeps the W in use and the error power of every symbol for
``model/noise.py``.

Results
^^^^^^^

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - EVM fixed against float, 256-QAM, 30 dB, 3 channels x 8 symbols
     - Pedestrian B 0.000 dB, Vehicular A -0.003 dB (limit 0.5 dB)
   * - tracking, 16-QAM, 10 Hz Doppler, median error of symbols 37 to 46
     - -20.5 dB tracked, -9.6 dB untracked
   * - RTL against model, 2 frames x 3 data symbols and a late frame of 2,
       random ``eq_ready``
     - 10,760 words equal, at 20%, 50% and 100% ready
   * - RTL against model, sector reset during a symbol, then an overrun
     - 8,516 words equal, 899 lost to the reset, one overrun reported
   * - ``NOISE`` = 1, the first two stimuli, 50% ready
     - 13,448 and 10,644 words equal (1,123 lost to the reset), 2,688 and
       2,128 of them noise words
   * - ``NOISE`` = 1, 12 data symbols of 16-QAM then 12 of QPSK, clamped
       bins in four of six frames
     - 40,344 words equal, 8,064 of them noise words, at 50% and 20% ready

EVM is taken over all values with both models' outputs clipped to the s12
range. Zero forcing on these channels is heavy-tailed (half the error power in
the worst 1% of bins), so the absolute EVM is poor (-15 to -20 dB), and the
comparison is fixed against float on identical inputs.

Verification
^^^^^^^^^^^^

- ``python3 -m pytest tests/model/test_tracker.py`` checks the H word, the
  inverse, the EVM gap, the pilot correction of a carrier residue and a
  5 ppm sample-clock offset (and that the same case fails without it), the
  decision-directed tracking, a near-singular and a singular bin, the store
  overrun, the clipped bit of every header across new estimates (QPSK on a
  flat channel, two frames of data three times stronger than the training,
  then two at its level), and that ``rtl/trk_tables.sv`` matches the model. For the noise
  field it checks the table, the logarithm, the code and the fast start
  against hand-computed values, the code 63 rules, and 12 symbols with a
  singular bin and a new estimate after the seventh bit for bit against a
  plain integer rewrite of the rules above.
- ``tb/tracker/run.sh`` runs the Verilator bench against the model with random
  back-pressure and a late second antenna. A second build with ``NOISE`` = 1
  runs the first two stimuli and a third with more than eight data symbols of
  one modulation, a change of modulation and bins that enter and leave the
  clamp. Its expected noise words come from ``tb/tracker/noise.py``, written
  from the rules of Noise variance, and when the model has the fold rule
  (``model.tracker.NOISE_FOLD``) the generator stops unless the model's codes
  are the same. A noise word one bit off in the expected stream must fail. While the estimator writes H it
  also reads the bin written four cycles earlier through ``est_raddr``, and
  every such read must return the written word. The last frame's two data
  symbols arrive and are classified while the estimator holds the grant, so
  the first is taken on the cycles right after the inversion pass. A second
  stimulus resets the sector while a symbol is being equalized, starts the next transform on the first
  cycle after the reset, and ends with a symbol dropped for lack of a slot,
  whose overrun must appear in the next header. Finally the estimator writes
  without a grant and the assertion must fire. Every W store write of an
  inversion pass is compared with the model's W word for its bin (``invert``
  on the H as written, which holds a singular and an ill-conditioned bin that
  both clamp), each of the 1,536 bins must be written exactly once before the
  next data symbol is taken, and the last write must come within ``w_bound``
  cycles of ``est_done`` (3,240 in ``run.sh``). A flipped W bit, a W address
  written twice and a bound of 1,000 cycles must each fail this check.
  A third stimulus has H with exactly one clamped bin, odd in some frames and
  even in others, and none in one frame, and the W-clamped bit of every header
  is compared with the model's. In every run the clipped bit of each header
  is also judged on its own: it must be set exactly when a value of the data
  symbol output before it sits at the s12 limits (the first header after a
  reset is not judged). A clipped-bit stimulus sends QPSK on a flat channel
  with the data of frames 0 and 1 three times stronger than the training,
  so it saturates, and the data of frames 2 and 3 at the training level. Of
  its seven judged headers four must have the bit set, two of them the first
  after a new estimate, and three clear. The flag cleared by an inversion
  pass is planted and must fail. A fourth resets the sector in the inversion
  pass before the first W write, in mid-issue and twice in the drain: words
  written before the reset must be the model's, no W write and no symbol may
  follow until the next ``est_done``, and the next pass and the data after it
  must be exact. A fifth does the same with the unit's own ``rst`` early in
  the issue, in mid-issue and twice in the drain, the last between the two W
  writes of the final pair. After every reset ``pair_pass`` and the X26 and
  X35 counters must read zero, and while either reset is high ``est_gnt``
  and ``eq_valid`` must be low. Planted faults (the odd or the even bin's
  clamp kept from the status bit, W left valid by the reset, a write after
  it, the X35 counter kept through it, each after both resets, ``rst`` left
  out of the unit's reset, and ``est_gnt`` raised during ``rst``) must each
  fail.
- ``tb/tracker/synth.sh`` synthesizes one unit and places it out of context.
  Both scripts take an output folder as their argument.
- Assertions in ``trk_datapath`` (not synthesized) check the bounds that the
  operand widths rely on, each on the cycles whose result is used: |g| < 2^17,
  |cos| + |sin| < 2^17, the symmetric limit of c, a W shift below 19 with
  shifted parts of 14 bits unless the bin is clamped, a determinant of at most
  27 bits and every sum of parts at a multiplier port, and every run of
  ``tb/tracker/run.sh``, ``tb/unit_tracker/run.sh`` and ``tb/top/run.sh``
  evaluates them.

Resources
^^^^^^^^^

One unit, synthesized with ``synth_ecp5`` and placed out of context by
``tb/tracker/synth.sh`` (nextpnr-ecp5, 85k, CABGA381, speed 8, heap placer).
LUT4, CCU2C and flip-flops are from the Yosys statistics. LUT slots at pack
are the TRELLIS_COMB count of ``nextpnr-ecp5 --85k --package CABGA381 --speed
8 --json tracker.json --pack-only``, which adds four per TRELLIS_DPR16X4 and
the feed-in cells of the carry chains to LUT4 plus two per CCU2C. The
starting point of the second pass was rebuilt with the tools installed now.
It gives 6,674 LUT4 and 124.0 and 125.5 MHz on seeds 1 and 2, where the first
pass recorded 6,627 LUT4 and 148.2 and 137.2 MHz.

.. list-table::
   :header-rows: 1

   * - Resource
     - Budget
     - First pass, rebuilt
     - Second pass
     - Now
   * - LUT4
     - 3,400
     - 6,674
     - 5,599
     - 5,528
   * - CCU2C carry cells
     -
     - 1,313
     - 1,338
     - 1,310
   * - LUT4 + 2 CCU2C
     -
     - 9,300
     - 8,275
     - 8,148
   * - TRELLIS_DPR16X4
     -
     - 93
     - 63
     - 77
   * - LUT slots at pack (TRELLIS_COMB)
     -
     - 10,368
     - 9,155 (-11.7%)
     - 9,112
   * - flip-flops
     -
     - 8,152
     - 8,715
     - 5,635
   * - EBR
     - 30
     - 32
     - 32 (12 symbol store, 9 H, 9 W, 2 sine table)
     - 32
   * - MULT18X18D
     - 14
     - 23
     - 19 (six units of three, the slicer)
     - 19
   * - Fmax out of context, seeds 1, 2 and 3
     - 150 MHz
     - 124.0, 125.5 and 147.4 MHz
     - 145.7, 139.9 and 136.7 MHz
     - 128.8 and 128.0 MHz (seeds 1 and 2)

Each step of the second pass was checked against the model with
``tb/tracker/run.sh`` before the next one. The counts are after the step.

.. list-table::
   :header-rows: 1

   * - Change
     - LUT4 + 2 CCU2C
     - LUT slots at pack
     - MULT18X18D
   * - starting point
     - 9,300
     - 10,368
     - 23
   * - bank output registers cleared by their synchronous reset, bank
       multiplexers as ORs
     - 8,999
     - 10,067
     - 23
   * - decision, determinant, exponent base and singular delays in
       flip-flops (484 more flip-flops)
     - 9,014
     - 9,902
     - 23
   * - one X5 half adder for both rows, rounding bits of H d and of the LMS
       step on the low bit of the next adder
     - 8,869
     - 9,733
     - 23
   * - update (times conj(d)) and adjugate (sign on g) with three
       multipliers
     - 9,083
     - 9,983
     - 21
   * - zero forcing with three multipliers, slope term in two halves
     - 9,160
     - 10,080
     - 20
   * - new H mantissas one pair per phase
     - 8,739
     - 9,635
     - 20
   * - W shifter of 14 output bits, one determinant shifter for both parts
     - 8,507
     - 9,403
     - 20
   * - shifters with the large steps first, 5-bit W shift
     - 8,343
     - 9,239
     - 20
   * - odd part of a 19-bit sum added with the outputs (timing)
     - 8,404
     - 9,288
     - 20
   * - rotation with three multipliers, Newton factors as imaginary parts
     - 8,436
     - 9,336
     - 19
   * - used index carried to X16, counters only at X26 and X35 (132 more
       flip-flops)
     - 8,359
     - 9,243
     - 19
   * - mantissa pair selected a cycle ahead (timing)
     - 8,392
     - 9,276
     - 19
   * - span scaling as 4 x 11 x 31 with its rounding bit on the slope adder,
       pilot start from the main start
     - 8,267
     - 9,147
     - 19
   * - CORDIC start values loaded on every scaling cycle, slot offset on the
       bank bits only, zero-forcing operand select registered (timing)
     - 8,281
     - 9,161
     - 19
   * - zero-forcing b operand registered a cycle ahead, own part select for
       the determinant shifter (timing)
     - 8,275
     - 9,155
     - 19

The flip-flop pass then took the unit from 8,715 to 7,688 flip-flops for 41
more LUT slots at pack, with every output unchanged in value and cycle, and
two of its steps were then taken back (below), which leaves 8,342. Its
figures come from the commands of ``flow/units.sh`` run on the tracker alone
(``read_slang`` of every RTL file, ``synth_ecp5`` and ``--pack-only``).

.. list-table::
   :header-rows: 1

   * - Change
     - Flip-flops
     - LUT4 + 2 CCU2C
     - LUT slots at pack
   * - second pass
     - 8,715
     - 8,275
     - 9,155
   * - determinant and exponent base delays in ``trk_delay`` rings, which read
       zero until filled
     - 8,420
     - 8,327
     - 9,273
   * - banks cleared by the block RAM reset, one register per ORed word
     - 7,838
     - 8,238
     - 9,184
   * - only m00 of the X27 read copied at the end of the slot
     - 7,760
     - 8,254
     - 9,200
   * - symbol words registered once
     - 7,688
     - 8,250
     - 9,196
   * - bank clearing and the single symbol register taken back
     - 8,342
     - 8,306
     - 9,252

Out of context at 150 MHz with the heap placer, the flip-flop pass at 7,688
flip-flops reached 141.2 and 146.2 MHz on seeds 1 and 2, where the second pass gives 145.7 MHz on
seed 1 from the same synthesis commands. The worst path on seed 1 runs from
the phase register through the adjugate sign into the sum of a parts, and on
seed 2 in the multipliers as before. With the static placer the second pass
reaches 146.4 MHz on seed 1, but the placer did not settle the flip-flop pass
within 20 minutes (40% of its RAM group still overlapping), so that run was
stopped. The same happened in the whole image, and the block RAMs with their
clearing resets were the cause (see the symbol store above). The unit at
8,342 flip-flops was not timed out of context.

With the operand and product registers of the multipliers moved into the
MULT18X18D, the unit had 7,104 flip-flops, of which 2,036 were loaded from
another flip-flop, and 39 distinct reset nets. A second flip-flop pass took
it to 5,635 flip-flops (1,452 loaded from another flip-flop) and 30 reset
nets, with 182 fewer LUT slots at pack and every output unchanged in value
and cycle. The figures come from ``read_slang`` of the tracker's files,
``synth_ecp5`` and ``--pack-only``, and every step passed
``tb/tracker/run.sh``.

.. list-table::
   :header-rows: 1

   * - Change
     - Flip-flops
     - LUT4 + 2 CCU2C
     - LUT slots at pack
   * - multiplier registers in the MULT18X18D (start)
     - 7,104
     - 8,348
     - 9,294
   * - store words from the EBR output registers, two parts per store
       selected by one address bit
     - 6,240
     - 8,251
     - 9,197
   * - symbol words not registered again, used index in a ring from X3,
       rounding half of X5 formed from the shift amount, H p sums formed as the
       X0 read is taken
     - 5,953
     - 8,227
     - 9,191
   * - H reads reordered so that no store word meets the error unit's sum of
       parts in its cycle (timing)
     - 5,990
     - 8,302
     - 9,266
   * - one mantissa register for the bins of X14 and X15
     - 5,888
     - 8,236
     - 9,200
   * - pilot slope term taken in X7
     - 5,814
     - 8,229
     - 9,193
   * - X0 mantissas registered before the H p sums (timing)
     - 5,862
     - 8,244
     - 9,208
   * - byte sizes straight from the fold of X29, exponent, shift and clamp
       held in X33
     - 5,811
     - 8,255
     - 9,219
   * - mode not carried beyond X16
     - 5,773
     - 8,259
     - 9,223
   * - H d and determinant registers at the width of their values
     - 5,677
     - 8,160
     - 9,124
   * - row 0 of X3 rounded from its held shift
     - 5,635
     - 8,148
     - 9,112

Out of context at 150 MHz with the heap placer, the start reached 121.6 and
133.6 MHz on seeds 1 and 2, and the pass ends at 128.8 and 128.0 MHz. The
first step alone gave 103.5 MHz on seed 1, with the worst path from an EBR
output register through the error unit's phase 0 operand into its sum of
parts. nextpnr-ecp5 times that register with the 4.1 ns of an unregistered
read, so every store word is now registered before use. With the H p sums
formed behind the X0 read the worst path ran through that adder (114.0 MHz),
and with the mantissas registered first the unit reached 135.6 MHz on seed 1.
The worst path of the pass on seed 1 is again the one from the phase register
through the adjugate sign into the sum of a parts. The whole image has not
been placed with this unit.

A unit with a full 18-bit a operand costs about 50 to 125 LUT slots at pack
for its 19-bit sum, the sums of b and the odd-part adder. Yosys maps a 19 by
18 product to one MULT18X18D with a carry chain of about 20 CCU2C behind it in
the same cycle, and both seeds then ended in that chain (7.7 ns). Adding the
odd part with the outputs keeps the same area and takes the chain out of the
multiplier's cycle. Changes made for timing alone moved the pack count by up
to 50 either way, because ABC maps the rest of the logic differently.

The first pass took the unit from 11,743 to 9,253 LUT slots (LUT4 + 2 CCU2C)
and from 25 to 23 multipliers. Its main steps were the ``no_rw_check``
stores, one decision table for the four parts, H p as P (H_r0 +- H_r1),
shared shifters and roundings for the two rows, add-or-subtract CORDIC steps,
and the error and determinant units with three multipliers.

Yosys does not move registers into the hard blocks (its EBR mapping always
sets NOREG, and it has no DSP register packing for ECP5). The operand and
product registers of the 19 multipliers and the output registers of the 30
store EBR are therefore those of cells instantiated in ``dsp_mult`` and
``trk_store``, and the sum registers of the multipliers stay in the fabric.

The worst paths are dominated by routing (3.4 to 5.3 ns of 6.9 to 7.3 ns),
and the result depends strongly on placement. Seed 1 ends in a multiplier of
the rotation unit, between its operand and product registers, and seeds 2
and 3 in the slot decode of the symbol store. Intermediate netlists of this
pass gave 119 to 146 MHz over the same seeds, so the figures are single
placements and not a margin. Their other worst paths were the zero-forcing
operand select, the determinant shifter's part select, the renormalization
of a mantissa pair in X15, the slicer into the decision table and the CORDIC
state decode into its register enables. The b operand of the zero-forcing
unit is therefore registered a cycle ahead, the determinant shifter has its
own part select, the CORDIC start values are loaded on every scaling cycle,
and the slot offset of a symbol store address changes only the bank bits.
The part select is a flip-flop per inversion lane, because in the full
image one flip-flop for both lanes was routed across the device (3.9 to
4.0 ns, the worst path of two grade 8 seeds of bae61fb).

The LUT4 count is still well above its budget. Most of it is normalization and
rounding (variable shifts of W, y and the determinant, leading-one detectors,
saturations), the operand multiplexers of the shared multipliers and the
CORDIC. About 860 LUT4 and 140 CCU2C feed the CORDIC registers, although it
works for only about 100 cycles per symbol. A bin needs 20 complex products of
three real products each, six real products for the reciprocal and four for
the slicer, 70 in all, so four cycles per bin need at least 18 multipliers.

Limits
^^^^^^

- The inversion pass takes two cycles per bin only by running a second lane
  of the inverse tail, which costs about 1,600 LUT4 per unit.
- LUTs, flip-flops, multipliers and Fmax miss their targets (see
  Resources). The stores rely on reads and writes of the same address on one
  cycle being discarded, which the Verilator benches do not model (they read
  the old word). The sine table takes two EBR where one true dual-port block
  would do.
- A transform cut short (``bin_first`` without the previous ``bin_last``) and
  a reset of ``rst`` alone are not in the bench.
- A slot freed on a cycle is allocated from the next one, so a ``bin_first``
  on the very cycle a classification frees the last slot is an overrun. The
  estimator classifies within 64 cycles of ``bin_last``, thousands of cycles
  before the next transform, so this does not happen in operation.
