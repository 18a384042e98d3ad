"""Mixer and decimator of one antenna: fs/4 mix, two halfband stages, 89.6 to 22.4 MS/s.

Input is the converter's s12 sample stream (int array). The fixed model returns a
numpy complex array whose real and imaginary parts are exact integers (s12 I and
Q); the float reference returns the unrounded complex values in the same units.

Output r is produced after input sample 4r + 3 and is the baseband at input
sample 4r - 24 (the group delay of the chain is 27 input samples). Samples
before the first input are taken as zero, as in the RTL after reset.
"""
import numpy as np

from model.fixed import round_shift, saturate

# STAGE 1: 11-tap halfband at 89.6 MS/s, scale 1024, multiplier-free
STAGE1 = np.array([9, 0, -58, 0, 305, 512, 305, 0, -58, 0, 9])
STAGE1_SCALE = 1024
STAGE1_SHIFT = 7                    # s16 output, gain 8

# STAGE 2: 23-tap halfband at 44.8 MS/s, scale 2^17, off-centre pairs outward
STAGE2_PAIRS = np.array([41280, -12274, 5850, -2890, 1300, -498])
STAGE2_CENTRE = 65536
STAGE2_SCALE = 1 << 17
OUT_SHIFT = 19                      # gain 2 on the kept sideband
OUT_BITS = 12


def stage2_taps():
    """The 23 stage-2 coefficients as integers, scale 2^17."""
    taps = np.zeros(23, dtype=np.int64)
    taps[11] = STAGE2_CENTRE
    for k, c in enumerate(STAGE2_PAIRS):
        taps[11 + 2 * k + 1] = c
        taps[11 - 2 * k - 1] = c
    return taps


def mix(adc):
    """Multiply by j^n, which moves the inverted image at fs/4 to baseband upright.

    Returns (i, q) int64 arrays at 89.6 MS/s; each has a zero on every other sample.
    """
    x = np.asarray(adc, dtype=np.int64)
    phase = np.arange(len(x)) % 4
    i = np.where(phase == 0, x, np.where(phase == 2, -x, 0))
    q = np.where(phase == 1, x, np.where(phase == 3, -x, 0))
    return i, q


def _fir_decimate(x, taps, newest_offset, step, count):
    """y[m] = sum_k taps[k] x[step*m + newest_offset - k], zero before the start."""
    x = np.asarray(x)
    if count <= 0:
        return np.zeros(0, dtype=x.dtype)
    full = np.convolve(x, taps)
    index = step * np.arange(count) + newest_offset
    return full[index]


def ddc(adc, fixed=True):
    """Mix, filter and decimate by 4; returns one complex sample per 4 inputs."""
    x = np.asarray(adc, dtype=np.int64)
    outputs = len(x) // 4
    mid = len(x) // 2
    i89, q89 = mix(x)

    if fixed:
        # stage 1: I takes the centre tap only, Q takes the off-centre taps
        ui = _fir_decimate(i89, STAGE1, 1, 2, mid) >> STAGE1_SHIFT
        uq = round_shift(_fir_decimate(q89, STAGE1, 1, 2, mid), STAGE1_SHIFT)
        taps = stage2_taps()
        acc_i = _fir_decimate(ui, taps, 1, 2, outputs)
        acc_q = _fir_decimate(uq, taps, 1, 2, outputs)
        yi = saturate(round_shift(acc_i, OUT_SHIFT), OUT_BITS)
        yq = saturate(round_shift(acc_q, OUT_SHIFT), OUT_BITS)
        return yi + 1j * yq

    # float reference with the same coefficients and no rounding
    z = i89 + 1j * q89
    g = STAGE1 / STAGE1_SCALE
    h = stage2_taps() / STAGE2_SCALE
    u = _fir_decimate(z, g, 1, 2, mid)
    return 2.0 * _fir_decimate(u, h, 1, 2, outputs)


def response(freq_hz, rate=89.6e6):
    """Complex gain of the whole chain for a complex tone at freq_hz, before decimation."""
    g = STAGE1 / STAGE1_SCALE
    h = np.zeros(45)
    h[::2] = stage2_taps() / STAGE2_SCALE
    taps = np.convolve(g, h)
    n = np.arange(len(taps))
    f = np.atleast_1d(freq_hz) / rate
    return np.exp(-2j * np.pi * np.outer(f, n)) @ taps
