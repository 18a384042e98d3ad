# Noise-variance field against the true error variance

We compare the 6-bit noise field of the tracking unit model with the true
variance of the equalizer's error, bin by bin, on the chain and conditions of
`runs/evm.md`: 30 dB SNR per receive antenna, N = 46, one frame per seed after
4 lead data symbols, 2 Hz Doppler, no carrier or clock offset, unless stated.
Every unit ran its own model, with no stand-in.

The model follows the field as specified at 94a90e1 (Tracking, inversion and
equalizer, Noise variance). The first version of this record was run on the
rules of 71d14d8, and four rules have changed since:

- Code 63 is sent in every bin while c <= 8, not only at c = 1, and in every
  bin whose W in use is zero.
- A bin whose W in use is zero has its state set to 8,191 in every symbol.
- A code at or above the fold code F of the symbol's modulation is sent as
  62, with F = 46, 39, 33 and 27 for QPSK, 16-, 64- and 256-QAM.
- A change of modulation, which happens only at a frame's T1, restarts c.

We read the codes as the decoder is meant to. Code 63 is no estimate and is
left out. Code 62 is read as flagged unreliable. Every code 62 is at or above
F, so all of them count as flagged, whatever their cause. Codes 0 to 61 are
read as 10 log10(2) (v - 54) / 3 dB relative to a unit-power point, and bias
and spread are taken over these unflagged values only. For the flagged
values we give where their truth lies against the fold level
1 / (2 (M - 1)), which is -7.8 dB for QPSK and -27.1 dB for 256-QAM.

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
that the field itself measures. The noise part is given alongside.

Two checks must hold for the truth to be used, and `model/noise.py` prints
FAIL and exits with 1 when either is more than 0.25 dB off. Over all runs
below:

- The residual of the fit, over the thermal noise alone, was +0.003 to
  +0.048 dB in the fixed chain and -0.001 to +0.008 dB in the float chain.
- The realized error (equalized value minus transmitted point) over the
  total truth, both as linear means over the same values, was -0.135 to
  +0.009 dB in the fixed chain and -0.043 to +0.046 dB in the float chain.
  The low end is the second frame of Veh A QPSK, where a few bins saturate
  at s12, which the truth ignores.

## Statistic

- Values: every data bin and both layers of data symbols 9 to 46 of the
  frame, 1344 x 2 x 38 = 102,144 values per seed, unless stated. Symbol 9 is
  the first with an estimate after a reset.
- **Flagged** is the share of the estimates (codes 0 to 62) that are code 62.
- **Bias** is the mean of field dB minus truth dB over the unflagged values,
  and **spread** its standard deviation.
- **Truth deciles** group all estimates by their total truth.
- **Fixed** is the 6-bit field of the fixed chain. **Exact** runs the same
  average on the same errors with an exact logarithm, an exact mean and no
  code step, over the values that the fixed field left unflagged, so fixed
  against exact is the cost of the table, the integer state and the 1 dB
  code. **Float** is the float chain with its own estimator against its own
  truth. The float estimator follows the code 63 rules, the state of a
  zeroed bin and the restart at a change of modulation, but has no
  quantization and no fold. The fold is applied in the statistics only: a
  float code at or above F - 0.5 is flagged, because from there the fixed
  code would reach F. **Unfolded** gives every estimate of exact or float
  without the fold, which is the estimator of the first version of this
  record.
- The float field is recomputed in `model/noise.py` from the recorded
  errors, and the run stops if the two differ by more than 1e-6 of a code.

## Runs

All runs are at chain digest `d5efcb0e228c` (commit de5d8a1 with the model
changes not yet committed), with four worker processes, 50 to 85 s per run.

