# Releases of 19b0770, grades 8 and 7

`make release GRADE=8` and `make release GRADE=7` ran on commit 19b0770, each
from its own fresh clone into its own empty build folder, side by side with
eight jobs each, started at 05:35 UTC on 2026-12-25. The RTL of 19b0770 is
that of the head: later commits change flow scripts, benches, the lint
waivers and documents, and `make -n pnr` at b230045 names the same synthesis
and run keys (grade 8 `96e42cf302cfe8c1` / `8e1746367dc0dcfd`, grade 7
`ea47211f05b09060` / `671fabb46359e106`).

## Steps other than place and route

| Step | Grade 8 | Grade 7 |
|---|---|---|
| `test` | failed at 19b0770 on lint (Verilator SYNCASYNCNET on the sector reset flop, which now also resets the sample FIFO's read side); the model, flow and unit tests and the top-level list passed, the negative run failing on its one check | the same, grade 7 list |
| `gate` | failed at 19b0770 building the gate-level link bench (the bench passed the NOISE parameter, which the netlist lacks) | the same |
| `coverage` | 93.4% (90%) | 93.4% |
| `gate-top`, `xcheck`, `chain-equiv`, `crossings` | pass | pass |
| `full-length` | 1.656 Gb/s, 0 cells dropped, latency 146.1 us (457), estimate in use 186.2 us after T2 (228.6) | 1.657 Gb/s, 0 cells dropped, latency 177.4 us, estimate in use 212.7 us |

The lint waiver (b230045) and the gate bench fix (173475d) came after. CI
from a fresh clone of b230045 with an empty HOME passed in 1,319 s (lint,
model, flow, unit and top-level tests, planted faults, synthesis, crossings,
pack), and `make gate` at b230045 passed (six cell models, link, engine and
tracking unit at gate level).

Packed (CI at b230045): TRELLIS_COMB 82,496 of 83,640 (98.6%), TRELLIS_FF
63,029 (75.4%), DP16KD 205 of 208, MULT18X18D 153 of 156.

## Place and route

HeAP placer, router1, anchored floorplan, committed seed 1, `proc_clk`
constrained at 114.57 MHz (grade 8) and 100.54 MHz (grade 7), 200 ps of PLL
jitter assumed. The test steps shared the machine during placement.

| Seed | HeAP time (s), grade 8 | Placer's `proc_clk` estimate, grade 8 (114.57) | HeAP time (s), grade 7 | Placer's estimate, grade 7 (100.54) |
|---|---|---|---|---|
| 1 | 2,481 | 65.23 MHz | 1,544 | 54.29 MHz |
| 2 | 1,455 | 73.14 MHz | 1,336 | 70.33 MHz |
| 3 | 1,911 | 81.68 MHz | 1,449 | 69.63 MHz |
| 4 | 1,846 | 84.05 MHz | 1,709 | 71.04 MHz |

The placer's estimate decides nothing by itself (HeAP estimated 62.8 to
65.9 MHz for netlists that routed to 113 MHz and more, `runs/pnr-grade8.md`).
Placements (used bels per tile, from `--placed-svg`):
`pnr-19b0770-grade8-s1-placed.png`, `pnr-19b0770-grade7-s1-placed.png`.

Router1 queue (arcs remaining of 388,908):

| Seed | Grade 8 at 07:27 UTC | Grade 8 at 08:35 UTC | Grade 8 at 09:30 UTC | Grade 7 at 07:27 UTC | Grade 7 at 08:35 UTC | Grade 7 at 09:30 UTC |
|---|---|---|---|---|---|---|
| 1 | 140,764 after 2,528 s | 87,597 after 6,650 s | 75,744 after 9,945 s | 146,214 after 3,371 s | 88,324 after 7,494 s | 71,422 after 10,776 s |
| 2 | 107,737 after 3,395 s | 61,200 after 7,525 s | 44,320 after 10,806 s | 119,699 after 3,707 s | 75,234 after 7,834 s | 60,524 after 11,129 s |
| 3 | 139,652 after 3,144 s | 90,562 after 7,263 s | 81,511 after 10,550 s | 123,886 after 3,640 s | 81,371 after 7,767 s | 68,785 after 11,060 s |
| 4 | 119,464 after 3,177 s | 75,928 after 7,307 s | 60,149 after 10,580 s | 131,636 after 3,243 s | 85,756 after 7,373 s | 72,110 after 10,670 s |

Between 07:27 and 08:35 UTC the queues fell by 10 to 14 arcs a second, and
between 08:35 and 09:30 UTC by 2.8 to 5.1, each batch of 1,000 arcs taking
longer as the remaining congestion concentrates. At 09:30 UTC, after about
three hours of routing, the shortest queue was 44,320 arcs (grade 8 seed 2),
so no seed could finish before the runs had to be stopped. At 10:01 UTC the
queues were 37,363 to 75,624 (grade 8) and 56,145 to 68,353 (grade 7); the
shortest fell by 3.9 arcs a second over the last half hour, which leaves
about 2.7 hours more at that rate, and the eight runs were stopped then.

No routed Fmax, hold figure, crossing-delay check under the restored bounds,
hold review of the mixed DSP block paths or bitstream exists for this
netlist, and neither release summary was written. The runs of a8cf2a4
(`runs/pnr-a8cf2a4.md`) had 35k to 88k overused arcs after 3 h 10 min of
routing, so the fill of 98.6% (KI-FILL), not the changes of this round,
sets the routing time. Routing at 97.1% took about two hours per seed.

With the RTL now fixed, a place and route of both grades needs the releases
started at the beginning of a session (about 45 minutes of synthesis and
placement and, by the rates above, more than six hours of routing), or a
netlist with fewer LUT slots in use (`runs/room-2.0.md`).
