# Noise-variance field against the true error variance

We compare the 6-bit noise field of the tracking unit model with the true
variance of the equalizer's error, bin by bin, on the chain and conditions of
`runs/evm.md`: 30 dB SNR per receive antenna, N = 46, one frame per seed after
4 lead data symbols, 2 Hz Doppler, no carrier or clock offset, unless stated.
Every unit ran its own model, with no stand-in. A code v is read as
10 log10(2) (v - 54) / 3 dB relative to a unit-power point, and code 63 (no
estimate) is left out. No code 63 fell in the symbols of the statistics,
because no bin of these channels clamped.

## Truth

For each data symbol the tracker model records the W in use, with the pilot
rotation and the scaling that takes transform bins to output LSB. The channel
model gives the true H (rx by tx) at the middle of the symbol and the noise
variance of each receive antenna. Between the two lie the converter gain, the
window position, the transform scale and the timing unit's residual carrier
phase, and we find them by least squares over the data symbols of each frame
against the known transmitted points: one complex gain per used bin and
receive antenna, and one common phase per symbol. With G the diagonal of
those gains and N0 the noise of each antenna in a bin, the truth of each data
bin and layer l is:

- noise part: sum over the antennas of |(W G)[l, rx]|^2 N0[rx] / 1024^2
- total: the noise part plus the residual interference, sum over layers j
  of |(W G H / 1024 - I)[l, j]|^2, for unit-power points

We compare the field against the total, which is the variance of the error
that the field itself measures. The noise part is given alongside. It is
0.8 dB below the total on average with QPSK and 2.0 dB with 256-QAM, because
the channel estimate and the tracking leave their own error in W, more so
when decision errors steer the tracking.

Two checks must hold for the truth to be used, and `model/noise.py` prints
FAIL and exits with 1 when either is more than 0.25 dB off:

- The residual of the fit, over the thermal noise alone, was +0.00 to
  +0.05 dB in the fixed chain (converter quantization and the chain's own
  rounding) and below +0.01 dB in the float chain.
- The realized error (equalized value minus transmitted point) over the
  total truth, both as linear means over the same values, was -0.14 to
  +0.01 dB in the fixed chain and -0.04 to +0.05 dB in the float chain.
  The low end comes from a few bins whose output saturates at s12, which the
  truth ignores. On 8 seeds of Veh A QPSK with two frames the figure was
  -0.07 dB over all values and +0.04 to +0.06 dB over the values whose truth
  is below -10 dB.

On two seeds of Ped B 256-QAM, the residual was +5.9 dB without the
per-symbol phase, and +0.275 dB with one pass of the alternating fit instead
of four, which made the run fail.

## Statistic

- Values: every data bin and both layers of data symbols 9 to 46 of the
  frame (counts c = 9 to 46 since the unit's reset, so the field holds at
  least 8 errors), 1344 x 2 x 38 = 102,144 values per seed.
- **Bias** is the mean of field dB minus truth dB, and **spread** its
  standard deviation, over all values of all seeds.
- **Best, median and worst 10%** group the values by their total truth: the
  lowest 10%, the 10% around the median and the highest 10%.
- **Fixed** is the 6-bit field of the fixed chain. **Exact** runs the same
  average on the same errors of the fixed chain with an exact logarithm, an
  exact mean and no code step, so fixed against exact is the cost of the
  table, the integer state and the 1 dB code. **Float** is the float chain
  with its own estimator against its own truth. Its field is recomputed in
  `model/noise.py` from the recorded errors, and the run stops if the two
  differ by more than 1e-6 of a code. With the float offset set to 6,912 in
  the tracker model the first seed stopped there.

## Runs

All runs are at chain digest `f680598b72e7` (commit 71d14d8 with the model
changes not yet committed), 100 seeds each unless stated, four worker
processes, 43 to 51 s per run (1.5 to 2.4 s per seed on one worker for both
chains).

