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
