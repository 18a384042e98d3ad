# First placement attempts of the whole image, grade 8

The netlist of commit 9e791b9 (synthesis key `327fa36e3a7b03a1`, the same
netlist as the later commits up to the tracking unit's assertions, which
synthesis drops) was placed with `make pnr SEED=1` to `SEED=4`
(`flow/pnr.sh`: static placer, router1, 112 MHz and the other clocks from
`constraints/darter.lpf`, LFE5U-85F, CABGA381, grade 8). Two further runs per
placer used the same command line with only the placer changed.

```
Info: 	              DP16KD:     208/    208   100%
Info: 	          MULT18X18D:     153/    156    98%
Info: 	          TRELLIS_FF:   75399/  83640    90%
Info: 	        TRELLIS_COMB:   79613/  83640    95%
```

| Placer | Seeds | Outcome |
|---|---|---|
| static | 1 to 4 | analytical placement done in 12 minutes, then `Strict legalising 83295 cells` still running after 90 minutes, with no further output |
| heap | 1, 2 | stopped at once: `Unable to find legal placement for cell 'cfg_cs_n_TRELLIS_FF_Q_DI_LUT4_Z_2' of type 'TRELLIS_COMB' after 10001 attempts` (seed 2 names a tracking-unit flip-flop); `--placer-heap-cell-placement-timeout 1000000` gave the same message |
| sa | 1, 2 | random initial placement stalled at 106,500 and 105,000 of 156,195 cells for more than ten minutes; stopped |

## Cause

The image fits by the pack count, but with 95% of the LUT slots, 90% of the
flip-flops and every block RAM in use, the placers find no legal slice for
the last cells quickly or at all. Slices take two LUTs and two flip-flops
that share their clock, set/reset and enable, and the netlist has 1,527
such control sets. The reduced trial of `runs/pnr-trial.md`, at 88% of the
LUT slots and 66% of the flip-flops, placed in about 25 minutes and took router1
nearly two hours. A routable image needs the LUT slots and the flip-flops well below
this fill, which the area passes so far have not reached.

## Not checked

No run reached routing, so there is no timing, hold, crossing delay,
placement picture or bitstream of the whole image.

## Second round

Every run below used `nextpnr-ecp5` 0.11.1 on the LFE5U-85F, CABGA381,
grade 8, with `constraints/darter.lpf` (112 MHz on `proc_clk` and the other
clocks as constrained there) and router1, through `flow/pnr.sh` or the same
command line with only the placer options changed. HeAP ran with
`--placer-heap-cell-placement-timeout 0`, which lifts the attempt limit that
stopped it in the first round.

| Netlist | COMB | FF | Placer, seeds | Outcome |
|---|---|---|---|---|
| ad82a1f, unread carry outputs disconnected only | 92% | 90% | heap 1, 2 (2 with `--placer-heap-beta 0.95`), 3; static 1 | heap still in its first legalization, static in `Strict legalising 83323 cells` after 40 minutes; stopped for the netlist below |
| ad82a1f with the carry-chain rewrite (`51a22a7b3c681d45`) | 89% | 90% | heap 1, 2 (beta 0.95); static 1 | after 2 h 15 min heap was still in its first legalization and static in `Strict legalising 83839 cells`; stopped |
| 80199b5 (`030fd216c53835de`) | 89% | 79% | static 1, 2; heap 1, 2 | static never left its analytical phase: after more than 2,200 iterations its RAM group still overlapped by 17.3% (COMB 10%, FF 4%); heap still in its first legalization after 40 minutes; stopped |

The block RAM overlap was traced with four variants of 80199b5, each
synthesized and placed with the static placer on seed 1:

| Variant | FF | RAM group overlap |
|---|---|---|
| determinant and base delays of the tracking unit in flip-flops | 67,709 | 18.8% after 1,220 iterations |
| decimator even-output line in flip-flops | 67,817 | 17.3% after 1,230 iterations |
| both | 68,693 | 18.8% after 1,228 iterations |
| block RAM clearing of the tracking unit's store and the engine buffers taken back | 68,963 | 0.0%, `Strict legalising 78181 cells` after 785 iterations |

The distributed RAM was not the cause. The bank outputs cleared through the
DP16KD resets were, and they were taken back in 177fd90.

The image of 177fd90 (synthesis key `0e20f379d153580c`, 89% of the LUT slots,
82% of the flip-flops) was then placed with `make pnr SEED=1..3` (static) and
`make pnr SEED=1..2 PLACER=heap`:

| Placer | Seeds | State when the runs were stopped |
|---|---|---|
| static | 1, 2, 3 | block RAMs and multipliers legalized (`Strict legalising 443 cells`), then `Strict legalising 78181 cells` for 2 h 05 min, 1 h 56 min and 1 h 55 min, with no further output |
| heap | 1, 2 | in the first legalization of the main analytical placer for 1 h 41 min |

None of these reached routing, so this round also leaves no timing, hold,
crossing delay, placement picture or bitstream of the whole image. The
reduced trial of the same RTL at 70% of the LUT slots and 65% of the
flip-flops legalized in minutes (`runs/pnr-trial.md`).

## Not checked in the second round

Seeds beyond those listed, `--placer sa`, and any floorplan constraint.

## Third round

The multiplier registers of the tracking unit moved into the MULT18X18D
(commit 69bf391, synthesis key `1856b1686779b44f`), which packs at 75,327
TRELLIS_COMB (90%, of which 1,794 are the write ports of the 897 DPR16X4)
and 65,249 TRELLIS_FF (78%). `make pnr SEED=1..3 PNR_ARGS=--timing-allow-fail`
(static) entered `Strict legalising 76078 cells` after about ten minutes and
were stopped after about 40 minutes in it, and `make pnr PLACER=heap`
seed 1 was still in its main analytical placer after 50 minutes.

To find which constraint keeps the strict legalizer from finishing, four
variants of this netlist were placed with the same command and `--no-route`,
seed 1. They change the function and serve the placement only.

| Variant | COMB | FF | Strict legalization |
|---|---|---|---|
| every flip-flop's LSR and CE disconnected, so only the clock constrains a tile | 90% | 78% | not finished after 20 minutes |
| as above, and every DPR16X4 replaced by four LUT4 on its read address | 87% | 78% | finished within 5 minutes |
| only the DPR16X4 replaced | 87% | 78% | not finished after 16 minutes |
| DPR16X4 kept, 1,800 LUT4 removed at random | 87% | 78% | not finished after 14 minutes |

