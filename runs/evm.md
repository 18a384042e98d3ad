# Post-equalizer EVM, fixed point against float

We compare the bit-exact chain with its floating-point reference on the same
channel realizations. For each seed the uplink model (transmitter, channel,
converter) runs once, and its converter samples go to two chains of sector 0:
ddc, timing, transform engine, estimator and tracker, with `fixed=True` and
with `fixed=False`. The error is the equalized value minus the transmitted
point, in unit-power scale (1024 LSB of the fixed output is 1.0).

## Statistic

- **EVM** is the total error power over the total reference power, summed over
  all data bins, both layers, every data symbol and every seed.
- **Spread** is the standard deviation of that figure over 2,000 bootstrap
  draws of the seeds.
- **Per bin** means the error over reference power of one data bin of one seed,
  averaged over symbols and layers. We quote the median, the 99th percentile,
  the mean of the best 99% and the share of all error power in the worst 1%.
- **Fixed - float** is the difference of the two pooled EVMs on the same
  realizations (negative when fixed is better), with its paired bootstrap
  spread. The per-bin comparison gives the 99th percentile of the fixed/float
  ratio, the share of bins where fixed is worse by more than 1 dB, and the
  implementation error (fixed output minus float output, over the reference).
- A run passes when fixed - float is at most 0.5 dB, both chains equalized
  every data symbol sent and no unit ran a float stand-in. `model/evm.py`
  otherwise prints FAIL and exits with 1.

The error is heavy-tailed. Zero forcing on a 2x2 Rayleigh bin leaves a
post-equalizer SNR that is exponentially distributed, and the mean of its
inverse is unbounded, so a few near-singular bins carry much of the error
(about 30% of it in the worst 1% of bins here). Single seeds range from
-26.7 dB to -11.1 dB. The pooled absolute figure converges slowly, and with
200 seeds its spread is still 0.14 to 0.19 dB. The fixed - float difference is
paired, its spread is 0.02 dB at 200 seeds, and it is the figure that decides
the target.

## Runs

Common conditions: 30 dB SNR per receive antenna, N = 46, one frame per seed
after 4 lead data symbols, 2 Hz Doppler, no carrier or clock offset unless
stated. Every unit was its own model, with no stand-in. All runs below are at
chain digest `df97fb41363c`, on commits ae95d13 and 11703f1 with the model
package not yet committed. Each run prints the digest, which covers the code
of every `model/*.py` except `evm.py` and `stimulus.py` and ignores comments,
docstrings and layout. The runs themselves printed `52a85a149067`, a digest of
the same files' bytes that we replaced afterwards, and both name the same code.

```
OPENBLAS_NUM_THREADS=1 python3 -m model.evm --profile pedb --modulation qam256 --seeds 1-200 --frames 1 --n 46 --json build/model/evm/final2/main_pedb.json
OPENBLAS_NUM_THREADS=1 python3 -m model.evm --profile veha --modulation qam256 --seeds 1-200 --frames 1 --n 46 --json build/model/evm/final2/main_veha.json
OPENBLAS_NUM_THREADS=1 python3 -m model.evm --profile pedb --modulation qpsk --seeds 1-60 --frames 1 --n 46 --json build/model/evm/final2/qpsk_pedb.json
OPENBLAS_NUM_THREADS=1 python3 -m model.evm --profile pedb --modulation qam16 --seeds 1-60 --frames 1 --n 46 --json build/model/evm/final2/qam16_pedb.json
OPENBLAS_NUM_THREADS=1 python3 -m model.evm --profile pedb --modulation qam64 --seeds 1-60 --frames 1 --n 46 --json build/model/evm/final2/qam64_pedb.json
OPENBLAS_NUM_THREADS=1 python3 -m model.evm --profile pedb --modulation qam256 --seeds 1-60 --frames 1 --n 46 --doppler 0 --json build/model/evm/final2/doppler0_pedb.json
OPENBLAS_NUM_THREADS=1 python3 -m model.evm --profile pedb --modulation qam256 --seeds 1-60 --frames 1 --n 46 --doppler 4 --json build/model/evm/final2/doppler4_pedb.json
OPENBLAS_NUM_THREADS=1 python3 -m model.evm --profile pedb --modulation qam256 --seeds 1-60 --frames 1 --n 46 --cfo 0.45 --sco 5 --json build/model/evm/final2/offsets_pedb.json
OPENBLAS_NUM_THREADS=1 python3 -m model.evm --profile veha --modulation qam256 --seeds 1-60 --frames 1 --n 46 --cfo -0.45 --sco -5 --json build/model/evm/final2/offsets_veha.json
```

