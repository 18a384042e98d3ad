# Full synthesis after the area passes

The whole `darter_top` was synthesized again at commit c106983, after the
area passes on the transform core, the estimator, the tracking unit, the
timing unit, the decimator and the engine width, with `make synth` and then
`nextpnr-ecp5 --pack-only` against `constraints/darter.lpf`. The same RTL
passed the top-level testbench bit for bit.

```
Info: 	              DP16KD:     206/    208    99%
Info: 	          MULT18X18D:     171/    156   109%
Info: 	          TRELLIS_FF:   70623/  83640    84%
Info: 	        TRELLIS_COMB:  101379/  83640   121%
```

| Resource | First synthesis (303228c) | This run (c106983) | Device |
|---|---|---|---|
| TRELLIS_COMB | 107,113 | 101,379 | 83,640 |
| TRELLIS_FF | 86,530 | 70,623 | 83,640 |
| DP16KD | 200 | 206 | 208 |
| MULT18X18D | 171 | 171 | 156 |
| LUT4 | 65,796 | 59,252 | |
| CCU2C | 15,235 | 15,058 | |
| TRELLIS_DPR16X4 | 692 | 876 | |

Flip-flops now fit. LUT slots are 21% over and multipliers 10% over, so the
image still does not fit, and no placement was attempted.

## Cause

The tracking unit (three instances, 11,743 LUTs and 25 multipliers each out
of context) and the estimator (three, 9,354 LUTs and 14 multipliers each, of
which its transform core is about 6,000 LUTs and 12 multipliers) make up
about 63,000 of the LUT slots. Both carry the per-bin 2x2 arithmetic on
every bin at one bin per 4 cycles or faster, and the estimator holds a full
2,048-point pipeline per sector.

The flip-flop savings of the tracking unit moved long delays into
distributed RAM, which costs LUT slots, so part of that pass did not help
the binding resource. Block RAM rose from 200 to 206 when the tracking
unit's symbol store moved to 1,024-deep banks.

## Not checked

No placement, routing or timing of the whole image. The per-unit figures in
the README are out of context.

## After the last tracking-unit pass

The CI run of commit f95399d (`make ci` from a fresh clone, 9 min 42 s)
synthesized the image again after the tracking unit's LUT and multiplier
pass and the crossing FIFOs' move to distributed RAM.

```
DP16KD             200 /    208   96.2%
MULT18X18D         165 /    156  105.8%  OVER
TRELLIS_FF       69251 /  83640   82.8%
TRELLIS_COMB     94968 /  83640  113.5%  OVER
TRELLIS_RAMW      1020 /  10455    9.8%
fit_check: KNOWN ISSUE KI-FIT, the image does not fit, so place, route and bitstream packing were not run
```

| Resource | c106983 | f95399d | Device |
|---|---|---|---|
| TRELLIS_COMB | 101,379 | 94,968 | 83,640 |
| TRELLIS_FF | 70,623 | 69,251 | 83,640 |
| DP16KD | 206 | 200 | 208 |
| MULT18X18D | 171 | 165 | 156 |

About 11,300 LUT slots and 9 multipliers remain to be found, plus routing
margin, before a placement can be tried.

## After the fifth area round

A further pass on every unit, each checked bit for bit against the model by
its own bench and by the top-level bench, brought the image inside the
device. The numbers are from `make ci` on commit 9e791b9 (synthesis, then
`nextpnr-ecp5 --pack-only` and `flow/fit_check.py`).

```
Info:     Total LUT4s:     73998/83640    88%
Info:         logic LUTs:  42498/83640    50%
Info:         carry LUTs:  26568/83640    31%
Info: 	              DP16KD:     208/    208   100%
Info: 	          MULT18X18D:     153/    156    98%
Info: 	          TRELLIS_FF:   75399/  83640    90%
Info: 	        TRELLIS_COMB:   79613/  83640    95%
fit_check: the image fits the device
```

| Resource | f95399d | 9e791b9 | Device |
|---|---|---|---|
| TRELLIS_COMB | 94,968 | 79,613 | 83,640 |
| TRELLIS_FF | 69,251 | 75,399 | 83,640 |
| DP16KD | 200 | 208 | 208 |
| MULT18X18D | 165 | 153 | 156 |

