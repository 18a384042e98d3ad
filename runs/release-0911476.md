# Releases of 0911476 and 8ec4740, grades 8 and 7

`make release GRADE=8` and `make release GRADE=7` ran on commit 0911476
(grade 7 `proc_clk` at 98.56 MHz), each from its own fresh clone into its
own empty build folder, side by side, with no allow-fail option. Grade 8
ran with the default eight jobs, grade 7 with eight as well. The grade 7
release failed its `test` step on a flow-test fault and was repeated on
8ec4740, the commit with that fault fixed.

Every synthesis and place-and-route key is the same at 0911476 and 8ec4740
(`make -n pnr GRADE=8` and `GRADE=7` name `1cad416023a91935` /
`86b4be849805505a` and `3d9da6ddd2c4b56c` / `8499f4ed6f2af2a0` at both), since
the commits between them change tests, the top-level bench and documents
only. The grade 8 runs below are therefore those of 8ec4740.

## Grade 8 (0911476)

Started 16:41 UTC, ended 19:46 UTC (3 h 05 min), `RELEASE: PASS`.

| Step | Result |
|---|---|
| `test` | lint clean, 91 flow tests, 166 model tests, 11 unit benches, top-level list of 20 cases: 19 pass, one known miss (KI-LANE-SLIP) |
| `coverage` | line coverage 93.8% (threshold 90%) |
| `gate`, `gate-top` | unit gate-level runs pass, whole-top smoke 10 of 10 |
| `xcheck` | 165 signals, 64,032 samples from 22 to 150 us, 0 unknown |
| `chain-equiv` | 569,233 cells proven, 0 unproven |
| `crossings`, `crossing-delays` | 172 groups, 0 unaccounted; seed 1: 121 within their bound, 29 inside a cell, 22 allowed, 0 failed |
| `full-length` | 1.656 Gb/s (1.620 expected), 0 cells dropped, latency 146.1 us (457), estimate in use 186.2 us after T2 (228.6) |

| Seed | Run time (s) | `proc_clk` MHz (112.01) | Lowest other clock | Hold | Bitstream |
|---|---|---|---|---|---|
| 1 | 7,019 | **117.72**, margin 5.1% | `link_gear_clk` 182.82 (134.41) | 0 | packed |
| 2 | 10,569 | **113.07**, margin 0.9% | `adc0_fco` 134.99 (89.61) | 0 | packed |
| 3 | 8,578 | **118.02**, margin 5.4% | `link_gear_clk` 189.36 | 0 | packed |
| 4 | 8,114 | **115.96**, margin 3.5% | `link_gear_clk` 200.00 | 0 | packed |

The figures equal those of the thirteenth grade 8 round
(`runs/pnr-grade8.md`), whose netlist is the same cell for cell.

Placement picture: `pnr-full-0911476-grade8-s1-units.png`.

## Grade 7 (0911476)

Started 15:44 UTC, ended 19:03 UTC (3 h 19 min), `RELEASE TIMING: PASS`,
`RELEASE: FAIL (steps not passed: test)`. Seeds 1 to 3 meet every clock
(`proc_clk` 99.10, 99.68 and 101.03 MHz against 98.56) and seed 4 misses
(91.85 MHz); the table and the cause are in `runs/pnr-grade7.md`. Every
other step passed, with the grade 8 figures above except: coverage 93.8%,
full length 1.657 Gb/s, latency 177.4 us, estimate in use 212.7 us.

In the `test` step three tests of `tests/flow/test_release_flow.py` failed.
They read the release plan with `make -n release`, and the `GRADE=7` on the
release's command line reached that make through `MAKEFLAGS`, so the plan
they checked as grade 8's was grade 7's. A grade 8 release with
`RELEASE_JOBS=5` failed the same way on the `-j8` check before it was
restarted with eight jobs. Since faeeee1 the test drops the calling make's
settings, and a new test sets them and fails without the fix.

## Grade 7 (8ec4740)

Started 18:55 UTC from a fresh clone into an empty build folder, eight jobs,
ended 22:22 UTC (3 h 27 min) with `RELEASE: PASS`.

| Step | Result |
|---|---|
| `test` | lint, flow, model and unit tests pass; grade 7 top-level list of 11 cases (short cases and both worst-wait cases at +5 and -5 ppm) pass, and the negative front end run fails on its one check as it must |
| `coverage` | 93.8% |
| `gate`, `gate-top`, `xcheck` | pass; four-state run 165 signals, 0 unknown to 150 us |
| `chain-equiv` | 569,233 cells proven, 0 unproven |
| `crossings`, `crossing-delays` | 172 groups, 0 unaccounted; seed 1: 0 failed |
| `full-length` | 1.657 Gb/s, 0 cells dropped, latency 177.4 us, estimate in use 212.7 us |

| Seed | Run time (s) | `proc_clk` MHz (98.56) | `link_gear_clk` MHz (134.41) | Hold | Bitstream |
|---|---|---|---|---|---|
| 1 | 7,898 | **99.10**, margin 0.5% | 177.71 | 0 | packed |
| 2 | 7,458 | **99.68**, margin 1.1% | 152.86 | 0 | packed |
| 3 | 8,138 | **101.03**, margin 2.5% | 156.79 | 0 | packed |
| 4 | 11,848 | 91.85, **FAIL** (-6.8%) | 150.04 | 0 | packed |

```
seed verdicts: 1 PASS, 2 PASS, 3 PASS, 4 FAIL
RELEASE TIMING: PASS
RELEASE: PASS
```

Every figure equals that of the 0911476 run, as the keys are the same.
Seed 4's miss is KI-G7-FMAX, and seed 1's 55 ps of margin is KI-G7-MARGIN.
