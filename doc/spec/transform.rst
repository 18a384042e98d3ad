Transform engines
-----------------

Two engines transform the six antenna streams. Each engine holds an input
buffer per stream and one pipelined 2,048-point core (``fft_core``). The
estimator of every sector uses the same core for its inverse and forward
transforms, with its own widths.

Transform core
^^^^^^^^^^^^^^

The core is a radix-2^2 single-path delay feedback pipeline. It takes one
sample per cycle in natural order and emits one bin per cycle in bit-reversed
order of the transform index. Transforms are framed by counting, so after
``rst`` every 2,048th valid sample starts a new transform. Valid may drop on any
cycle, inside a transform or between transforms, and the pipeline drains by
itself while the input is idle, so the last transform always comes out. There
is no ready in either direction and the consumer must take every valid bin.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Engine value
     - Meaning
   * - ``IN_WIDTH``
     - 13
     - input I and Q, signed, at most ``WIDTH``
   * - ``WIDTH``
     - 16
     - internal I and Q after every stage, at most 18 (multiplier width)
   * - ``OUT_WIDTH``
     - 18
     - output I and Q, signed
   * - ``SHIFTS``
     - ``11'b000_1010_1000``
     - bit s halves the butterfly output of stage s (stage 0 has span 1,024)
   * - ``OUT_SHIFT``
     - -1
     - right shift ahead of the output saturation, a negative value shifts left
   * - ``USER_WIDTH``
     - 14
     - per-transform sideband carried from input to output
   * - ``LATE_WRITES``
     - ``11'b000_0000_1000``
     - bit s registers the line write of block RAM stage s

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``clk``, ``rst``
     - in
     - 1 each
     - processing clock, active-high reset of every control register
   * - ``in_valid``
     - in
     - 1
     - one input sample
   * - ``in_first``
     - in
     - 1
     - first sample of a transform
   * - ``in_inverse``, ``in_user``
     - in
     - 1, ``USER_WIDTH``
     - sampled with the first sample of each transform
   * - ``in_i``, ``in_q``
     - in
     - ``IN_WIDTH`` each
     - input sample, natural order
   * - ``in_error``
     - out
     - 1
     - one cycle after a sample whose ``in_first`` disagrees with the count
   * - ``out_valid``
     - out
     - 1
     - one bin
   * - ``out_first``, ``out_last``
     - out
     - 1 each
     - first and last bin of a transform
   * - ``out_index``
     - out
     - 11
     - transform index k of the bin (bit-reversed output position)
   * - ``out_i``, ``out_q``
     - out
     - ``OUT_WIDTH`` each
     - bin value
   * - ``out_inverse``, ``out_user``
     - out
     - 1, ``USER_WIDTH``
     - the values sampled with the transform's first sample

``in_first`` does not realign the core. A marker off the count is reported on
``in_error`` and the transform keeps the framing of the count. Only ``rst``
restarts the count, and it drops whatever is in the pipeline.

The forward transform gives

   X[k] = sum x[n] exp(-j 2 pi n k / 2048) / 2^S,  S = popcount(SHIFTS) + OUT_SHIFT

and the inverse the same sum with exp(+j ...), also without the 1/N. Every
stage rounds half up and saturates to ``WIDTH``, the twiddle products round
half up by 16 bits and saturate, and the output rounds and saturates to
``OUT_WIDTH``. A negative ``OUT_SHIFT`` shifts left instead, so that a core
that halves more often inside than its output scale allows can still deliver
that scale. ``core()`` in ``model/fft.py`` gives every step and is bit-exact
to the RTL, and ``engine()`` applies the engine's parameters. The inverse
swaps I and Q at the input and again at the output, so its rounding is not
the mirror image of the forward transform.

For a transform whose samples arrive on consecutive cycles, the first bin
leaves 2,087 cycles after the first sample enters and the last bin 2,087 cycles
after the last sample. At most three transforms are in the pipeline at once.

Pipeline
""""""""

Stage s is a radix-2 butterfly with a delay line of span 2^(10-s). The pairs
of stages (0, 1), (2, 3), (4, 5), (6, 7) and (8, 9) form radix-2^2 groups. The
first butterfly of a group is followed by a multiplication by -j on the last
quarter of each block, which the second butterfly folds into its own adders,
and the second butterfly by a general twiddle. Stage 10 has no twiddle.

.. list-table::
   :header-rows: 1

   * - Stage
     - Span
     - Line
     - After the butterfly
   * - 0, 2, 4, 6, 8
     - 1,024, 256, 64, 16, 4
     - block RAM for spans of 128 and up, distributed RAM below
     - -j where position bits span and span/2 are both set
   * - 1, 3, 5, 7
     - 512, 128, 32, 8
     - as above
     - W_N'^(n3 (k1 + 2 k2)), N' = 2,048, 512, 128, 32
   * - 9
     - 2
     - distributed RAM
     - W_8^(n3 (k1 + 2 k2)) by shift and add
   * - 10
     - 1
     - registers
     - none