```
OPENBLAS_NUM_THREADS=1 python3 -m model.noise evaluate --profile pedb --modulation qam256 --seeds 1-100 --jobs 4 --json build/noise/spec2/pedb_qam256.json
OPENBLAS_NUM_THREADS=1 python3 -m model.noise evaluate --profile pedb --modulation qpsk --seeds 1-100 --jobs 4 --json build/noise/spec2/pedb_qpsk.json
OPENBLAS_NUM_THREADS=1 python3 -m model.noise evaluate --profile pedb --modulation qam256 --snr 20 --seeds 1-100 --jobs 4 --json build/noise/spec2/pedb_qam256_20db.json
OPENBLAS_NUM_THREADS=1 python3 -m model.noise evaluate --profile pedb --modulation qam256 --shift-max 5 --seeds 1-100 --jobs 4 --json build/noise/spec2/pedb_qam256_k5.json
OPENBLAS_NUM_THREADS=1 python3 -m model.noise evaluate --profile pedb --modulation qpsk --shift-max 5 --seeds 1-100 --jobs 4 --json build/noise/spec2/pedb_qpsk_k5.json
OPENBLAS_NUM_THREADS=1 python3 -m model.noise evaluate --profile pedb --modulation qpsk --first 17 --seeds 1-100 --jobs 4 --json build/noise/spec2/pedb_qpsk_first17.json
OPENBLAS_NUM_THREADS=1 python3 -m model.noise evaluate --profile pedb --modulation qpsk --shift-max 5 --first 17 --seeds 1-100 --jobs 4 --json build/noise/spec2/pedb_qpsk_k5_first17.json
OPENBLAS_NUM_THREADS=1 python3 -m model.noise evaluate --profile pedb --modulation qam256 --frames 2 --seeds 1-50 --jobs 4 --json build/noise/spec2/pedb_qam256_frames2.json
OPENBLAS_NUM_THREADS=1 python3 -m model.noise evaluate --profile pedb --modulation qpsk --frames 2 --seeds 1-50 --jobs 4 --json build/noise/spec2/pedb_qpsk_frames2.json
OPENBLAS_NUM_THREADS=1 python3 -m model.noise evaluate --profile pedb --modulation qpsk --doppler 0 --seeds 1-100 --jobs 4 --json build/noise/spec2/pedb_qpsk_doppler0.json
OPENBLAS_NUM_THREADS=1 python3 -m model.noise evaluate --profile pedb --modulation qpsk --frames 2 --frame 1 --first 1 --seeds 1-50 --jobs 4 --json build/noise/spec2/pedb_qpsk_frame2.json
OPENBLAS_NUM_THREADS=1 python3 -m model.noise evaluate --profile pedb --modulation qpsk --frames 2 --frame 1 --first 1 --shift-max 5 --seeds 1-50 --jobs 4 --json build/noise/spec2/pedb_qpsk_frame2_k5.json
OPENBLAS_NUM_THREADS=1 python3 -m model.noise evaluate --profile pedb --modulation qam256 --frames 2 --frame 1 --first 1 --seeds 1-50 --jobs 4 --json build/noise/spec2/pedb_qam256_frame2.json
OPENBLAS_NUM_THREADS=1 python3 -m model.noise evaluate --profile pedb --modulation qam256 --frames 2 --frame 1 --first 1 --shift-max 5 --seeds 1-50 --jobs 4 --json build/noise/spec2/pedb_qam256_frame2_k5.json
OPENBLAS_NUM_THREADS=1 python3 -m model.noise evaluate --profile pedb --modulation qpsk --frames 2 --frame 1 --first 1 --clamp-stride 16 --clamp-frames 0 --seeds 1-50 --jobs 4 --json build/noise/spec2/pedb_qpsk_clamp.json
OPENBLAS_NUM_THREADS=1 python3 -m model.noise evaluate --profile pedb --modulation qam256 --frames 2 --frame 1 --first 1 --clamp-stride 16 --clamp-frames 0 --seeds 1-50 --jobs 4 --json build/noise/spec2/pedb_qam256_clamp.json
OPENBLAS_NUM_THREADS=1 python3 -m model.noise evaluate --profile pedb --modulation qam256,qpsk --frames 2 --frame 1 --first 9 --seeds 1-50 --jobs 4 --json build/noise/spec2/pedb_qam256_qpsk.json
OPENBLAS_NUM_THREADS=1 python3 -m model.noise evaluate --profile pedb --modulation qpsk,qam256 --frames 2 --frame 1 --first 9 --seeds 1-50 --jobs 4 --json build/noise/spec2/pedb_qpsk_qam256.json
OPENBLAS_NUM_THREADS=1 python3 -m model.noise gaussian --seeds 1-100
OPENBLAS_NUM_THREADS=1 python3 -m model.noise gaussian --seeds 1-100 --first 17
OPENBLAS_NUM_THREADS=1 python3 -m model.noise gaussian --seeds 1-20 --n 200 --first 100
```

