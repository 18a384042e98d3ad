# Room for the noise-variance field

The noise-variance field needs, per tracking unit, a state store of 1,536 x
26 bits (3 DP16KD), about 300 to 500 LUTs and 100 to 200 flip-flops, and the
four squares of two layers' errors per slot. The image of 85ea63e has no
block RAM left and its LUT slots are 97% full, where routing a seed takes
hours (`runs/pnr-grade8.md`, `runs/pnr-grade7.md`). We looked for block
RAMs, multiplier cycles and LUT slots that can be freed with the same
function and precision, and prototyped the candidates that are small
changes. Every figure below was measured on the RTL of 85ea63e (unchanged at
71d14d8) with Yosys 0.69 and nextpnr-ecp5 0.11.1.

## Before

In the image the per-unit figures are from the synthesis of 85ea63e
(`units.txt`). Its `--pack-only` count is 81,210 TRELLIS_COMB, 60,558
flip-flops, 208 DP16KD and 153 MULT18X18D. LUT slots per unit are estimated
as LUT4 + 2 CCU2C + 4 TRELLIS_DPR16X4, which sums to 79,047, and packing
adds the rest.

| Unit, per instance | Count | LUT4 | CCU2C | FF | DPR16X4 | LUT slots | EBR | MULT18 |
|---|---|---|---|---|---|---|---|---|
| Tracking unit | 3 | 6,996 to 7,150 | 1,434 to 1,440 | 6,567 to 6,681 | 120 | 10,356 (sector A) | 32 | 19 |
| Estimator | 3 | 3,996 to 4,119 | 1,456 to 1,495 | 5,270 to 5,423 | 128 | 7,420 (sector A) | 16 | 14 |
| Transform engine | 2 | 2,354 to 2,433 | 1,071 | 4,106 to 4,177 | 84 | 4,911 (engine 0) | 22 | 12 |
| Timing unit | 3 | 1,203 to 1,261 | 414 to 433 | 1,522 to 1,567 | 0 | 2,052 (sector A) | 5 | 4 |
| Decimator | 6 | 332 | 193 | 1,168 | 7 | 746 | 0 | 3 |
| Capture | 3 | 249 to 251 | 16 | 318 | 6 | 305 | 0 | 0 |
| Sample FIFO | 3 | 81 to 85 | 8 | 77 to 81 | 12 | 146 | 1 | 0 |
| Link | 1 | 1,327 | 107 | 1,473 | 27 | 1,649 | 2 | 0 |
| Host | 1 | 1,082 | 36 | 1,572 | 0 | 1,154 | 0 | 0 |
| Reset control | 1 | 224 | 20 | 227 | 0 | 264 | 0 | 0 |

The three tracking units hold 31,234 of the estimated slots and the three
estimators 22,594, two thirds of the image between them.

The out-of-context runs of 85ea63e by `flow/units.sh` (default mapping of
`synth_ecp5`, static placer, seed 1, 150 MHz, speed grade 8):

```
ddc               321      193     1169      0       3 clk 270
estimator        4174     1517     5550     16      14 clk 157
fft_engine       2669     1127     4233     22      12 clk 179
host_top         1400       44     1738      0       0 link_gear_clk 454, word_clk[2] 431, word_clk[1] 465, word_clk[0] 433, proc_clk 356, clk 178
reset_ctrl        402       51      265      0       0 link_gear_clk 1416, word_clk[2] 629, gear_clk[2] 633, word_clk[1] 629, gear_clk[1] 633, proc_clk 1011, word_clk[0] 629, gear_clk[0] 629, clk 241
timing           1118      395     1499      5       4 clk 179
tracker          7209     1446     6802     32      19 clk 133
```

The columns are LUT4, CCU2C, flip-flops, EBR and MULT18X18D. For the
comparisons below we synthesized each unit with the image's LUT mapping
(`flow/lut_map.ys`) and the carry-chain rewrite, counted LUT slots with
`--pack-only`, and placed and routed it with the heap placer at 150 MHz,
speed grade 8.