Here k1 and k2 are the top two bits of the position in the block of N' and n3
the rest. Every table entry is round(65536 cos) and round(-65536 sin). The
2,048-point table holds a quarter wave, 512 entries in one block RAM, and the
128-point table a quarter wave of 32 entries in logic. Both apply the quadrant
by swapping and negating, and quadrant 3 never occurs, because n3 (k1 + 2 k2)
stays below three quarters of N'. The 512-point table holds w_i and w_q - w_i
for each of its 512 exponents in a block RAM of its own, so it needs no
quadrant logic and a single adder for w_i + w_q. The 32-point table is logic
and holds the three values the product needs for each of its 32 exponents, so
it needs no quadrant or adders. The W_8 block rotates the sample by -j first
where the exponent is 2 or 3, so only W_8^1 needs a product, and it uses
46341 = round(65536 / sqrt 2), the value a table would hold. It forms
46341 u + 2^15 as (11 u + 1/2) 2^12 + 5 u 2^8 + 5 u, which carries the
rounding half in from the start, and drops the low bits that cannot reach the
rounded result. A sample without a product goes through the same adders as
65536 u and rounds back to u exactly. Every twiddle therefore matches the
model's table multiply bit for bit.

A table twiddle takes three multipliers. With W = c + jd and the sample a + jb,
it forms k1 = c(a + b), k2 = a(d - c) and k3 = b(c + d), so that the real part
is k1 - k3 and the imaginary part k1 + k2. The table sums c + d and d - c stay
below 2^17 in magnitude and fit the 18-bit multiplier port, and both parts stay
below 2^(``WIDTH`` + 16), so they are formed in ``WIDTH`` + 17 bits. The
rounding half is added to k1 on a cycle of its own, so that each part takes a
single adder after it. At a ``WIDTH`` of 18 the data sum a + b needs 19 bits,
so we drop its low bit before the multiplier, double k1 and add c back with
the rounding half wherever that bit was set. At the engine's 16 bits the sum
fits and k1 is formed directly.
All three forms are exact integer identities, so the core output is
unchanged from a four-multiplier product and the model needs no change. The
model test checks the identity on random and extreme values at 16, 17 and 18
bits.

The table pipeline runs ahead of the data. Its registers hold the twiddles of
the next four samples (three for the 512-point table, one for the 32-point
table), advance only when a sample is taken, and start from W^0 at reset,
which is correct because the first quarter of every block has exponent 0. The
last of them feeds the multipliers and is loaded with c, c + d and d - c from
the table value one step before it, so no register of the pipeline copies
another.
At a ``WIDTH`` of 18, c plus the rounding half is kept beside it in a register
of its own, so that it drives nothing but the multiplier. The
2,048-point table stores bit 16 of the cosine inverted, and the 512-point table
stores its words XORed with the W^0 word, so that W^0 reads as zero and the RAM
output register can use its own reset. The sample therefore meets its twiddle
without a data delay line.

Every stage and twiddle passes on a valid one cycle ahead of its data, so
that the next stage can read its delay line on the cycle before the sample
arrives. Every stage registers its sample once, so no twiddle registers its
output.

.. list-table::
   :header-rows: 1

   * - Line
     - Stages
     - Read
     - Sample register
     - Write visible after the input
   * - block RAM
     - 0 to 3
     - one cycle early, two registers
     - one
     - 2 cycles
   * - distributed RAM
     - 4, 6, 8
     - one cycle early from a registered address, one register
     - one
     - 2 cycles
   * - distributed RAM, rotating
     - 5, 7
     - on arrival, one register
     - one
     - 3 cycles
   * - distributed RAM, rotating
     - 9
     - on arrival, one register
     - one
     - 2 cycles

A block RAM stage named in ``LATE_WRITES`` registers its write, which is then
visible after 3 cycles, far inside its span. A halving block RAM stage always
does, because the rounding puts a second carry chain in front of the RAM data
input. The engine names stage 3, which halves anyway, and the estimator leaves
the parameter at zero.

The difference, or a first-half sample, is written from the butterfly. The
rotating stages on distributed RAM read when the sample arrives, and stages 5
and 7 also register the write data, because the saturated difference reaches
the RAM data input too late otherwise. Stage 9 cannot, because its write must
be visible within its span of 2. Stages 4, 6 and 8 register the early read
address and read their distributed RAM on the next cycle straight into the
data registers. This gives the word of a registered read, because a read and a
write never meet on one address when the read matters, and it saves a data
register of 2 x ``WIDTH`` bits per stage. Stage 4 reads its line of four banks
as two halves and selects between them, because the read multiplexer of four
banks maps to four LUTs per bit where this takes three. The span-1 stage leaves
its output unregistered for the core's output register.