The same lines with `--profile veha` give the Vehicular A runs (all but the
0 Hz run). The seeds and conditions are those of the first version. The
`gaussian` command feeds both estimators with complex Gaussian errors of
-25 dB, one frame of 1344 x 2 values per seed, under the QPSK fold, which
that level never reaches. It gave the figures of the first version: the
fixed field +0.02 dB and 1.32 dB over symbols 9 to 46, 1.18 dB over 17 to
46 and 1.04 dB from symbol 100 on (0.76 dB with k = 5).

## Results

Bias and spread in dB of the unflagged values against the total truth, Ped B
and Veh A.

| Run | Flagged, fixed (float) | Fixed | Exact | Float | Fixed against noise part | Exact unfolded | Float unfolded |
|---|---|---|---|---|---|---|---|
| Ped B, QPSK | 1.40% (1.39%) | +0.14, 1.43 | +0.13, 1.41 | +0.11, 1.40 | +0.93, 1.36 | +0.12, 1.43 | +0.10, 1.43 |
| Veh A, QPSK | 1.40% (1.40%) | +0.14, 1.44 | +0.13, 1.41 | +0.11, 1.41 | +0.94, 1.36 | +0.12, 1.43 | +0.10, 1.43 |
| Ped B, 256-QAM | 71.89% (71.44%) | -0.41, 1.50 | -0.40, 1.48 | -0.43, 1.47 | +0.45, 1.37 | -2.38, 3.89 | -2.39, 3.87 |
| Veh A, 256-QAM | 70.53% (70.11%) | -0.44, 1.50 | -0.42, 1.47 | -0.45, 1.47 | +0.42, 1.36 | -2.30, 3.88 | -2.31, 3.87 |
| Ped B, 256-QAM, 20 dB | 99.93% (99.93%) | -11.55, 4.33 | -11.46, 4.34 | -11.41, 4.42 | -10.38, 4.21 | -8.11, 4.02 | -8.10, 4.01 |
| Veh A, 256-QAM, 20 dB | 99.93% (99.93%) | -11.60, 3.97 | -11.51, 3.98 | -11.38, 3.95 | -10.46, 3.90 | -7.99, 4.00 | -7.98, 3.99 |
| Ped B, QPSK, 0 Hz | 1.34% (1.33%) | +0.22, 1.37 | +0.21, 1.34 | +0.19, 1.33 | +0.74, 1.36 | +0.21, 1.35 | +0.18, 1.35 |
| Ped B, QPSK, symbols 17 to 46 | 1.38% (1.38%) | +0.13, 1.30 | +0.12, 1.27 | +0.10, 1.26 | +0.93, 1.22 | +0.11, 1.30 | +0.09, 1.29 |

The unfolded columns give the figures of the first version to 0.01 dB
(there: exact +0.12 and 1.43 dB for Ped B QPSK, -2.38 and 3.89 dB for Ped B
256-QAM, -8.11 and 4.02 dB at 20 dB). The new code 63 rule changes nothing
from symbol 9 on, and no bin clamped on these channels. At 30 dB the
quantization costs 0.01 to 0.02 dB of bias and 0.02 to 0.03 dB of spread
(fixed against exact), as before. At 20 dB the comparison rests on the
0.07% of values left unflagged.