In an ECP5 logic tile every flip-flop shares one clock, one LSR net and the
reset mode, the two flip-flops of a slice share their CE, and a DPR16X4 takes
slices A and B for its LUTs and slice C for its write port. At 78% of the
flip-flops the control sets alone stopped the legalizer even with 87% of the
LUT slots, and without them the distributed RAM at 90% did. The next round
therefore cut flip-flops: the tracking unit's stores read through the block
RAM output registers and its narrower pipeline (7515835), the transform and
timing units (abd47b2) and the estimator (efece1c), 8,528 flip-flops in all.

### The image of efece1c

The netlist of efece1c (synthesis key `91fa4009596b969c`, TRELLIS_COMB
74,642, 89%, and TRELLIS_FF 56,721, 67%) was placed with `flow/pnr.sh` and
`--timing-allow-fail` (the command of `make pnr PNR_ARGS=--timing-allow-fail`),
static placer, router1, one seed per run.

| Seed | Placement | Routing |
|---|---|---|
| 1 | legalized (`Strict legalising 67646 cells`), routing started about 20 minutes after the start | after 7,576 s of router1, 165,683 arcs still queued and 1,000 iterations taking 156 s; stopped |
| 2 | legalized, routing started about 20 minutes after the start | after 12,702 s (3 h 32 min) of router1, 26,719 arcs still queued, falling by about 250 a minute; stopped there |
| 3 | still in `Strict legalising 67646 cells` after 45 minutes; stopped | |
| 4 | legalized | after 2,657 s of router1, 267,112 arcs queued and 1,000 iterations taking 172 s; stopped |

Router2 on the placement of seed 1 (same command with `--router router2`)
brought the overused wires from 131,882 to 69,385 in four iterations, after
which they rose again to 85,191 at iteration 8; it was stopped there.

This is the first time the whole image has been placed. Router1 queues
352,561 arcs, and the 1,000-iteration batches, under 3 s each for the first
hours, now take from 10 s to several minutes, which is the congestion of a
device with 89% of its LUT slots in use.

The placer's estimate for seed 2 before routing, from its log (an estimate
from the delay model, not a routed figure):

```
'$glbnet$link_gear_clk': 124.44 MHz (FAIL at 134.41 MHz)
'$glbnet$adc2_fco$TRELLIS_IO_IN': 136.44 MHz (PASS at 89.61 MHz)
'$glbnet$gear_clk[2]': 111.84 MHz (FAIL at 134.41 MHz)
'$glbnet$adc1_fco$TRELLIS_IO_IN': 106.11 MHz (PASS at 89.61 MHz)
'$glbnet$gear_clk[1]': 89.01 MHz (FAIL at 134.41 MHz)
'$glbnet$adc0_fco$TRELLIS_IO_IN': 113.19 MHz (PASS at 89.61 MHz)
'$glbnet$gear_clk[0]': 125.80 MHz (FAIL at 134.41 MHz)
'$glbnet$proc_clk': 46.45 MHz (FAIL at 112.01 MHz)
'$glbnet$ref_clk$TRELLIS_IO_IN': 112.73 MHz (PASS at 44.80 MHz)
```

Router1 progress on seed 2 (iterations, arcs routed and ripped up in the
batch, arcs still queued, seconds since routing started):

```
Info:     160000 |    25169     134566 |  178   821 |    247406|       2.70     274.03|
Info:     571000 |   160208     404903 |  381   619 |    131628|       4.28    3416.82|
Info:    1080000 |   377722     688599 |  496   504 |     70647|       5.61    6477.13|
Info:    1470000 |   560277     892577 |  504   496 |     39630|       6.89    9843.85|
Info:    1758000 |   700897    1039445 |  497   503 |     26719|       7.10   12701.88|
```

The RTL of 7da2624 (synthesis key `b2100e8c007e3b96`, TRELLIS_COMB 74,636,
89%, TRELLIS_FF 56,859, 67%) was run the same way with `make pnr SEED=1..3
PNR_ARGS=--timing-allow-fail`. Seed 1 placed and had 178,131 arcs queued
after 7,029 s of router1, when it was stopped. Seeds 2 and 3 stayed in
`Strict legalising 67782 cells` for 40 minutes and were stopped.

Density pictures of the four placed runs, from `flow/placement_png.py
--svg` on nextpnr's `--placed-svg` (used bels per tile; the picture names no
cells, so it is not coloured by unit): `pnr-full-efece1c-s1-placement.png`,
`pnr-full-efece1c-s2-placement.png`, `pnr-full-efece1c-s4-placement.png`
and `pnr-full-7da2624-s1-placement.png`. Every logic tile is in use.

## Not checked in the third round

No run finished routing, so there is no routed Fmax, hold figure, crossing
delay, bitstream or picture coloured by unit of the whole image. Seeds
beyond those listed, the heap placer on the netlists of efece1c and
7da2624, and floorplan constraints were not tried.

## Fourth round: placement options against router time (7da2624)

Same netlist as above (RTL of 7da2624, synthesis key `b2100e8c007e3b96`,
TRELLIS_COMB 74,636, 89%, TRELLIS_FF 56,859, 67%), all runs with
`--timing-allow-fail`, one seed per nextpnr process, up to eleven side by
side. Commands: `make pnr SEED=n [PLACER=heap] PNR_ARGS="--timing-allow-fail
[--no-tmdriv]"`; `ROUTER=router2` (new in this round) selects router2.
No run finished routing. Every run below was stopped at the end of the
round; the queue figures are from the last progress line of each log.

| Placer | Timing-driven placement | Seed | Placed | Placer's `proc_clk` estimate (MHz) | Router1 arcs queued (of 352,630) after seconds of routing |
|---|---|---|---|---|---|
| static | yes | 1 | yes | 56.63 | 202,408 after 3,425; stopped early |
| static | yes | 4 | yes | 72.20 | 74,200 after 15,992 |
| static | yes | 5 | yes | 59.34 | 80,371 after 15,898 |
| static | yes | 6 | yes | 57.79 | 210,598 after 4,558; stopped early |
| heap | yes | 1 | yes | 62.78 | 201,398 after 3,105; stopped early |
| heap | yes | 2 | yes | 64.54 | 77,479 after 15,354 |
| heap | yes | 3 | yes | 65.86 | 96,114 after 13,995 |
| heap | yes | 4 | yes | 64.03 | 213,159 after 2,800; stopped early |
| heap | no | 1 | yes | 58.23 | 286,072 after 1,246, 1,000 iterations taking 9 to 184 s; stopped early |
| static | no | 1 | yes | 62.32 | 108,756 after 11,738 |
| static | no | 4 | still in `Strict legalising 67782 cells` after 25 minutes; stopped | | |
| static | no | 5 | yes | 56.61 | 65,666 after 13,970 |
| static | no | 6 | yes | 56.39 | 78,139 after 11,866 |
| static | no | 7 | yes | 58.88 | 300,035 after 2,114, 1,000 iterations taking 321 s; stopped early |
| static | no | 8 | yes | 58.65 | 88,513 after 10,569 |