Each run takes 1.5 to 2 s per seed on one core.

| Run | Seeds | Fixed EVM (dB) | Float EVM (dB) | Spread | Fixed - float (spread) | p99 bin, fixed | Bins worse by 1 dB | Implementation error | Result |
|---|---|---|---|---|---|---|---|---|---|
| Ped B, 256-QAM | 200 | -17.62 | -17.55 | 0.14 | -0.074 (0.020) | -6.38 | 2.60% | -30.8 | pass |
| Veh A, 256-QAM | 200 | -17.72 | -17.64 | 0.18 | -0.079 (0.019) | -6.32 | 2.35% | -31.5 | pass |
| Ped B, QPSK | 60 | -18.65 | -18.51 | 0.29 | -0.133 (0.050) | -7.26 | 0.01% | -31.5 | pass |
| Ped B, 16-QAM | 60 | -18.61 | -18.51 | 0.28 | -0.096 (0.031) | -6.67 | 0.09% | -32.6 | pass |
| Ped B, 64-QAM | 60 | -18.19 | -18.14 | 0.26 | -0.049 (0.016) | -6.65 | 0.56% | -33.0 | pass |
| Ped B, 256-QAM, 0 Hz | 60 | -19.31 | -19.22 | 0.24 | -0.090 (0.045) | -8.22 | 1.43% | -31.2 | pass |
| Ped B, 256-QAM, 4 Hz | 60 | -15.22 | -15.18 | 0.26 | -0.039 (0.012) | -4.04 | 3.36% | -31.0 | pass |
| Ped B, 256-QAM, +0.45 bin, +5 ppm | 60 | -17.73 | -17.70 | 0.25 | -0.031 (0.013) | -6.71 | 3.01% | -31.6 | pass |
| Veh A, 256-QAM, -0.45 bin, -5 ppm | 60 | -17.87 | -17.84 | 0.32 | -0.031 (0.010) | -6.62 | 2.82% | -31.8 | pass |

The median bin sits near -23.5 dB at 256-QAM under both profiles, and the mean
of the best 99% of bins near -19.2 dB. The same runs on an earlier model state
(byte digest `5dd7f40c45e5`, whose channel drew its noise from another stream)
agreed within the spreads above, for example Ped B at fixed -17.63 dB and
fixed - float -0.089 dB.

The fixed chain meets the target with a wide margin. It is slightly better than
float in the pooled figure, while 2 to 3% of its bins are more than 1 dB worse
at 256-QAM. We have not traced the cause. The per-bin ratio is spread both
ways, and the pooled gain comes from the tail, so it may come from the
limited range of the fixed W on near-singular bins.

## Runs on the current chain

After the area passes changed the arithmetic of the timing unit, the
decimator, the engines and the estimator, the main runs were repeated on the
model code of commit c106983 (chain digest `170a61365c3f`, no stand-in). The
runs printed commit 7aed82d or fb1b0d4, which differ from c106983 only in
the flow, the documents and the crossing FIFO's RAM style.

```
OPENBLAS_NUM_THREADS=1 python3 -m model.evm --profile pedb --modulation qam256 --seeds 1-200 --frames 1 --n 46 --json build/lead/evm/main_pedb.json
OPENBLAS_NUM_THREADS=1 python3 -m model.evm --profile veha --modulation qam256 --seeds 1-200 --frames 1 --n 46 --json build/lead/evm/main_veha.json
OPENBLAS_NUM_THREADS=1 python3 -m model.evm --profile pedb --modulation qpsk --seeds 1-60 --frames 1 --n 46 --json build/lead/evm/qpsk_pedb.json
OPENBLAS_NUM_THREADS=1 python3 -m model.evm --profile pedb --modulation qam64 --seeds 1-60 --frames 1 --n 46 --json build/lead/evm/qam64_pedb.json
OPENBLAS_NUM_THREADS=1 python3 -m model.evm --profile pedb --modulation qam256 --seeds 1-60 --frames 1 --n 46 --cfo 0.45 --sco 5 --json build/lead/evm/offsets_pedb.json
```