The saving per unit, LUT slots at pack out of context, from each unit's own
run:

| Unit | Instances | Before | After |
|---|---|---|---|
| Transform core, engine widths | 2 | 6,137 | 4,770 |
| Transform core, estimator widths | 3 | 7,233 | 5,586 |
| Estimator, own logic | 3 | 4,056 | 3,144 |
| Tracking unit | 3 | 10,368 | 9,155 |
| Decimator, timing unit, link, capture, host, resets and FIFOs | 1 set | 19,117 | 16,243 |

The changes that carried most of it:

- Every carry chain costs about four LUT slots more than its bits, because
  nextpnr adds a feed-in cell to each of them (1,641 chains before this
  round). Constant compares and counters of up to six bits became plain
  logic in every unit.
- The transform butterflies lost their operand multiplexers, the twiddle
  rounding moved into the shared product term, and the 512-point twiddle
  table moved to block RAM.
- The tracking unit makes every complex product on three multipliers, which
  took it from 23 to 19. An 18-bit operand gives a 19-bit pre-add sum, which
  is split into a half for the multiplier and an odd part added after it.
- Store bank multiplexers became ORs of bank output registers that are
  cleared when their bank is not addressed.

The flip-flops rose by 6,100, mostly registers placed ahead of the
multipliers and block RAM, and the block RAM is now full (the 512-point
twiddle tables and the sample FIFOs). Synthesis options were tried on the
same RTL at f95399d without effect: `-abc2` and `-noabc9` gave the same
netlist, `-nowidelut` 1,016 more LUT slots, and `-dff` 869 fewer at a
synthesis time of 57 minutes instead of 9, so none was kept.

Not checked in this record: placement and timing of this netlist, which are
in `runs/pnr-grade8.md`.

## Carry-chain ends

nextpnr-ecp5 0.11.1 places a feed-in CCU2C ahead of every carry chain whose
carry input is connected, which Yosys does with a constant, and a pass-out
CCU2C behind every chain whose last carry output is connected, which Yosys
does even when nothing reads it. Both cost two LUT slots. In the netlist of
ad82a1f (synthesis key `e0adb523990ec040`) 1,370 of the 1,402 chains start
on a constant and 1,384 end on an unread carry, which accounts for nearly
all of the 5,615 LUT slots that packing added on top of the LUT4s.

`flow/chain_ends.py` now runs at the end of `flow/synth.sh`. It disconnects
the unread carry outputs, and it turns the first half of each chain with a
constant carry input into the generator of that carry: the half's
propagate term is forced to 0 and its generate term becomes bit 0's carry
out, so the hardware carry arriving from the neighbouring slice is ignored.
Where bit 0's sum is read, it moves to a LUT4 of its own (512 chains). Each
rewritten half is compared with the original for every input value before
the netlist is written, and `flow/chain_equiv.py` proves a rewritten
netlist equivalent to the original with Yosys, cutting the netlist at every
cell other than LUT4 and CCU2C. `tests/flow` runs that proof on
`tests/cases/chain_ends.sv`, checks that the rewrite saves LUT slots, and
shows both the built-in check and the proof failing on a wrong carry. The
gate-level runs (`make gate`) now simulate the rewritten netlist, and the
link and engine benches pass on it (link lanes identical to the RTL run,
engine bit-exact).

Pack counts of the same synthesis, before and after the rewrite
(`nextpnr-ecp5 --pack-only`, grade 8):

| Resource | Before | After | Device |
|---|---|---|---|
| TRELLIS_COMB | 79,768 | 74,772 | 83,640 |
| TRELLIS_FF | 75,399 | 75,399 | 83,640 |
| DP16KD | 208 | 208 | 208 |
| MULT18X18D | 153 | 153 | 156 |

`flow/chain_equiv.py` on the whole netlist (now `make chain-equiv`, part
of `make release`) proved all 578,443 compared signals of the rewritten
netlist of synthesis key `51a22a7b3c681d45` (commit dd2fbe0, RTL of ad82a1f)
equal to the original in 63 minutes, with 7.5 GB of memory:

```
Found 578443 $equiv cells in equiv:
  Of those cells 578443 are proven and 0 are unproven.
  Equivalence successfully proven!
```