For comparison, router1 on efece1c seed 2 (third round) had 131,628 arcs
queued after 3,417 s and 26,719 after 12,702 s. At comparable times the best
run of this round (static, no timing-driven placement, seed 5: 129,570 after
2,773 s, 101,307 after 6,079 s, 65,666 after 13,970 s) was as fast at first
and then slower, so none of these placements would have finished in the
time that seed needed. Without timing-driven placement the static placer's
runs reached the same queue length sooner in their first hour (seed 5:
156,293 after 1,395 s, against 223,478 after 1,148 s and 175,301 after
3,321 s for the timing-driven seed 5), but the advantage shrank later. The
heap placer, not tried at full size before, legalized every seed tried
(four of four) in about 15 minutes; its estimates are 62.8 to
65.9 MHz on `proc_clk`, its router1 progress is in the range of the static
runs.

### Router2

- Router2 with `--router2-alt-weights --threads 3` (static seed 1): overused
  wires 84,224, 77,471, 73,313, 70,362, 68,919, 67,546, 67,314 in
  iterations 1 to 7; stopped.
- Router2 with default weights and `--threads 2` on the same placement
  (nextpnr's `--write` output of a `--no-route` run, reloaded with
  `--no-pack --no-place`; the design's stored `router` setting had to be
  changed to `router2`, because a setting stored in the JSON overrides the
  command line): 130,787, 89,408, 71,229, 63,920, 62,885 in iterations 1 to 5,
  then 64,340, 68,809, 74,841, 80,415 in iterations 6 to 9; stopped.
- The same on the heap placement of seed 1: 133,114, 90,833, 71,897, 64,521,
  63,394, then 66,003 and 70,155; stopped.

Router2 turns back up after iteration 5 on every placement tried, which the
third round had also seen.

### Where the congestion is

Router2's heat map after its second iteration (`--router2-heatmap`, static
seed 1) puts overuse on every kind of general wire (length 1, 2 and 6, both
directions), not on the block RAM, multiplier or I/O wires. Summed over
blocks of 8 by 6 tiles it is spread over the whole device, about twice as
high in the middle columns as at the edges; no small area stands out. The
nets with the most overused wires are the constant nets (`$PACKER_GND_NET`
618, `$PACKER_VCC_NET` 245), then the tracking units' `phase[0]`, `phase[1]`
and `datapath.adv` (135 to 317 each) and the units' reset nets (`unit_rst`,
`engine_rst`, `word_rst`, 112 to 202), but the forty worst nets together
hold about 3% of the 215,336 summed overuse. The congestion is that of a
device with 89% of its LUT slots in use, not of a few nets.