With QPSK the fold level is -7.8 dB and only the top decile of the truth
(mean -13.1 dB) has flagged values, 14.0% of it. The unflagged values are
unbiased to 0.14 dB with 1.43 dB of spread, against 0.13 and 1.46 dB for all
values in the first version.

With 256-QAM at 30 dB the fold level of -27.1 dB lies below the median truth
of these channels (-25.4 dB for Ped B), so 72% of the estimates are sent as
62. What remains reads -0.41 dB low with 1.50 dB of spread, against -2.38 and
3.89 dB unfolded. At 20 dB every bin's truth is above the fold level and
99.93% of the estimates are flagged.

### Flagged share per truth decile

Fixed field, all estimates of the run grouped by their total truth. The
third line of each run is the bias of the unflagged values in the decile.

| Run | D1 | D2 | D3 | D4 | D5 | D6 | D7 | D8 | D9 | D10 |
|---|---|---|---|---|---|---|---|---|---|---|
| Ped B QPSK, truth dB | -31.2 | -29.4 | -28.1 | -27.0 | -25.9 | -24.7 | -23.3 | -21.6 | -19.1 | -13.1 |
| flagged | 0.0% | 0.0% | 0.0% | 0.0% | 0.0% | 0.0% | 0.0% | 0.0% | 0.0% | 14.0% |
| unflagged bias | +0.34 | +0.23 | +0.18 | +0.15 | +0.13 | +0.11 | +0.10 | +0.09 | +0.08 | -0.04 |
| Ped B 256-QAM, truth dB | -31.2 | -29.3 | -28.0 | -26.8 | -25.4 | -23.7 | -21.5 | -19.1 | -16.4 | -11.0 |
| flagged | 1.3% | 13.3% | 42.3% | 73.2% | 91.3% | 98.0% | 99.6% | 99.9% | 100.0% | 100.0% |
| unflagged bias | +0.29 | -0.13 | -0.80 | -1.75 | -2.98 | -4.56 | -6.69 | -9.16 | -11.81 | -16.55 |
| Veh A 256-QAM, truth dB | -31.1 | -29.4 | -28.2 | -27.0 | -25.7 | -24.1 | -21.9 | -19.4 | -16.6 | -11.0 |
| flagged | 1.4% | 12.6% | 38.7% | 68.1% | 88.3% | 96.9% | 99.4% | 99.9% | 100.0% | 100.0% |
| unflagged bias | +0.25 | -0.11 | -0.72 | -1.58 | -2.71 | -4.22 | -6.23 | -8.79 | -11.96 | -16.01 |
| Ped B 256-QAM 20 dB, truth dB | -20.6 | -18.6 | -17.4 | -16.3 | -15.3 | -14.2 | -13.0 | -11.5 | -9.3 | -4.8 |
| flagged | 99.8% | 99.9% | 99.9% | 99.9% | 99.9% | 99.9% | 100.0% | 100.0% | 100.0% | 100.0% |

Veh A QPSK gave the same flagged shares as Ped B (14.0% in the top decile).
The float estimator, with the fold applied in the statistics, flagged within
0.5 points of the fixed field in every run, and in every decile within 1.7
points.

### Where the flagged values lie

Truth of the flagged values minus the fold level, fixed field, and the
unflagged values whose truth is above the fold level.

| Run | Flagged values | 10% | Median | 90% | Flagged with truth below the fold level | Unflagged with truth above it (more than 3 dB) |
|---|---|---|---|---|---|---|
| Ped B, QPSK | 142,698 | -1.6 | +2.1 | +9.0 | 27.0% | 0.08% (0.00%) |
| Ped B, 256-QAM | 7,343,030 | -0.1 | +5.3 | +13.6 | 10.4% | 9.90% (0.58%) |
| Veh A, 256-QAM | 7,204,589 | -0.2 | +5.1 | +13.7 | 11.4% | 10.08% (0.59%) |
| Ped B, 256-QAM, 20 dB | 10,207,723 | +7.8 | +12.3 | +19.2 | 0.0% | 100% (97.7%) |