The out-of-context unit runs (`make units`) do not use the rewrite, so the
unit figures in `runs/units-ooc.md` still carry the feed cells.

## After the reset, multiplier-register and flip-flop passes

Commit 80199b5 (synthesis key `030fd216c53835de`), `make synth` and then
`make pnr-smoke`:

```
Info:     Total LUT4s:     75113/83640    89%
Info:         logic LUTs:  43163/83640    51%
Info:         carry LUTs:  26568/83640    31%
Info:           RAM LUTs:   3588/10455    34%
Info: 	              DP16KD:     208/    208   100%
Info: 	          MULT18X18D:     153/    156    98%
Info: 	          TRELLIS_FF:   66833/  83640    79%
Info: 	        TRELLIS_COMB:   75220/  83640    89%
```

| Resource | ad82a1f, rewritten | 80199b5 | Device |
|---|---|---|---|
| TRELLIS_COMB | 74,772 | 75,220 | 83,640 |
| TRELLIS_FF | 75,399 | 66,833 | 83,640 |
| DP16KD | 208 | 208 | 208 |
| MULT18X18D | 153 | 153 | 156 |

The flip-flops fell by 8,566: 3,768 from the operand and product registers
now inside the MULT18X18D blocks of the decimators, timing units, estimators
and transform cores (`rtl/dsp_mult.sv`), and 4,866 from the tracking unit's
store outputs, exact distributed-RAM delays, the transform stages' early
address registers and the decimator's even-output ring, less 44 for the
per-unit reset copies. The LUT slots rose by 448, mostly for the RAM delays.

The block RAM clearing of the tracking unit's store and the engine buffers
was then taken back (commit 177fd90, synthesis key `0e20f379d153580c`),
because the static placer could not legalize the block RAMs with it. The
image packs at TRELLIS_FF 68,963 (82%) and TRELLIS_COMB 75,247 (89%), with
208 DP16KD and 153 MULT18X18D.

## After the fourth flip-flop pass

Commit efece1c (synthesis key `91fa4009596b969c`), `make synth`, packed by
the place-and-route runs of `runs/pnr-grade8.md`:

```
Info:     Total LUT4s:     74549/83640    89%
Info:         logic LUTs:  42763/83640    51%
Info:         carry LUTs:  26350/83640    31%
Info:           RAM LUTs:   3624/10455    34%
Info:          RAMW LUTs:   1812/20910     8%
Info:      Total DFFs:     56721/83640    67%
Info: 	              DP16KD:     208/    208   100%
Info: 	          MULT18X18D:     153/    156    98%
Info: 	          TRELLIS_FF:   56721/  83640    67%
Info: 	        TRELLIS_COMB:   74642/  83640    89%
```

| Resource | 177fd90 | 69bf391 | efece1c | Device |
|---|---|---|---|---|
| TRELLIS_COMB | 75,247 | 75,327 | 74,642 | 83,640 |
| TRELLIS_FF | 68,963 | 65,249 | 56,721 | 83,640 |
| DP16KD | 208 | 208 | 208 | 208 |
| MULT18X18D | 153 | 153 | 153 | 156 |

The steps, each measured on its unit alone and passing its benches and the
top-level bench bit for bit:

| Commit | Change | Flip-flops |
|---|---|---|
| 69bf391 | tracking unit multipliers with their operand and product registers inside the MULT18X18D | -3,714 |
| 7515835 | tracking unit stores read through the DP16KD output registers instead of cleared bank registers, used index in a RAM ring, narrower H and determinant registers | about -4,400 |
| abd47b2 | transform twiddles load the multiplier operand registers directly, engine feed word, timing unit values taken from registers that still hold them | about -1,730 |
| efece1c | estimator store writer, edge RAM read, LS product and banks | about -1,890 |

The estimator's LS banks and window RAM now clear an unaddressed read
through the DP16KD reset (34 block RAMs with a reset net in all). The block
RAM group of the static placer legalized with them on every seed run
(`runs/pnr-grade8.md`).

`make chain-equiv` on the netlist of 7da2624 (synthesis key
`b2100e8c007e3b96`) proved the rewritten netlist equal to Yosys's:

