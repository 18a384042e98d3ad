# Place and route of 07c781a and 27857ac

At 98.6% of the LUT slots router1 had not finished a seed after four hours
(`runs/pnr-19b0770.md`), so we took three of the LUT savings found in
`runs/room-2.0.md` that keep every output unchanged, and laid out again.

## 07c781a: delays in flip-flops and two ABC rounds

07c781a put the tracking unit's five delay rings (y to X10, both lanes'
determinant to X26 and exponent base to X30) and the decimator's
even-output line back in flip-flops, and ran a second round of `&dch`, `&if`
and `&mfs` in `flow/lut_map.ys`. `tb/tracker`, `tb/frontend` and `make lint`
passed on it, and so did the release steps
`test`, `gate`, `gate-top`, `coverage`, `full-length` and `crossings` at both
grades and `chain-equiv` at grade 8.

| Pack, grade 8 | 19b0770 (CI at b230045) | RTL change only | 07c781a |
|---|---|---|---|
| TRELLIS_COMB | 82,496 (98.6%) | 81,307 (97.2%) | 80,693 (96.5%) |
| TRELLIS_FF | 63,029 (75.4%) | 67,046 (80.2%) | 67,046 (80.2%) |

`make release GRADE=8` and `GRADE=7` started from fresh clones at 10:39
UTC. HeAP began its main loop at 10:57 UTC on all eight seeds and had not
logged its first iteration when the runs were stopped at 12:54 UTC, 117
minutes later. The iteration line is written after the strict legalisation
of each pass, so the time went into legalisation. Two seeds with the static
placer (`make pnr PLACER=static SEED=1` and `2`, same netlist) reached
"Strict legalising 81197 cells" after about 20 minutes and were still in it
over 20 minutes later. The legaliser rips up and retries cells until each fits,
and gives up only after eight attempts per cell of the design in all, so it
had not failed either.

The same flow on the netlist with the ABC rounds alone (the delay rings in
distributed RAM, 63,029 flip-flops) logs its iterations every 27 to 65 s.
The difference is the 4,017 flip-flops, which take their data from other
flip-flops rather than from a LUT in their own slice. We did not find out
which slice rule makes them so hard to legalise at this fill; 27857ac takes
the RTL change back and keeps the ABC rounds.

## 27857ac: two ABC rounds

Same RTL as 19b0770, LUTs mapped with the two ABC rounds. Pack at grade 8:
TRELLIS_COMB 81,838 of 83,640 (97.8%), TRELLIS_FF 63,029 (75.4%), DP16KD 205
of 208, MULT18X18D 153 of 156.

Grade 8 seeds 1 to 4 ran as `make pnr SEED=n` into one build folder, seeds
1 and 2 from c9f3b0d with the three RTL files of 19b0770 (the tree that
became 27857ac, started at 12:42 UTC) and seeds 3 and 4 from a clone of
27857ac (12:57 UTC). Both name the synthesis and run keys of `make release
GRADE=8` at 27857ac (`232533afd0893af6`, `7ca19e44e2ab1eb4`), which `make -n`
in the clone confirmed. The release steps other than place and route ran as
`make -k test gate gate-top xcheck chain-equiv crossings full-length
coverage` in a second clone. Grade 7 ran as `make release GRADE=7` from its
own fresh clone, started at 12:57 UTC.

## Steps other than place and route

| Step | Grade 8 | Grade 7 |
|---|---|---|
| `test`, `gate`, `gate-top`, `xcheck`, `chain-equiv`, `crossings` | pass | pass |
| `coverage` | 93.4% (90%) | 93.4% |
| `full-length` | 1.656 Gb/s, 0 cells dropped, latency 146.1 us (457), estimate in use 186.2 us after T2 (228.6) | 1.657 Gb/s, 0 cells dropped, latency 177.4 us, estimate in use 212.7 us |

The RTL is that of 19b0770, so the full-length figures are the same as
there.

## Placement

