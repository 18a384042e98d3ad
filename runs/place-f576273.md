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
differ.

## Routing

Routing of all eight seeds was started at 00:13 and 00:20 UTC. The
machine stopped at about 02:15 UTC, so five seeds were cut off in the
router. Three finished:

| Run | Routing (s) | proc_clk (MHz) | Target (MHz) | Hold | Bitstream |
|---|---|---|---|---|---|
| grade 8 seed 4 | 8,869 | 118.75 | 114.57 | no violation | packed |
| grade 7 seed 3 | 8,929 | 103.78 | 100.54 | no violation | packed |
| grade 7 seed 2 | 8,948 | 86.79 | 100.54 | no violation | packed |

Every other clock of the three runs passes (link_gear_clk 168.80 to
183.22 MHz against 134.41). Grade 7 meets every clock on a seed for the
first time since 8ec4740. Where the router stood when it was cut off:

| Run | Router time (s) | Arcs left (of about 384,400) |
|---|---|---|
| grade 8 seed 1 | 6,926 | 5,143 |
| grade 8 seed 2 | 7,360 | 16,513 |
| grade 8 seed 3 | 7,357 | 21,546 |
| grade 7 seed 1 | 6,921 | 22,097 |
| grade 7 seed 4 | 7,359 | 16,899 |

Worst proc_clk paths:

- grade 8 seed 4: `g_engine[0].engine.g_buffer[2].u_buffer.wr_first` to
  the buffer's write logic, 2.13 ns logic and 6.29 ns routing.
- grade 7 seed 3: the tracker's determinant delay ring
  (`g_sector[1].tracker_unit.datapath.even_lane.determinant_delay`), 2.96 ns
  logic and 6.68 ns routing.
- grade 7 seed 2: the unregistered output of an FFT stage line
  (`g_engine[1].engine.u_core.g_stage[0].u_stage.g_ram.g_line.line`, DOB3,
  5.05 ns clock to output at grade 7) to its read register, 6.48 ns of
  routing from tile (93,82) to (20,27).

None of the six control-set endpoints of `runs/pnr-2d600fd.md` is a worst
path here. The crossing-delay check and the release steps were not run on
these routes, because a248264 changes the RTL before a release was made.

