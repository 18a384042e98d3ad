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
jitter assumed. Placement took about 45 minutes with the test steps sharing
the machine. Router1 queue (arcs remaining of 388,908) at about 07:27 UTC:

| Seed | Grade 8, after s of routing | Grade 7, after s of routing |
|---|---|---|
| 1 | 140,764 after 2,528 | 146,214 after 3,371 |
| 2 | 107,737 after 3,395 | 119,699 after 3,707 |
| 3 | 139,652 after 3,144 | 123,886 after 3,640 |
| 4 | 119,464 after 3,177 | 131,636 after 3,243 |