A stage that does not halve builds its butterfly without multiplexers behind
the adders. Its sample is registered inverted for a second-half input and as
is otherwise, and a copy of that register is set to all ones outside the
second half. The sum adder takes the copy inverted, so it passes the line word
through on every other cycle, and with the line read one cycle early the
difference adder takes a copy of the line word cleared outside the second half,
so it passes a first-half sample through to the write. Only the saturation is
left behind each adder. A halving stage keeps the multiplexers, because a line
word leaves unhalved. It rounds the I sum on the sum's own carry chain by
extending both operands with a low bit of 1, and leaves saturation out of both
halved sums, because (a + b + 1) / 2 always fits. The Q sum, which already
takes the -j carry, keeps a separate rounding adder, and so do the differences.

A stage holds the bottom outputs of its last block until they are pushed out.
They leave on every cycle that brings no second-half input, which is what lets
the core drain with the input idle. No address is read again within its span
of the input that wrote it, and for the same reason a read and a write never
meet on one address when the read data is used. The lines and the engine input
buffers carry the ``no_rw_check`` attribute, which keeps the collision bypass
logic that Yosys would otherwise add out of them. The span-1 stage sends the
sum of each pair two cycles after the pair's second sample and the difference
on the next cycle. Both come from one registered adder per part, which takes the
second sample as is and then inverted with a carry, and are scaled behind that
register. The W_8 block in front of it is one register shorter, so the core
latency is unchanged.

Saturation logic is built only where the largest possible input can reach full
scale. For the engine widths that leaves out stages 0 and 1, the first
twiddle and the first rotation. The result is the same as with saturation
everywhere. A halving stage needs it too once its input can reach full scale,
because MAX - MIN rounds half up to MAX + 1. We found that case with the
estimator widths on a full-scale input, where the core had wrapped it to MIN
while the model saturates to MAX.

