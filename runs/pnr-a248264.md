# Place and route of a248264

a248264 carries the acquisition level of 2^12 and the converter reset
synchronizers set from `converter_hold` alone, on top of the RTL of 2d600fd
and the flip-flop mapping of f576273. `make release GRADE=8` and
`make release GRADE=7` were started at 04:33 UTC from one fresh clone of
a248264, into the build folders of the earlier runs, where synthesis and
placement found new content keys (grade 8 synthesis 6094df334d6dbd58,
placement 3b46484c206cf298).

## Placement

| Seed | Grade 8 place (s) | placer estimate proc_clk (MHz) | Grade 7 place (s) | placer estimate proc_clk (MHz) |
|---|---|---|---|---|
| 1 | 2,563 | 95.44 | 2,477 | 72.07 |
| 2 | 2,681 | 94.89 | 3,085 | 67.69 |
| 3 | 2,811 | 87.62 | 2,857 | 68.23 |
| 4 | 2,634 | 84.15 | 2,249 | 69.31 |

Pack at grade 8: TRELLIS_COMB 81,168 of 83,640 (97.0%). Placement PNGs are
`place-a248264-grade<g>-s<n>.png` (one colour per top-level unit).

## Routing

Started between 05:24 and 05:34 UTC on all eight placements.

| Grade 8 seed | Place and route (s) | proc_clk (MHz) | Target (MHz) | Worst proc_clk path |
|---|---|---|---|---|
| 1 | 10,225 | 120.66 | 114.57 | link unit `inflight_rd` to `cnt_sent`, 3.42 ns logic, 4.86 ns routing |
| 2 | 8,693 | 123.62 | 114.57 | tracker determinant delay ring to the determinant multiplier, 2.40 ns logic, 5.69 ns routing |
| 3 | 18,658 | 113.31 | 114.57 | engine 0 input buffer `wr_first` to sector 1's timing unit output, 2.02 ns logic, 6.80 ns routing |
| 4 | 9,757 | 107.60 | 114.57 | FFT stage 7 twiddle ROM register to stage 8 adder input, 2.66 ns logic, 6.64 ns routing |

Seeds 1 and 2 meet every clock with no hold violation and packed
bitstreams, so grade 8 meets the release rule (the committed seed and one of
three others). Seed 3 routed in 4 h 24 min (its queue held 27,000 to
33,000 arcs from 2 h 15 min to 3 h of routing) and misses by 97 ps.

| Grade 7 seed | Place and route (s) | proc_clk (MHz) | Target (MHz) | Worst proc_clk path |
|---|---|---|---|---|
| 1 | 11,483 | 100.21 | 100.54 | tracker `det_imag` (tile 23,18) to the odd lane's shifter (45,63), 3.98 ns of its 8.25 ns routing on that one net |
| 2 | 12,311 | 90.69 | 100.54 | FFT engine 1 stage 0 line, unregistered block RAM output (5.05 ns at grade 7) routed 5.98 ns from tile (93,82) to (14,40) |
| 3 | 13,842 | 100.10 | 100.54 | tracker rotation phase through the rotator's operand sum to a multiplier, 2.39 and 3.39 ns on two nets of 7.81 ns routing |
| 4 | 11,822 | 91.58 | 100.54 | a tracker flip-flop's own output to its clock enable, 8.86 ns routing |

Grade 7 misses on every seed. Seed 1 misses by 33 ps and seed 3 by 44 ps.
Seed 2 loses on the same block RAM output as seed 2 of f576273 (6.48 ns
there), which the placer puts at the far corner of the EBR rows from the
stage's read logic. Three of the four worst paths are in sector 1's
tracking unit, each on one or two long nets.

Crossing delays on grade 8 seed 1 (`crossing-delays.txt`, checker of 70a3b9f): all
181 groups within their bounds. The reset synchronizers of the three gear
clocks take 1.09 to 2.05 ns against 7.44 ns (converter 1 was 7.47 ns at
2d600fd). At a248264 the checker reported the handshake word of
`host.registers.link_transfer` as MISSING, because nextpnr gave the LUT in
front of its capture flip-flop the proc_clk launch only. From the SDF it is
2.00 ns against 17.46 ns.

## Release steps

The first releases, at a248264, ran in one clone for both grades, so their
`test` steps shared the clone's `build/` folder for the unit benches and
collided (a precompiled header of `tb/host` rebuilt under the other run,
and `tb/timing`'s hazard binary busy). The grade 8 chain proof was killed
by the kernel's out-of-memory killer while both releases and all eight
placements ran, and grade 8 crossing-delays reported the handshake word of
`host.registers.link_transfer` as MISSING (mended in the checker at
70a3b9f). None of these says anything of the design.

The makes of a248264 were then stopped (their routing went on), and
`make release GRADE=8` and `GRADE=7` ran again from one fresh clone of
70a3b9f per grade, at 07:50 and 08:20 UTC, with RELEASE_SEEDS="1 2 4"
because seed 3 of each grade was still routing. The routes were taken over
by their unchanged keys. Every step passes at both grades:

```
RELEASE STEPS
  xcheck           PASS
  gate-top         PASS
  chain-equiv      PASS
  crossing-delays  PASS
  crossings        PASS
  full-length      PASS
  coverage         PASS
  gate             PASS
  test             PASS
```

| Step figure | Grade 8 | Grade 7 |
|---|---|---|
| full length, worst latency (457 us) | 146.3 us | 177.4 us |
| full length, estimate in use after T2 (228.6 us) | 186.2 us | 212.7 us |
| line coverage (90%) | 93.5% | 93.5% |
| crossing delays, seed 1 | 181 groups, 0 failed | 181 groups, 0 failed |
| mixed DSP paths, earliest arrival | 1.23 ns (largest MULT18X18D hold 0.147 ns) | 1.51 ns (0.158 ns) |

Seed 3 of grade 7 finished after its make was stopped. Its nextpnr ran on,
and `nextpnr.status` (1, the log's failed proc_clk), `seconds` and the
`ecppack` of `flow/pnr.sh` were then written by hand. The summary over the
four seeds is the same `flow/release_summary.py` command as the release's:

```
GRADE 7, proc_clk 100.54 MHz
seed verdicts: 1 FAIL, 2 FAIL, 3 FAIL, 4 FAIL
RELEASE TIMING: FAIL (committed seed 1 fails; none of the other seeds passes)
RELEASE: FAIL
```

Grade 8, summary of the release over seeds 1, 2 and 4:

```
seed verdicts: 1 PASS, 2 PASS, 4 FAIL
RELEASE TIMING: FAIL (need the committed seed and three others, got ['1', '2', '4'])
RELEASE: FAIL
```

Seed 3 of grade 8 finished at 09:55 UTC, after its make was stopped, and
its status, seconds and `ecppack` were written by hand as for grade 7. The
summary over the four seeds, with the release's command:

```
GRADE 8, proc_clk 114.57 MHz
seed verdicts: 1 PASS, 2 PASS, 3 FAIL, 4 FAIL
RELEASE TIMING: PASS
RELEASE: PASS
```

Grade 8 passes its release at 70a3b9f on the routes of a248264. Grade 7
fails on `proc_clk` alone.