```
OPENBLAS_NUM_THREADS=1 python3 -m model.noise evaluate --profile pedb --modulation qam256 --seeds 1-100 --jobs 4 --json build/noise/final3/pedb_qam256.json
OPENBLAS_NUM_THREADS=1 python3 -m model.noise evaluate --profile pedb --modulation qpsk --seeds 1-100 --jobs 4 --json build/noise/final3/pedb_qpsk.json
OPENBLAS_NUM_THREADS=1 python3 -m model.noise evaluate --profile pedb --modulation qam256 --snr 20 --seeds 1-100 --jobs 4 --json build/noise/final3/pedb_qam256_20db.json
OPENBLAS_NUM_THREADS=1 python3 -m model.noise evaluate --profile pedb --modulation qam256 --shift-max 5 --seeds 1-100 --jobs 4 --json build/noise/final3/pedb_qam256_k5.json
OPENBLAS_NUM_THREADS=1 python3 -m model.noise evaluate --profile pedb --modulation qpsk --shift-max 5 --seeds 1-100 --jobs 4 --json build/noise/final3/pedb_qpsk_k5.json
OPENBLAS_NUM_THREADS=1 python3 -m model.noise evaluate --profile pedb --modulation qpsk --first 17 --seeds 1-100 --jobs 4 --json build/noise/final3/pedb_qpsk_first17.json
OPENBLAS_NUM_THREADS=1 python3 -m model.noise evaluate --profile pedb --modulation qpsk --shift-max 5 --first 17 --seeds 1-100 --jobs 4 --json build/noise/final3/pedb_qpsk_k5_first17.json
OPENBLAS_NUM_THREADS=1 python3 -m model.noise evaluate --profile pedb --modulation qam256 --frames 2 --seeds 1-50 --jobs 4 --json build/noise/final3/pedb_qam256_frames2.json
OPENBLAS_NUM_THREADS=1 python3 -m model.noise evaluate --profile pedb --modulation qpsk --frames 2 --seeds 1-50 --jobs 4 --json build/noise/final3/pedb_qpsk_frames2.json
OPENBLAS_NUM_THREADS=1 python3 -m model.noise evaluate --profile pedb --modulation qpsk --doppler 0 --seeds 1-100 --jobs 4 --json build/noise/final3/pedb_qpsk_doppler0.json
OPENBLAS_NUM_THREADS=1 python3 -m model.noise evaluate --profile pedb --modulation qpsk --frames 2 --frame 1 --first 1 --seeds 1-50 --jobs 4 --json build/noise/final3/pedb_qpsk_frame2.json
OPENBLAS_NUM_THREADS=1 python3 -m model.noise evaluate --profile pedb --modulation qpsk --frames 2 --frame 1 --first 1 --shift-max 5 --seeds 1-50 --jobs 4 --json build/noise/final3/pedb_qpsk_frame2_k5.json
OPENBLAS_NUM_THREADS=1 python3 -m model.noise evaluate --profile pedb --modulation qam256 --frames 2 --frame 1 --first 1 --seeds 1-50 --jobs 4 --json build/noise/final3/pedb_qam256_frame2.json
OPENBLAS_NUM_THREADS=1 python3 -m model.noise evaluate --profile pedb --modulation qam256 --frames 2 --frame 1 --first 1 --shift-max 5 --seeds 1-50 --jobs 4 --json build/noise/final3/pedb_qam256_frame2_k5.json
OPENBLAS_NUM_THREADS=1 python3 -m model.noise gaussian --seeds 1-100
OPENBLAS_NUM_THREADS=1 python3 -m model.noise gaussian --seeds 1-100 --first 17
OPENBLAS_NUM_THREADS=1 python3 -m model.noise gaussian --seeds 1-20 --n 200 --first 100
```

The same lines with `--profile veha` give the Vehicular A runs (all but the
0 Hz run). The `gaussian` command feeds both models' estimators with complex
Gaussian errors of a fixed variance (-25 dB), one frame of 1344 x 2 values
per seed, as a reference for the estimator alone.

## Results