```
Found 534595 $equiv cells in equiv:
  Of those cells 534595 are proven and 0 are unproven.
  Equivalence successfully proven!
```

## Utilization per unit at ab99571

`make synth` (synthesis key `0c152fbf5e72f2ad`) now writes `units.txt`
per unit of the flat netlist, grouping cells by the scope of their names.
Synthesis names a flattened cell after its output net, so a few cells at a
unit's edge are counted in the neighbouring unit. LUTs count LUT4 + 2 x
CCU2C, as in the README. The estimates are the specification's, times the
unit count.

| Unit | Count | LUTs, estimate | LUTs | FF | DPR16X4 | EBR, estimate | EBR | MULT18, estimate | MULT18 |
|---|---|---|---|---|---|---|---|---|---|
| Converter capture, mixer, decimator | 6 | 6,600 | 5,721 | 8,336 | 96 | 0 | 3 | 18 | 18 |
| Timing, frequency, prefix removal | 3 | 7,800 | 6,097 | 4,639 | 0 | 15 | 15 | 12 | 12 |
| 2,048-point transform | 2 | 11,000 | 9,129 | 8,246 | 168 | 28 | 44 | 32 | 24 |
| Training estimate and smoothing | 3 | 9,600 | 21,141 | 16,005 | 384 | 24 | 48 | 18 | 42 |
| Tracking, inversion, equalizer, stores | 3 | 10,200 | 24,175 | 16,450 | 231 | 84 | 96 | 30 | 57 |
| Output link framer | 1 | 1,800 | 1,513 | 1,470 | 27 | 2 | 2 | 0 | 0 |
| Registers, host port, monitors | 1 | 2,500 | 1,395 | 1,812 | 0 | 1 | 0 | 0 | 0 |
| Total | | 49,500 | 69,171 | 56,958 | 906 | 154 | 208 | 110 | 153 |

The three sample FIFOs (one block RAM each) are counted with the converter
units. The estimator and the tracking unit are each more than twice their
estimate in LUTs. Of the 54 block RAMs above the estimated total (KI-EBR),
they hold 36 and the transform engines 16, and they hold 51 multipliers
above their estimates where the engines use 8 fewer. The per-unit counts were
not checked against nextpnr's packing, which reports the whole image only
(TRELLIS_COMB, `runs/pnr-grade8.md`).

## Utilization per unit at 598eb1c

The same count on the netlist of 598eb1c (synthesis key `10f9b0ceeaad9233`,
`units.txt`), after the registered copies of the eighth to eleventh place
and route rounds (`runs/pnr-grade8.md`). Estimates as above.

| Unit | Count | LUTs, estimate | LUTs | FF | DPR16X4 | EBR, estimate | EBR | MULT18, estimate | MULT18 |
|---|---|---|---|---|---|---|---|---|---|
| Converter capture, mixer, decimator | 6 | 6,600 | 5,646 | 8,307 | 96 | 0 | 3 | 18 | 18 |
| Timing, frequency, prefix removal | 3 | 7,800 | 6,242 | 4,653 | 0 | 15 | 15 | 12 | 12 |
| 2,048-point transform | 2 | 11,000 | 8,990 | 8,213 | 168 | 28 | 44 | 32 | 24 |
| Training estimate and smoothing | 3 | 9,600 | 21,078 | 16,101 | 384 | 24 | 48 | 18 | 42 |
| Tracking, inversion, equalizer, stores | 3 | 10,200 | 24,319 | 16,525 | 231 | 84 | 96 | 30 | 57 |
| Output link framer | 1 | 1,800 | 1,499 | 1,463 | 27 | 2 | 2 | 0 | 0 |
| Registers, host port, monitors | 1 | 2,500 | 1,497 | 1,847 | 0 | 1 | 0 | 0 | 0 |
| Total | | 49,500 | 69,271 | 57,109 | 906 | 154 | 208 | 110 | 153 |

Packed by nextpnr: TRELLIS_COMB 74,800 of 83,640 (89%), TRELLIS_FF 57,109
(68%), DP16KD 208 of 208, MULT18X18D 153 of 156. Against ab99571 the
flip-flops grew by 151, of which 96 are in the estimators and 75 in the
tracking units, and the LUT count of each unit moved by 3% or less.