| Seed | HeAP time (s), grade 8 | Placer's `proc_clk` estimate, grade 8 (114.57) | HeAP time (s), grade 7 | Placer's estimate, grade 7 (100.54) |
|---|---|---|---|---|
| 1 | 2,323 | 76.25 MHz | 2,309 | 64.53 MHz |
| 2 | 2,065 | 73.16 MHz | not placed, see below | |
| 3 | 1,425 | 68.67 MHz | 2,269 | 67.60 MHz |
| 4 | 2,564 | 65.76 MHz | 1,803 | 57.19 MHz |

Grade 7 seed 2 logged its 24th HeAP iteration before 14:20 UTC and no
further line until it was stopped, so at 97.8% one of the eight seeds
also stalled in strict legalisation. Placements (used bels per tile):
`pnr-27857ac-grade8-s1-placed.png`, `pnr-27857ac-grade7-s1-placed.png`.

## Routing

Router1 queue, arcs remaining of 388,592, with the seconds of routing:

| Seed | 14:05 UTC | 14:46 UTC | 15:08 UTC | 15:24 UTC | 15:42 UTC |
|---|---|---|---|---|---|
| grade 8, 1 | 148,326 after 1,554 s | 83,715 after 4,023 s | 69,837 after 5,358 s | 62,440 after 6,275 s | 52,495 after 7,383 s |
| grade 8, 2 | 170,590 after 1,432 s | 105,702 after 3,902 s | 85,326 after 5,230 s | 78,666 after 6,158 s | 69,222 after 7,261 s |
| grade 8, 3 | 140,297 after 1,701 s | 85,875 after 4,169 s | 70,521 after 5,499 s | 61,892 after 6,421 s | 52,810 after 7,531 s |
| grade 8, 4 | 197,035 after 805 s | 117,639 after 3,277 s | 95,249 after 4,605 s | 84,605 after 5,532 s | 73,175 after 6,634 s |
| grade 7, 1 | 228,830 after 441 s | 118,674 after 2,911 s | 93,605 after 4,237 s | 83,413 after 5,169 s | 72,648 after 6,270 s |
| grade 7, 3 | 244,991 after 355 s | 107,800 after 2,824 s | 84,052 after 4,153 s | 73,731 after 5,075 s | 62,716 after 6,181 s |
| grade 7, 4 | 220,759 after 519 s | 108,563 after 3,030 s | 84,033 after 4,356 s | 73,638 after 5,285 s | 61,588 after 6,393 s |

The queues fall about twice as fast as at 98.6%. Grade 8 seed 1 had 87,597
arcs left after 6,650 s at 19b0770 and 62,440 after 6,275 s here, and the
two leading seeds lost 6 to 11 arcs a second in the last quarter hour
against 2.8 to 5.1 at the same stage there. The rate still falls as the
queue shrinks. At a mean of five arcs a second over the rest, the leading
seeds need about three hours more, so one seed would finish after about
five hours of routing, or some six hours from the start of a release.
That leaves too little of a working session for the checks that follow
routing, and no run here could finish before the runs had to be stopped.

## Routing from a stored placement

A placement written by `--no-route --write` could be routed in a later
session from the build folder. We tried it on a small counter design only
(not on the image). Reloaded with `--no-pack --no-place`, the LPF's
`FREQUENCY PORT` no longer finds its net, which packing has renamed
(`$glbnet$clk$TRELLIS_IO_IN`), so the clock falls back to 12 MHz unless it
is constrained by the packed name. With the constraint given that way and
the same seed, the placement was identical cell for cell, but the routed
clock reached 131.54 MHz against 137.23 MHz in one nextpnr run, so the
two-step route is not the same as the release's run, and we did not find
why. The PLL and edge-clock constraints that packing derives would also
have to be carried over.

## Not done

No routed Fmax, hold figure, bitstream, crossing-delay check under the
restored bounds or hold review of the mixed DSP block paths exists for
27857ac; the runs were stopped at 15:43 UTC with their queues above,
and no release summary was written.
