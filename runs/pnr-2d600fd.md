# Place and route of 2d600fd

2d600fd carries the acquisition rule (a peak must rise from and fall to half
of itself), the estimator's frame clear at a relock and the estimator edge
RAM in block RAM. It was laid out with the two-stage flow of 119881e: each
seed is placed by `flow/place.sh`, then routed from the stored placement by
`flow/pnr.sh`, which sets the clock constraints again from the placement log.

`make release GRADE=8` and `make release GRADE=7` started at 19:08 UTC from
fresh clones of 2d600fd into empty build folders, on one machine with the
release steps of both grades and, from 20:29 UTC, CI beside them.

## Pack

| Grade 8 | 27857ac | 2d600fd |
|---|---|---|
| TRELLIS_COMB | 81,838 (97.8%) | 81,217 (97.1%) |
| TRELLIS_FF | 63,029 | 63,149 |
| DP16KD | 205 of 208 | 208 of 208 |
| TRELLIS_RAMW | 1,035 | 927 |
| MULT18X18D | 153 of 156 | 153 of 156 |

The edge RAM took about 1,000 slots off, and the acquisition and relock
logic put about 380 back.

## Placement

Every seed placed, with no stall in legalisation.

| Seed | Grade 8 place (s) | placer estimate proc_clk (MHz) | Grade 7 place (s) | placer estimate proc_clk (MHz) |
|---|---|---|---|---|
| 1 | 2,455 | 86.15 | 2,534 | 54.29 |
| 2 | 2,669 | 63.55 | 2,343 | 55.59 |
| 3 | 2,766 | 67.41 | 2,597 | 61.65 |
| 4 | 2,812 | 70.97 | 2,628 | 45.82 |

Each routing run logged the 25 clock constraints of its placement
(`route_clocks: ...`), and `flow/pnr_report.py` found the routed clocks and
targets equal to those of the placement timing report on every run.

## Routing

Router1 had 384,594 to 384,624 arcs to route, and cleared them about twice as
fast as at 27857ac (grade 7 seed 1: 103,564 arcs left after 1,581 s, against
162,330 after 1,500 s at 27857ac). Seed 1 of grade 8 finished after 6,535 s of
routing, 9,030 s from the start of its placement. Routing alone took 6,575
to 10,639 s (1 h 50 min to 2 h 57 min) over the eight runs.

| Grade, seed | place + route (s) | proc_clk (MHz) | Other clocks | Hold | Verdict |
|---|---|---|---|---|---|
| 8, 1 | 9,030 | 115.02 against 114.57 | all met | 0 | pass |
| 8, 2 | 11,607 | 95.68 | all met | 0 | fail |
| 8, 3 | 13,051 | 106.00 | all met | 0 | fail |
| 8, 4 | 11,066 | 106.72 | all met | 0 | fail |
| 7, 1 | 9,629 | 80.65 against 100.54 | all met | 0 | fail |
| 7, 2 | 11,029 | 81.18 | link_gear_clk 118.91 against 134.41 | 0 | fail |
| 7, 3 | 13,236 | 84.54 | all met | 0 | fail |
| 7, 4 | 11,386 | 70.53 | all met | 0 | fail |

"Hold 0" is nextpnr's count of hold violations, which it reports only where
there is one. Every run packed its bitstream.

Grade 8 meets every clock on seed 1 only, so the release rule of the
committed seed and one of three others is not met at either grade. The
worst `proc_clk` path of six of the seven failing runs ends on the clock
enable or the local set/reset of a flip-flop that has a control net of its
own and was placed 40 to 90 tiles from its logic:

| Run | Endpoint | Placed at | Its logic at | Routing on the path |
|---|---|---|---|---|
| 8, 2 | tracking unit 2 `cqi_7` (LSR) | (17,33) | (97,73) | 8.87 of 10.45 ns |
| 8, 4 | timing unit 1 `hold` (CE) | (20,19) | (79,45) | 7.89 of 9.37 ns |
| 7, 1 | timing unit 2 `fallen` (LSR) | (77,6) | (69-77,83) | 11.17 of 12.40 ns |
| 7, 2 | timing unit 2 `fallen` (LSR) | (23,16) | (74,85) | 11.09 of 12.32 ns |
| 7, 3 | tracking unit 2 `cqi_7` (LSR) | (8,44) | (100,66) | 9.97 of 11.83 ns |
| 7, 4 | timing unit 2 `best_valid` (CE) | (2,13) | (67,81) | 13.51 of 14.18 ns |

