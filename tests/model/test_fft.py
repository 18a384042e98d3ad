import numpy as np
import pytest

from model import air, fft
from model.fixed import round_shift

RNG = np.random.default_rng(2048)


def ofdm_symbol(rms=566.0, rng=RNG):
    """One 256-QAM symbol on the 1,536 used bins, s13 time samples in natural order."""
    bits = rng.integers(0, 2, (air.NUSED, 8))
    spectrum = np.zeros(fft.NFFT, dtype=complex)
    spectrum[air.FFT_INDEX_OF_USED] = air.qam_map(bits, air.MOD_QAM256)
    x = np.fft.ifft(spectrum)
    x *= rms / np.sqrt(np.mean(np.abs(x) ** 2))
    x = np.round(x.real) + 1j * np.round(x.imag)
    return np.clip(x.real, -4096, 4095) + 1j * np.clip(x.imag, -4096, 4095)


def test_bit_reverse():
    n = np.arange(fft.NFFT)
    r = fft.bit_reverse(n)
    assert np.array_equal(fft.bit_reverse(r), n)
    assert sorted(r) == list(n)
    assert r[1] == 1024 and r[2] == 512 and r[3] == 1536
    assert np.array_equal(fft.output_index(), r)
    y = np.arange(fft.NFFT)
    assert np.array_equal(fft.to_natural(y)[r], y)


@pytest.mark.parametrize('inverse', [False, True])
def test_float_matches_numpy(inverse):
    x = RNG.normal(0, 1, fft.NFFT) + 1j * RNG.normal(0, 1, fft.NFFT)
    y = fft.to_natural(fft.engine(x, inverse=inverse, fixed=False))
    ref = (np.fft.ifft(x) * fft.NFFT if inverse else np.fft.fft(x)) / 4
    assert np.max(np.abs(y - ref)) < 1e-9 * np.max(np.abs(ref))


def test_float_scaling_follows_shifts():
    x = RNG.normal(0, 1, fft.NFFT) + 1j * RNG.normal(0, 1, fft.NFFT)
    shifts = (1,) * 11
    y = fft.to_natural(fft.core(x, fixed=False, shifts=shifts, out_shift=2))
    assert np.allclose(y, np.fft.fft(x) / 2 ** 13)


def test_default_output_shift_is_zero():
    # the estimator relies on core() applying no output shift of its own
    x = RNG.normal(0, 1, fft.NFFT) + 1j * RNG.normal(0, 1, fft.NFFT)
    y = fft.to_natural(fft.core(x, fixed=False, shifts=(1,) * 11))
    assert np.allclose(y, np.fft.fft(x) / 2 ** 11)


def test_engine_output_is_shifted_left():
    bins = fft.engine(ofdm_symbol())
    step = 1 << -fft.ENGINE_OUT_SHIFT
    assert np.all(bins.real % step == 0) and np.all(bins.imag % step == 0)
    assert sum(fft.ENGINE_SHIFTS) + fft.ENGINE_OUT_SHIFT == 2


def test_impulse_and_tone_are_exact():
    x = np.zeros(fft.NFFT, dtype=complex)
    x[0] = 1000
    y = fft.to_natural(fft.engine(x))
    assert np.all(y == 250)
    tone = np.full(fft.NFFT, 100 + 0j)
    y = fft.to_natural(fft.engine(tone))
    assert y[0] == 100 * fft.NFFT / 4 and np.all(y[1:] == 0)


@pytest.mark.parametrize('inverse', [False, True])
def test_fixed_sqnr_nominal_ofdm(inverse):
    worst = np.inf
    for _ in range(4):
        x = ofdm_symbol()
        fixed = fft.engine(x, inverse=inverse)
        ref = fft.engine(x, inverse=inverse, fixed=False)
        used = np.zeros(fft.NFFT, dtype=bool)
        used[air.FFT_INDEX_OF_USED] = True
        mask = used[fft.output_index()]
        worst = min(worst, fft.sqnr_db(fixed, ref, mask))
    # 256-QAM at 30 dB SNR needs the transform noise 20 dB below, so 50 dB,
    # and the engine keeps 5 dB on top of that
    assert worst > 55.0


