# Grade 7 trials

The plan keeps the pinout, every pin rate and both latency bounds for grade
7, and names 89.6 MHz as the first candidate for the processing clock. No
grade 7 image is built yet. These trials place and route the grade 8 image
for speed grade 7 with the same pinout, floorplan and constraints, so
`proc_clk` is still constrained at 112 MHz, to see the distance before any
grade 7 work (`make pnr SPEED=7 SEED=n PNR_ARGS=--timing-allow-fail`, HeAP).

| Clock | Target (MHz) | 4b22147, seed 1 (MHz) | 598eb1c, seed 2 (MHz) |
|---|---|---|---|
| `proc_clk` | 112.01 (89.6 planned for grade 7) | 95.86 | 104.62 |
| `link_gear_clk` | 134.41 | 144.38 | 180.73 |
| `gear_clk[0..2]` | 134.41 | 183.05 to 210.79 | 204.79 to 234.08 |
| `adc0..2_fco` | 89.61 | 149.68 to 153.16 | 154.73 to 157.26 |
| `ref_clk` | 44.80 | 136.18 | 123.64 |

Run keys `42bca2e17144b67a` and `2827dce5477ef887`. No hold violation, and
both bitstreams packed. Router1 took 1,748 and 1,717 s.

Every clock that a pin rate sets meets grade 7 on both runs. `proc_clk`
misses 112 MHz by 14% and 7%, and both figures lie above 89.6 MHz. Its worst
path at 598eb1c (9.56 ns, 6.66 ns routing) is the estimator's read of the
tracking unit's H store, the same path as at grade 8. At 4b22147 it was the
tracking unit's slot decode into the overrun counter enable, which 24c366d
registers. The grade 7 cell delays on these paths are about 15% longer than
at grade 8 (LUT 0.21 against 0.18 ns, flip-flop clock to output 0.46
against 0.40 ns).

At 89.6 MHz the estimate misses its two-period deadline (KI-R1-GRADE7), so
the lower clock alone does not make a grade 7 image.

Placement pictures: `pnr-full-4b22147-anchor-heap-grade7-s1-units.png`,
`pnr-full-598eb1c-anchor-heap-grade7-s2-units.png`.

Not checked: a run constrained at 89.6 MHz (which needs the proc PLL
setting and the constraints of a grade 7 variant), and other seeds. Seed 1
of 598eb1c at grade 7 was stopped after 3,105 s of routing with about 420
arcs still unrouted, and gave no figure.

## The grade 8 netlist at 89.6 MHz (5d04814)

The netlist of 5d04814 (synthesis key `f7e1ce232960aecb`, the netlist of
the twelfth grade 8 round) was placed and routed for speed grade 7 with
`proc_clk` constrained at 89.6 MHz and every other constraint of
`constraints/darter.lpf` unchanged, seeds 1 and 2 (`flow/pnr.sh` with a copy
of the constraints file outside the checkout, HeAP, router1, no allow-fail
option). The processing PLL still makes 112 MHz in this netlist, so this is
a timing trial of the grade 7 clock and not a grade 7 image.

| Clock | Target (MHz) | Seed 1 (MHz) | Seed 2 (MHz) |
|---|---|---|---|
| `proc_clk` | 89.61 | 99.80 | 105.75 |
| `link_gear_clk` | 134.41 | 181.69 | 150.40 |
| `gear_clk[0..2]` | 134.41 | 198.61 to 221.53 | 201.05 to 220.60 |
| `adc0..2_fco` | 89.61 | 131.58 to 160.28 | 139.90 to 153.28 |
| `ref_clk` | 44.80 | 132.15 | 127.99 |

Both seeds meet every clock with no hold violation, and both bitstreams
packed (2,877 and 3,315 s). The worst `proc_clk` paths are an engine's
`bin_index` into the shared used-index logic (seed 1, 10.02 ns, 8.21 ns
routing) and the estimator frame logic's `in1` register (seed 2, 9.46 ns).
At 89.6 MHz the training estimate is still late (KI-R1-GRADE7), so the
clock alone does not make a grade 7 image.

Placement pictures: `pnr-full-5d04814-anchor-heap-grade7-89-s1-units.png`,
`-s2-units.png`.

## The release netlist at 100.8 MHz (e5d6c7d)