The seventh, grade 8 seed 3, ends in the link unit: the sent-cell counter of
`rtl/link_front.sv` (`cnt_sent`), 9.43 ns with 3.31 ns of logic and a
3.25 ns route from the in-flight flag. The same path is the worst of seed 1
(8.69 ns), so it is the next limit once the displaced flip-flops are gone.

A slice has one clock enable and one set/reset for its two flip-flops, so
such a flip-flop needs a slice of its own, and at 97% of the LUT slots and
75% of the flip-flops the legaliser finds one far away. `fallen` and the
enable of `best_valid` come from the new acquisition rule, so the grade 7
runs lose to it, but `hold` and `cqi_7` are older. Only the worst path of
each run is reported, so how many endpoints are displaced in this way is
not known.

The synthesized grade 8 netlist has 63,149 flip-flops in 1,515 control sets
(clock, enable and set/reset nets); 321 sets hold a single flip-flop and 761
an odd number, counted over the `TRELLIS_FF` cells of `darter_top.json`.

## Crossings of seed 1

Grade 7 seed 1: 181 groups, 130 within their bound, 29 inside a cell, 22
allowed, 0 failed; 36 cross-domain clock pairs, 0 unexplained, 10 in mixed
DSP blocks, none failed.

Grade 8 seed 1 fails one group:

```
ref_clk  gear_clk[1]  reset_control.g_converter[1].sync_gear  reset_sync  2  7.47  -  7.44  -  EXCEEDED
181 groups: 129 within their bound, 29 inside a cell, 22 allowed, 1 failed; 36 cross-domain clock pairs, 0 unexplained, 10 in mixed DSP blocks, 0 of them failed
```

The asynchronous set of converter 1's gear-clock reset synchronizer arrives
30 ps after one gear period. The same group is 5.00 ns and 4.14 ns on the
other two converters.

Hold of the mixed DSP block paths. `flow/crossing_delays.py` lists the
earliest arrival of each path that nextpnr reports through a multiplier of a
mixed block. The smallest are 1.48 ns (grade 8, `proc_clk` to `adc0_fco`,
mixer 0 of converter 0) and 1.64 ns (grade 7, same path). The largest hold
requirement of a MULT18X18D in the Trellis timing database is 0.147 ns at
speed 8 and 0.158 ns at speed 7 (SIGNEDA/B; A/B 0.032 and 0.026 ns, RST
0.063 and 0.074 ns, from `speed_8/cells.json` and `speed_7/cells.json`). The
margin is therefore more than 1.3 ns before the skew between the two clock
trees at the block, which nextpnr does not report and which we did not
extract.

## Release steps

At 2d600fd every step but two passed at both grades: `gate`, `gate-top`,
`xcheck`, `chain-equiv`, `crossings`, `coverage` and `full-length`, and
`crossing-delays` at grade 7. `test` failed at both grades on
`worst_wait_ac` (and at grade 7 on `late_peak_ac` at -5 ppm), whose sector
alignment the new acquisition rule had moved; 9e970aa retunes the cases.
`crossing-delays` failed at grade 8 on the group above.

The release makes were stopped at 22:53 UTC with seed 3 of both grades still
routing (their routing runs were left to finish), and `make release` was
started again at 774b011 from fresh clones into the same build folders with
`RELEASE_SEEDS="1 2 4"`, which finds synthesis, placement and routing by
their unchanged content keys and runs every other step again. Both ended
at 00:05 UTC. The four-seed summary was then written with the same
`flow/release_summary.py` command over seeds 1 to 4:

| Step | Grade 8 | Grade 7 |
|---|---|---|
| `test`, `gate`, `gate-top`, `xcheck`, `chain-equiv`, `crossings`, `full-length`, `coverage` | pass | pass |
| `crossing-delays` (seed 1) | fail, one group (above) | pass |
| Seeds meeting every clock | 1 | none |

```
GRADE 8: RELEASE TIMING: FAIL (none of the other seeds passes)
         RELEASE: FAIL (steps not passed: crossing-delays)
GRADE 7: RELEASE TIMING: FAIL (committed seed 1 fails; none of the other seeds passes)
         RELEASE: FAIL
```

Full-length runs at 774b011: worst latency 146.3 us (grade 8) and 177.4 us
(grade 7) against 457 us, estimate in use at most 186.2 and 212.7 us after
T2 against 228.6 us. Line coverage 93.5% at both grades.

## Not done

- No seed of grade 7 meets `proc_clk` (KI-G7-MARGIN), and no grade 8 seed
  but the committed one.
- The flip-flop mapping of f576273, which removes 318 of the 321
  single-flip-flop control sets, was being placed when this record was written, but
  not routed; its figures are not in this record.
- The displaced flip-flops above were not counted beyond each run's worst
  path, and no change for them was tried.