| Unit | LUT slots | LUT4 | CCU2C | FF | DPR16X4 | EBR | MULT18 | Fmax, seeds 1 and 2 |
|---|---|---|---|---|---|---|---|---|
| tracker | 10,854 | 7,169 | 1,446 | 6,802 | 120 | 32 | 19 | 133.8, 140.3 MHz |
| estimator | 8,130 | 4,258 | 1,517 | 5,550 | 128 | 16 | 14 | 163.8, 163.4 MHz |
| fft_engine | 5,338 | 2,524 | 1,127 | 4,233 | 84 | 22 | 12 | 164.5 MHz (seed 1) |
| timing | 1,964 | 1,157 | 395 | 1,499 | 0 | 5 | 4 | 169.4 MHz (seed 1) |

Synthesized alone in the same way, `trk_datapath` takes 8,414 slots,
`trk_cordic` 761, `est_smooth` 7,216 (with its core), `est_capture` 396,
`est_bias_rom` 131 and `est_frame` 112.

## Block RAM

Every DP16KD user, with the bits it holds against 18,432 per block. A store
is bound by its bits or by its ports, since one block gives at most one
36-bit write and one 36-bit read, or two 18-bit ports, per cycle.

| Store | Instances | Words x bits | Blocks each | Bits in blocks | Bound |
|---|---|---|---|---|---|
| Timing sample line | 3 | 2,048 x 36 | 4 | 4.0 | bits |
| Timing product line | 3 | 512 x 36 | 1 | 1.0 | bits |
| Engine input buffer | 6 | 3,072 x 27 | 5 | 4.5 | bits and widths |
| Core lines of spans 1,024 to 128 | 5 | 36 or 32 bits | 2, 1, 1, 1 | 1.8 to 0.2 | ports |
| Core twiddle tables (2,048 and 512 points) | 5 | 36 bits | 1 + 1 | below 1 | ports |
| Estimator LS buffers | 3 | 6 x 512 x 36 | 6 | 6.0 | bits |
| Estimator window buffer | 3 | 1,024 x 36 | 2 | 2.0 | bits |
| Estimator training signs | 3 | 2,048 x 2 | 1 | 0.22 | ports |
| Symbol store | 3 | 2 x 3,072 x 36 | 12 | 12.0 | bits |
| H and W stores | 3 | 2 x 1,536 x 108 | 18 | 18.0 | bits |
| Tracking sine table | 3 | 1,024 x 17, two reads | 2 | 0.94 | mapping |
| Cell FIFO | 1 | 512 x 48 | 2 | 1.33 | widths |
| Sample FIFOs | 3 | 64 x 36 | 1 | 0.13 | clocks |

### Sine table in one block (3 saved)

The datapath called `sine_value` twice, and Yosys made each call a ROM of
its own, one DP16KD each. Both reads now index one array, which
`memory_libmap` maps to a single DP16KD with both ports reading at 1,024 x
18. Both reads keep the block's read register and the fabric register behind
it, so every value arrives on the same cycle as before.

- Out of context the tracker takes 31 DP16KD instead of 32, with the same
  6,802 flip-flops and 10,813 LUT slots against 10,854.
- `tb/tracker/run.sh` passes, and `flow/gate_sim.sh tracker` passes on the
  synthesized netlist (every stimulus set, 0 errors).

### Training signs shared by the estimators (2 saved)

Each estimator held a 2,048 x 2 table on both ports of a block. The signs
depend on the transform index alone, and only two index streams exist, one
per engine. One table at the top level now serves all three estimators, port
0 for engine 0 and port 1 for engine 1. It is read with the core's output
index, one cycle ahead of `bin_index` (`bin_index_ahead`, a new engine
output), and each estimator registers the signs next to its captures
(`SHARED_SIGNS`), so the signs still reach the LS product two cycles after
the index. Every route from the table ends in a flip-flop.

- Out of context with `SHARED_SIGNS` the estimator takes 15 DP16KD instead
  of 16 and 8,146 LUT slots against 8,130, with 5,550 flip-flops either way.
- `tb/estimator/run.sh` runs three cases with the shared signs, which match
  the model, and refuses an inverted sign planted by the bench.
- `tb/transform/run.sh` checks that every bin's index was on
  `bin_index_ahead` a cycle earlier (112,640 bins, none wrong), and the
  check fails when the bench shifts the index by a cycle.
