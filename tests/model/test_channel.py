import numpy as np
import pytest

from model import adc, air, channel, tx


def db(x):
    return 10 * np.log10(x)


def used_bins(samples, start):
    """Used bins (1536, 2) of the 2,048 samples from start, transmit scale."""
    spectrum = np.fft.fft(samples[start:start + air.NFFT], axis=0) / tx.TIME_SCALE
    return spectrum[air.FFT_INDEX_OF_USED]


def response_error_db(link, sent, received, backoff=32):
    """Worst error of Y against H X over the symbols of a static channel."""
    h = link.frequency_response(0.0)
    ramp = np.exp(2j * np.pi * air.BIN_OF_USED * backoff / air.NFFT)[:, None]
    worst = -np.inf
    for symbol in range(1, len(sent.kinds) - 1):
        start = symbol * air.NSYM + air.NCP
        x = used_bins(sent.samples, start)
        y = used_bins(received, start - backoff) * ramp
        expected = np.einsum("kba,ka->kb", h, x)
        worst = max(worst, db(np.mean(np.abs(y - expected) ** 2) / np.mean(np.abs(expected) ** 2)))
    return worst


# PROFILES
def test_profile_figures():
    delays, powers = channel.profile_taps("pedb")
    assert np.allclose(delays * 1e9 / air.BASEBAND_RATE, [0, 200, 800, 1200, 2300, 3700])
    assert np.allclose(db(powers / powers[0]), [0, -0.9, -4.9, -8.0, -7.8, -23.9])
    assert powers.sum() == pytest.approx(1.0)
    delays, powers = channel.profile_taps("veha")
    assert np.allclose(delays * 1e9 / air.BASEBAND_RATE, [0, 310, 710, 1090, 1730, 2510])
    assert np.allclose(db(powers / powers[0]), [0, -1.0, -9.0, -10.0, -15.0, -20.0])
    delays, powers = channel.profile_taps("late_main")
    assert np.allclose(delays, [0, 128])
    assert np.allclose(db(powers / powers[1]), [-10.0, 0])


def test_tap_powers_over_seeds():
    _, powers = channel.profile_taps("pedb")
    gains = np.array([channel.Channel("pedb", None, seed).gains([0.0])[0] for seed in range(300)])
    measured = np.mean(np.abs(gains) ** 2, axis=(0, 1, 2))
    assert np.allclose(measured, powers, rtol=0.15)


def test_antenna_pairs_independent():
    gains = np.array([channel.Channel("veha", None, seed).gains([0.0])[0, :, :, 0] for seed in range(400)])
    flat = gains.reshape(len(gains), 4)
    correlation = np.abs(flat.conj().T @ flat) / len(gains)
    off_diagonal = correlation[~np.eye(4, dtype=bool)]
    assert off_diagonal.max() < 0.25 * np.mean(np.diag(correlation))


# PROPAGATION
@pytest.mark.parametrize("profile", ["pedb", "veha"])
def test_static_channel_matches_response(profile):
    sent = tx.transmit("qam64", 3, 1, seed=4, lead_symbols=1)
    link = channel.Channel(profile, None, seed=9, doppler_hz=0.0)
    assert response_error_db(link, sent, link.apply(sent.samples)) < -70


def test_response_check_sees_wrong_delay():
    sent = tx.transmit("qam64", 3, 1, seed=4, lead_symbols=1)
    link = channel.Channel("pedb", None, seed=9, doppler_hz=0.0)
    received = link.apply(sent.samples)
    link.delays = link.delays + 0.5
    assert response_error_db(link, sent, received) > -30


def test_doppler_varies_within_frame():
    frame = air.N_PRODUCT + 2
    seconds = frame * air.NSYM / air.BASEBAND_RATE
    change = []
    for seed in range(50):
        link = channel.Channel("pedb", None, seed=seed, doppler_hz=4.0)
        g = link.gains([0.0, seconds])
        change.append(np.sum(np.abs(g[1] - g[0]) ** 2) / np.sum(np.abs(g[0]) ** 2))
    # 2 (1 - J0(x)) with x = 2 pi fd t, about x^2 / 2 or -20 dB over one frame
    x = 2 * np.pi * 4.0 * seconds
    expected = x ** 2 / 2
    assert db(np.mean(change)) == pytest.approx(db(expected), abs=2.0)


def test_snr_in_used_band():
    sent = tx.transmit("qam16", 6, 1, seed=1)
    link = channel.Channel("veha", 20.0, seed=5)
    clean = channel.Channel("veha", None, seed=5).apply(sent.samples)
    noise = link.apply(sent.samples) - clean
    for antenna in range(2):
        signal = np.mean(np.abs(clean[:, antenna]) ** 2)
        spectrum = np.abs(np.fft.fft(noise[:, antenna].reshape(-1, air.NFFT), axis=1)) ** 2
        in_band = np.mean(spectrum[:, air.FFT_INDEX_OF_USED]) * air.NUSED / air.NFFT ** 2
        assert db(signal / in_band) == pytest.approx(20.0, abs=0.2)


def test_carrier_offset():
    sent = tx.transmit("qpsk", 4, 1, seed=3)
    link = channel.Channel("flat", None, seed=1, doppler_hz=0.0, cfo_bins=0.37)
    y = link.apply(sent.samples)[:, 0]
    start = 3 * air.NSYM
    product = np.sum(y[start + air.NFFT:start + air.NSYM] * np.conj(y[start:start + air.NCP]))
    assert np.angle(product) / (2 * np.pi) == pytest.approx(0.37, abs=1e-3)


def test_sample_clock_offset():
    n = np.arange(40000)
    tone = np.exp(2j * np.pi * 0.1 * n)[:, None] * np.ones((1, 2))
    link = channel.Channel("flat", None, seed=1, doppler_hz=0.0, sco_ppm=200.0)
    y = link.apply(tone)[1000:-1000, 0]
    assert len(link.apply(tone)) == int(np.floor(39999 * (1 + 200e-6))) + 1
    frequency = np.angle(np.sum(y[1:] * np.conj(y[:-1]))) / (2 * np.pi)
    assert frequency == pytest.approx(0.1 / (1 + 200e-6), abs=1e-7)


# CONVERTER
def test_converter_level_and_spectrum():
    sent = tx.transmit("qam256", 4, 1, seed=6)
    samples, _ = adc.convert(sent.samples)
    assert samples.dtype == np.int64 and samples.shape == (4 * len(sent.samples), 2)
    assert samples.min() >= -2048 and samples.max() <= 2047
    assert np.sqrt(np.mean(samples.astype(float) ** 2, axis=0)) == pytest.approx([400, 400], rel=0.01)

    # 8,192-point bins are 10.9375 kHz wide, so baseband bin k lands on 2048 - k.
    # Out of band sits the prefix edges' leakage, about 46 dB down.
    spectrum = np.abs(np.fft.fft(samples[:8192 * 4, 0].reshape(4, 8192), axis=1)) ** 2
    power = spectrum.mean(0)
    in_band = power[2048 - 768:2048 + 769]
    out_band = np.concatenate([power[10:1024], power[3072:4096]])
    assert db(in_band.mean() / out_band.mean()) > 40


def test_converter_inversion():
    n = np.arange(4096)
    tone = np.exp(2j * np.pi * 0.2 * n)
    real = adc.if_samples(tone)
    peak = np.argmax(np.abs(np.fft.rfft(real[512:512 + 8192] * np.hanning(8192))))
    assert peak / 8192 == pytest.approx(0.25 - 0.2 / 4, abs=2e-4)