Bias and spread in dB against the total truth.

| Run | Fixed | Exact | Float | Fixed against noise part | Best 10% | Median 10% | Worst 10% | Truth of the groups (dB) |
|---|---|---|---|---|---|---|---|---|
| Ped B, QPSK | +0.13, 1.46 | +0.12, 1.43 | +0.10, 1.43 | +0.94, 1.39 | +0.34, 1.40 | +0.12, 1.42 | -0.09, 1.73 | -31.2, -25.3, -13.1 |
| Veh A, QPSK | +0.13, 1.46 | +0.12, 1.43 | +0.10, 1.43 | +0.95, 1.38 | +0.33, 1.40 | +0.11, 1.43 | -0.08, 1.71 | -31.2, -25.6, -13.2 |
| Ped B, 256-QAM | -2.37, 3.90 | -2.38, 3.89 | -2.39, 3.87 | -0.36, 3.04 | +0.33, 1.39 | -0.52, 1.40 | -11.02, 3.22 | -31.2, -24.6, -11.0 |
| Veh A, 256-QAM | -2.29, 3.89 | -2.30, 3.88 | -2.31, 3.87 | -0.30, 3.03 | +0.30, 1.40 | -0.43, 1.42 | -11.04, 3.21 | -31.1, -25.0, -11.0 |
| Ped B, 256-QAM, 20 dB | -8.10, 4.03 | -8.11, 4.02 | -8.10, 4.01 | -6.48, 3.97 | -2.49, 1.40 | -7.62, 1.21 | -15.55, 2.55 | -20.6, -14.8, -4.8 |
| Veh A, 256-QAM, 20 dB | -7.98, 4.01 | -7.99, 4.00 | -7.98, 3.99 | -6.34, 3.95 | -2.53, 1.38 | -7.41, 1.21 | -15.54, 2.55 | -20.5, -15.0, -4.9 |
| Ped B, QPSK, 0 Hz | +0.22, 1.38 | +0.21, 1.35 | +0.18, 1.35 | +0.75, 1.37 | +0.33, 1.36 | +0.21, 1.36 | +0.10, 1.52 | -31.4, -25.6, -13.5 |

The group columns are the fixed field. The quantization of the field costs
0.01 dB of bias and 0.03 dB of spread (fixed against exact), about what a
1.003 dB step adds to a 1.43 dB spread (0.29 dB rms). The float chain agrees
with exact to 0.02 dB in bias, so the estimator and not the arithmetic sets
the figures.

With QPSK the field is unbiased to 0.13 dB and its spread is 1.46 dB. Most
of that spread is the estimator's own. On static Gaussian errors the fixed
field has no bias (+0.02 dB) and spreads by 1.32 dB over symbols 9 to 46,
1.18 dB over symbols 17 to 46 and 1.04 dB from symbol 100 on. The 1.0 dB of
a k = 4 mean is reached only some 30 symbols after the fast start, which
ends at 8 symbols with the spread of an 8-symbol mean and is then forgotten
by a factor of 15/16 per symbol. The chain adds about 0.6 dB in
quadrature (1.46 against 1.32 dB, and 1.33 against 1.18 dB from symbol 17
on). At 0 Hz the spread is 1.38 dB, so the channel's motion is only a small
part of it. W moves at every symbol through the tracking update, and the
interference part of the error is a sum over a few constellation points
rather than Gaussian, which would also explain the +0.33 dB bias of the best
bins, where interference is the largest share. We have not separated the
two.

The average is not restarted at a new estimate, so from the second frame on
the field runs in its steady state. Over all 46 symbols of the second frame
(50 seeds) the fixed field gives +0.10 dB and 1.23 dB with QPSK (Veh A
+0.09 dB, 1.23 dB), and -2.13 dB and 3.74 dB with 256-QAM (Veh A -2.00 dB,
3.69 dB).

### Decision errors

