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
     - 18
     - internal I and Q after every stage, at most 18 (multiplier width)
   * - ``OUT_WIDTH``
     - 18
     - output I and Q, signed
   * - ``SHIFTS``
     - ``11'b100_1000_0000``
     - bit s halves the butterfly output of stage s (stage 0 has span 1,024)
   * - ``OUT_SHIFT``
     - 0
     - right shift ahead of the output saturation
   * - ``USER_WIDTH``
     - 14
     - per-transform sideband carried from input to output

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
``OUT_WIDTH``. ``core()`` in ``model/fft.py`` gives every step and is
bit-exact to the RTL. The inverse swaps I and Q at the input and again at the
output, so its rounding is not the mirror image of the forward transform.

For a transform whose samples arrive on consecutive cycles, the first bin
leaves 2,110 cycles after the first sample enters and the last bin 2,110 cycles
after the last sample. At most three transforms are in the pipeline at once.

Pipeline
""""""""

Stage s is a radix-2 butterfly with a delay line of span 2^(10-s). The pairs
of stages (0, 1), (2, 3), (4, 5), (6, 7) and (8, 9) form radix-2^2 groups. The
first butterfly of a group is followed by a multiplication by -j on the last
quarter of each block, which the second butterfly takes at its input, and the
second butterfly by a general twiddle. Stage 10 has no twiddle.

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
     - registers
     - W_8^(n3 (k1 + 2 k2)) by shift and add
   * - 10
     - 1
     - registers
     - none

Here k1 and k2 are the top two bits of the position in the block of N' and n3
the rest. Every table entry is round(65536 cos) and round(-65536 sin). The
2,048-point table holds a quarter wave, 512 entries in one block RAM. The 512,
128 and 32-point tables are logic and hold one octant plus its end point, and
the rest of the quarter is read mirrored. The quadrant is applied by swapping
and negating. The W_8 block rotates the sample by -j first where the exponent
is 2 or 3, so only W_8^1 needs a product, and it uses 46341 = round(65536 /
sqrt 2), the value a table would hold. Every twiddle therefore matches the
model's table multiply bit for bit.

A stage holds the bottom outputs of its last block until they are pushed out.
They leave on every cycle that brings no second-half input, which is what lets
the core drain with the input idle. The lines with a span of 4 or more are
read through two registers and written four cycles after their input, which
is safe because no address is read again within its span. The span-2 stage
reads registers one cycle ahead of its butterfly, and the span-1 stage sends
the sum of each pair one cycle after the pair's second sample and the
difference on the next cycle.

Saturation logic is built only where the largest possible input can reach full
scale. For the engine widths that leaves out stages 0 to 3, the first twiddle
and the first two rotations. The result is the same as with saturation
everywhere.

Precision
"""""""""

The engine widths were chosen from the model. Every point keeps at least 26
dB between the rms of a nominal OFDM symbol and full scale, and at least 17 dB
above the largest value seen. The s13 input itself clips 7 dB above nominal,
so the input clips before any stage can saturate.

.. list-table::
   :header-rows: 1

   * - After stage
     - rms per part (LSB)
     - largest part seen (LSB)
     - peak headroom to 2^17
   * - 0
     - 566
     - 1,836
     - 37 dB
   * - 3
     - 1,601
     - 5,924
     - 27 dB
   * - 6
     - 4,528
     - 15,349
     - 19 dB
   * - 9
     - 6,404
     - 17,066
     - 18 dB
   * - 10 (bins)
     - 4,528
     - 8,536
     - 24 dB

The figures are one symbol of 256-QAM on the 1,536 used bins at the nominal
566 LSB rms complex input. Quantization noise of the core against the
floating-point reference of the same algorithm is 69.1 dB below the signal on
the used bins (worst of 20 symbols), and 69.0 dB against the exact DFT. The
256-QAM budget at 30 dB SNR needs the transform 20 dB below the channel noise,
so 50 dB is the requirement and the margin is 19 dB. The model test runs
symbols at nominal level and 6 dB and 9 dB above it, with no saturation
anywhere in the pipeline.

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
buffer and select, 2,110 through the core and 1 output register, in all about
8,261 cycles, and the bench measures 8,260. That is 73.8 us at 112 MHz and
92.2 us at 89.6 MHz. The first stream of a group takes about 4,165 cycles.

Resources
"""""""""

Yosys 0.69 ``synth_ecp5`` and nextpnr-ecp5 0.11 out of context on the
LFE5U-85F, CABGA381, speed grade 8, with a 150 MHz target.

.. list-table::
   :header-rows: 1

   * - Unit
     - LUT4
     - CCU2C
     - Distributed RAM (16x4)
     - EBR
     - MULT18X18D
     - Fmax, seeds 1 and 2
   * - ``fft_core``
     - 3,583
     - 1,044
     - 82
     - 6
     - 16
     - 159.6 MHz, 159.8 MHz
   * - ``fft_engine``
     - 4,056
     - 1,230
     - 85
     - 21
     - 16
     - 159.8 MHz, 157.3 MHz

Counting a CCU2C as two LUTs, the core is 5,671 LUTs and the engine 6,516,
which is 18% above the estimate of 5,500 per engine. Most of it is the eleven
butterflies and five twiddle blocks at 18 bits, and each input buffer adds
about 330 for its pointers, occupancy and read select. The block RAM is 5 for
the delay lines (span 1,024 takes 2), 1 for the twiddle table and 15 for the
input buffers (2,048 x 27 in three and 1,024 x 27 in two per stream). The
multipliers are the four complex products of the twiddle blocks.

Every critical path reported starts at a block RAM output, whose clock-to-out
is 4.26 ns, and ends at the fabric register behind it. That is why every
block RAM read in these units is registered twice before any logic.

Verification
""""""""""""

``python3 -m pytest tests/model/test_fft.py`` checks the float model against
``numpy.fft`` in both directions, the bit-reversed order, exact results on an
impulse and a constant, the SQNR bound of 60 dB on nominal OFDM symbols, the
absence of saturation up to 9 dB above nominal, saturation counting on a
full-scale input and the refusal of bad input.

``tb/transform/run.sh`` builds three Verilator benches and compares each with
the model bit for bit. It exits non-zero on any difference, and it also feeds
each checker one corrupted response, which must be refused.

- ``tb_twiddle``: the twiddle blocks of every size on random data, exact
  rounding ties of the W_8 path and full-scale inputs.
- ``tb_core``: ten transforms at nominal and full scale, a full-scale constant
  and a tone, forward and inverse mixed, back to back, with random gaps inside
  transforms and long idle gaps between them. It runs again with 16-bit input
  and output, a shift on every other stage and an output shift of 1.
- ``tb_engine``: 70 symbols on three streams: in step at 5 and at 4 cycles per
  sample (the latter with a converter 5 ppm fast), a sector reset during a
  transform and another while a symbol waits, resets 1 to 5 cycles after a
  last sample (one of them lands in the cycle the stream is chosen), a first
  sample on the last cycle of a reset (refused) and on the first cycle after
  it (taken), bursts at one sample per cycle that overflow the buffers, and
  independent streams with random gaps. It checks every bin, the counters, the high-water marks and the
  worst latency against the figures above.
