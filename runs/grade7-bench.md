# Top-level runs at the grade 7 clock

## Timing peak at the window limit (754f35e)

`late_peak_ac` aligns the sectors as `worst_wait_ac` does, so T2 of A and C
is read third by its engine, and runs them on the `late_main` profile, whose
timing peak lies 128 samples behind the first path (`doc/verification.rst`,
"Timing peak at the window limit"). The window of T2 then ends on T2's last
sample, and the count of KI-R1-GRADE7 starts there. The case ran on the RTL
of 754f35e with `GRADE=7 bash tb/top/run.sh OUT <case>` at +5 and -5 ppm,
and the same at `GRADE=8`. The bench's new `+peak_lag` check holds A and C
to c = 128 in every frame.

```
sector 0 frame 1 estimate path: T2 window take at 1326.821 us, last bin 8249 cycles and W ready 21837 cycles after it, T2's last sample taken 0 cycles after it, c = 128
PASS: peak lag sector 0: timing peak 128 to 128 samples behind the first path at T2 over 3 frames, 0 not measured (case requires 128)
PASS: R1 sector 0: T2 last sample to W ready, worst 222.2 us over 3 frames, 0 without W (limit 228.6 us)
```

| Figure, sectors read third | `worst_wait_ac`, Pedestrian B | `late_peak_ac` |
|---|---|---|
| c (bench count) | 0 to 5 | 128 in every frame, both grades and offsets |
| T2's last sample taken after the window end, 98.56 MHz | 537 to 564 cycles | 0 cycles |
| Last bin of T2 after the window end | 8,250 cycles at most | 8,249 cycles at most |
| W ready after the window end | 21,837 cycles at most | 21,837 cycles at most |
| Estimate in use after T2 at the pins, 98.56 MHz | 216.7 us | 222.2 us (limit 228.6) |
| Estimate in use after T2 at the pins, 112 MHz | 190.1 us | 195.6 us (limit 228.6) |
| Front end, worst | 676 ns (grade 7 list) | 675 ns |

All 49 checks passed in each of the four runs, every sector bit for bit.
The 5.5 us that the case adds is the window alone. The measurement leaves
6.4 us at 98.56 MHz, where the count and the front end bound leave 1.3 us,
because the count's 22,148 cycles are 311 above the measured W ready and
the front end took 675 ns against the bound's 2,533 ns. A run of the case took
70 to 124 s for 2 ms of simulation, with two or three cases side by side.

Sector B gets c = 127 at +5 ppm, where its converter delivers 2,361 pattern
pairs, and is not held to the lag. The check failed as it must on three
inputs: an early alignment of the case with B and C read third (B at 127,
grade 7, +5 ppm), an earlier seed for sector C (127 in two frames, grade 7,
-5 ppm), and `worst_wait_ac+converter_ppm=5+wait_sectors=5+peak_lag=128+lag_sectors=5`
at grade 8 (A 4 to 5, C 0 to 1), each with every other check passing.

The whole grade 7 list then passed (`GRADE=7 TOP_JOBS=3`, 12 cases and the
negative front end run, 12.5 min). The first run of the grade 8 list
returned 1 although every case reached its expected outcome:

```
tb/top/run.sh: line 196: wait: pid 28200 is not a child of this shell
```

The list forks for 20 minutes on a busy machine, so the pid of a finished
case had been reused and the shell had dropped its status. run.sh now takes
each case's result from `exit_code` in its folder, which only a case that
ends well writes. With that change the grade 8 list passed (22 cases, the
known miss KI-LANE-SLIP and the negative run as they must, 15 min with
three jobs), and a list of `short_qpsk` and a missing case returned 1 on
the missing one alone. `make ci` was not run.

## 98.56 MHz (0911476)

