# Release 1.0, grade 8 (e5d6c7d)

`make release` ran on commit e5d6c7d from a fresh clone of the repository
into an empty build folder (`build` a link to a new, empty folder), with no
other argument on the command line. The release target runs its steps with
eight jobs under `make -k` and ends in `flow/release_summary.py`. It started
at 05:19 UTC on 2026-12-23 and ended at 06:59 UTC (1 h 40 min), with `RELEASE: PASS`. Nothing in the flow or on the
command line passes `--timing-allow-fail` or `--lpf-allow-unconstrained`
(`flow/pnr.sh` refuses both).

## Steps

| Step | Result |
|---|---|
| `test` | lint clean, 84 flow tests, 162 model tests, 11 unit benches, top-level run of 18 cases: 17 pass, 1 known miss (KI-LANE-SLIP) |
| `coverage` | line coverage 93.4% (threshold 90%) |
| `gate` | six cell-model checks, link, engine and tracking unit at gate level: pass |
| `gate-top` | whole-top smoke run on the netlist: 10 passed, 0 failed |
| `xcheck` | Icarus, every flip-flop unknown at power-up: 165 signals, 64,032 samples from 22 to 150 us, 0 unknown; every domain out of reset |
| `chain-equiv` | 536,311 equivalence cells proven, 0 unproven |
| `crossings` | 172 groups: 150 through a synchronizer or DDR cell, 22 allowed, 0 unaccounted |
| `crossing-delays` | seed 1: 121 groups within their bound, 29 inside a cell, 22 allowed, 0 failed; 36 clock pairs, 0 unexplained |
| `full-length` | `product_n46`, 3 frames: 1.659 Gb/s against 1.620 Gb/s (1.69 Gb/s over N = 46 of 48 symbols) on 2.69 Gb/s, 0 cells dropped, worst latency 175.4 us (457), estimate in use 213.6 us after T2 (228.6) |
| place and route | seeds 1 to 4, below |

Synthesis key `81f0b8611bb51330`. Packed: TRELLIS_COMB 74,860 of 83,640
(89%), TRELLIS_FF 57,138 (68%), DP16KD 208 of 208, MULT18X18D 153 of 156.

## Seeds

Run key `6d2107aa95af214e`, HeAP placer, router1, anchored floorplan, speed
grade 8, committed seed 1. nextpnr exited 0 on all four.

| Seed | Run time (s) | `proc_clk` MHz (112.01) | Lowest other clock | Hold violations | Bitstream |
|---|---|---|---|---|---|
| 1 | 2,980 | **116.67**, margin 4.2% | `link_gear_clk` 209.73 (134.41) | 0 | packed |
| 2 | 3,170 | **123.78**, margin 10.5% | `link_gear_clk` 189.18 | 0 | packed |
| 3 | 3,154 | **113.17**, margin 1.0% | `link_gear_clk` 180.83 | 0 | packed |
| 4 | 2,737 | **120.58**, margin 7.7% | `link_gear_clk` 201.53 | 0 | packed |

```
RELEASE STEPS
  xcheck           PASS
  gate-top         PASS
  chain-equiv      PASS
  crossing-delays  PASS
  crossings        PASS
  full-length      PASS
  coverage         PASS
  gate             PASS
  test             PASS

PLACE AND ROUTE
seed 1: PASS
  run s1: nextpnr exit 0, 2980 s, bitstream packed
    link_gear_clk 209.73 MHz against 134.41, margin 56.0%
    proc_clk 116.67 MHz against 112.01, margin 4.2%
    hold violations after routing: 0 (nextpnr 0.11.1 reports no hold slack, and lists hold violations only when there are some)
...
seed 3: PASS
  run s3: nextpnr exit 0, 3154 s, bitstream packed
    proc_clk 113.17 MHz against 112.01, margin 1.0%
...
seed verdicts: 1 PASS, 2 PASS, 3 PASS, 4 PASS
RELEASE TIMING: PASS
RELEASE: PASS
```

Every clock meets its constraint on every seed, so the committed seed and
all three others pass. The margin on `proc_clk` is thin on seed 3 (1.0%)
and 4.2% on the committed seed. nextpnr 0.11.1 prints no hold slack, only a
count of hold violations when there are any, and none of the four logs has
one.

The worst `proc_clk` paths are long routes between units, with 5.5 to 7.7 ns
of the 8.1 to 8.8 ns in routing:

| Seed | From | To |
|---|---|---|
| 1 | tracking unit 0, CORDIC reset decode | its `eq_last` register, synchronous reset (8.57 ns, 7.71 routing) |
| 2 | tracking unit 2, H store read (block RAM output register) | estimator 2, `h_sum_spread` (8.08 ns) |
| 3 | engine 1 `bin_index` | tracking unit 2 `bu`, synchronous reset, through the used-index logic shared with the estimator's capture (8.84 ns) |
| 4 | tracking unit 2, H store read | estimator 2, `h_sum_spread` (8.29 ns) |

Against the twelfth round (5d04814, the netlist before the capture toggle
reset and the single exponent XOR), the seeds moved as different draws of
the same design: seed 2 now meets `link_gear_clk`, and seed 3 has the least
margin.

| Seed | `proc_clk` at 5d04814 | `proc_clk` at e5d6c7d |
|---|---|---|
| 1 | 119.36 | 116.67 |
| 2 | 116.82 (`link_gear_clk` failed) | 123.78 |
| 3 | 123.67 | 113.17 |
| 4 | 118.68 | 120.58 |

Placement pictures: `pnr-full-e5d6c7d-release-s1-units.png` (committed
seed) to `-s4-units.png`.

## Not checked or not met

- The top-level case `events+lane_slip0=2:1900+converter_reset0=2100` fails
  and runs as a known miss (KI-LANE-SLIP).
- Converter domain resets of converters 0 and 2 were added to the top-level
  run after the release (9f1453d) and passed there, so the release itself
  ran the converter reset of converter 1 only.
- A host access in the first ctrl cycle after a host-requested reset cannot
  be made through the port (KI-FIRST-CYCLE).
- The four-state run stops at 150 us, before any data symbol.
- Hold is known only as "no violation"; nextpnr gives no hold slack.
- The RTL assertions run only in simulation; the gate-level runs carry none.