Spans of the high-fanout nets in the static seed 1 placement (Manhattan
distance in tiles from the driver to its farthest sink, computed from the
placed netlist): `g_engine[0].engine_rst` and `g_engine[1].engine_rst`
(1,131 and 1,133 sinks) 125 and 127 across a device of 126 by 95 tiles,
`word_rst[1]` and `word_rst[2]` (1,066 sinks each) 130 and 129, `por_rst`
124, the `datapath.adv` of sectors A and C (about 2,110 sinks each, a
register that enables most of the tracking unit's pipeline) 113 and 104, the estimators' `unit_rst`
80 and 95. These are candidates for what limits `proc_clk` once routed, as
register trees or global buffers; no routed path confirms it yet.

### Placement pictures

Cells coloured by unit, from the placed netlists of static seed 1 and heap
seed 1 (`flow/placement_png.py`, now one colour per unit of 2,000 cells or
more, other cells grey): `pnr-full-7da2624-static-s1-units.png`,
`pnr-full-7da2624-heap-s1-units.png`. Colours: engine 0 red, engine 1
green, timing units yellow, blue and orange (sectors A, B, C), estimators
purple, magenta and pink, tracking units cyan, lime and teal, host lavender,
link brown. In the static placement the units overlap widely and the
engines lie in patches across the device, which is what the
reset spans above show. Density pictures (used bels per tile from
`--placed-svg`) of the eight runs still routing when the round ended:
`pnr-full-7da2624-{static-s4,static-s5,heap-s2,heap-s3,notmdriv-s1,notmdriv-s5,notmdriv-s6,notmdriv-s8}-placement.png`.

### Floorplan attempt

A pre-place script constraining each sector's tracking unit and estimator
to a quadrant (sector A upper left, B lower left, C lower right, next to
their converters' banks; 16,202 to 16,493 TRELLIS_COMB, 48 DP16KD and 33
MULT18X18D per quadrant) with the heap placer, seed 1, ended within a minute
of entering the main analytical placer, with no further line in its log and
no placement written. The cause was not looked into, and the script is
not part of the flow.

## Not checked in the fourth round

No run finished routing: no routed Fmax, hold figure, routed crossing,
bitstream or critical path of the whole image. The spans above are from
placement only. The floorplan run's end was not explained.

## Fifth round: the floorplan, and the first routed image

Router2's history on the fourth round's placements showed wire use rising
every iteration (1.45 to 1.66 million wires from iteration 1 to 7) while the
overuse turned back up after iteration 5, also with timing-driven routing
off (`--no-tmdriv`, static seeds 5 and 6: 64,846 and 58,361 overused wires at
best). The routing demand of those placements was larger than the device,
not a matter of a few nets. Two measurements pointed at the placement:

- The placer's final wirelength predicted router progress. Efece1c seed 2,
  the only run that had come near the end of routing, had the lowest
  (857,668). Eleven new placements of the 7da2624 netlist this round reached
  840,813 to 1,001,639, and none routed faster.
- The summed minimum spanning tree length of every net of one placement
  (static, no timing-driven placement, seed 5) was 996,894 tile lengths,
  75% of it on nets of two to four pins, but the same logic cost very
  different amounts in different places: the datapath of sector B's tracking
  unit 108,172, that of sector C 43,993. The placer had spread each unit's
  block RAMs and multipliers over every row of the device, so each unit
  was smeared over the height of the device, and the inputs of multipliers
  and block RAMs averaged 12 to 34 tiles from their drivers.

The fix fixes every DP16KD and MULT18X18D to a full-height strip of the
device before placement (`flow/anchor.py`, strips in `doc/pins.rst`) and
leaves the logic to the placer. It changes no cell of the netlist. On the
same netlist (synthesis key `b2100e8c007e3b96`) the static placer's
wirelength fell to 625,151 to 647,937, the spanning tree sum of seed 1 to
682,770 (-32%), and router1 finished on every timing-driven seed tried.

| Placement | Seed | Wirelength | Router1 time (s) | `proc_clk` MHz (112.01) | Other clocks |
|---|---|---|---|---|---|
| anchored, timing-driven | 1 | 625,377 | 1,898 | 98.66 | all pass |
| anchored, timing-driven | 2 | 625,151 | 2,238 | 89.57 | all pass |
| anchored, timing-driven | 3 | 625,575 | 2,650 | 101.54 | all pass |
| anchored, timing-driven | 4 | 634,286 | 1,641 | 77.25 | all pass |
| anchored, `--no-tmdriv` | 1 | 639,935 | 3,372 | 76.74 | `gear_clk[2]` 133.07 against 134.41 |
| anchored, `--no-tmdriv` | 3 | 647,937 | stopped at 38,118 queued arcs after 2,676 s | | |
| anchored, router2 `--no-tmdriv` | 1 | 639,935 | overuse 21,725 at iteration 8, 64,260 at 22; stopped | | |
| anchored, router2 | 1 | 625,377 | overuse 16,108 at iteration 14, 24,029 at 19; stopped | | |

Seeds 2 to 4 ran as `make pnr SEED=n PNR_ARGS=--timing-allow-fail` (run key
`31ceba19be4a5291`, made with a copy of `flow/anchor.py` that differed from
the committed one only in comments; the anchored netlist of the committed
script is byte-identical). Seed 1 and the `--no-tmdriv` seed 1 ran with the
same nextpnr command line outside make. Seed 1 was run again through make
with the committed script (run key `8c8efce057f6971e`): it gave the same
placement and routing checksums (0x877e4b9b, 0x0dff728d), the same 98.66
MHz, and a packed bitstream. Hold: no violation after routing
on any routed seed. Every bitstream of seeds 1 to 4 packed with ecppack.
Utilization is unchanged by the floorplan: TRELLIS_COMB 74,636 of 83,640,
TRELLIS_FF 56,859, TRELLIS_RAMW 906, DP16KD 208 of 208, MULT18X18D 153 of
156, EHXPLLL 2, ECLKSYNCB 5, CLKDIVF 4 of 4, DCCA 9.

Seed 3 (`flow/pnr_report.py`):

```
run s3: nextpnr exit 0, 3454 s, bitstream packed
$glbnet$adc0_fco$TRELLIS_IO_IN              143.47       89.61  PASS
$glbnet$adc1_fco$TRELLIS_IO_IN              161.00       89.61  PASS
$glbnet$adc2_fco$TRELLIS_IO_IN              157.11       89.61  PASS
$glbnet$gear_clk[0]                         168.21      134.41  PASS
$glbnet$gear_clk[1]                         223.51      134.41  PASS
$glbnet$gear_clk[2]                         198.53      134.41  PASS
$glbnet$link_gear_clk                       181.19      134.41  PASS
$glbnet$proc_clk                            101.54      112.01  FAIL
$glbnet$ref_clk$TRELLIS_IO_IN               148.02       44.80  PASS
hold violations after routing: 0
```

### What limits `proc_clk`

Two paths, both mostly routing:

- Seeds 2, 3 and 4 (9.85 to 12.94 ns, 8.0 to 10.9 ns routing): in transform
  engine 1, from a slot register through five LUT levels next to it, then
  to a cluster of wide multiplexers (PFUMX and L6MUX21, named after the
  engine's `live` count) that the legalizer placed 40 to 67 tile rows away,
  and back into a flip-flop next to the start. A wide multiplexer needs a
  whole slice group, which at 89% of the LUT slots is found far off.
- Seed 1 (10.14 ns, 7.58 ns routing): in sector C's tracking unit, the
  slot-phase register `phase[0]` drives a LUT that synthesis shares between
  the inverse ring's write address and the adjust unit's operand, 41 rows
  apart, and the operand passes two carry chains into a MULT18X18D input.

Both need RTL changes: a shorter, registered form of the engine's drop
count, and copies of the tracking unit's phase counter per pipeline
section so that no decode is shared across the unit.

### Crossings as reported

nextpnr reports the worst path of every pair of domains (seed 4, in
`report.txt` of the run). All are below the period of the faster clock of
the pair (largest: ref to the converter 0 word clock 5.76 ns, word clocks to
`proc_clk` 3.60 to 3.91 ns, `proc_clk` to the link gear clock 1.26 ns).
Some pairs are not logic crossings. nextpnr 0.11.1 times a MULT18X18D on its
CLK0 pin only, and in a DSP block shared by two clock domains a multiplier
that runs on CLK1 is timed on the other domain's clock. The decimators'
multipliers share blocks with the tracking units (decimator 0) or with the
other converters' decimators (decimator 1), so the pairs word clock 0 to 1,
1 to 0, 1 to 2 and 2 to 1 and part of word clock to `proc_clk` and back are
decimator paths inside one word domain. The device has 39 DSP blocks, and
the 135 `proc_clk` multipliers and the 3 x 6 of the decimators need 40
blocks to keep every block in one domain, so at least one block must be
shared.

### Placement pictures

Cells coloured by unit (`flow/placement_png.py`, same colours as the fourth
round): `pnr-full-c97c1eb-anchor-s1-units.png` to `-s4-units.png`. Each unit
now occupies one compact area of its strip. Density pictures of the new
unanchored placements of this round: `pnr-full-7da2624-notmdriv-s9`,
`-s10`, `-s12`, `-s14`, `-s15-placement.png` and
`pnr-full-7da2624-heap-s5-placement.png`.

## Not checked in the fifth round

Routed timing of the `--no-tmdriv` seed 3 and the router2 runs (stopped).
The crossings were read from nextpnr's worst path per pair, not from a
structural list of every crossing net. The DSP block clock sharing was
taken from the routed netlist's CLK0 and CLK1 connections and the REG_*_CLK
parameters; the device behaviour of a block with two clocks was not checked
against hardware.

## Sixth round: shorter engine and tracking unit paths (ab99571)

Commit ab99571 registers the transform engine's live-slot count in two
stages and gives each tracking unit section its own phase counter
(`doc/spec/transform.rst`, `doc/spec/tracker.rst`). Synthesis key
`0c152fbf5e72f2ad`, TRELLIS_COMB 74,700 (89%), TRELLIS_FF 56,968 (68%), same
block RAM and multiplier counts. Every run used `make pnr SEED=n
[PLACER=heap] PNR_ARGS=--timing-allow-fail` with the anchored floorplan
(static run key `fe3457432f1cfd7f`, heap `bfe32d1dc12e8c7b`).

| Placer | Seed | Wirelength | Router1 time (s) | `proc_clk` MHz (112.01) | Other clocks, hold |
|---|---|---|---|---|---|
| static | 1 | 630,647 | 1,730 | 76.38 | pass, 0 |
| static | 2 | 642,600 | 2,105 | 76.84 | pass, 0 |
| static | 3 | 616,117 | 1,766 | 75.86 | pass, 0 |
| static | 4 | 618,583 | 3,273 | 87.41 | pass, 0 |
| static | 5 | 618,458 | 1,541 | 105.67 | pass, 0 |
| static | 6 | 628,590 | 1,581 | 73.35 | pass, 0 |
| static | 7 | 632,452 | 2,382 | 91.02 | pass, 0 |
| heap | 1 | 624,333 | 1,599 | **112.69, PASS** | pass, 0 |
| heap | 2 | 629,827 | 1,493 | **114.48, PASS** | pass, 0 |

Heap seeds 1 and 2 meet every clock with no hold violation, and their
bitstreams packed (`VERDICT: PASS` from `flow/pnr_report.py --verdict` on
both). The HeAP placer is therefore the default of `make pnr` from here on.
Seed 2:

```
run s2: nextpnr exit 0, 2302 s, bitstream packed
$glbnet$adc0_fco$TRELLIS_IO_IN              172.27       89.61  PASS
$glbnet$adc1_fco$TRELLIS_IO_IN              162.10       89.61  PASS
$glbnet$adc2_fco$TRELLIS_IO_IN              195.24       89.61  PASS
$glbnet$gear_clk[0]                         242.72      134.41  PASS
$glbnet$gear_clk[1]                         217.63      134.41  PASS
$glbnet$gear_clk[2]                         243.07      134.41  PASS
$glbnet$link_gear_clk                       168.15      134.41  PASS
$glbnet$proc_clk                            114.48      112.01  PASS
$glbnet$ref_clk$TRELLIS_IO_IN               143.99       44.80  PASS
hold violations after routing: 0
```

Seed 1's worst `proc_clk` path (8.87 ns, 6.52 ns routing) is the tracking
unit's adjugate operand: sector A's `adj_phase` counter, the operand select
and two carry chains into a MULT18X18D input, spread over tile rows 64 to
27. Seed 2's worst path (8.73 ns, 7.87 ns routing) is sector A's
estimator reset: the registered sector reset at (69,84) goes to the LUT that
joins it with the soft reset at (22,47), and that LUT's output `unit_rst`
reaches a flip-flop's LSR at (65,87). A registered copy of `unit_rst` per
part of the estimator is the next step there. The largest reported crossing
delays are 5.82 ns (ref clock to output pins) and 5.52 ns (ref clock to the
converter 1 word clock), the word clocks to `proc_clk` 3.93 to 4.21 ns.

The engine's live-count path and the tracking unit's shared phase decode no
longer appear. The static seeds now fail on a path of the same kind
elsewhere: from a tracking unit's pass-control register (`rtl/tracker.sv`
line 210) through a seven-input function that synthesis maps to a tile-wide
L6MUX21 cluster, which the legalizer placed 37 to 71 tile rows away (seeds 1,
2, 3 and 5). Static seed 8 was still routing when this was written.

Placement pictures: `pnr-full-ab99571-anchor-heap-s1-units.png`,
`pnr-full-ab99571-anchor-heap-s2-units.png`,
`pnr-full-ab99571-anchor-s1-units.png`, `pnr-full-ab99571-anchor-s3-units.png`.

A netlist with one adv copy per tracking unit section (nine enables) stayed
in strict legalization for 20 minutes on four seeds of four and was stopped.
A netlist with the engine change alone stayed there for more than 40
minutes on seeds 1 and 3 (stopped) and routed seed 2 at 68.59 MHz, with a
far-placed cell on a tracking unit path.

## Seventh round: LUTs up to five inputs (4b22147)

The static seeds of the sixth round failed on seven-input functions that
synthesis builds from a whole logic tile (eight LUT4, four PFUMX and
L6MUX21), which the legalizer at 89% of the LUT slots could only find far
away. `flow/synth.sh` now runs synth_ecp5 up to `map_luts`, maps LUTs with
`abc9 -W 300 -lut 4:5` in its place and runs the rest of synth_ecp5, so the
widest LUT is a LUT4 pair with its PFUMX inside one slice. The netlist has
no L6MUX21 (134 before), 42,479 LUT4 (+157), 5,369 PFUMX (-32); packed,
TRELLIS_COMB 74,857 of 83,640 (89.5%), TRELLIS_FF 56,968. The gate-level
runs of `make gate` (link, engine, tracking unit) map the same way and
pass. Synthesis key `09c626fd952c94a4`, runs `make pnr SEED=n [PLACER=static]
PNR_ARGS=--timing-allow-fail` (HeAP run key `3a712392e626559b`, static
`6bc38fdfba267e7c`).

| Placer | Seed | Wirelength | Router1 time (s) | `proc_clk` MHz (112.01) | Other clocks, hold, bitstream |
|---|---|---|---|---|---|
| HeAP | 1 | 634,024 | 1,693 | **113.12, PASS** | pass, 0, packed |
| HeAP | 2 | 621,460 | 1,445 | **115.89, PASS** | pass, 0, packed |
| static | 1 | 619,689 | 2,262 | **116.46, PASS** | pass, 0, packed |
| static | 2 | 630,998 | 1,719 | 111.62 | pass, 0, packed |
| static | 3 | 632,038 | 1,672 | **113.40, PASS** | pass, 0, packed |
| static | 4 | 629,808 | 2,300 | 108.57 | pass, 0, packed |

HeAP seed 2 (`flow/pnr_report.py`):

```
run s2: nextpnr exit 0, 2359 s, bitstream packed
$glbnet$adc0_fco$TRELLIS_IO_IN              156.57       89.61  PASS
$glbnet$adc1_fco$TRELLIS_IO_IN              168.38       89.61  PASS
$glbnet$adc2_fco$TRELLIS_IO_IN              182.48       89.61  PASS
$glbnet$gear_clk[0]                         260.96      134.41  PASS
$glbnet$gear_clk[1]                         217.77      134.41  PASS
$glbnet$gear_clk[2]                         243.78      134.41  PASS
$glbnet$link_gear_clk                       202.10      134.41  PASS
$glbnet$proc_clk                            115.89      112.01  PASS
$glbnet$ref_clk$TRELLIS_IO_IN               148.15       44.80  PASS
hold violations after routing: 0
VERDICT: PASS
```

The worst `proc_clk` paths are now control paths of sector A's tracking
unit, mostly routing: on HeAP seed 1 (8.84 ns, 7.17 ns routing) from the
estimator's frame classification through the tracking unit's input FIFO and
pass control to its overrun counter enable; on HeAP seed 2 (8.63 ns, 7.15
ns routing) from the pass-control `take_slot` register at (60,86) across to
the datapath's `slice_over` logic at column 5. On static seeds 2 and 4 it is
the estimator's capture `done` flag reaching its frame logic 43 to 70 rows
away (8.96 and 9.21 ns, about 8 ns routing).

Placement pictures: `pnr-full-4b22147-anchor-heap-s1-units.png`,
`-heap-s2-units.png`, `-s1-units.png` to `-s4-units.png`.

## Not checked in the sixth and seventh rounds

Seeds 3 and 4 with HeAP at 4b22147 and `make release` (which would also
run coverage, the four-state run and the chain proof on the new netlist)
were not run in these rounds (see the eighth). The whole-top gate-level run
on the new mapping (`flow/gate_sim.sh top`) passed. HeAP seeds 3 and 4 of
ab99571 were stopped during routing. The crossings were read from nextpnr's
worst path per pair, as before. The margins on `proc_clk` are 1% to 4%.

## Eighth round: release run of 4b22147

`make -j8 release PNR_ARGS=--timing-allow-fail` at 9045914 (RTL and flow of
4b22147, synthesis key `09c626fd952c94a4`, HeAP run key `3a712392e626559b`)
reused seeds 1 and 2 of the seventh round and ran seeds 3 and 4.

| Step | Result |
|---|---|
| `make test` | lint clean, model and flow tests, unit benches, top-level bench pass |
| `make coverage` | 92.9% line coverage (threshold 90%) |
| `make gate`, `make gate-top` | pass (top: 10 checks) |
| `make xcheck` | 117 signals, 24,012 samples from 22 to 70 us, 0 unknown |
| `make chain-equiv` | rewritten netlist proven equivalent to the original |
| seeds (`release_summary.py --committed 1`) | 1 PASS, 2 PASS, 3 FAIL, 4 PASS, `RELEASE TIMING: PASS` |

| Placer | Seed | Wirelength | Router1 time (s) | `proc_clk` MHz (112.01) | Other clocks, hold, bitstream |
|---|---|---|---|---|---|
| HeAP | 3 | 625,223 | 1,459 | 107.12 | pass, 0, packed |
| HeAP | 4 | 623,696 | 1,534 | **113.11, PASS** | pass, 0, packed |

Seeds 3 and 4 fail or pass on the same path, sector A's estimator reset
(9.34 and 8.84 ns, about 8 ns of it routing):

```
clk-to-q  0.40  0.40 Source g_sector[0].estimator_sector_rst_TRELLIS_FF_DI.Q
routing   4.49  4.89 Net g_sector[0].estimator_sector_rst_TRELLIS_FF_DI_Q[0] (77,85) ->
logic     0.18  5.07 Source g_sector[0].estimator_unit.u_capture0.rst_LUT4_Z.F
routing   3.98  9.05 Net g_sector[0].estimator_unit.unit_rst (26,44) ->
setup     0.29  9.34 Source g_sector[0].estimator_unit.u_frame.frame_TRELLIS_FF_Q_1.LSR
```

The registered sector reset sits near the tracking unit, the OR with the
estimator's registered soft reset sits with a capture part, and the one
`unit_rst` net goes back to the frame logic. With the three paths of the
seventh round (capture `done` into the frame logic, the tracking unit's
overrun count enable, the slicer's modulation), these are the four paths
that the ninth round shortens.

Placement pictures: `pnr-full-4b22147-anchor-heap-s3-units.png`,
`-heap-s4-units.png`.

## Ninth round: registered copies on the long control paths (d2db71f)

Commit 24c366d shortens the four paths found in the seventh and eighth
rounds, each without changing what the unit computes:

- Each part of the estimator (two captures, frame logic, smoothing) takes
  its own registered reset, set by `rst` and loaded from `soft_rst`. It
  equals the former `rst | soft_q` on every cycle.
- The frame logic registers the capture parts' `done` words before pairing
  (classification one cycle later, 11 cycles after the last bin).
- The tracking unit's overrun count counts from a registered `over`.
- The slicer uses a registered copy of the modulation, with an assertion
  that the modulation changes only with no main bin before X9.

d2db71f also moves the LUT mapping into `flow/lut_map.ys`. Synthesis key
`c0783f8b6492748b`, TRELLIS_FF 57,064 (+96), LUT4 and block counts
unchanged within 0.1%. Runs `make pnr SEED=n PNR_ARGS=--timing-allow-fail`,
HeAP, run key `ef313cd6b105cb6c`.

| Seed | Wirelength | Router1 time (s) | `proc_clk` MHz (112.01) | At 4b22147 | Other clocks, hold, bitstream |
|---|---|---|---|---|---|
| 1 | 629,889 | 1,521 | **118.37, PASS** | 113.12 | pass, 0, packed |
| 2 | 622,166 | 1,873 | **118.13, PASS** | 115.89 | pass, 0, packed |
| 3 | 628,945 | 1,384 | **120.83, PASS** | 107.12 | pass, 0, packed |
| 4 | 629,175 | 1,396 | 99.46 | 113.11 | pass, 0, packed |

None of the four paths is the worst on any seed now. Seeds 1 and 2 end in
the frame logic itself (8.45 and 8.47 ns, 6.3 ns routing): the symbol count
through the index subtraction and the pair test into the enables of the
candidate and sync registers. Seed 3 ends in the tracking unit's
determinant operand (a distributed-RAM delay line into a multiplier's
operand carry chain). Seed 4 fails in the frame logic, between the new
input registers and the classification registers:

```
clk-to-q  0.40  0.40 Source g_sector[0].estimator_unit.u_frame.in1_TRELLIS_FF_Q.Q
routing   4.37  4.76 Net g_sector[0].estimator_unit.u_frame.in1 (26,33) ->
  ... pairing logic at (59,87), four LUT levels ...
routing   3.30  9.76 Net g_sector[0].estimator_unit.u_frame.sym_shift_LUT4_Z_1_D[2] (59,86) ->
setup     0.00 10.05 Source g_sector[0].estimator_unit.u_frame.cur_shift_TRELLIS_FF_Q_2.DI
```

The input registers stayed with the capture parts (row 33) and the
classification registers went to the smoothing unit (row 44), while the
pairing logic between them sits by the tracking unit (row 87), which takes
the classification. The frame logic is small and pulled three ways, so
commit 298c72b removes the select after pairing (a pair always leaves its
count, flags and shifts in the holding registers) and registers the index
tests before the frame state takes them (tenth round).

Placement pictures: `pnr-full-d2db71f-anchor-heap-s1-units.png` to
`-s4-units.png`.

## Tenth round: the frame logic without the select after pairing (298c72b)

Commit 298c72b reads a pair's count, flags and shifts from the two holding
registers, which every pair leaves filled, and registers the index tests
(data, keep lock, pair, symbol number) before the frame state takes them.
An assertion checks that pairs never come on consecutive cycles, which the
registered tests need, and `tb/estimator/tb_frame_pairs.sv` shows it
failing. Synthesis key `6545e8496cf6bf83`; packed, TRELLIS_COMB 74,815 of
83,640 (89%), TRELLIS_FF 57,094 (68%), DP16KD 208 of 208, MULT18X18D 153 of
156. HeAP run key `b90ef873f4bc8fa3`.

| Seed | Wirelength | Router1 time (s) | `proc_clk` MHz (112.01) | At d2db71f | Other clocks, hold, bitstream |
|---|---|---|---|---|---|
| 1 | 632,402 | 1,632 | **116.05, PASS** | 118.37 | pass, 0, packed |
| 2 | 624,055 | 1,818 | **119.79, PASS** | 118.13 | pass, 0, packed |
| 3 | 627,913 | 1,572 | **115.41, PASS** | 120.83 | pass, 0, packed |
| 4 | 635,558 | stopped after 7,220 | not routed | 99.46 | router1 not converged |

Router1 on seed 4 went down to about 50 unrouted arcs after 4,000 s and
then stayed between 48 and 60 with 440 to 560 overused wires, so it was
stopped after 7,220 s of routing. The frame logic no longer appears. On seeds 1 to 3 the worst path is the
estimator's read of the tracking unit's H store, which KI-SCHEDULE lists as
timed only at full size: the store's output register, the two-way select of
its banks, the estimator's (S1 + S2) / 2 carry chain and the OR tree that
finds the word's exponent (8.62, 8.35 and 8.66 ns, about 6 ns routing).
Seed 1:

```
clk-to-q  0.72  0.72 Source g_sector[0].tracker_unit.h_store.g_low[5].bram.ram.DOB3
routing   2.00  2.72 Net g_sector[0].tracker_unit.h_store.low_q[93] (8,70) ->
logic     0.18  2.90 Source g_sector[0].tracker_unit.datapath.h_word_LUT4_Z_101.F
routing   0.97  3.87 Net g_sector[0].est_rdata[93] (12,54) ->
  ... 19-bit carry chain, 4.91 ns ...
  ... four LUT levels of the exponent test ...
setup     0.00  8.62 Source g_sector[0].estimator_unit.u_smooth.h_spread_TRELLIS_FF_Q_4.DI
```

Placement pictures: `pnr-full-298c72b-anchor-heap-s1-units.png` to
`-s3-units.png`.

The steps of `make release` other than place and route were run on this
netlist one by one (`make -j8 test coverage gate xcheck chain-equiv` at
c134e1a, which has the RTL of 298c72b), while seed 4 was still routing.

| Step | Result |
|---|---|
| `make test` | lint clean, 135 model tests, 32 flow tests, unit benches, top-level bench pass |
| `make coverage` | 93.1% line coverage (threshold 90%) |
| `make gate`, `make gate-top` | pass |
| `make xcheck` | 117 signals, 24,012 samples from 22 to 70 us, 0 unknown |
| `make chain-equiv` | rewritten netlist proven equivalent to the original |
| `make crossings` | 166 groups, 144 through a synchronizer or DDR cell, 22 allowed, 0 unaccounted |

## Eleventh round: the exponent test split (598eb1c)

Commit 598eb1c finds the bits that set an H word's exponent separately for
the four components read from the tracking unit's store and the four from
the estimator's carry chains, registers both halves and ORs them where the
coarse shift reads them. Synthesis key `10f9b0ceeaad9233`; packed,
TRELLIS_COMB 74,800 (89%), TRELLIS_FF 57,109 (68%). HeAP run key
`6ad1fb5ef104f471`.

| Seed | Wirelength | Router1 time (s) | `proc_clk` MHz (112.01) | At 298c72b | Other clocks, hold, bitstream |
|---|---|---|---|---|---|
| 1 | 632,480 | 2,297 | **124.55, PASS** | 116.05 | pass, 0, packed |
| 2 | 633,979 | 2,393 | **112.54, PASS** | 119.79 | pass, 0, packed |
| 3 | 632,977 | 3,420 | **122.93, PASS** | 115.41 | pass, 0, packed |
| 4 | 629,507 | 1,905 | **116.51, PASS** | not routed | pass, 0, packed |

All four seeds meet every clock with no hold violation, the first netlist
to do so. Seed 2 (`flow/pnr_report.py`):

```
run s2: nextpnr exit 0, 3706 s, bitstream packed
$glbnet$adc0_fco$TRELLIS_IO_IN              174.09       89.61  PASS
$glbnet$adc1_fco$TRELLIS_IO_IN              160.62       89.61  PASS
$glbnet$adc2_fco$TRELLIS_IO_IN              176.27       89.61  PASS
$glbnet$gear_clk[0]                         201.05      134.41  PASS
$glbnet$gear_clk[1]                         197.47      134.41  PASS
$glbnet$gear_clk[2]                         263.64      134.41  PASS
$glbnet$link_gear_clk                       179.76      134.41  PASS
$glbnet$proc_clk                            112.54      112.01  PASS
$glbnet$ref_clk$TRELLIS_IO_IN               154.77       44.80  PASS
hold violations after routing: 0 (nextpnr prints the count only when it is not zero)
VERDICT: PASS
```

Seed 3 still ends in the store read, now at 8.14 ns. Seeds 1 and 2 end in
a path that crosses two units (8.03 and 8.89 ns, 6.6 and 7.5 ns routing):
an engine's `bin_index` register, logic that the estimator's capture and
the tracking unit's input stage share, and the synchronous reset of the
tracking unit's `bu` register. Both units compute the used index of the
same bin from the same engine output, and synthesis merged that logic and
placed it with the capture (rows 28 to 32), so the path goes out to the
capture and back to the tracking unit (rows 57 to 76). Seed 4 ends in the
tracking unit's error unit operand select into a multiplier (8.58 ns).

The steps of `make release` other than place and route, run at a40edb5
(`make -j8 test coverage gate xcheck chain-equiv`): lint clean, model,
flow and unit tests and the top-level bench pass, line coverage 93.1%,
`make gate` and `make gate-top` pass, the four-state run finds 0 of 117
signals unknown, and the chain proof holds (536,114 signals). `make
crossings`: 166 groups, 0 unaccounted. `flow/release_summary.py
--committed 1` on the four seeds: all PASS, `RELEASE TIMING: PASS`.

Placement pictures: `pnr-full-598eb1c-anchor-heap-s1-units.png` to
`-s4-units.png`.

## Not checked in the eighth to eleventh rounds

Static placer seeds were not run after the seventh round. Grade 7 was tried
on one seed of 4b22147 only (`runs/pnr-grade7.md`). The merged used-index
logic of seeds 1 and 2 of the eleventh round was read from the path report
and the cell names, and was not traced further in the netlist.

## Twelfth round: bit-clock monitor and reset changes (5d04814)

Commit 5d04814 adds the gear-clock monitor of each converter to the reset
sequencer, sends the sector resets and the link-down level across as run
levels so that a held sector is not released while the synchronizer refills
after a proc reset, and stops storing register bits outside the listed
fields. It is also the first run of `flow/pnr.sh` without
`--timing-allow-fail` and with `--detailed-timing-report` and `--sdf`.
Synthesis key `f7e1ce232960aecb`, TRELLIS_FF 57,138. Run key
`a574cb9c18c419f3`, `make pnr SEED=n` with nothing else on the command line.

| Seed | Run time (s) | `proc_clk` MHz (112.01) | At 598eb1c | Other clocks | Hold | Bitstream |
|---|---|---|---|---|---|---|
| 1 | 2,549 | **119.36, PASS** (6.6%) | 124.55 | pass | 0 | packed |
| 2 | 2,608 | 116.82 (4.3%) | 112.54 | `link_gear_clk` **129.89 against 134.41, FAIL** | 0 | packed |
| 3 | 3,098 | **123.67, PASS** (10.4%) | 122.93 | pass | 0 | packed |
| 4 | 2,898 | **118.68, PASS** (6.0%) | 116.51 | pass | 0 | packed |

nextpnr exits 1 on seed 2 and still writes its reports and the textcfg,
so the bitstream packs although the run fails. The committed seed and two
others meet every clock.

Seed 2's `link_gear_clk` path leaves the framer's group decision in the
link's back end at (109,91) after four LUT levels and drives the clock
enable of one `stage` flip-flop placed at (43,54), 4.33 ns of routing:

```
Info:      logic  0.18  3.37 Source link_unit.u_core.u_back.group_decide_LUT4_C_Z_LUT4_C.F
Info:    routing  4.33  7.70 Net link_unit.u_core.u_back.group_decide_LUT4_C_Z_LUT4_C_Z (109,91) -> (43,54)
Info:                          Sink link_unit.u_core.u_back.stage_TRELLIS_FF_Q_20.CE
Info: 1.12 ns logic, 6.58 ns routing
```

The link's gear-side registers are not anchored, so the placer can pull one
of them towards the proc logic that feeds the link FIFO. The worst
`proc_clk` paths are the tracking unit's determinant delay ring read
(seed 1, 8.38 ns), the estimator frame logic's `in0` register with 4.89 ns
of routing from (32,23) to (72,86) (seed 2), the H store read of sector 2
(seed 3) and the error unit's operand select (seed 4).

The simulation assertions of d53b2a7 leave the netlist unchanged: its
synthesis (key `cd055a94c2a43d6b`) and its anchored netlist equal those of
this round cell for cell, net for net and in the same order, apart from the
`src` attributes. The release netlist is a later one (e300365 adds the
power-on reset of the capture's word-clock toggle and writes the exponent
test's XOR once), so its seeds are new draws (`runs/release-1.0.md`).
`flow/crossing_delays.py` on seed 1 of this round: every crossing group
within its bound.

Placement pictures: `pnr-full-5d04814-anchor-heap-s1-units.png` to
`-s4-units.png`.

## Release run (e5d6c7d)

The release netlist (synthesis key `81f0b8611bb51330`, run key
`6d2107aa95af214e`) meets every clock with no hold violation on all four
seeds: `proc_clk` 116.67, 123.78, 113.17 and 120.58 MHz. The record, with
the worst paths and the comparison with this round, is
`runs/release-1.0.md`.


## Thirteenth round: the inversion pass at two bins per slot (0343892)

The second lane of the inverse tail in each tracking unit takes the image
from 74,860 to 81,210 TRELLIS_COMB at pack (97.1%), with 60,558
flip-flops, 1,035 TRELLIS_RAMW, 208 DP16KD and 153 MULT18X18D (synthesis
key `8684024c5dc33380`, anchored). The grade 8 netlist of 22e6d65 (key
`c85696e93c6ebb72`) is equal to it cell for cell, so these runs stand for
grade 8 at 22e6d65. Seeds 1 to 4 ran side by side with two more runs of the
same netlist (`flow/pnr.sh`, HeAP, router1, no allow-fail option).

| Seed | Run time (s) | `proc_clk` MHz (112.01) | Lowest other clock | Hold | Bitstream |
|---|---|---|---|---|---|
| 1 | 6,375 | **117.72**, margin 5.1% | `adc0_fco` 125.87 (89.61) | 0 | packed |
| 2 | 8,499 | **113.07**, margin 0.9% | `adc0_fco` 134.99 | 0 | packed |
| 3 | 6,999 | **118.02**, margin 5.4% | `adc0_fco` 127.71 | 0 | packed |
| 4 | 6,692 | **115.96**, margin 3.5% | `adc0_fco` 104.60 | 0 | packed |

Every seed meets every clock with no hold violation. The cost is run time:
the release seeds of e5d6c7d took 45 to 55 minutes, these took 1.8 to 2.4
hours, nearly all of it in router1 with tens of thousands of overused wires
for the first hour (KI-FILL). The worst `proc_clk` paths are routes of 6.4 to
7.2 ns: from the determinant delay ring to the determinant unit's operand in
sector 1 (seed 1), the link front end's write address into the tracking unit
FIFO push (seed 2), an engine's `bin_index` into the tracking unit's slot
registers (seed 3) and a tracking unit's slot register into the estimator's
capture (seed 4). None lies in the new lane's logic.

Placement picture: `pnr-full-0343892-anchor-heap-s1-units.png`.