The release netlist (synthesis key `81f0b8611bb51330`, anchored) was placed
and routed for speed grade 7 with `proc_clk` constrained at 100.8 MHz, the
clock that `doc/spec/budgets.rst` chooses for grade 7, and every other
constraint unchanged, seeds 1 to 4 (`flow/pnr.sh`, HeAP, router1, no
allow-fail option, a copy of the constraints file outside the checkout). The
processing PLL still makes 112 MHz in this netlist, so this is again a timing
trial, not a grade 7 image.

| Seed | Run time (s) | `proc_clk` MHz (100.81) | Lowest other clock | Hold | Bitstream |
|---|---|---|---|---|---|
| 1 | 2,475 | **107.96**, margin 7.1% | `adc1_fco` 116.99 (89.61) | 0 | packed |
| 2 | 2,828 | **101.00**, margin 0.2% | `adc0_fco` 135.30 | 0 | packed |
| 3 | 2,633 | 93.52, **FAIL** (-7.2%) | `adc1_fco` 131.42 | 0 | packed |
| 4 | 2,713 | **107.16**, margin 6.3% | `adc1_fco` 136.61 | 0 | packed |

Seeds 1, 2 and 4 meet every clock, seed 3 misses `proc_clk`, so the grade 8
netlist already meets the grade 7 clock on its committed seed and two others.
`link_gear_clk` is the tightest pin-rate clock at 154.61 to 167.28 MHz
against 134.41. The grade 7 image still needs the 2-cycle inversion for its
estimate deadline and the grade 7 PLL setting, which will change the netlist.

Placement picture: `pnr-full-e5d6c7d-grade7-100-s1-units.png`.

## The netlist with two bins per slot at 100.8 MHz (0343892)

The grade 8 netlist of the thirteenth grade 8 round (two bins per slot,
97.1% of the LUT slots) was placed and routed for speed grade 7 with
`proc_clk` constrained at 100.8 MHz, seeds 1 and 2, side by side with the
four grade 8 seeds. The PLL in this netlist still makes 112 MHz, so this is a
timing trial.

| Seed | Run time (s) | `proc_clk` MHz (100.81) | Lowest other clock | Hold | Bitstream |
|---|---|---|---|---|---|
| 1 | 6,577 | 99.10, **FAIL** (-1.7%) | `link_gear_clk` 177.71 (134.41) | 0 | packed |
| 2 | 6,412 | 99.68, **FAIL** (-1.1%) | `link_gear_clk` 152.86 | 0 | packed |

Both seeds miss `proc_clk` by 1 to 2%, where the netlist without the second
lane made 107.96 and 101.00 MHz on the same seeds. The worst paths are again
routes between units (7.1 and 8.3 ns): the tracking unit's H store output
into the estimator's smoothing sums (seed 1, the read-modify-write port that
nextpnr times as an unregistered read, KI-OUTREG-TIMING) and an engine's
`bin_index` into a tracking unit's slot register (seed 2). Both would meet
98.56 MHz, the first fallback clock of review row G4.

Placement picture: `pnr-full-0343892-grade7-100-s1-units.png`.

## The grade 7 netlist at 100.8 MHz (22e6d65)

The grade 7 netlist of 22e6d65 (synthesis key `70cdacac3899243d`, PLL at
CLKI_DIV 4, CLKFB_DIV 9, CLKOP_DIV 6, anchored) was placed and routed with
`make pnr GRADE=7 SEED=n` on seeds 1 to 4 (speed 7, `proc_clk` at 100.8 MHz
from `constraints/grade7.lpf`). Four more runs of the same netlist took a copy
of the joined constraints with `proc_clk` at 98.56 MHz, the first fallback
clock of review row G4, as a constraint-only trial (the PLL still makes
100.8 MHz). All eight ran side by side.

| Seed | Run time (s) | `proc_clk` MHz | Against 100.81 | Against 98.56 (trial) | Hold | Bitstream |
|---|---|---|---|---|---|---|
| 1 | 6,293 | 99.10 | **FAIL** (-1.7%) | pass (0.5%) | 0 | packed |
| 2 | 5,892 | 99.68 | **FAIL** (-1.1%) | pass (1.1%) | 0 | packed |
| 3 | 6,298 | 101.03 | pass (0.2%) | pass (2.5%) | 0 | packed |
| 4 | 8,798 | 91.85 | **FAIL** (-8.9%) | **FAIL** (-6.8%) | 0 | packed |

