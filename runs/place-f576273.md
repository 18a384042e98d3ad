# Placement of f576273

f576273 maps flip-flops with `flow/ff_map.ys`, which puts an enable or a
synchronous set/reset of a single flip-flop into the data logic
(KI-CTRL-SET). The RTL is that of 2d600fd. `make place GRADE=8` and
`GRADE=7` ran at 23:40 UTC from fresh clones into the build folders of the
2d600fd runs, where synthesis and placement found new content keys.

| Grade 8 | 2d600fd | f576273 |
|---|---|---|
| TRELLIS_COMB | 81,217 (97.1%) | 81,159 (97.0%) |
| TRELLIS_FF | 63,149 | 63,149 |
| Control sets of one flip-flop | 321 | 3 |
| Control sets of odd size | 761 | 437 |

| Seed | Grade 8 place (s) | placer estimate proc_clk (MHz) | Grade 7 place (s) | placer estimate proc_clk (MHz) |
|---|---|---|---|---|
| 1 | 2,388 (2,455) | 76.79 (86.15) | 2,570 (2,534) | 74.01 (54.29) |
| 2 | 1,756 (2,669) | 90.23 (63.55) | 2,005 (2,343) | 65.49 (55.59) |
| 3 | 1,802 (2,766) | 90.16 (67.41) | 1,743 (2,597) | 75.15 (61.65) |
| 4 | 1,922 (2,812) | 93.80 (70.97) | 2,193 (2,628) | 77.80 (45.82) |

Figures of 2d600fd in parentheses (`runs/pnr-2d600fd.md`). The placer's
estimate is higher on seven of eight seeds, but at 2d600fd it did not
predict the routed result (seed 1 of grade 8 had 86.15 MHz estimated and
routed to 115.02 MHz), so these figures show only that the placements
differ. Routing of all eight seeds was started at 00:13 and 00:20 UTC and
had not finished when this record was written; no routed figure exists
for f576273.