def test_fixed_close_to_dft():
    # the engine output keeps one zero low bit, so the error is in steps of 2
    x = ofdm_symbol()
    y = fft.to_natural(fft.engine(x))
    assert np.max(np.abs(y - np.fft.fft(x) / 4)) < 64


def test_no_saturation_at_realistic_peaks():
    for rms in (566.0, 1132.0, 1600.0):
        for _ in range(8):
            stats = {}
            fft.engine(ofdm_symbol(rms), stats=stats)
            assert sum(stats.values()) == 0, (rms, stats)


def test_saturation_is_counted():
    stats = {}
    y = fft.engine(np.full(fft.NFFT, 4095 - 4096j), stats=stats)
    assert min(stats[f'stage{s}'] for s in (4, 6, 8, 10)) > 0
    assert np.max(np.abs(y.real)) == (2 ** (fft.ENGINE_WIDTH - 1) - 1) << -fft.ENGINE_OUT_SHIFT


def test_engine_bins_are_forward_core():
    x = ofdm_symbol()
    index, bins = fft.engine_bins(x)
    assert np.array_equal(index, fft.output_index())
    assert np.array_equal(bins, fft.engine(x))
    assert np.all(np.abs(bins.real) < 2 ** 17) and np.all(np.abs(bins.imag) < 2 ** 17)


def test_bad_input_is_refused():
    with pytest.raises(ValueError):
        fft.core(np.zeros(1024))
    with pytest.raises(ValueError):
        fft.core(np.full(fft.NFFT, 0.5))
    with pytest.raises(ValueError):
        fft.core(np.full(fft.NFFT, 4096.0))
    with pytest.raises(ValueError):
        fft.core(np.zeros(fft.NFFT), shifts=(0,) * 10)


def test_twiddle_table_has_no_rounding_ties():
    # the RTL builds the table with its own cosine, so a value near .5 could round differently
    r = np.arange(fft.NFFT // 4)
    scaled = np.cos(2 * np.pi * r / fft.NFFT) * 65536
    assert np.min(np.abs(scaled % 1 - 0.5)) > 1e-6


@pytest.mark.parametrize('size', [32, 128, 512, 2048])
def test_twiddle_table_mirrors_about_the_octant(size):
    # the logic tables keep one octant and read the rest mirrored
    c, s = fft.twiddle_table(size)
    quarter = size // 4
    r = np.arange(quarter // 2 + 1, quarter)
    assert np.array_equal(c[r], -s[quarter - r])
    assert np.array_equal(s[r], -c[quarter - r])


@pytest.mark.parametrize('width', [16, 17, 18])
def test_three_product_twiddle_is_exact(width):
    # the RTL forms each twiddle product from three multiplies, dropping the low
    # bit of a + b at 18 bits and adding w_i back with the rounding half
    top = 1 << (width - 1)
    a = np.concatenate([RNG.integers(-top, top, 6000), [-top, -top, top - 1, top - 1, -top, 0]])
    b = np.concatenate([RNG.integers(-top, top, 6000), [-top, top - 1, top - 1, -top, -top, -1]])
    for stage in (1, 3, 5, 7):
        wr, wi = fft.twiddles(stage)
        pick = RNG.integers(0, fft.NFFT, len(a))
        c, d = wr[pick], wi[pick]
        assert np.all(np.abs(c + d) < 1 << 17) and np.all(np.abs(d - c) < 1 << 17)
        s = a + b
        if width + 1 > 18:
            half, odd = s >> 1, s & 1
            assert half.min() >= -(1 << 17) and half.max() < 1 << 17
            k1 = 2 * (c * half)
        else:
            odd = np.zeros_like(s)
            k1 = c * s
        bias = odd * c + (1 << (fft.TWIDDLE_FRAC - 1))
        re = (k1 - b * (c + d) + bias) >> fft.TWIDDLE_FRAC
        im = (k1 + a * (d - c) + bias) >> fft.TWIDDLE_FRAC
        assert np.array_equal(re, round_shift(a * c - b * d, fft.TWIDDLE_FRAC))
        assert np.array_equal(im, round_shift(a * d + b * c, fft.TWIDDLE_FRAC))