The grade 7 clock moved to 98.56 MHz (`doc/spec/budgets.rst`, "Change to
98.56 MHz"). The same grade 7 list ran on 0911476 (`GRADE=7 bash
tb/top/run.sh`, PLL model period measured at 10,146.10 ps), then the grade 8
fault and in-step cases at grade 7 (`GRADE=7 TOP_JOBS=2 bash tb/top/run.sh
OUT <cases>`), and `make full-length GRADE=7` in the grade 7 release of
0911476.

| Case | Bit-exact | Worst latency (us, limit 457.1) | Estimate in use after T2, worst (us, limit 228.6) |
|---|---|---|---|
| `short_pedb_qam256`, +5 and -5 ppm | 42 of 42 checks | 163.2 | 196.0 |
| `short_veha_qam256`, +5 and -5 ppm | 42 of 42 | 155.6 | 196.0 |
| `short_qpsk`, +5 ppm | 42 of 42 | 170.9 | 209.7 |
| `short_qpsk`, -5 ppm | 42 of 42 | 170.8 | 209.5 |
| `in_step_pedb_qam256` | pass | 177.6 | 212.3 |
| `product_n46` (full length, release) | 42 of 42 | 177.4 | 212.7 |

The full-length run delivered 1.657 Gb/s with no cell dropped
(`LINK_STATUS` 0, every sector's drop count 0, 414 symbols). The estimate
is in use 4.8 to 5.1 us later than at 100.8 MHz, as the cycle counts scale
(2.3% longer cycles on about 21,000 cycles). The worst, 212.7 us, leaves
15.9 us at the pins. The count of the specification leaves 1.3 us with the
front end bound, because none of these runs reaches the engines' worst-case
wait (KI-R1-GRADE7).

Every case of the grade 8 fault list also ran at grade 7 and gave the grade 8
outcome: the proc, link, converter and sector resets, clock stops on each
converter, DCO stop and skip, lane errors, a lane slip and the in-step cases
pass, and the lane slip followed by a converter reset is the known miss
KI-LANE-SLIP (16 cases). A converter clock loss took down only its own
sector, which resumed 0.87 to 1.31 frames after the clock returned (bound 2
frames), and sector resets resumed within 1.32 to 1.41 frames.

## 100.8 MHz (22e6d65)

The top-level bench ran the grade 7 image (`GRADE=7`, processing PLL at
100.8 MHz from the PLL model, period measured at 9,920.63 ps in every case)
on the RTL of 22e6d65, which has the inversion pass at two bins per slot.
`GRADE=7 bash tb/top/run.sh` runs the grade 7 list with every converter at
+5 and at -5 ppm without drift (review row R4), and `make full-length
GRADE=7` runs `product_n46` (three sectors in step, N = 46, three frames)
with the bench's default converter offsets (30, -45 and 12 ppm with slow
drift).

| Case | Bit-exact | Worst latency (us, limit 457.1) | Estimate in use after T2, worst (us, limit 228.6) |
|---|---|---|---|
| `short_pedb_qam256`, +5 ppm | 42 of 42 checks | 159.3 | 191.5 |
| `short_pedb_qam256`, -5 ppm | 42 of 42 | 159.3 | 191.5 |
| `short_veha_qam256`, +5 ppm | 42 of 42 | 150.4 | 191.5 |
| `short_veha_qam256`, -5 ppm | 42 of 42 | 150.4 | 191.5 |
| `short_qpsk`, +5 ppm | 42 of 42 | 163.6 | 204.7 |
| `short_qpsk`, -5 ppm | 42 of 42 | 163.6 | 204.6 |
| `product_n46` (full length) | 42 of 42 | 170.8 | 207.8 |

The full-length run delivered 1.657 Gb/s against the 1.620 Gb/s expected
over frames of 46 data and 2 training symbols, with no cell dropped (414
symbols, 3,864 good cells per sector, `LINK_CUTS` 0).

Before the change, the same grade 7 list on the one-bin-per-slot RTL
(12467c9 with the grade option of 22e6d65 applied) passed every check but
the estimate deadline:

| Run | Estimate in use, worst (us) | Limit |
|---|---|---|
| `short_qpsk`, +5 and -5 ppm, one bin per slot | 235.2, 235.1 (FAIL) | 228.6 |
| `product_n46`, one bin per slot | 238.3 (FAIL) | 228.6 |
| `short_qpsk`, two bins per slot | 204.7 | 228.6 |
| `product_n46`, two bins per slot | 207.8 | 228.6 |

The 30.5 us gained at 100.8 MHz is 3,074 cycles, close to the 3,064 cycles
by which the tracking unit bench shortened the pass. The worst estimate,
207.8 us, leaves 20.8 us (9.1%) including the front end, more than the
892 cycles (8.8 us) of the count in `doc/spec/budgets.rst`, because the
engines' worst-case wait did not occur in these runs.

The fault cases of the grade 8 list (resets, clock loss, lane faults) were
not run at 100.8 MHz.