Precision
"""""""""

The engine carries 16 bits inside the core. The 13-bit input grows by one bit
in each of stages 0 to 2 without any loss, and stages 3, 5 and 7 halve, so
the LSB first gets coarser where the signal has grown to about 1,600 LSB rms
per part. The bins come out of stage 10 at the DFT sum divided by 8 and are
shifted left by one into the s18 output, so the output LSB is always zero.
A halving adds a second carry chain behind the butterfly, so it was kept off
stages 4, 6 and 8, which take the twiddle output directly (a halving on stage
4 reached only 147 MHz on one seed). Stages 5 and 7 already register their
line write, and stage 3 registers it through ``LATE_WRITES``, because its
chain otherwise ends at the block RAM data input at 141 MHz.

Headroom was checked on 300 symbols at 1,600 LSB rms, 9 dB above nominal,
where the s13 input itself already clips. The table gives one symbol at the
nominal 566 LSB rms and the largest part over the 300 symbols. The smallest
margin is 5.8 dB, after stage 9.

.. list-table::
   :header-rows: 1

   * - After stage
     - rms per part, nominal (LSB)
     - largest part, nominal (LSB)
     - largest part, +9 dB (LSB)
     - headroom to 2^15 at +9 dB
   * - 0
     - 566
     - 2,141
     - 7,611
     - 12.7 dB
   * - 3
     - 800
     - 2,981
     - 11,500
     - 9.1 dB
   * - 6
     - 1,132
     - 4,254
     - 15,639
     - 6.4 dB
   * - 9
     - 1,601
     - 5,403
     - 16,718
     - 5.8 dB
   * - 10 (bins, before the left shift)
     - 2,264
     - 4,257
     - 12,362
     - 8.5 dB

Quantization noise of the engine against the floating-point reference of the
same algorithm is 59.8 dB below the signal on the used bins (worst of 20
nominal 256-QAM symbols), and the same against the exact DFT. The 256-QAM
budget at 30 dB SNR needs the transform 20 dB below the channel noise, so 50
dB is the requirement and the margin is 9.8 dB. The first version of the
engine, at 18 bits with halving after stages 7 and 10, reached 69.1 dB.

We also tried these settings before choosing the one above:

.. list-table::
   :header-rows: 1

   * - ``WIDTH``
     - Halving stages
     - SQNR
     - Smallest headroom at +9 dB
     - Outcome
   * - 15
     - 3, 5, 7, 9
     - 58.5 dB
     - 1.0 dB
     - 44 LUT slots below 16 bits, 138 MHz, dropped
   * - 16
     - 4, 7, 9
     - 64.3 dB
     - 0.4 dB
     - too little headroom after stage 6, 147.0 MHz on seed 2
   * - 16
     - 4, 6, 8
     - 62.8 dB
     - 3.1 dB
     - not placed, halves on the same direct stages
   * - 16
     - 3, 5, 7
     - 59.8 dB
     - 5.8 dB
     - chosen

Transform engine
^^^^^^^^^^^^^^^^

Each engine has three write streams, a 3,072-word buffer per stream and one
core in the engine widths above. Engine 0 serves A0, A1 and B0, engine 1
serves B1, C0 and C1, so the top level drives ``sector_rst`` of engine 0 with
the resets of sectors A, A and B and that of engine 1 with B, C and C.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``ts_valid[s]``, ``ts_first[s]``
     - in
     - 1 each
     - stream s, as in the interface note
   * - ``ts_i[s]``, ``ts_q[s]``
     - in
     - 13 each
     - derotated sample, s13
   * - ``ts_tag[s]``
     - in
     - 10
     - ``sym_tag_t``, valid with ``ts_first``
   * - ``sector_rst[s]``
     - in
     - 1
     - soft reset of the stream's sector, level
   * - ``bin_valid``, ``bin_first``, ``bin_last``
     - out
     - 1 each
     - as in the interface note
   * - ``bin_index``
     - out
     - 11
     - transform index k
   * - ``bin_i``, ``bin_q``
     - out
     - 18 each
     - s18, the DFT sum divided by 4
   * - ``bin_tag``, ``bin_stream``
     - out
     - 10, 2
     - tag of the symbol and the stream it came from
   * - ``overflow_count[s]``
     - out
     - 16
     - symbols dropped because the buffer was full, saturating
   * - ``drop_count[s]``
     - out
     - 16
     - symbols dropped or stopped by a sector reset, saturating
   * - ``high_water[s]``
     - out
     - 12
     - largest buffer occupancy since ``rst``
   * - ``frame_error``
     - out
     - 1
     - sticky, the core saw a first marker off its count

The inputs are registered once, so a sector reset and a sample that arrive on
the same cycle are seen together and the sample is refused.

The core takes its user word (slot, stream and tag) with the first sample of a
transform only. The slot and the stream come from the feed registers, which
hold them until the last read, and the tag is registered when the stream is
chosen, because a symbol that completes while the first sample is on its way
replaces the buffer's ready tag.

A symbol is written from its first sample. When all 2,048 samples are in, the
stream is ready. Whenever the core input is free the engine takes the next
ready stream in round-robin order and reads its symbol on 2,048 consecutive
cycles. The choice is made one cycle ahead, so transforms follow each other
with no gap. A stream with no symbol ready is skipped. We do not start a
transform before its symbol is complete, because the interface does not bound
how slowly the timing unit writes, so an early start could not be proved free
of underrun.

A buffer holds whole symbols only. If it fills while a symbol is being
written, that symbol's samples are taken back, the rest of it is ignored and
``overflow_count`` counts it. The full flag comes from the previous cycle's
count, so after a read it can refuse the last free word, never admit one too
many. The buffers are separate memories with separate pointers, so an
overflow never touches another stream. A first marker that arrives while a
symbol is still open breaks the interface rule. Both symbols are dropped and
counted as one overflow.

The engine asserts ``read_last`` on the 2,048th read of every transform, and
the three buffers share it, so no buffer counts its own reads. The write and
read pointers step from 3,071 to 0 by clearing their two top bits, because
only 3,071 + 1 = 3,072 has both set.

A buffer is built from two arrays of 2,048 and 1,024 words, in five block
RAMs, each read into a register in logic before the two are selected. Clearing
the array that is not addressed through the block RAM's own reset and
registering the OR once would save 84 flip-flops per engine, but with every
block RAM of the device in use the static placer then does not legalize the
block RAMs of the whole image (see the tracking unit's symbol store).

Sector reset
""""""""""""

While ``sector_rst[s]`` is high, stream s refuses samples and its buffer is
emptied. A complete symbol that was waiting is dropped and counted in
``drop_count``. A transform of that stream already in flight is stopped. The
engine keeps feeding the core to the end of the symbol, because the core
frames by count, but no bin of it leaves later than two cycles after the reset
is asserted, and ``drop_count`` counts it. The consumer then sees the transform end without
``bin_last``. The other streams are not affected. A reset that arrives in the
cycle in which its stream is chosen costs one idle transform time (2,048
cycles) on that engine.

The registered stream reset reaches the drop counter through no LUT. The
transforms in flight of each stream are taken from the slot registers in two
register stages, first the slots that hold a live transform of the stream,
then their count, each one LUT deep. The stream reset and the buffers'
``dropped`` flags are delayed to match and combined with the count after the
registers, so ``drop_count`` stays exact and moves one cycle later than it
would with one stage. Counted in one step, the live slots were mapped up to
nine levels deep in the image netlist, four of them wide multiplexers, and
that path was the worst of proc_clk on routed seeds 2, 3 and 4 (89.6, 101.5
and 77.3 MHz). The buffers leave ``sector_rst`` out of their pointer and state updates,
which it overrides anyway, and gate only the block RAM write with it. In the
out-of-context netlist the buffers' write and read control (with ``dropped``)
are one LUT from the stream reset register on the data input and two on the
enable, where they were three (two on the read control's data input), and the
drop counter none, where it was six.

The round-robin choice grants a stream when it is eligible and no eligible
stream comes before it in the order after ``last_stream``, which is decoded
into one mask per stream. The last read of a transform is a register of its
own, so the 11-bit count compare is off the choice. The feed registers are at
most four levels deep in the out-of-context netlist and five in the image
netlist, where a search rotating by ``last_stream`` took seven and eight.

Schedule
""""""""

With the three streams in step, the engine is busy for 3 x 2,048 = 6,144
cycles per symbol period plus one cycle when it restarts from idle. That is
60% of the 10,240 cycles of a symbol at 89.6 MHz (the limit is 80%, 8,192
cycles) and 48% of the 12,800 cycles at 112 MHz.

The worst wait is that of the third stream when all three complete on the same
cycle. Its first read comes 2 x 2,048 + 2 cycles after its last sample. By then
the next symbol has been arriving since the end of the 512-sample prefix.

.. list-table::
   :header-rows: 1

   * - Clock
     - Cycles per sample
     - Prefix
     - Next symbol's samples at the first read
     - High-water mark
   * - 112 MHz
     - 5
     - 2,560 cycles
     - (4,098 - 2,560) / 5 = 307
     - 2,355
   * - 89.6 MHz
     - 4
     - 2,048 cycles
     - (4,098 - 2,048) / 4 = 512
     - 2,560

After the first read the buffer drains at one word per cycle against one in
four, so the mark is reached at that read. The 3,072-word buffer leaves 512
words, 2,048 cycles at 89.6 MHz, for a late start or a window moved earlier.
A converter 5 ppm fast shortens a symbol period by 0.05 cycles at 89.6 MHz,
which moves no mark by a whole sample.

From a symbol's last sample to its last bin the worst case is 1 input
register, 2 cycles of choice, 4,096 cycles of wait, 2,048 of reading, 3 of
buffer and select, 2,087 through the core and 1 output register, in all about
8,238 cycles, and the bench measures 8,237. That is 73.6 us at 112 MHz and
91.9 us at 89.6 MHz. The first stream of a group takes about 4,142 cycles.

Resources
"""""""""