The rule flags the bins that folding pulls down. With 256-QAM at 30 dB the
median flagged truth is 5.3 dB above the fold level and 90% of them are up
to 13.6 dB above. With 256-QAM the flags below the fold level lie
within 3 dB of it (0.2% of the flags more than 3 dB below), and with QPSK
2.6% of the flags are more than 3 dB below. We read them as the estimator's
own spread, which lifts an estimate of a bin just under the fold level over
F. With QPSK they are more than a quarter of the flags, because there are
few flags.

The rule does not catch every folded estimate. Of the unflagged 256-QAM
values at 30 dB, 9.9% have a truth above the fold level, and these read low.
The unflagged bias is -1.75 dB in the fourth decile (truth -26.8 dB) and
-3.0 dB in the fifth, more than the 1.5 dB that the specification gives for
an estimate just below F. The few unflagged values of the upper deciles
read 7 to 17 dB low. At 20 dB the 0.07% of estimates that stay below F all
have a truth above the fold level, 97.7% of them by more than 3 dB, and they
read 11.6 dB low. A decoder that trusts codes below F fully will still
overweight these bins.

## Frame boundary

Two frames per seed, 50 seeds. Position 0 is the first data symbol after the
second training estimate. With the same modulation in both frames the count
goes on, so the field keeps its estimate across the boundary. Field dB is the
mean over the unflagged values.

| Position | Ped B QPSK truth | flagged | field | bias | Ped B 256-QAM truth | flagged | field | bias |
|---|---|---|---|---|---|---|---|---|
| -1 (last of the first frame) | -24.44 | 1.2% | -24.56 | +0.13 | -22.62 | 71.8% | -29.70 | -0.21 |
| 0 | -24.13 | 1.3% | -24.56 | -0.18 | -24.14 | 71.8% | -29.70 | -0.47 |
| 4 | -24.39 | 1.3% | -24.54 | +0.10 | -24.17 | 71.8% | -29.68 | -0.22 |
| 8 | -24.47 | 1.3% | -24.56 | +0.16 | -24.08 | 71.5% | -29.69 | -0.18 |

The truth step at the boundary is as before: with QPSK the fresh estimate is
0.31 dB worse on average (per-bin standard deviation 1.06 dB), with 256-QAM
1.5 dB better (2.65 dB). The 1.2% of QPSK values whose truth rose by more
than 3 dB read 3.6 dB low at position 0, 0.9 dB low at 4 and 0.2 dB high at
8, and the 0.3% that fell by more than 3 dB read 2.0, 1.2 and 0.9 dB high.
Veh A gave the same step groups within 0.3 dB.

Over all 46 symbols of the second frame the unflagged values give +0.11 dB
and 1.20 dB with QPSK (1.27% flagged), and -0.22 dB and 1.19 dB with 256-QAM
(71.5% flagged), Ped B. Veh A: +0.10 and 1.20 dB, and -0.23 and 1.18 dB.

## Final shift of 5

With `--shift-max 5` the first frame after a reset changes by at most
0.02 dB against k = 4: QPSK +0.14 and 1.43 dB (1.29 dB over symbols 17 to
46, 1.30 dB with k = 4), 256-QAM -0.41 and 1.51 dB, Ped B. In the steady
state of the second frame it narrows the spread.

| Second frame, 50 seeds | k = 4 | k = 5 | Flagged, k = 4 and 5 |
|---|---|---|---|
| Ped B, QPSK | +0.11, 1.20 | +0.11, 1.06 | 1.27%, 1.25% |
| Veh A, QPSK | +0.10, 1.20 | +0.10, 1.06 | 1.24%, 1.23% |
| Ped B, 256-QAM | -0.22, 1.19 | -0.10, 1.01 | 71.52%, 71.54% |
| Veh A, 256-QAM | -0.23, 1.18 | -0.11, 1.01 | 69.37%, 69.33% |

