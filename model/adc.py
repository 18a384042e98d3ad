"""Dual converter: baseband to the 156.8 MHz IF, sampled at 89.6 MS/s, 12 bits."""
import numpy as np

from model import air

RATIO = 4                           # 89.6 / 22.4
NOMINAL_RMS = 400.0                 # LSB
BITS = 12

# INTERPOLATION FILTER
# Kaiser-windowed sinc at a quarter band. Passband error to 8.4 MHz and image
# level from 14 MHz are both below -100 dB, so the filter adds nothing that the
# receiver could see.
FILTER_HALF = 64
FILTER_BETA = 10.0
_taps = np.arange(-FILTER_HALF, FILTER_HALF + 1)
FILTER = np.sinc(_taps / RATIO) * np.kaiser(len(_taps), FILTER_BETA)


def interpolate(x):
    """Complex 1-D x at 22.4 MS/s to 89.6 MS/s, sample 4m at input sample m."""
    y = np.zeros(len(x) * RATIO, dtype=complex)
    for phase in range(RATIO):
        taps = FILTER[phase::RATIO]
        full = np.convolve(x, taps)
        shift = FILTER_HALF // RATIO
        y[phase::RATIO][:] = full[shift:shift + len(x)]
    return y


def if_samples(baseband):
    """Real IF sequence of baseband (n,) as seen by a converter at 89.6 MS/s.

    At 89.6 MS/s the carrier phase advances by 2 pi 156.8 / 89.6 = 3.5 pi per
    sample, which is (-j)^n, so the band lands at +22.4 MHz inverted.
    """
    up = interpolate(baseband)
    carrier = np.array([1, -1j, -1, 1j])[np.arange(len(up)) % 4]
    return (up * carrier).real


def quantize(real, gain):
    """Round to the nearest LSB and clip to 12 bits."""
    top = (1 << (BITS - 1)) - 1
    return np.clip(np.rint(real * gain), -top - 1, top).astype(np.int64)


def convert(baseband, gain=None):
    """Baseband (n, 2) complex to one converter's samples (4n, 2) int64.

    Without a gain, each channel is scaled to the nominal 400 LSB rms over the
    burst. Returns the samples and the two gains used.
    """
    channels = []
    gains = []
    for antenna in range(baseband.shape[1]):
        real = if_samples(baseband[:, antenna])
        g = NOMINAL_RMS / np.sqrt(np.mean(real ** 2)) if gain is None else gain
        channels.append(quantize(real, g))
        gains.append(g)
    return np.stack(channels, axis=-1), gains