Yosys 0.69 ``synth_ecp5`` and nextpnr-ecp5 0.11 out of context on the
LFE5U-85F, CABGA381, speed grade 8, with a 150 MHz target. LUT slots are the
``TRELLIS_COMB`` count after packing. The first version is the core before
the resource reduction, built with the same tools and settings. The estimator
widths are an 18-bit input and ``SHIFTS`` of ``11'b110_1010_1010``, and the
first core in those widths was synthesized only. The rows of the reduced core
in the engine and estimator widths were run at commit 848b9dd, the same
commands as the small version. The row of the engine with the reset paths of
the sector reset section was run with the commands of ``flow/units.sh`` on
seeds 1 and 2, and its LUT slots come from ``nextpnr-ecp5 --out-of-context
--pack-only``.

.. list-table::
   :header-rows: 1

   * - Unit
     - Version
     - LUT4
     - CCU2C
     - LUT slots
     - Flip-flops
     - Distributed RAM (16x4)
     - EBR
     - MULT18X18D
     - Fmax, seeds 1 and 2
   * - ``fft_core``
     - first
     - 3,583
     - 1,044
     - 6,617
     - 5,111
     - 82
     - 6
     - 16
     - 159.6 MHz, 159.8 MHz
   * - ``fft_core``
     - reduced
     - 3,063
     - 1,182
     - 6,459
     - 3,532
     - 91
     - 6
     - 12
     - 157.8 MHz, 169.0 MHz
   * - ``fft_core``, estimator widths
     - first
     - 4,061
     - 1,068
     -
     - 5,158
     - 83
     - 6
     - 16
     -
   * - ``fft_core``
     - small
     - 1,888
     - 1,022
     - 4,900
     - 4,561
     - 91
     - 7
     - 12
     - 170.2 MHz, 172.5 MHz
   * - ``fft_core``, engine widths
     - reduced
     - 2,965
     - 1,083
     - 6,137
     - 3,090
     - 84
     - 6
     - 12
     - 160.5 MHz, 174.4 MHz
   * - ``fft_core``, engine widths
     - small
     - 1,910
     - 959
     - 4,770
     - 4,108
     - 84
     - 7
     - 12
     - 172.7 MHz, 174.8 MHz
   * - ``fft_core``, estimator widths
     - reduced
     - 3,505
     - 1,321
     - 7,233
     - 3,568
     - 92
     - 6
     - 12
     - 157.4 MHz, 161.9 MHz
   * - ``fft_core``, estimator widths
     - small
     - 2,264
     - 1,150
     - 5,586
     - 4,470
     - 92
     - 7
     - 12
     - 164.1 MHz, 164.9 MHz
   * - ``fft_engine``
     - first
     - 4,056
     - 1,230
     - 7,592
     - 6,224
     - 85
     - 21
     - 16
     - 159.8 MHz, 157.3 MHz
   * - ``fft_engine``
     - reduced
     - 3,654
     - 1,368
     - 7,552
     - 4,441
     - 94
     - 21
     - 12
     - 163.3 MHz, 163.2 MHz
   * - ``fft_engine``
     - narrow
     - 3,493
     - 1,251
     - 7,101
     - 3,949
     - 84
     - 21
     - 12
     - 163.7 MHz, 162.4 MHz
   * - ``fft_engine``
     - small
     - 2,509
     - 1,127
     - 5,805
     - 4,967
     - 84
     - 22
     - 12
     - 155.7 MHz, 163.2 MHz
   * - ``fft_engine``
     - small, reset paths
     - 2,521
     - 1,127
     - 5,817
     - 4,970
     - 84
     - 22
     - 12
     - 165.3 MHz, 168.5 MHz
   * - ``fft_engine``
     - small, product registers in MULT18X18D
     - 2,497
     - 1,127
     - 5,793
     - 4,574
     - 84
     - 22
     - 12
     - 164.3 MHz, 165.4 MHz