- `tb/top/run.sh` at grade 7 passes `short_qpsk` (45 checks, every symbol of
  the three sectors bit for bit) and
  `worst_wait_bc+converter_ppm=5+wait_sectors=6` (47 checks, W ready at most
  216.6 us after T2's last sample against 228.6 us).
- `flow/anchor.py` puts the table on the estimator site that sector 1 no
  longer uses, and plans 15 blocks per estimator and 31 per tracking unit.
  `tests/flow/test_anchor.py` follows, and fails against the old plan.

A table built from the PRBS11 generator (`est_prbs`) is not possible in this
order. The engines emit bins in bit-reversed order, and stepping the
generator to an arbitrary index needs a jump of up to 2,047 steps per bin.
The table in LUTs costs 716 more LUT slots per estimator (8,130 to 8,846).

### Engine buffer of 2,560 words (6 saved, not recommended)

A buffer of 2,048 + 512 words takes four blocks instead of five. At 98.56
MHz the derived mark is 2,467 words, which leaves 93 spare instead of 605,
and at 89.6 MHz the mark is 2,560, one word more than the buffer holds. We
built it in a separate copy (bank of 512, wrap from 12'h9FF). The engine
takes 19 DP16KD instead of 22. `tb/transform/run.sh` passes the core and
twiddle benches and the 112 MHz step (mark 2,355), and fails the 89.6 MHz
step as the derivation predicts:

```
check_engine: step90: last sample to last bin at most 8237 cycles, high-water marks [2048, 2559, 2559]
FAIL (2, 517) (step90): no transform
FAIL (1, 263) (step90): no transform
FAIL (0, 9) (reset): no transform
check_engine: 70 symbols, 3 failures
```

The reset-phase symbol lost after the overflow was not looked into.

### LS buffers in the symbol store (18, not prototyped)

The LS buffer of an antenna holds y conj(p) of one training symbol, and the
symbol store already holds y of the same symbol in one of its two slots. The
LS product is a sum or difference of the parts chosen by the training sign,
which could be formed as the smoothing pass reads the store. By the schedule
figures the tracking unit's symbol read port is idle during both jobs,
because the paced unit finishes a data symbol within 8,340 of the 11,264
cycles of a period, before T1's bins are complete, and the first data symbol
waits for W. No bench has checked that. T1 would stay in its slot until D1
arrives, a period later than the LS buffer allows now. This frees six blocks
per sector but changes the slot policy (training symbols kept until their
job has read them), the estimator's read path and the store's read
arbitration, so it needs its own specification and the top-level bench.

### One buffer pool per engine (10, not prototyped)

The three buffers of an engine are sized for each stream's own peak, but the
streams do not peak together. A short cycle model of the three write streams
and the engine's round-robin reads, kept outside the repository, reproduces
the marks of the transform section (2,467 words at 98.56 MHz, 2,355 at 112
MHz, 2,560 at 89.6 MHz) and finds the three streams' sum at most 6,144
words, with the sectors in step and at every one of 64 x 64 offsets of two
streams against the third. A pool of 13 chunks of 512 words (6,656 x 27
bits, three 2,048 x 27 banks and one 512 x 27 bank) would take 10 blocks per
engine instead of 15 and keep 512 words spare. The pool has one write port
for three streams, so the buffer needs a write stage per stream and a chunk
list per symbol, and a burst of one sample per cycle on all three streams
(which `tb/transform` drives to force overflows) can no longer be written at
that rate. The overflow of one stream would also depend on the others'
chunks unless each keeps a reserve.

### Noise-variance store in two blocks (3, for the new store)

The planned store has 1,536 x 26 bits in three blocks, but pilots carry no
state, and 1,344 data bins x 26 bits (34,944) fit the 36,864 bits of two
blocks. Addressed by data bin (the used index less the pilots below it,
which sit at used indices 4 mod 8 below 768 and 3 mod 8 above), two bins
fill three 18-bit words of two blocks at 2,048 x 9 side by side (2,016
words), each bin taking 27 bits in three 9-bit lanes. A bin then reads two
words and writes two, within the four reads and four writes of a slot, and
since the word that two bins share is split at the block boundary, each bin
writes only its own lanes and no bypass is needed. We have not built it. A
store of three blocks at 2,048 x 9 needs almost no logic, so this one costs
its address arithmetic (the pilot count and 3 p) and the lane selects, an
estimated 100 slots per unit for one block each.

### Edge RAM in block RAM (costs 3, saves LUTs)

The estimator's edge RAM (64 x 36) sits in 36 TRELLIS_DPR16X4 with its read
multiplexer. Marked as block RAM it takes one DP16KD and 283 fewer LUT slots
per estimator (8,130 to 7,847), at 153.0 and 160.9 MHz on seeds 1 and 2
against 163.8 and 163.4 MHz.

### Checked without a saving

- The unscaled inverse rings (32 x 64 bits, both lanes) are read without a
  register, and `memory_libmap` found no block RAM mapping for them as
  written. Each would need two blocks for about 200 slots.
- The timing unit's tables are in logic (`timing_sincos`, 128 x 15), and its
  two lines are full.
- The core lines of spans 256 and 128 use a half and a quarter of their
  blocks, but each needs a 36-bit write and read on every cycle, which takes
  both ports of a block.
- The twiddle tables are 36 bits wide and read on every cycle, so two cores
  cannot share one.
- The sample FIFOs write on three converter clocks, so no two share a block,
  and distributed RAM costs each more than 300 LUTs (`rtl/cdc_fifo.sv`).

## Multipliers

In every slot the rotation unit spends phases 2 and 3 on the Newton steps qh
r0 (X22) and r0 e2 (X24), with a = (qh or r0, 0) and b = (0, r0 or e2). Of
its three MULT18X18D only `mult_re`, a_re (b_im - b_re), carries a product
on those phases. `mult_sum` multiplies b_re = 0 and `mult_im` multiplies
a_im = 0. On result phases 1 and 2 the Newton registers read `p_im` (`k_sum
+ k_re`) and nothing reads `p_re` (`k_sum - k_im`). That gives four free
multiplier cycles per slot, exactly the four squares, as long as `k_sum` is
kept out of `p_im` on those cycles. No other unit has them. The
zero-forcing, error, update and adjugate units use all three products on all
four phases, and the slicer multiplier is busy on all four. The determinant
unit leaves `mult_im` unused on phase 2 (|dm|^2 is taken from `p_im`), but
its product appears only in `p_re` together with `k_sum`, and on phase 3 its
zero product (`mult_re`, a_re = 0) feeds `p_im`, which is used.

The prototype (`trk_cmul`, parameter `SQUARES`) loads square_i on both ports
of `mult_sum` and square_q and -2 square_q on `mult_im` when `square` is
high, clears the odd term, and keeps `k_sum` out of `p_im` two cycles later.
`p_re` is then 2 (square_i^2 + square_q^2) from the existing output adder.
Layer 0 would go on phase 2 and layer 1 on phase 3, with results on phases 1
and 2 of the next slot.

| trk_cmul, WIDE | LUT slots | LUT4 | CCU2C | FF | MULT18 |
|---|---|---|---|---|---|
| SQUARES = 0 | 195 | 1 | 84 | 111 | 3 |
| SQUARES = 1 | 343 | 127 | 93 | 113 | 3 |

The 148 slots are four 18-bit operand multiplexers, the 37-bit mask of
`k_sum` and the negation of square_q. Taking the Newton result from a
register of `k_re` instead of `p_im` would replace the mask with 37
flip-flops. The negation cannot simply come from reversing the noise logic's
subtraction, because sat16 is not symmetric (+32,767 against -32,768). One
new MULT18X18D per unit instead would use the device's last three and, by
estimate, cost about 64 slots per unit for a four-way operand select and the
sum of each pair of squares. The multiplexers sit in front of the DSP
operand registers, where the tracking unit's worst paths have been before,
and no placed run includes them. `tb/tracker/squares.sh` checks about 10,000
squares and 10,000 plain products against integer arithmetic, including
-32768, and catches a mask held low by the bench. The datapath itself is not
changed.

## LUT slots

### Delays in flip-flops (about 960 saved)

The five `trk_delay` rings of the tracking unit (y in mantissa units to X10,
both lanes' determinant to X26 and exponent base to X30) were moved into
distributed RAM by the flip-flop pass, when flip-flops were short. Now LUT
slots bind and flip-flops are at 72%, so the shift-register form of the same
module is used again. It reads zero until filled and delays by the same
enabled cycles, so every output is unchanged.

| Tracker out of context | LUT slots | FF | DPR16X4 | Fmax, seeds 1 and 2 |
|---|---|---|---|---|
| 85ea63e | 10,854 | 6,802 | 120 | 133.8, 140.3 MHz |
| delays in flip-flops | 10,514 | 7,813 | 80 | 143.6, 127.4 MHz |
| with the sine table and `trk_cmul` of this tree | 10,519 | 7,813 | 80 | 146.8, 135.5 MHz |

That is 1,011 flip-flops per unit, 3,033 in the image. `tb/tracker/run.sh`
and `flow/gate_sim.sh tracker` pass with the delays and the sine table. The
Fmax spread between seeds is larger than the change.

### Decimator line in flip-flops (about 280 saved)

The decimator's even outputs wait six enabled steps in `mid_ring`, a 6 x 30
ring in seven TRELLIS_DPR16X4 with its own pointer and fill flag. As a
cleared shift register it gives zero until six entries are in, which is what
the fill flag did, so the fill flag goes.

| ddc out of context | LUT slots | LUT4 | CCU2C | FF | DPR16X4 |
|---|---|---|---|---|---|
| 85ea63e | 762 | 321 | 193 | 1,169 | 7 |
| line in flip-flops | 715 | 316 | 193 | 1,333 | 0 |

Six decimators give about 282 slots for 984 flip-flops on the word clocks.
`tb/frontend/run.sh` passes, with every decimator output bit-exact against
the model from reset on, and its planted faults caught.

### ABC script

We ran the image's mapping (`abc9 -W 300 -lut 4:5`) against variants on the
tracker and the estimator, and the best two on the transform engine.

| Mapping | tracker | estimator | fft_engine |
|---|---|---|---|
| flow/lut_map.ys | 10,854 | 8,130 | 5,338 |
| `&if` twice (two rounds of `&dch`, `&if`, `&mfs`) | 10,672 | 8,084 | |
| three rounds | 10,617 | 8,088 | 5,315 |
| `&if -a` (area recovery) | 10,796 | 7,965 | |
| two rounds, the second with `-a` | 10,653 | 7,923 | 5,231 |
| both rounds with `-a` | 10,650 | 7,924 | 5,231 |
| `-D 3000` or `-D 5000` | 10,806, 10,795 | 7,965 | |
| `-W 100`, `-W 1000` | 10,796, 10,814 | 8,125, 7,992 | |
| `-lut 4` | 10,814 | 8,434 | |
| no `-lut` (up to seven inputs) | 10,869 | 8,040 | |
| `opt -full; share -aggressive` ahead of mapping, then two rounds with `-a` | 10,765 | 7,951 | |

`-cmp2softlogic` moved the tracker by -38 slots, the engine by -28 and the
estimator and the timing unit by +4 and +3.

`abc9 -dff` printed thousands of "used but has no driver" warnings on the
flip-flops' CE and M inputs, because ABC9 takes the initialized flip-flops
as black boxes, so its counts are not used.

In the image the difference is smaller than out of context.

| Image, `--pack-only` | TRELLIS_COMB |
|---|---|
| flow/lut_map.ys (85ea63e, and rebuilt at grade 7) | 81,210 |
| two plain rounds | 80,568 (-642) |
| two rounds, the second with `-a` | 80,486 (-724) |

The area rounds cost speed out of context. Two plain rounds cost the tracker
2.5% on the mean of three seeds (136.5 against 140.0 MHz), within its spread
between seeds, and the estimator nothing (162.8 against 163.0 MHz).

| Out of context, by seed | tracker | estimator |
|---|---|---|
| flow/lut_map.ys | 133.8, 140.3, 145.9 MHz | 163.8, 163.4, 161.9 MHz |
| two plain rounds | 138.1, 137.1, 134.4 MHz | 160.9, 161.1, 166.4 MHz |
| `&if -a` | | 151.2, 154.1 MHz |
| two rounds, the second with `-a` | 127.7, 126.7 MHz | 149.1, 151.1 MHz |

### Larger candidates, not prototyped

- One CORDIC for the three tracking units. Each unit's `trk_cordic` takes
  761 slots and works for about 100 cycles per symbol (two angles). Shared,
  it would save about 1,500 slots less its input selection, but with the
  sectors in step the last unit's fit would end about 200 cycles later, on
  the schedule that already has the least margin (the paced tracking unit,
  671 cycles below 80% of the period at 98.56 MHz).

## Image before and after

The image was synthesized as `flow/synth.sh` does at grade 7, with the
carry-chain rewrite, and packed with `--pack-only`. The prototypes are the
sine table, the shared training signs, the delays and the decimator line in
flip-flops, and `trk_cmul` with its square inputs unused.

| Image | 85ea63e | Prototypes | Prototypes, two ABC rounds |
|---|---|---|---|
| TRELLIS_COMB | 81,210 (97.1%) | 79,858 (95.5%) | 79,181 (94.7%) |
| TRELLIS_FF | 60,558 (72.4%) | 64,655 (77.3%) | 64,655 (77.3%) |
| TRELLIS_RAMW | 1,035 | 873 | 873 |
| DP16KD | 208 | 203 | 203 |
| MULT18X18D | 153 | 153 | 153 |

`flow/anchor.py` places every block of the prototype netlist, and
`flow/crossings.py` finds 172 crossing groups with none unaccounted. On the
same tree `make lint` is clean and `python3 -m pytest tests/flow` passes (92
tests).

## Landed so far

Of the five changes below, the sine table in one block is in the RTL
(commit after 94a90e1): `tb/tracker/run.sh` passes on the main line with it,
and the tracking unit takes 31 blocks, so the image needs 205. The others are
prototypes against 71d14d8 that still have to be merged with the register
stages on the routes between units, which the main line gained after them
(the shared sign table must then be retimed by one cycle). The study's
figures start from 81,210 LUT slots (85ea63e); the main line with the
register stages packs 81,999 (`runs/route-stages.md`).

## Recommendation

We recommend five separate changes.

- The sine table in one block (3 blocks).
- The shared training-sign table (2 blocks, with the engine's index output,
  the floorplan entry and the bench checks).
- The tracking unit's delays and the decimator's line in flip-flops (about
  1,240 LUT slots for about 4,100 flip-flops).
- The squares on the rotation unit's idle products, which need no multiplier
  and cost about 150 LUT slots per unit as built.
- Two plain ABC rounds in `flow/lut_map.ys`, once a routed image shows that
  they keep the clock (about 640 to 680 LUT slots in the image, with the
  out-of-context Fmax of the tracker and the estimator within their spread
  on three seeds).

That gives 5 blocks where the field needs 9, or 6 with the two-block store.
The rest needs one of the design changes above, the buffer pool (10), the LS
buffers in the symbol store (18) or, as a fallback with a smaller margin,
the 2,560-word buffer (6). We would take the pool or the LS change next.

On LUT slots the image goes from 81,210 to 79,858 with the prototypes and to
79,181 with the ABC rounds as well. The field then adds about 1,500 slots
for its logic and 450 for the squares. To reach 92 to 94% after that, the
image must come down to about 75,000 to 76,700 slots before the field, so
2,500 to 4,200 more are still missing (3,200 to 4,900 without the ABC
rounds). The candidates that remain are the edge RAM in block RAM (about 850
slots, which needs 3 of the blocks freed by a design change) and one shared
CORDIC (about 1,500 slots, at up to 200 cycles per symbol on the tightest
schedule).

## Not run and open points

- No placement or routing of the whole image, and no Fmax at grade 7. Every
  Fmax here is out of context at speed grade 8 on one or two seeds, and the
  tracker's spread between seeds (127 to 147 MHz) is larger than any change.
- Out of context with all its prototypes the tracker reached 146.8 and 135.5
  MHz, the estimator with the shared signs 165.2 and 164.8 MHz and the
  decimator 276.8 and 265.0 MHz (against 270.7 and 258.4 MHz), each on seeds
  1 and 2.
- The top-level bench ran two cases at grade 7, not the release list.
- The squares are not connected in `trk_datapath`, so their cost in the unit
  and their timing are estimates from the module alone.
- No gate-level run of the estimator or the decimator, whose flows have no
  gate-level bench. The tracker's gate-level run covers the sine table and
  the delays.
- The buffer pool, the LS change, the two-block noise store and the shared
  CORDIC are estimates from the specification and a cycle model, with no
  RTL.
- The three flip-flop changes add about 4,100 flip-flops. Whether 77% of the
  flip-flops places as easily as 72% was not checked.
- The specification still describes two sine blocks, a sign table in each
  estimator, the delays and the decimator line in distributed RAM and a
  floorplan of 16 and 32 blocks (`doc/spec/tracker.rst`,
  `doc/spec/budgets.rst`, `doc/spec/estimator.rst`, `doc/spec/frontend.rst`,
  `doc/floorplan.rst`).
