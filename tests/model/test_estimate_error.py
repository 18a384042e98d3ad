import numpy as np
import pytest

from model import air, channel, estimator, timing, tx

REALIZATIONS = 32                   # per profile
SNR_DB = 30.0
TOLERANCE_DB = 0.5                  # a bin fails if smoothed exceeds raw by this
LEVEL = 512.0                       # complex rms of the engine input, LSB


def engine_bins(samples, symbol):
    """Rounded engine output (2, 2048) of one symbol, window as the timing unit places it."""
    start = symbol * air.NSYM + air.NCP - timing.BACKOFF
    bins = np.fft.fft(samples[start:start + air.NFFT].T, axis=1) / 4
    return np.round(bins.real) + 1j * np.round(bins.imag)


def training(profile, seed, snr_db):
    sent = tx.transmit("qpsk", 1, 1, seed, lead_symbols=1)
    received = channel.Channel(profile, snr_db, seed).apply(sent.samples) * LEVEL
    return engine_bins(received, 1), engine_bins(received, 2)


def ls(t1, t2):
    """Float LS of the noiseless bins, the reference for both estimates."""
    conj_p = np.conj(air.P) / (2 * np.sqrt(2))
    t1 = t1[:, air.FFT_INDEX_OF_USED]
    t2 = t2[:, air.FFT_INDEX_OF_USED]
    return np.stack([(t1 + t2) * conj_p, (t1 - t2) * conj_p], axis=-1).transpose(1, 0, 2)


def naive(raw):
    """DC and guard bins at zero, then the 512-tap window."""
    spectrum = np.zeros((air.NFFT, 2, 2), dtype=complex)
    spectrum[air.FFT_INDEX_OF_USED] = raw
    taps = np.fft.ifft(spectrum, axis=0)
    keep = np.zeros(air.NFFT, dtype=bool)
    keep[np.arange(-128, 384) % air.NFFT] = True
    taps[~keep] = 0
    return np.fft.fft(taps, axis=0)[air.FFT_INDEX_OF_USED]


def error_per_bin(profile, estimate):
    """Mean error power per used bin of the raw and smoothed estimates."""
    raw_error = np.zeros(air.NUSED)
    smooth_error = np.zeros(air.NUSED)
    for seed in range(REALIZATIONS):
        truth = ls(*training(profile, seed, None))
        raw, smoothed = estimate(*training(profile, seed, SNR_DB))
        raw_error += np.mean(np.abs(raw - truth) ** 2, axis=(1, 2))
        smooth_error += np.mean(np.abs(smoothed - truth) ** 2, axis=(1, 2))
    return raw_error, smooth_error


def worse_bins(raw_error, smooth_error):
    excess = 10 * np.log10(smooth_error / raw_error)
    return air.BIN_OF_USED[excess > TOLERANCE_DB], excess


def report(bins, excess):
    worst = np.argsort(excess)[::-1][:5]
    return f"{len(bins)} bins worse than raw; worst {[(int(air.BIN_OF_USED[u]), round(float(excess[u]), 1)) for u in worst]}"


@pytest.mark.parametrize("fixed", [True, False], ids=["fixed", "float"])
@pytest.mark.parametrize("profile", ["pedb", "veha"])
def test_smoothed_never_worse_than_raw(profile, fixed):
    raw_error, smooth_error = error_per_bin(profile, lambda t1, t2: estimator.estimate_pair(t1, t2, fixed=fixed))
    bins, excess = worse_bins(raw_error, smooth_error)
    assert len(bins) == 0, report(bins, excess)


def test_check_flags_naive_smoother():
    def estimate(t1, t2):
        raw = ls(t1, t2)
        return raw, naive(raw)

    raw_error, smooth_error = error_per_bin("pedb", estimate)
    bins, excess = worse_bins(raw_error, smooth_error)
    assert 768 in bins and -768 in bins and (1 in bins or -1 in bins), report(bins, excess)