The block RAM is 5 for the delay lines (span 1,024 takes 2), 1 for the twiddle
table (2 in the small core, which holds the 512-point table as well) and 15 for
the input buffers (2,048 x 27 in three and 1,024 x 27 in two per stream). The multipliers are the three-multiplier products of the four
table twiddles. Most of the logic is the eleven butterflies and five twiddle
blocks, and each input buffer adds about 176 LUT4 and 37 CCU2C for its
pointers, occupancy and read select (hierarchical synthesis of the narrow
engine).

Per core, the flip-flops fell by 31% and the multipliers by 4, while the LUT
slots fell by only 2%. The flip-flops came from these
changes:

- The twiddle table runs ahead of the data, which removes the three-stage data
  delay in every table twiddle.
- Each delay line is read one cycle early, which removes one sample register
  from every stage except the rotating ones on distributed RAM, and in most
  stages the write goes straight from the butterfly.
- ``no_rw_check`` on the lines and the engine buffers removes the bypass
  registers and multiplexers that Yosys had added for read and write
  collisions that cannot occur.
- The span-2 line moved from registers to distributed RAM.
- The W_8 block passes samples without a product through its adders instead
  of beside them, and the 32-point twiddle reads its three product values from
  one table.
- Twiddles and the span-1 stage leave their outputs unregistered where the
  next block registers its input.

The three-multiplier product costs CCU2C for the pre-adders and for the
wider rounding adder, which is why the CCU2C count rose while LUT4 fell.

The critical path of the core runs from a fabric register through a
multiplier into its product register (3.46 ns of logic). Block RAM reads are
still registered twice before any logic, because the block RAM clock-to-out
is 4.26 ns. In the narrow engine the critical path on seed 1 runs from the
line register of stage 7 through its butterfly and halving into its
registered write (2.21 ns of logic, 3.90 ns of routing).

The narrow version is the 16-bit engine of the Precision section with the
shared ``read_last``, the cheaper pointer wrap and the occupancy step taken
without ``sector_rst`` in the buffers. It takes 451 LUT slots (6.0%) fewer
than the reduced engine at the same block RAM and multipliers, which falls
well short of the 15% cut that was aimed for. The figures behind that are
these:

- Going from 18 to 16 bits saved about 350 slots. Each bit of ``WIDTH`` is
  worth about 170 slots, but at 16 bits stages 2 and 3 and the rotation after
  stage 2 need saturation logic that the 18-bit core could leave out.
