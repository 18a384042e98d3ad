import numpy as np
import pytest

from model import air, ddc

RATE = air.CONVERTER_RATE
OUT_RATE = RATE / 4


def tone(freq, count, amplitude=566.0, phase=0.3):
    n = np.arange(count)
    return np.round(amplitude * np.cos(2 * np.pi * freq / RATE * n + phase)).astype(np.int64)


def measured(y, skip=16):
    """Frequency and complex amplitude of the strongest tone in y."""
    y = y[skip:]
    n = np.arange(len(y))
    spectrum = np.fft.fft(y * np.hanning(len(y)))
    k = np.argmax(np.abs(spectrum))
    freq = np.fft.fftfreq(len(y), 1 / OUT_RATE)[k]
    amplitude = np.abs(np.mean(y * np.exp(-2j * np.pi * freq / OUT_RATE * n)))
    return freq, amplitude


@pytest.mark.parametrize("offset", [-8.0e6, -2.5e6, 0.35e6, 4.2e6, 8.3e6])
def test_if_tone_lands_upright(offset):
    # A tone above the IF must come out above DC: the even Nyquist zone inverts it.
    count = 4 * 2048 + 64
    y = ddc.ddc(tone(air.IF_FREQ + offset, count))
    freq, amplitude = measured(y)
    assert abs(freq - offset) < OUT_RATE / 2048 * 2
    assert np.sign(freq) == np.sign(offset)


def test_gain_is_two_on_kept_sideband():
    # A real tone of amplitude a gives a complex tone of amplitude a.
    count = 4 * 4096
    offset = 1.35e6
    n = np.arange(count)
    x = tone(air.IF_FREQ + offset, count, amplitude=566.0)
    y = ddc.ddc(x, fixed=False)[32:]
    m = np.arange(32, 32 + len(y))
    z = y * np.exp(-2j * np.pi * offset / OUT_RATE * m)
    assert abs(np.abs(z).mean() / 566.0 - 1) < 0.01


def test_passband_flat_and_alias_bands_rejected():
    gain0 = np.abs(ddc.response(0.0))[0]
    assert abs(gain0 - 1) < 1e-9
    passband = np.abs(ddc.response(np.linspace(-8.4e6, 8.4e6, 401))) / gain0
    assert 20 * np.log10(passband.max() / passband.min()) < 0.05
    # noise folding bands, k * 22.4 MHz +- 8.4 MHz
    fold = np.abs(ddc.response(np.linspace(14.0e6, 30.8e6, 401))) / gain0
    assert 20 * np.log10(fold.max()) < -50
    # the signal's own image, around fs/2 after the mix
    image = np.abs(ddc.response(np.linspace(36.4e6, 44.8e6, 401))) / gain0
    assert 20 * np.log10(image.max()) < -63


def test_image_of_signal_is_rejected_end_to_end():
    # The mix leaves the signal's upper sideband at fs/2 - f, which folds onto f.
    count = 4 * 4096
    offset = 3.0e6
    y = ddc.ddc(tone(air.IF_FREQ + offset, count), fixed=False)[64:]
    spectrum = np.abs(np.fft.fft(y * np.hanning(len(y))))
    freqs = np.fft.fftfreq(len(y), 1 / OUT_RATE)
    wanted = spectrum[np.argmin(np.abs(freqs - offset))]
    mirror = spectrum[np.argmin(np.abs(freqs + offset))]
    assert 20 * np.log10(mirror / wanted) < -60


def test_fixed_matches_float_within_rounding():
    rng = np.random.default_rng(5)
    count = 4 * 3000
    x = np.clip(np.round(rng.normal(0, 400, count)), -2048, 2047).astype(np.int64)
    fixed = ddc.ddc(x)
    ref = ddc.ddc(x, fixed=False)
    error = fixed - ref
    # stage-1 rounding (1/16 LSB through the stage-2 gain) and output rounding
    assert np.abs(error.real).max() <= 0.75
    assert np.abs(error.imag).max() <= 0.75
    assert abs(error.real.mean()) < 0.05 and abs(error.imag.mean()) < 0.05
    assert np.all(fixed.real == np.round(fixed.real))


def test_output_alignment():
    # Output r is produced after input 4r + 3 and is centred on input 4r - 24.
    x = np.zeros(400, dtype=np.int64)
    x[100] = 1000
    y = ddc.ddc(x, fixed=False)
    assert len(y) == 100
    assert np.argmax(np.abs(y)) == (100 + 24) // 4
    early = np.zeros(8, dtype=np.int64)
    early[7] = 1000
    assert np.all(ddc.ddc(early[:7], fixed=False) == 0)


def test_saturation():
    n = np.arange(4 * 512)
    x = np.where(n % 4 < 2, 2047, -2048)  # full-scale square wave at fs/4
    y = ddc.ddc(x)
    assert np.abs(y.real).max() <= 2047 and np.abs(y.imag).max() <= 2048
    assert (np.abs(y.real) == 2047).any() or (np.abs(y.imag) >= 2047).any()