The unfolded spread of the first version (Ped B 256-QAM 3.74 dB, here 3.72
and 3.69 dB exact) was set by the folded bins. Once they are flagged, k = 5
narrows the 256-QAM spread as much as the QPSK spread.

## A bin out of the clamp

No bin of these channels clamps, so `--clamp-stride 16 --clamp-frames 0`
forces W to zero in every 16th data bin (84 bins, data bins 0, 16, ... 1328)
from the first H load to the second, in both chains, as a clamp does. The
second frame's estimate is not forced. Two frames per seed, 50 seeds, fixed
field of the 84 bins.

| Position in the second frame | Ped B QPSK: code 62 | field | bias | Ped B 256-QAM: code 62 | field | bias |
|---|---|---|---|---|---|---|
| 0 to 8 | 100% | | | 100% | | |
| 9 | 100% | -9.03 | +22.75 | 100% | | |
| 12 | 75.7% | -9.70 | +19.88 | 100% | | |
| 16 | 23.5% | -12.03 | +14.65 | 100% | | |
| 24 | 5.2% | -16.71 | +8.49 | 100% | | |
| 32 | 2.8% | -19.83 | +5.09 | 99.6% | -28.30 | +3.88 |
| 45 | 1.8% | -22.52 | +2.26 | 88.9% | -28.86 | +1.87 |

Every value of the clamped bins in the first frame was code 63, in both
chains, and the run checks it (`clamp check passes`). The mean truth of the 84
bins in the second frame is within 0.1 dB of that of the other bins. The few
values below F at position 9 are code 45 (-9.0 dB). The state falls from 8,191 with the time constant of 16 symbols,
so the code goes below F (46) some 13 symbols after the clamp ends with QPSK,
and the field still reads 2.3 dB high at the end of the frame. With 256-QAM
the code must come below 27, which takes more than 30 symbols, and 89% of
the values are still flagged at the last symbol. Veh A gave the same within
1.2 dB of bias and 2 points of flagged share (QPSK +2.27 dB at position 45,
256-QAM 89.1% flagged). The other bins
were unchanged by the forced clamp. The truth step at the boundary in these
runs includes the 84 bins, whose truth falls from 0 dB.

## A change of modulation

Two frames per seed, 50 seeds, with the modulation set to the second value
after the first frame's training pair, so that the estimator latches it at
the second T1. Fixed field, all bins.

| Position in the second frame | 256-QAM to QPSK: code 63 | flagged | bias | spread | QPSK to 256-QAM: code 63 | flagged | bias | spread |
|---|---|---|---|---|---|---|---|---|
| -1 (last of the first frame) | 0% | 71.8% | -0.21 | 1.19 | 0% | 1.3% | +0.14 | 1.20 |
| 0 to 7 | 100% | | | | 100% | | | |
| 8 | 0% | 1.4% | +0.18 | 2.10 | 0% | 70.2% | -1.11 | 2.25 |
| 16 | 0% | 1.3% | +0.15 | 1.57 | 0% | 70.8% | -0.55 | 1.61 |
| 32 | 0% | 1.3% | +0.11 | 1.24 | 0% | 71.3% | -0.27 | 1.24 |
| 45 | 0% | 1.3% | +0.11 | 1.19 | 0% | 71.7% | -0.23 | 1.19 |

Over symbols 9 to 46 of the second frame, 256-QAM to QPSK gave +0.13 dB and
1.43 dB with 1.30% flagged, the figures of a QPSK frame after a reset
(+0.14 dB, 1.43 dB, 1.40%). QPSK to 256-QAM gave -0.43 dB and 1.49 dB with
71.1% flagged (first 256-QAM frame after a reset: -0.41 dB, 1.50 dB, 71.9%).
The field of the new modulation carries nothing of the old one. The first
estimates of a 256-QAM frame read 1.1 dB low. We read this as the wider
spread of an 8-symbol mean (2.2 dB), which leaves more of the low estimates
below F, but have not separated it. Veh A gave the same bias and spread
within 0.05 dB at every position shown, with flagged shares up to 2 points
lower for 256-QAM.