- A 15-bit core saved only 44 slots more and reached 138 MHz.
- The buffer changes saved about 110 slots over three streams. Taking the
  occupancy step without ``sector_rst`` also moved that high-fanout net off
  the 13-bit adder, which had limited one seed to 148 MHz.
- The registered write of stage 3 costs 40 flip-flops and 16 LUT slots and
  lifts the engine from 141 MHz to 159 MHz.
- The twiddle blocks hold about 2,200 of the engine's LUT slots (hierarchical
  count), mostly the logic tables of the 512, 128 and 32-point twiddles, the
  carry chains of the three-multiplier products and the shift-and-add W_8
  block. They depend little on ``WIDTH``.

The small version cuts the LUT slots of the core by 22% in the engine widths
(6,137 to 4,770), by 23% in the estimator widths (7,233 to 5,586) and by 24% in
the first widths, where the reduced core rebuilt at commit 848b9dd takes 3,076
LUT4 and 6,472 LUT slots. It needs one more block RAM, the same twelve
multipliers and about 1,000 more flip-flops, for the register copies that
replace multiplexers, the second line data register and the sample register of
stages 4, 6 and 8, the coefficient copies next to the multipliers and the
registered writes of the halving block RAM stages. The small engine, built as
``flow/units.sh`` builds a unit, takes 1,296 LUT slots (18%) fewer than the
narrow engine, which gives the same counts when rebuilt at commit 848b9dd.
The steps were measured in this order, as LUT slots saved in the
engine widths and, in parentheses, in the estimator widths:

- Butterflies without multiplexers, a sample register in every stage and the
  halved I sum on one carry chain: 443 (221).
- The 512-point table in block RAM: 396 (413). This is the block RAM added.
  Reading it from the 2,048-point table RAM instead is not possible, because
  that table is 36 bits wide and its one read already takes both RAM ports.
- The rounding half added once to the shared product term, and both parts
  formed in ``WIDTH`` + 17 bits: 115 (609).
- The 128-point quarter table in place of the octant table, the quadrant case
  without quadrant 3 and the W_8 block with its rounding half carried in:
  164 (155).
- The W_8 operands cleared by the reset of their registers, and its adders
  kept apart where Yosys had merged them into a sum of three terms built from
  LUTs: 127 (141).
- Stage 4 read as two halves, and counters of up to six bits built without a
  carry chain: 19 (17).
- The span-1 stage on one adder per part, and the halving differences in the
  extended form, which keeps their rounding adder apart in the same way:
  104 (166).

The coefficient copies and the registered writes cost no LUT slots. Yosys maps
the logic behind the carry chains against the longest path of the unit, so a
change that shortens that path can cost LUTs elsewhere. Registering the span-1
adder cost 74 LUT slots in the estimator widths, all in the write data of the
halving stages, and none in the engine widths.

In the small core the critical paths in the engine and first widths still run
from a fabric register through a multiplier into its product register, with
3.46 ns of logic and routing that moves with the placement. Against the reduced
core, seed 1 gains 12 MHz in both widths and seed 2 gains 0.4 MHz in the engine
widths and 3.5 MHz in the first widths. In the estimator widths the span-2
line write of stage 9 limits both seeds (about 2.4 ns of logic and 3.6 ns of
routing). The halving block RAM stages, whose write limited the estimator, now
register it.

In the units the multiplier paths still set the limit, because the placer
leaves their registers far from the multiplier sites. The small engine reaches
155.7 MHz and 163.2 MHz, against 161.9 MHz and 158.9 MHz for the narrow engine
rebuilt at commit 848b9dd. The estimator with the small core reaches 151.8 MHz
and 146.9 MHz, against 148.9 MHz and 147.6 MHz (``tb/estimator/synth.sh``,
and the same run on seed 2).

The figures of the small core come from these commands, with the parameters
of each row given as ``-G`` options to ``read_slang`` (none for the first
widths)::

   yosys -p "read_slang rtl/fft_core.sv rtl/fft_stage.sv rtl/fft_twiddle.sv --top fft_core \
     -G IN_WIDTH=13 -G WIDTH=16 -G OUT_WIDTH=18 -G SHIFTS=11'b00010101000 -G OUT_SHIFT=-1 \
     -G USER_WIDTH=14 -G LATE_WRITES=11'b00000001000; synth_ecp5 -top fft_core -json core.json; stat"
   nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json core.json --pack-only
   nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --json core.json \
     --freq 150 --seed 1 --placer static

The estimator widths use ``-G IN_WIDTH=18 -G WIDTH=18 -G OUT_WIDTH=18
-G SHIFTS=11'b11010101010 -G OUT_SHIFT=0 -G USER_WIDTH=4``.

