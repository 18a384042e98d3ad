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

## Release steps at a248264

Both releases ran in the same clone, so their `test` steps shared the
clone's `build/` folder for the unit benches and collided (a precompiled
header of `tb/host` rebuilt under the other run, and `tb/timing`'s hazard
binary busy). Those failures say nothing of the design. The steps are
repeated at the head of the tree, one clone per grade.