With 256-QAM the field reads low wherever the error is large, because the
slicer folds the error into the decision cell. A uniform error over an inner
256-QAM cell has a variance of -24.1 dB, so the field cannot rise much above
that however large the true error is. At 30 dB the median bins already read
0.4 to 0.5 dB low, and the worst 10% (true -11 dB) read 11 dB low. At 20 dB
the whole field is 8 dB low, 2.5 dB in the best bins and 15.5 dB in the worst.
A decoder that weights 256-QAM soft decisions with the field will trust the
worst bins too much. QPSK, whose decision cell is a quadrant, shows no such
fold at 30 dB (-0.09 dB in the worst 10%).

### Frame boundary

Two frames per seed, 50 seeds. Position 0 is the first data symbol after the
second training estimate, whose W comes from a fresh estimate. The field's
average is not restarted, by design.

| Position | Ped B QPSK truth | field | bias | Ped B 256-QAM truth | field | bias |
|---|---|---|---|---|---|---|
| -1 (last of the first frame) | -24.44 | -24.32 | +0.12 | -22.62 | -25.54 | -2.92 |
| 0 | -24.13 | -24.32 | -0.19 | -24.14 | -25.54 | -1.40 |
| 4 | -24.39 | -24.30 | +0.09 | -24.17 | -25.59 | -1.42 |
| 8 | -24.47 | -24.31 | +0.15 | -24.08 | -25.63 | -1.55 |

Truth and field are means in dB over all data bins, layers and seeds. With
QPSK the fresh estimate is 0.31 dB worse on average than the tracked H at the
end of the frame (per-bin step standard deviation 1.06 dB, 90% of the steps
within 1.63 dB). The 1.2% of values whose truth rose by more than 3 dB read
4.1 dB low at position 0, 1.3 dB low at position 4 and 0.2 dB low at
position 8, and the 0.3% that fell by more than 3 dB read 1.8, 1.1 and
0.8 dB high. With 256-QAM the step has the other sign: the fresh estimate is
1.5 dB better on average (standard deviation 2.65 dB), because decision
errors degrade the tracked H of the poor bins through the frame. Vehicular A
gave the same picture (QPSK +0.29 dB step, bias -0.18 dB at position 0 and
+0.14 dB at position 8).

### Final shift of 5

As an alternative to the specified k = 4, `--shift-max 5` extends the fast
start (k = 4 for c = 9 to 16, then 5). In the first frame after a reset it
changes nothing, because the longer mean has not converged: over symbols 9
to 46 bias and spread are +0.13 dB and 1.46 dB with QPSK (as with k = 4)
and -2.40 dB and 3.89 dB with 256-QAM (Ped B; Veh A -2.32 dB and 3.89 dB),
and over symbols 17 to 46 QPSK gives 1.33 dB with either shift. In the
steady state of the second frame it helps:

| Second frame, 50 seeds | k = 4 | k = 5 | Best 10%, k = 4 and 5 | Worst 10%, k = 4 and 5 |
|---|---|---|---|---|
| Ped B, QPSK | +0.10, 1.23 | +0.10, 1.12 | 1.13, 0.92 | 1.60, 1.75 |
| Veh A, QPSK | +0.09, 1.23 | +0.09, 1.11 | 1.13, 0.92 | 1.59, 1.75 |
| Ped B, 256-QAM | -2.13, 3.74 | -2.15, 3.70 | 1.14, 0.93 | 3.33, 3.27 |
| Veh A, 256-QAM | -2.00, 3.69 | -2.02, 3.66 | 1.13, 0.92 | 3.36, 3.29 |

The group columns give the spread. On static Gaussian errors k = 5 brings
the steady spread from 1.04 to 0.76 dB. In the chain the spread of the
best and median bins falls by about 0.2 dB, while the worst 10% of QPSK
widen by 0.15 dB, which we read as the longer mean following their changes
more slowly.
The time constant doubles to 32 symbols, so after a reset the field needs
about twice as long to settle, and it lags a step for longer. At the frame
boundary of Ped B QPSK, the values whose truth rose by more than 3 dB still
read 0.53 dB low 8 symbols later (0.18 dB with k = 4), and those that fell
by more than 3 dB read 1.21 dB high (0.80 dB).

