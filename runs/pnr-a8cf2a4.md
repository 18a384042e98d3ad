# Place and route of a8cf2a4, grades 8 and 7

The first place and route after the register stages between units, the
per-lane word training, the sine table in one block and the jitter term of
the `proc_clk` constraint (114.57 MHz at grade 8, 100.54 MHz at grade 7).
`make pnr SEED=1` and `SEED=2` ran at each grade from a fresh clone of
a8cf2a4 (HeAP placer, router1, anchored floorplan), four runs side by side,
started at 08:49 UTC. The RTL of the image is that of de5d8a1; the noise
field's option, added later, keeps its gates with `NOISE = 0` but maps a few
LUTs differently, so these runs do not carry over to later commits exactly.

| Figure | Grade 8 | Grade 7 |
|---|---|---|
| TRELLIS_COMB at pack | 82,470 of 83,640 (98.6%) | 82,470 (98.6%) |
| TRELLIS_FF | 63,026 (75%) | 63,026 (75%) |
| DP16KD, MULT18X18D | 205 of 208, 153 of 156 | the same |
| HeAP placement, seeds 1 and 2 | 1,085 s, 874 s | 1,411 s, 1,407 s |
| Placer's `proc_clk` estimate, seeds 1 and 2 | 66.11, 87.23 MHz against 114.57 | 69.68, 69.29 MHz against 100.54 |
| Router1 after about 75 minutes, overused arcs | 120,888 and 102,546 | 96,864 and 136,810 |
| Router1 after about 3 h 10 min, overused arcs, when the runs were stopped | 69,754 and 50,561 | 34,659 and 87,798 |

nextpnr warns that it overrides a derived constraint of 114.6 MHz (100.5 MHz)
with the PLL's 112.0 MHz (98.6 MHz), but its timing report checks
`proc_clk` at 114.57 MHz (100.54 MHz), the figure of the constraints file,
which a one-PLL test design showed as well.

The four runs were stopped at 12:44 UTC, unfinished, at the end of the working session, so no Fmax after
routing, hold check or pack result exists for these netlists. The placer's
estimate decides nothing by itself: HeAP's estimates of an earlier round
were 62.8 to 65.9 MHz on netlists that routed to 113 MHz and more
(`runs/pnr-grade8.md`). The count of
overused arcs after more than an hour of routing shows how the fill of
98.6% weighs on the router (KI-FILL).

Placements (density of used bels per tile, from `--placed-svg`):
`pnr-a8cf2a4-grade8-s1-placed.png`, `pnr-a8cf2a4-grade7-s1-placed.png`.
