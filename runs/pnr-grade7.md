# Grade 7 trial

One seed of the image of 4b22147 was placed and routed for speed grade 7
with the same pinout, floorplan and constraints, to see the distance to the
target before any work on grade 7 (`make pnr SPEED=7 SEED=1
PNR_ARGS=--timing-allow-fail`, HeAP, run key `42bca2e17144b67a`).

| Clock | Grade 8, seed 1 (MHz) | Grade 7, seed 1 (MHz) | Target (MHz) |
|---|---|---|---|
| `proc_clk` | 113.12 | 95.86 | 112.01 |
| `link_gear_clk` | 189.25 | 144.38 | 134.41 |
| `gear_clk[0..2]` | 232.18 to 254.71 | 183.05 to 210.79 | 134.41 |
| `adc0..2_fco` | 176.03 to 183.79 | 149.68 to 153.16 | 89.61 |
| `ref_clk` | 152.81 | 136.18 | 44.80 |

Hold: no violation. The bitstream packed. Router1 took 1,748 s, wirelength
622,683.

Every clock but `proc_clk` meets grade 7 on this seed. `proc_clk` misses by
14%. Its worst path (10.43 ns, 8.21 ns routing) is the tracking unit's slot
decode into its overrun counter enable, one of the paths that commit
24c366d registers. The grade 7 cell delays are about 15% longer than grade
8 on this path (LUT 0.21 against 0.18 ns, clock to output 0.46 against
0.40 ns), so a grade 7 image needs `proc_clk` paths of about 8 ns at grade 8
(125 MHz) with the same routing.

Placement picture: `pnr-full-4b22147-anchor-heap-grade7-s1-units.png`.

Not checked: other seeds, and grade 7 on the netlists after 4b22147.
