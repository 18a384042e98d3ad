# Register stages on the routes between units

The worst `proc_clk` paths of the release and grade 7 runs are single routes
between units across the memory columns (`runs/pnr-grade8.md`,
`runs/pnr-grade7.md`): the tracking unit's H store read into the estimator's
exponent test and smoothing sums, the used-index logic that synthesis shared
between the estimator's capture and the tracking unit's input stage, and an
engine's `bin_index` into a tracking unit's slot registers. The link's
`eq_ready` also reached the tracking unit's FIFO pop without a register
(KI-EQ-READY).

We added a register stage at the receiving unit on each route
(`doc/floorplan.rst`, Routes between units):

- The estimator registers the 108-bit H store word on entry and issues the
  read one cycle earlier, so its job keeps its length.
- Each estimator and tracking unit takes the engine bins through a register
  copy of its own in `darter_top`, marked `keep`, and decodes the stream
  from it. One cycle on the estimate path and on the symbol path.
- The link registers each sector's stream at its input, writes the word on
  the next cycle and drives `eq_ready` from a register loaded one word early
  (space flag below 126 words). The interface note states the new rule.

Every run below was made on the working tree of this change (parent
777cf77), the "before" column on the tree of 777cf77. No image was placed
and routed.

| Figure | Before | After |
|---|---|---|
| Estimator out of context, LUT4 / CCU2C / FF | 4,174 / 1,517 / 5,550 | 4,153 / 1,517 / 5,658 |
| Estimator, Fmax at 150 MHz, seed 1, static | 156.81 MHz | 153.52 MHz |
| Tracking unit out of context, LUT4 / CCU2C / FF | 7,209 / 1,446 / 6,802 | the same |
| Tracking unit, Fmax at 150 MHz, seed 1, static | 133.49 MHz | 133.49 MHz |
| Link (`tb/link/ooc.sh`), LUT4 / FF | 1,386 / 1,509 | 1,390 / 1,769 |
| Link, proc Fmax seeds 1 to 3 | 168.07, 170.30, 169.46 MHz | 170.62, 166.89, 171.23 MHz |
| Grade 8 image (`make synth pnr-smoke`), LUT4 / CCU2C / FF | 47,711 / 13,598 / 60,558 | 48,220 / 13,736 / 62,656 |
| Grade 8 image, TRELLIS_COMB at pack | 81,210 (97.1%) | 81,999 (98.0%) |
| `make shared-logic` | 16 shared cells, fails | 0, passes |
| `worst_wait_bc`, W ready after the take, sectors 1 and 2 | 21,831 and 21,832 cycles | 21,835 and 21,832 cycles |
| `worst_wait_ac`, W ready after the take, sectors 0 and 2 | 21,836 and 21,832 cycles | 21,836 and 21,832 cycles |
| Estimate in use at the pins, worst (bc, ac) | 216.6, 216.7 us | 216.6, 216.7 us |
| Symbol latency at the pins, worst (bc, ac) | 181.8, 180.6 us | 181.9, 180.7 us |
| Estimator bench, `est_done` after the last bin | 10,366 cycles | 10,366 cycles |

The worst-wait cases ran at grade 7 with `converter_ppm=5`. W ready moved
by 4 cycles in one sector of each case and by none in the others, not by
one, because the tracking unit's inversion pass issues on its free-running
four-cycle slot ring. An `est_done` one cycle later either still meets the
slot on which the pass started, or misses it and waits four cycles. The count of 22,149 cycles keeps the bench's
3,224 for the pass, as before.

```
PASS: R1 sector 0: T2 last sample to W ready, worst 216.7 us over 3 frames, 0 without W (limit 228.6 us)
sector 0 estimate path: from the take of T2's window end, last bin of T2 worst 8249 cycles, W ready worst 21836 cycles at 98.56 MHz, T2's last sample taken up to 545 cycles later
PASS: sector 0: 13824 H reads by the estimator, 0 wrong, 9189 cycles with a read and a write
```

The H reads share a cycle with a write 9,189 times per sector instead of
11,493, because they are issued one cycle earlier. Every read returned the
word written.

The estimator's worst path out of context is inside its transform core in
both runs (a stage 9 delay-line write, 6.4 to 6.5 ns). Out of context the
ports have no routes, so these runs cannot show the gain on the routes
between units.

In the image without the copies, synthesis had merged registers of
different units on the same engine bus, for example one flip-flop carried
the LS capture's `s0_i` of both antennas and the tracking unit's `bd[0]`,
and one carried `bu[0]` of the tracking units of sectors 0 and 1. The image
with the copies has 2,098 more flip-flops and 789 more LUT slots, although
the stages are about 1,300 flip-flops.

```
bin_index: 22 bits, 58 logic cells, registers reached g_sector[0].estimator_unit 14, g_sector[0].tracker_unit 12, g_sector[1].estimator_unit 14, g_sector[1].tracker_unit 11, g_sector[2].estimator_unit 2, logic cells shared by two units or more 16
  PFUMX g_sector[1].estimator_unit.u_capture0.s0_used_TRELLIS_FF_Q_DI_PFUMX_Z: g_sector[0].estimator_unit, g_sector[0].tracker_unit
```

Other runs on the tree of this change, all passing: lint, the model and
flow tests (183 and 98), the estimator, tracking unit and link benches, the
gate-level link run (lanes identical to the RTL run), the planted faults
M001 and M004 of the link, and the top-level cases `short_qpsk`,
`short_pedb_qam256`, `events+sector_reset2=1900:20` and
`events+proc_reset_us=1900` at grade 8. `short_qpsk` and the sector reset
case ran again after the framer's sector reset assertion was added.

The link bench gained two planted cases. With the link FIFO stopped, one
cell FIFO must fill to exactly 127 words, and a forced space flag must then
trip the overrun assertion. With the space flag at the earlier limit of
127 words the fill itself tripped it (`sector 0 word taken with 127 words
in its cell FIFO`), which is why the ready register is loaded one word
early. A word offered on the first cycle of a sector reset must trip the
new reset assertion.

Not run: place and route of the image at either grade, grade 7 synthesis,
the gate-level tracking unit and top-level runs, the four-state run,
coverage, the full-length run and the rest of the top-level list.
