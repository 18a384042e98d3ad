# Units out of context

Each processing unit was synthesized alone and placed and routed out of
context on the LFE5U-85F, speed grade 8, with a 150 MHz target, seed 1 and
the static placer (`make units`, which runs `flow/units.sh`). The tracking
unit row is from the same commands rerun at f95399d, after its last area
pass. The other rows were run on the tree of commit 617c4a2, whose RTL of those
units is that of c106983. The capture unit and the link need their
I/O cells on pins, so their figures come from their own placed runs
(`tb/frontend/place.sh`, `tb/link/ooc.sh`).

```
unit             LUT4    CCU2C       FF    EBR  MULT18 Fmax MHz by clock
ddc               336      200     1485      0       3 clk 179
timing           1273      474     2301      5       4 clk 165
fft_engine       3493     1251     3949     21      12 clk 162
estimator        5665     1835     5834     15      14 clk 141
tracker          6674     1313     8152     32      23 clk 137
host_top         1297       44     1771      0       0 link_gear_clk 479, word_clk[2] 460, word_clk[1] 414, word_clk[0] 462, proc_clk 322, clk 173
reset_ctrl        303       63      202      0       0 link_gear_clk 1406, word_clk[2] 484, gear_clk[2] 1416, word_clk[1] 504, gear_clk[1] 1412, proc_clk 1029, word_clk[0] 522, gear_clk[0] 1418, clk 265
```

The estimator and the tracking unit miss the 150 MHz target, which leaves a
third of margin over the 112 MHz processing clock. In the estimator the
worst path is inside its transform core (a stage-3 delay-line write). In the
tracking unit the worst paths are control logic dominated by routing, and
its figure moved between 112 and 148 MHz over builds and seeds during the
area passes, so one seed says little. Every critical path of the engines
starts at a block RAM output (4.26 ns clock to output).

Not checked: seeds other than 1 for this table, and any timing inside the
whole device, which does not fit yet.

## After the fifth area round

`make units` rerun on the tree of commit f0e2c2e, whose RTL is that of
9e791b9, seed 1, static placer.

```
unit             LUT4    CCU2C       FF    EBR  MULT18 Fmax MHz by clock
ddc               316      193     1485      0       3 clk 182
timing           1151      390     2090      5       4 clk 157
fft_engine       2509     1127     4967     22      12 clk 156
estimator        4112     1517     6993     16      14 clk 149
tracker          5599     1338     8715     32      19 clk 146
host_top         1297       44     1771      0       0 link_gear_clk 479, word_clk[2] 460, word_clk[1] 414, word_clk[0] 462, proc_clk 322, clk 173
reset_ctrl        333       36      202      0       0 link_gear_clk 1282, word_clk[2] 633, gear_clk[2] 1418, word_clk[1] 607, gear_clk[1] 1406, proc_clk 873, word_clk[0] 544, gear_clk[0] 1418, clk 271
```

| Unit | LUT4 + 2 CCU2C before | after | MULT18 before | after | Fmax before | after |
|---|---|---|---|---|---|---|
| ddc | 736 | 702 | 3 | 3 | 179 | 182 |
| timing | 2,221 | 1,931 | 4 | 4 | 165 | 157 |
| fft_engine | 5,995 | 4,763 | 12 | 12 | 162 | 156 |
| estimator | 9,335 | 7,146 | 14 | 14 | 141 | 149 |
| tracker | 9,300 | 8,275 | 23 | 19 | 137 | 146 |

The estimator and the tracking unit are still below 150 MHz on this seed.
The transform engine's worst paths run from registers into the multipliers,
which sit in the fabric because Yosys does not pack them. The timing unit's
worst path is its derotation multiplier, mostly routing. Only seed 1 was run
for this table.

## After the reset, multiplier-register and flip-flop passes

The estimator and the tracking unit were synthesized alone from the RTL of
177fd90 (the `flow/units.sh` commands, without the carry-chain rewrite) and
placed out of context at 150 MHz, seed 1.

| Unit | LUT4 | CCU2C | FF | EBR | MULT18 | Placer | Fmax |
|---|---|---|---|---|---|---|---|
| estimator | 4,150 | 1,517 | 6,349 | 16 | 14 | static | 153.4 MHz |
| tracker | 5,630 | 1,338 | 8,342 | 32 | 19 | heap | 131.3 MHz |

The static placer did not settle the tracking unit: after 7,700 iterations
its RAM group still overlapped by 34.4%, and the run was stopped. On the
heap placer its worst path runs from a register of the unit
through the slicer's overflow logic (7.6 ns, 6.1 ns of it routing). Only seed 1 was run.