## Equalized symbols unchanged

The field adds state to the tracker model but must not change its output. We
ran the chain on the model of 71d14d8 (extracted with `git archive`) and on
the changed model, with the same seeds, and compared a SHA-256 of every
header and equalized value of both chains (fixed and float).

```
mkdir -p build/before && git archive 71d14d8 model | tar -x -C build/before
cp model/noise.py build/before/model/
(cd build/before && OPENBLAS_NUM_THREADS=1 PYTHONDONTWRITEBYTECODE=1 python3 -m model.noise digest --profile pedb --seeds 1-200) > build/noise/digest_before_pedb.txt
OPENBLAS_NUM_THREADS=1 python3 -m model.noise digest --profile pedb --seeds 1-200 > build/noise/final3/digest_after_pedb.txt
diff <(grep seed build/noise/digest_before_pedb.txt) <(grep seed build/noise/final3/digest_after_pedb.txt)
```

and the same with `veha`. Both diffs are empty: 200 of 200 seeds equal in
both chains and both profiles, 46 symbols each. The same digest on a model
with the LMS step changed from 2^-3 to 2^-4 differed on both chains of the
first two seeds, so the comparison sees a change in the output.

The EVM runs of `runs/evm.md` on the changed model printed the figures of its
release check to the last digit:

```
OPENBLAS_NUM_THREADS=1 python3 -m model.evm --profile pedb --modulation qam256 --seeds 1-200 --frames 1 --n 46 --json build/noise/final3/evm_pedb.json
OPENBLAS_NUM_THREADS=1 python3 -m model.evm --profile veha --modulation qam256 --seeds 1-200 --frames 1 --n 46 --json build/noise/final3/evm_veha.json
```

| Run | Seeds | Fixed EVM (dB) | Float EVM (dB) | Fixed - float (spread) | Time | Result |
|---|---|---|---|---|---|---|
| Ped B, 256-QAM | 200 | -17.61 | -17.55 | -0.063 (0.020) | 277 s | pass |
| Veh A, 256-QAM | 200 | -17.71 | -17.64 | -0.074 (0.019) | 282 s | pass |

## Link budget with the field

`python3 -m model.link` prints the budget of format 1 cells for the three
sectors in step on the 2.69 Gb/s link.

| Bits per symbol period (307,200) | Format 0 | Format 1 |
|---|---|---|
| Payload, bins and noise fields | 193,536 (63.0%) | 241,920 (78.8%) |
| Header and CRC, 84 cells | 8,064 (2.6%) | 8,064 (2.6%) |
| Padding (three idle words a cell) | 0 | 12,096 (3.9%) |
| Alignment | 600 (0.2%) | 600 (0.2%) |
| Idle | 105,000 (34.2%) | 44,520 (14.5%) |
| Busy, cells and alignment | 65.8%, 75.2 us | 85.5%, 97.7 us |

A format 1 cell is 62 words in 13 groups, so a period carries 1,092 cell
groups instead of 840.

## Not covered

- Only sector 0, 100 seeds per condition (50 for two frames). The figures
  of the two profiles agree to 0.1 dB, which suggests that more seeds would
  move them little, but no bootstrap spread was taken.
- The realized-error check pools linear means, so a few saturated bins
  decide it. It passed with 0.11 dB of margin at worst (-0.14 dB against
  the 0.25 dB limit).
- No bin clamped in these runs, so the code 63 of a zeroed W and the start of
  a bin from 8,191 after the clamp are checked only by
  `tests/model/test_tracker.py`.
- The truth leaves out the output saturation to s12 and treats the
  transmitted points as independent with unit power.
- 16-QAM, 64-QAM, Doppler other than 0 and 2 Hz, and carrier or clock
  offsets were not run.
- The RTL has no noise field yet, so nothing here is bit-exact with hardware.