## Equalized symbols unchanged

The field must not change the tracker's output. We ran the chain on the
model of de5d8a1 (extracted with `git archive`) and on the changed model,
with the same seeds, and compared a SHA-256 of every header and equalized
value of both chains (fixed and float).

```
mkdir -p build/before && git archive de5d8a1 model | tar -x -C build/before
(cd build/before && OPENBLAS_NUM_THREADS=1 PYTHONDONTWRITEBYTECODE=1 python3 -m model.noise digest --profile pedb --seeds 1-200) > build/noise/spec2/digest_before_pedb.txt
OPENBLAS_NUM_THREADS=1 python3 -m model.noise digest --profile pedb --seeds 1-200 > build/noise/spec2/digest_after_pedb.txt
diff <(grep seed build/noise/spec2/digest_before_pedb.txt) <(grep seed build/noise/spec2/digest_after_pedb.txt)
```

and the same with `veha`. Both diffs are empty: 200 of 200 seeds equal in
both chains and both profiles, 46 symbols each. The same digest on the
changed model with the LMS step set from 2^-3 to 2^-4 differed on both chains
of seeds 1 and 2, so the comparison sees a change in the output.

The EVM runs of `runs/evm.md` on the changed model:

```
OPENBLAS_NUM_THREADS=1 python3 -m model.evm --profile pedb --modulation qam256 --seeds 1-200 --frames 1 --n 46 --json build/noise/spec2/evm_pedb.json
OPENBLAS_NUM_THREADS=1 python3 -m model.evm --profile veha --modulation qam256 --seeds 1-200 --frames 1 --n 46 --json build/noise/spec2/evm_veha.json
```

| Run | Seeds | Fixed EVM (dB) | Float EVM (dB) | Fixed - float (spread) | p99 bin, fixed | Bins worse by 1 dB | Time | Result |
|---|---|---|---|---|---|---|---|---|
| Ped B, 256-QAM | 200 | -17.61 | -17.55 | -0.063 (0.020) | -6.36 | 3.40% | 284 s | pass |
| Veh A, 256-QAM | 200 | -17.71 | -17.64 | -0.074 (0.019) | -6.33 | 3.10% | 282 s | pass |

Both print the figures of the first version and of the release check in
`runs/evm.md` to the last digit shown.

## Link cells with the field

`model/link.py` builds format 1 cells as the interface note now gives them:
the header word, the cell's 12 noise words as words 1 to 12, its 48 bin
words as words 13 to 60, the CRC over words 0 to 60 in the order sent and
three idle words. `quad_stream` gives the tracking unit's stream in quads of
a noise word and four bin words, and `cell_from_quads` moves the noise words
ahead, as the framer does. Format 0 stays the default of every function. The
cell keeps its 62 words in 13 groups, so the budget of the first version
stands (`python3 -m model.link`, 85.5% busy, 97.7 us per period).

## Not covered

- Only sector 0, 100 seeds per condition (50 for two frames), and no
  bootstrap spread was taken.
- The clamp was forced in chosen bins. No channel of these runs clamps a bin
  by itself, so the case of a W that clamps and comes back within a frame,
  through the tracking update, was not run.
- The modulation change was run only between 256-QAM and QPSK, and only with
  the setting changed during the first frame. 16-QAM and 64-QAM, whose fold
  codes are checked only by `tests/model/test_tracker.py`, were not run.
- The truth leaves out the output saturation to s12 and treats the
  transmitted points as independent with unit power.
- Doppler other than 0 and 2 Hz and carrier or clock offsets were not run.
- The format 1 decoder's restart after a false header is modelled as before
  (the next group after a failed header) but no stream with a false header
  inside a cell was built.
- The RTL has no noise field yet, so nothing here is bit-exact with hardware.