Every other clock passes on every seed (`link_gear_clk` 150.04 to
177.71 MHz against 134.41). Seeds 1 and 2 give exactly the figures of the
trial with the grade 8 netlist above, and each 98.56 MHz run gives exactly
the `proc_clk` figure of its 100.8 MHz twin, so neither the PLL settings nor
a 2% change of the constraint moved placement or routing on these seeds.

At 100.8 MHz the committed seed 1 misses, so grade 7 is not closed. The
worst paths are the same two routes between units as in the trial: the
tracking unit's H store output into the estimator's smoothing sums (seed 1,
7.13 ns of routing) and an engine's `bin_index` into a tracking unit's slot
registers (seeds 2 and 3, 8.2 to 8.4 ns). Both are single routes across
the device from one unit to another at 97% fill (KI-FILL).

Seed 4 misses by 8.9% on the first of those routes (the H store output into
the estimator's smoothing sums, 8.47 ns of routing). At 98.56 MHz seeds 1, 2
and 3 would pass and seed 4 would not. That clock meets the estimate
deadline with 380 cycles to spare by count (`doc/spec/budgets.rst`), less
than the 892 cycles at 100.8 MHz, and needs a PLL setting of CLKI_DIV 5,
CLKFB_DIV 11, CLKOP_DIV 6 with an 8.96 MHz phase detector, the grade 7
top-level runs repeated at that clock and a place-and-route run of the real
netlist. None of that is done.

Placement picture: `pnr-full-22e6d65-grade7-s3-units.png`.

## The grade 7 release at 98.56 MHz (0911476)

With the clock moved to 98.56 MHz (`doc/spec/budgets.rst`, "Change to
98.56 MHz"), `make release GRADE=7` ran on 0911476 from a fresh clone into
an empty build folder (15:44 to 19:03 UTC, 3 h 19 min, side by side with the
grade 8 release). Synthesis key `3d9da6ddd2c4b56c`, run key
`8499f4ed6f2af2a0`, HeAP, router1, anchored floorplan, speed 7, no allow-fail
option. The netlist differs from that of 22e6d65 only in the PLL dividers
(`cmpnet.py` equal cell for cell), and every seed gave exactly the figures of
its 22e6d65 twin.

| Seed | Run time (s) | `proc_clk` MHz (98.56) | Lowest other clock | Hold | Bitstream |
|---|---|---|---|---|---|
| 1 | 7,887 | **99.10**, margin 0.5% | `link_gear_clk` 177.71 (134.41) | 0 | packed |
| 2 | 6,969 | **99.68**, margin 1.1% | `link_gear_clk` 152.86 | 0 | packed |
| 3 | 7,856 | **101.03**, margin 2.5% | `link_gear_clk` 156.79 | 0 | packed |
| 4 | 11,395 | 91.85, **FAIL** (-6.8%) | `link_gear_clk` 150.04 | 0 | packed |

```
seed verdicts: 1 PASS, 2 PASS, 3 PASS, 4 FAIL
RELEASE TIMING: PASS
RELEASE: FAIL (steps not passed: test)
```

Grade 7 timing is closed on the committed seed and on seeds 2 and 3. The
margin on seed 1 is 55 ps (KI-G7-MARGIN), and seed 4 misses on the H store
route into the estimator (KI-G7-FMAX). Every other step passed: chain proof
(569,233 cells), crossings (172 groups, 0 unaccounted), routed crossing
delays on seed 1 (0 failed), gate-level and four-state runs (165 signals,
0 unknown to 150 us), coverage 93.8%, full length (1.657 Gb/s, no cell
dropped, latency 177.4 us, estimate 212.7 us).

The `test` step failed in `tests/flow/test_release_flow.py`: the test reads
the release plan with `make -n`, and the `GRADE=7` of the release's own
command line reached that make through `MAKEFLAGS`, so the plan it took for
grade 8 was grade 7's. The unit benches and the grade 7 top-level list in
the same step passed. The test drops the calling make's settings since
faeeee1, and the release is repeated at 8ec4740.

Placement picture: `pnr-full-0911476-grade7-s1-units.png`.
