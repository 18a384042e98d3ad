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
| 3 | see below | | 114.57 | |
| 4 | 9,757 | 107.60 | 114.57 | FFT stage 7 twiddle ROM register to stage 8 adder input, 2.66 ns logic, 6.64 ns routing |

Seeds 1 and 2 meet every clock with no hold violation and packed
bitstreams, so grade 8 meets the release rule (the committed seed and one of
three others). Seed 3 was still routing at 08:19 UTC with about 33,000 arcs
left after 10,038 s, and about as many an hour earlier.

| Grade 7 seed | Place and route (s) | proc_clk (MHz) | Target (MHz) | Worst proc_clk path |
|---|---|---|---|---|
| 1 | 11,483 | 100.21 | 100.54 | tracker `det_imag` (tile 23,18) to the odd lane's shifter (45,63), 3.98 ns of its 8.25 ns routing on that one net |
| 2 | 12,311 | 90.69 | 100.54 | FFT engine 1 stage 0 line, unregistered block RAM output (5.05 ns at grade 7) routed 5.98 ns from tile (93,82) to (14,40) |
| 3 | see below | | 100.54 | |
| 4 | 11,822 | 91.58 | 100.54 | a tracker flip-flop's own output to its clock enable, 8.86 ns routing |

Grade 7 misses on the three seeds that finished. Seed 1 misses by 33 ps.
Seed 2 loses on the same block RAM output as seed 2 of f576273 (6.48 ns
there), which the placer puts at the far corner of the EBR rows from the
stage's read logic. Seed 3 was still routing at 08:19 UTC with about 13,000
arcs left after 10,083 s.

Crossing delays on grade 8 seed 1 (`crossing-delays.txt`, checker of 70a3b9f): all
181 groups within their bounds. The reset synchronizers of the three gear
clocks take 1.09 to 2.05 ns against 7.44 ns (converter 1 was 7.47 ns at
2d600fd). At a248264 the checker reported the handshake word of
`host.registers.link_transfer` as MISSING, because nextpnr gave the LUT in
front of its capture flip-flop the proc_clk launch only. From the SDF it is
2.00 ns against 17.46 ns.

## Release steps at a248264

Both releases ran in the same clone, so their `test` steps shared the
clone's `build/` folder for the unit benches and collided (a precompiled
header of `tb/host` rebuilt under the other run, and `tb/timing`'s hazard
binary busy). Those failures say nothing of the design. The steps are
repeated at the head of the tree, one clone per grade.
