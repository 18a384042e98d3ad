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
25 minutes later. The legaliser rips up and retries cells until each fits,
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

Grade 8 seeds 1 to 4 ran as `make pnr SEED=n` from a clone of 27857ac, whose
synthesis and run keys (`232533afd0893af6`, `7ca19e44e2ab1eb4`) are those of
`make release GRADE=8`; the release steps other than place and route ran as
`make -k test gate gate-top xcheck chain-equiv crossings full-length
coverage` in a second clone. Grade 7 ran as `make release GRADE=7` from its
own fresh clone.
