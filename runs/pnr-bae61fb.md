# Place and route of bae61fb

bae61fb changes the timing unit's acquisition end (a best must stand 2,176
samples, ACQ_STAND) on top of the RTL of a248264. Both grades were
synthesized, anchored, placed and routed on the four release seeds from
fresh clones of bae61fb into empty build folders, one clone and one folder
per grade (grade 8 synthesis f5968aae31b84506, placement 20fc3af209618024;
grade 7 synthesis 3c83ee86993124ec, placement 5d095f9cec99ef10). Synthesis
started at 14:47 UTC and took about 10 minutes.

## Placement

| Seed | Grade 8 place (s) | placer estimate proc_clk (MHz) | Grade 7 place (s) | placer estimate proc_clk (MHz) |
|---|---|---|---|---|
| 1 | 2,276 | 91.25 | 2,521 | 69.93 |
| 2 | 1,877 | 80.68 | 2,202 | 83.80 |
| 3 | 1,944 | 77.06 | 2,393 | 70.27 |
| 4 | 1,750 | 85.38 | 2,149 | 64.65 |

Pack at grade 8: TRELLIS_COMB 81,148 of 83,640 (97.0%), 63,149 TRELLIS_FF,
208 of 208 DP16KD, 153 of 156 MULT18X18D (20 LUT slots fewer than
a248264). Placement PNGs are `place-bae61fb-grade<g>-s<n>.png` (one colour
per top-level unit). Routing started on each seed as its placement ended,
between 15:25 and 15:38 UTC.

## Routing

| Grade 8 seed | Place and route (s) | proc_clk (MHz) | Target (MHz) | Worst proc_clk path |
|---|---|---|---|---|
| 1 | 12,456 | 111.11 | 114.57 | sector 1 tracker `det_imag` (25,89) to the even lane's determinant shifter (49,31), 4.02 ns of 7.51 ns routing on that one net |
| 2 | 10,088 | 111.33 | 114.57 | FFT engine 1 stage 0 line, unregistered block RAM output (4.26 ns) routed 4.72 ns from (93,82) to its read register at (75,3) |
| 3 | 9,999 | 111.87 | 114.57 | sector 1 tracker `det_imag` (48,4) to the odd lane's shifter (44,67), 3.91 ns of 7.45 ns routing |
| 4 | 11,917 | 116.59 | 114.57 | FFT engine 1 stage 1 line, block RAM output (4.10 ns) routed 4.48 ns from (62,70) to (14,21) |

Grade 8 meets every clock on seed 4 alone, with no hold violation and a
packed bitstream. The committed seed 1 misses by 0.28 ns, so grade 8 fails
the release rule on this layout, where a248264 met it on seeds 1 and 2
(120.66 and 123.62 MHz). The acquisition change itself adds no logic on
these paths (20 LUT slots fewer in the pack). Two of the three misses are
the same single net as grade 7 seed 1 of a248264: one flip-flop selecting
the determinant part feeds both inversion lanes of sector 1's tracking unit,
which the placer puts about 60 rows apart. efed963 gives each lane its own
copy of that flip-flop (not yet placed and routed). The other miss is the
FFT line block RAM whose unregistered output is read far from the RAM, as on
seed 2 of a248264 and f576273.

| Grade 7 seed | Place and route (s) | proc_clk (MHz) | Target (MHz) | Worst proc_clk path |
|---|---|---|---|---|
| 1 | 14,700 | 102.45 | 100.54 | sector 1 tracker determinant delay ring head to the determinant multiplier, 2.46 ns logic, 7.30 ns routing |
| 2 | 11,072 | 104.82 | 100.54 | FFT engine 0 input buffer `wr_first` (93,39) to sector 1's timing unit output logic (65,83), 4.20 ns on that net, 6.96 ns routing in all |
| 3 | 13,706 | 101.39 | 100.54 | the same `wr_first` net, (68,23) to (66,81), 4.15 ns, 7.53 ns routing in all |
| 4 | 10,845 | 90.63 | 100.54 | sector 2 tracker `qh_22` (72,3) to the rotator's operand select (104,64), 4.86 ns on that net |

Grade 7 meets every clock on seeds 1, 2 and 3 with no hold violation and
packed bitstreams, so it meets the release timing rule for the first time
since 8ec4740 (at a248264 its best was 100.21 MHz). The netlist differs from
a248264 only in the acquisition end, so this is a placement result, with
1.9% of margin on the committed seed. Grade 7 seed 1 took 4 h 5 min, routed
while the two releases ran. The worst path of every seed of both grades
ends on a data input, none on a flip-flop's own enable or set/reset.

Crossing delays on seed 1 (`crossing-delays.txt`): all 181 groups within
their bounds at both grades (130 within bound, 29 inside a cell, 22
allowed). Gear and word reset synchronizers 1.18 to 2.28 ns (grade 8) and
1.01 to 2.09 ns (grade 7); the converter monitor synchronizers, which still
take `por_rst`, 4.06 to 4.91 ns and 4.42 to 6.35 ns. The earliest arrival
on a mixed DSP block path is 1.47 ns (grade 8) and 1.29 ns (grade 7).

## Release steps

`make release` (grade 8) and `make release GRADE=7` ran from one fresh
clone of 9de86d0 per grade, whose `build/` links to the grade's folder of
the layout above, so the routes were taken over by their unchanged content
keys (9de86d0 adds tests and documents to bae61fb, no RTL or flow file).
Grade 8 started at 18:24 UTC with all four seeds routed. Grade 7 started at
18:27 with seeds 1 and 3 still routing, as `make release GRADE=7
RELEASE_SEEDS="2 4"` with `crossing-delays` left out of RELEASE_STEPS,
because that step needs seed 1. When seed 1 had finished, the step ran in
the same clone through the release's own rule
(`make GRADE=7 build/grade7/release/crossing-delays.pass`, 181 groups, 0
failed).

| Step | Grade 8 | Grade 7 |
|---|---|---|
| test | PASS | PASS |
| gate | PASS | PASS |
| gate-top | PASS | PASS |
| chain-equiv | PASS | PASS |
| crossings | PASS | PASS |
| crossing-delays | PASS | PASS |
| full-length | PASS | PASS |
| coverage | PASS (93.5%) | PASS (93.5%) |
| xcheck | PASS | PASS |

| Step figure | Grade 8 | Grade 7 |
|---|---|---|
| full length, worst latency (457 us) | 146.3 us | 177.4 us |
| full length, estimate in use after T2 (228.6 us) | 186.2 us | 212.7 us |
| full length, output rate | 1.656 Gb/s, no cell dropped | 1.657 Gb/s, no cell dropped |
| line coverage (90%) | 93.5% | 93.5% |

The four-state run's Icarus build took 1,763 s and its run 3,742 s at
grade 8 (150 us, 0 of 165 control signals unknown).

Grade 8 summary of the release:

```
seed verdicts: 1 FAIL, 2 FAIL, 3 FAIL, 4 PASS
RELEASE TIMING: FAIL (committed seed 1 fails)
RELEASE: FAIL
```

Grade 7: the release's own summary over seeds 2 and 4 reads RELEASE: FAIL
(three other seeds needed). The summary over all four seeds and all nine
steps is the release's `flow/release_summary.py` command, run by hand in the
same clone after the make ended:

```
seed verdicts: 1 PASS, 2 PASS, 3 PASS, 4 FAIL
RELEASE TIMING: PASS
RELEASE: PASS
```