| Run | Seeds | Fixed EVM (dB) | Float EVM (dB) | Spread | Fixed - float (spread) | p99 bin, fixed | Bins worse by 1 dB | Implementation error | Result |
|---|---|---|---|---|---|---|---|---|---|
| Ped B, 256-QAM | 200 | -17.61 | -17.55 | 0.14 | -0.063 (0.020) | -6.36 | 3.40% | -30.3 | pass |
| Veh A, 256-QAM | 200 | -17.71 | -17.64 | 0.18 | -0.074 (0.019) | -6.33 | 3.10% | -30.8 | pass |
| Ped B, QPSK | 60 | -18.63 | -18.51 | 0.30 | -0.114 (0.050) | -7.24 | 0.02% | -31.1 | pass |
| Ped B, 64-QAM | 60 | -18.19 | -18.14 | 0.26 | -0.048 (0.019) | -6.72 | 0.72% | -31.7 | pass |
| Ped B, 256-QAM, +0.45 bin, +5 ppm | 60 | -17.70 | -17.70 | 0.25 | -0.006 (0.013) | -6.70 | 5.01% | -29.6 | pass |

The 16-QAM, Doppler and Vehicular A offset runs were not repeated on this
chain. The share of bins more than 1 dB worse in fixed point rose from about
2.5% to 3 to 5% at 256-QAM, which matches the estimator's lower precision
after its area pass (about -55 dB from float instead of -58 dB); the pooled
figures are unchanged within their spreads.

## Release check

The two main runs were repeated at 9f1453d (chain digest `063fc01f1ba0`),
after `model/chain.py` gained its entry from the decimator output. Both
printed the figures of the table above to the last digit: Ped B fixed
-17.61 dB, float -17.55 dB, fixed - float -0.063 dB, and Veh A fixed
-17.71 dB, float -17.64 dB, fixed - float -0.074 dB (200 seeds each, 288 and
291 s).

## Doppler and the tracking

The first runs used 4 Hz Doppler, and under it the error grew through the
frame. With 6 seeds of Pedestrian B and the error printed per symbol, the
tracker model's median bin went from -25.3 dB at the first data symbol to
-17.4 dB at the 46th. A float stand-in tracker (pilot common phase, zero
forcing, decision-directed NLMS with step 0.1) went from -25.0 dB to -17.0 dB
on 4 seeds, and the whole float stand-in chain did the same, so the loss comes
from the channel rate against the tracking step, not from fixed point. Without noise and
without tracking the stand-in chain reached -15.9 dB at the 46th symbol, and
an NLMS step of 0.3 held it at -32 dB. We set 2 Hz as the nominal figure, and
the specification gives the reason. These per-symbol checks were short
diagnostics, not recorded runs.

| Doppler | Tracker, seeds | Median bin, first data symbol | Median bin, 46th | Pooled EVM, fixed, from the table above |
|---|---|---|---|---|
| 0 Hz | float stand-in, 4 | -24.9 | -25.0 | -19.31 |
| 2 Hz | model (float), 4 | -24.9 | -22.2 | -17.62 |
| 4 Hz | model (float), 6 | -25.3 | -17.4 | -15.22 |

An earlier run at 4 Hz with 40 seeds of two frames each gave fixed -14.97 dB,
float -14.48 dB and fixed - float -0.49 dB with a spread of 0.28 dB. That
spread is why the later runs use 200 seeds of one frame.

## Not covered

- Only sector 0 is run. The sector number changes no arithmetic.
- One frame per seed. Re-estimation across frames is exercised by the
  stimulus cases, not by these runs.
- The absolute EVM is quoted to about 0.2 dB, not 0.1 dB. Reaching 0.1 dB
  would take about 650 seeds per profile.
- The runs need repeating whenever the chain digest changes. The figures above
  hold only for `df97fb41363c`.
