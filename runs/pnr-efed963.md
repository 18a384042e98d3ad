# Place and route of efed963

efed963 gives each inversion lane of the tracking unit its own copy of the
determinant part select, on top of the RTL of bae61fb. On bae61fb that one
flip-flop was the worst path of grade 8 seeds 1 and 3 (`runs/pnr-bae61fb.md`).
Both grades were synthesized and placed on the four release seeds from
fresh clones of d93c71e (RTL of efed963), into the build folders of
bae61fb, where synthesis and placement found new content keys (grade 8
synthesis 37a6afbaa48bbc1d, placement 83a5a5a0a5820273; grade 7 synthesis
ad9c7eff78b57f2d, placement 8ccd0a8894573dc3). Synthesis started at 19:03
UTC, beside the releases of 9de86d0.

## Placement

| Seed | Grade 8 place (s) | placer estimate proc_clk (MHz) | Grade 7 place (s) | placer estimate proc_clk (MHz) |
|---|---|---|---|---|
| 1 | 2,102 | 77.69 | 2,516 | 75.61 |
| 2 | 2,249 | 86.76 | 2,419 | 78.63 |
| 3 | 2,362 | 80.94 | 2,789 | 69.61 |
| 4 | 2,531 | 69.96 | 2,156 | 75.15 |

Pack at grade 8: TRELLIS_COMB 81,130 of 83,640 (97.0%). Placement PNGs are
`place-efed963-grade<g>-s<n>.png`. The placer's estimate has not predicted
the routed result on these netlists (bae61fb grade 8: 91.25 MHz estimated,
111.11 MHz routed on seed 1).

## Routing

Routing of all eight placements started between 19:47 and 19:58 UTC. At the
time of this record no seed had finished; routes take 2 to 4 hours here, so
they may be cut off by the end of the session, and a later routing starts
again from these placements.