Flip-flops were then cut with no change in any output. The distributed RAM
stages 4, 6 and 8 read from a registered address into their data registers.
The engine buffers were also changed to OR their two arrays, cleared by the
block RAM reset, into one register, which was taken back for placement (see
the input buffers). The units were built as ``flow/units.sh``
builds them (Yosys, ``--pack-only`` for the LUT slots, and seed 1 with the
static placer at 150 MHz).

.. list-table::
   :header-rows: 1

   * - Unit
     - Flip-flops
     - LUT slots
     - Fmax, seed 1
   * - ``fft_engine``, before
     - 4,967
     - 5,805
     - 155.7 MHz
   * - ``fft_engine``, both changes
     - 4,766
     - 5,854
     - 166.9 MHz
   * - ``fft_engine``, buffers taken back, with the multiplier registers and reset paths
     - 4,460
     - 5,790
     - not run
   * - ``estimator``, before
     - 6,993
     - 8,547
     - 141.8 MHz
   * - ``estimator``
     - 6,860
     - 8,539
     - 147.2 MHz

The engine saved 84 flip-flops in its three buffers, now taken back, and 117
in its core, and the estimator's core saves 133.

A second pass removed registers that only copied another register. The four
table twiddles load their multiplier operands straight from the table word,
without the coefficient copies, and run one sample less ahead, and the engine
no longer carries the user word beside the data for three cycles. The
engine was built as above, with seeds 1 and 2 of the static placer, and the
estimator with ``tb/estimator/synth.sh`` on seed 1. The block RAM and the
multipliers do not change.

.. list-table::
   :header-rows: 1

   * - Unit
     - LUT4
     - CCU2C
     - LUT slots
     - Flip-flops
     - Fmax
   * - ``fft_engine``, before
     - 2,494
     - 1,127
     - 5,790
     - 4,460
     - 162.9 MHz, 168.5 MHz
   * - ``fft_engine``, without coefficient copies
     - 2,490
     - 1,127
     - 5,786
     - 4,246
     - 160.6 MHz
   * - ``fft_engine``, and without the user word delay
     - 2,497
     - 1,127
     - 5,793
     - 4,214
     - 164.1 MHz, 164.3 MHz
   * - ``estimator``, before
     - 4,150
     - 1,517
     - 8,566
     - 6,349
     - 160.2 MHz
   * - ``estimator``, without coefficient copies
     - 4,153
     - 1,517
     - 8,569
     - 6,135
     - 153.3 MHz

The coefficient copies were 214 flip-flops in either width, and the user word
delay 32 in the engine. The LUT slots moved by less than the spread that the
ABC mapping shows between builds of the same logic. On seed 1 both units are
limited by a halving butterfly into its line write before and after (stages 7
and 5 of the engine, stage 9 of the estimator), paths that the change does not
touch.

Verification
""""""""""""

``python3 -m pytest tests/model/test_fft.py`` checks the float model against
``numpy.fft`` in both directions, the bit-reversed order, exact results on an
impulse and a constant, the SQNR bound of 55 dB on nominal OFDM symbols, the
absence of saturation up to 9 dB above nominal, saturation counting on a
full-scale input, the engine's left shift and overall scale, the zero default
output shift that the estimator relies on, the refusal of bad input, and the
three-multiplier twiddle identity at 16, 17 and 18 bits.

``tb/transform/run.sh`` builds three Verilator benches and compares each with
the model bit for bit. It exits non-zero on any difference, and it also feeds
each checker one corrupted response, which must be refused.

- ``tb_twiddle``: the twiddle blocks of every size at 16 and 18 bits on random
  data, exact rounding ties of the W_8 path and full-scale inputs, the 32 to
  512-point blocks with an output register, which the core no longer uses.
- ``tb_core``: ten transforms in the engine widths at nominal and full
  scale, a full-scale constant and a tone, forward and inverse mixed, back to
  back, with random gaps inside transforms and long idle gaps between them.
  It runs again with 16-bit input and output at 18 bits inside, a shift on
  every other stage, an output shift of 1 and registered writes in all four
  block RAM stages, and a third time with the estimator's widths and shifts,
  where the full-scale inputs saturate ahead of every rotation and in the
  halving stages.
- ``tb_engine``: 70 symbols on three streams: in step at 5 and at 4 cycles per
  sample (the latter with a converter 5 ppm fast), a sector reset during a
  transform and another while a symbol waits, resets 1 to 5 cycles after a
  last sample (one of them lands in the cycle the stream is chosen), a first
  sample on the last cycle of a reset (refused) and on the first cycle after
  it (taken), bursts at one sample per cycle that overflow the buffers, and
  independent streams with random gaps. It checks every bin, the counters, the high-water marks and the
  worst latency against the figures above.
