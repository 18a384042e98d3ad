import os

import numpy as np
import pytest

from model import air, channel, estimator

LEVEL = 3000.0                          # rms of one H entry in bin LSB
BACKOFF = 32                            # window start ahead of the first path


def response(profile, seed):
    h = channel.Channel(profile, 30.0, seed).frequency_response(0.0)
    delay = np.exp(-2j * np.pi * air.BIN_OF_USED * BACKOFF / air.NFFT)
    return h * delay[:, None, None] * LEVEL


def received(rng, h, x, snr_db=30.0, noise=True):
    """Natural-order integer bins (2, 2048) for transmit values x (1536, 2)."""
    used = np.einsum("urt,ut->ru", h, x)
    y = np.zeros((2, air.NFFT), dtype=complex)
    y[:, air.FFT_INDEX_OF_USED] = used
    if noise:
        sigma = np.sqrt(np.mean(np.abs(used) ** 2, axis=1, keepdims=True)) * 10 ** (-snr_db / 20)
        y += sigma * (rng.standard_normal(y.shape) + 1j * rng.standard_normal(y.shape)) / np.sqrt(2)
    return np.round(y.real) + 1j * np.round(y.imag)


def training(rng, h, **kwargs):
    p = air.P / np.sqrt(2)
    return (received(rng, h, np.stack([p, p], 1), **kwargs),
            received(rng, h, np.stack([p, -p], 1), **kwargs))


def data(rng, h):
    x = air.qam_map(rng.integers(0, 2, (air.NUSED, 2, 4)), air.MOD_QAM16)
    return received(rng, h, x)


# H WORD
def test_pack_round_trip():
    rng = np.random.default_rng(3)
    mant = rng.integers(-4096, 4096, 8)
    word = estimator.pack_h(mant, 5)
    assert word < (1 << estimator.H_BITS)
    back, exponent, value = estimator.unpack_h(word)
    assert np.array_equal(back, mant) and exponent == 5
    assert value[1, 0] == (mant[4] + 1j * mant[5]) * 32


def test_exponent_fits_largest_entry():
    h = np.zeros((air.NUSED, 2, 2), dtype=complex)
    h[0, 0, 0] = 4095
    h[1, 1, 1] = -4097j
    h[2, 0, 1] = 131071
    words, values = estimator.format_h(h)
    assert estimator.unpack_h(words[0])[1] == 0
    assert estimator.unpack_h(words[1])[1] == 1
    assert estimator.unpack_h(words[2])[1] == 5
    assert values[2, 0, 1] == 4096 * 32 - 32 or values[2, 0, 1] == 4095 * 32


# TRAINING DETECTION
@pytest.mark.parametrize("profile", ["pedb", "veha"])
def test_metric_separates_training_and_data(profile):
    rng = np.random.default_rng(11)
    h = response(profile, 5)
    t1, t2 = training(rng, h)
    d = data(rng, h)
    for y in (t1, t2):
        for a in range(2):
            assert estimator.training_metric(estimator.ls_product(y[a], True)) > 2 * estimator.THRESHOLD
    for a in range(2):
        assert estimator.training_metric(estimator.ls_product(d[a], True)) < estimator.THRESHOLD // 4


def test_metric_rejects_silence():
    z = estimator.ls_product(np.zeros(air.NFFT, dtype=complex), True)
    assert estimator.training_metric(z) == 0


# FRAME AUTHORITY
def run_frames(kinds, n=3, seed=2):
    rng = np.random.default_rng(seed)
    h = response("pedb", 9)
    model = estimator.EstimatorModel(2, fixed=True, smoothing=False)
    events = []
    for i, kind in enumerate(kinds):
        if kind == "t1":
            y = training(rng, h)[0]
        elif kind == "t2":
            y = training(rng, h)[1]
        else:
            y = data(rng, h)
        events += model.push((200 + i) & 0xFF, y[0], y[1], n, 3)
    return events


def test_frames_and_headers():
    kinds = ["d", "t2", "d"] + ["t1", "t2", "d", "d", "d"] * 2
    events = run_frames(kinds)
    syncs = [e for e in events if e[0] == "sync"]
    assert syncs == [("sync", 203, 3), ("sync", 208, 3)]
    assert sum(e[0] == "h" for e in events) == 2
    data_events = [e for e in events if e[0] == "cls" and e[2]]
    assert [e[1] for e in data_events] == [205, 206, 207, 210, 211, 212]
    for k, e in enumerate(data_events):
        header = e[3]
        assert header >> 30 == 2 and (header >> 28) & 3 == 3
        assert (header >> 22) & 63 == 2 + k % 3
        assert (header >> 8) & 0x3FFF == k // 3
        assert header & 0xFF == 0


def test_lost_training_drops_frame_and_reacquires():
    kinds = ["t1", "t2", "d", "d", "d", "d", "t2", "d", "d", "d", "t1", "t2", "d"]
    events = run_frames(kinds)
    data_seq = [e[1] for e in events if e[0] == "cls" and e[2]]
    assert data_seq == [202, 203, 204, 212]
    frames = [(e[3] >> 8) & 0x3FFF for e in events if e[0] == "cls" and e[2]]
    assert frames == [0, 0, 0, 1]
    every = [e[1] for e in events if e[0] == "cls"]
    assert every == [(200 + i) & 0xFF for i in range(len(kinds))]


def test_sequence_wraps():
    kinds = ["t1", "t2", "d", "d", "d"] * 2
    rng = np.random.default_rng(4)
    h = response("veha", 4)
    model = estimator.EstimatorModel(0, fixed=True, smoothing=False)
    seqs = []
    for i, kind in enumerate(kinds):
        y = training(rng, h)[0 if kind == "t1" else 1] if kind != "d" else data(rng, h)
        for e in model.push((253 + i) & 0xFF, y[0], y[1], 3, 0):
            if e[0] == "sync":
                seqs.append(e[1])
    assert seqs == [253, 2]


# SMOOTHING
def test_bridge_recurrence():
    # third differences of 92682 (1536 j^2 - 2 j^3), as the RTL steps them
    f, d1, d2 = 0, 1534 * 92682, 3060 * 92682
    steps = []
    for _ in range(511):
        f += d1
        d1 += d2
        d2 -= 12 * 92682
        steps.append((f + (1 << 26)) >> 27)
    assert np.array_equal(steps, estimator.SMOOTHSTEP)
    assert estimator.SMOOTHSTEP.max() < 92682
    assert abs(estimator.SMOOTHSTEP[255] - 92682 // 2) <= 1


def test_flat_channel_without_noise():
    # DC hole and guard edges must not leak: flat H = 1 in the H scale
    rng = np.random.default_rng(1)
    h = np.zeros((air.NUSED, 2, 2), dtype=complex)
    h[:, 0, 0] = h[:, 1, 1] = LEVEL
    t1, t2 = training(rng, h, noise=False)
    raw, smooth = estimator.estimate_pair(t1, t2, fixed=False)
    error = np.abs(smooth - h).max() / LEVEL
    assert error < 0.02


@pytest.mark.parametrize("profile", ["pedb", "veha"])
@pytest.mark.parametrize("fixed", [False, True])
def test_smoothed_no_worse_than_raw_on_any_bin(profile, fixed):
    rng = np.random.default_rng(21)
    trials = 60
    raw_error = np.zeros(air.NUSED)
    smooth_error = np.zeros(air.NUSED)
    for trial in range(trials):
        h = response(profile, 100 + trial)
        t1, t2 = training(rng, h)
        raw, smooth = estimator.estimate_pair(t1, t2, fixed=fixed)
        raw_error += np.sum(np.abs(raw - h) ** 2, axis=(1, 2))
        smooth_error += np.sum(np.abs(smooth - h) ** 2, axis=(1, 2))
    # outer bins are raw, so they tie up to the rounding of the H word
    worst = 10 * np.log10(smooth_error / raw_error).max()
    assert worst < 0.05, "smoothed is %.2f dB worse than raw on some bin" % worst
    gain = 10 * np.log10(smooth_error.sum() / raw_error.sum())
    assert gain < -4.0


def test_offset_table_in_rtl_is_current():
    path = os.path.join(os.path.dirname(__file__), "..", "..", "rtl", "est_bias_rom.sv")
    with open(path) as f:
        assert f.read() == estimator.bias_rom_sv()


def test_forward_offset_model_matches_core():
    # mean forward-pass error of the core against exact arithmetic, noise taps
    rng = np.random.default_rng(2)
    trials = 40
    error = np.zeros(air.NFFT, dtype=complex)
    for _ in range(trials):
        taps = np.zeros(air.NFFT, dtype=complex)
        taps[estimator.WINDOW] = np.round(rng.normal(0, 800, 512)) + 1j * np.round(rng.normal(0, 800, 512))
        fixed = estimator.transform(taps, False, True)
        exact = np.fft.fft(taps) / 2 ** sum(estimator.CORE_SHIFTS)
        error += fixed - exact
    expected = estimator._expected_offset(estimator.WINDOW.astype(float))
    residual = error / trials - expected
    assert np.abs(expected).max() > 5.0
    assert np.sqrt(np.mean(np.abs(residual) ** 2)) < 0.3


def test_fixed_follows_float():
    rng = np.random.default_rng(8)
    h = response("pedb", 77)
    t1, t2 = training(rng, h)
    _, smooth_float = estimator.estimate_pair(t1, t2, fixed=False)
    _, smooth_fixed = estimator.estimate_pair(t1, t2, fixed=True)
    ratio = np.sum(np.abs(smooth_fixed - smooth_float) ** 2) / np.sum(np.abs(h) ** 2)
    assert 10 * np.log10(ratio) < -45.0


@pytest.mark.parametrize("level", [3000.0, 20000.0])
def test_fixed_follows_float_on_flat_channel(level):
    # a flat channel puts the whole inverse pass into one tap, the core's worst case
    rng = np.random.default_rng(4)
    h = np.zeros((air.NUSED, 2, 2), dtype=complex)
    h[:, 0, 0] = h[:, 1, 1] = level
    h[:, 0, 1] = h[:, 1, 0] = level * (0.5 + 0.5j)
    t1, t2 = training(rng, h, noise=False)
    _, smooth_float = estimator.estimate_pair(t1, t2, fixed=False)
    _, smooth_fixed = estimator.estimate_pair(t1, t2, fixed=True)
    ratio = np.sum(np.abs(smooth_fixed - smooth_float) ** 2) / np.sum(np.abs(smooth_float) ** 2)
    assert 10 * np.log10(ratio) < -45.0


def test_model_and_reference_share_api():
    rng = np.random.default_rng(6)
    h = response("veha", 12)
    t1, t2 = training(rng, h)
    fixed = estimator.EstimatorModel(1, fixed=True)
    ref = estimator.EstimatorModel(1, fixed=False)
    out = []
    for model in (fixed, ref):
        model.push(10, t1[0], t1[1], 4, 2)
        out.append(model.push(11, t2[0], t2[1], 4, 2))
    assert [e[0] for e in out[0]] == [e[0] for e in out[1]] == ["sync", "cls", "h"]
    assert out[0][2][1].shape == out[1][2][1].shape == (air.NUSED, 2, 2)
    error = np.sum(np.abs(out[0][2][1] - out[1][2][1]) ** 2) / np.sum(np.abs(h) ** 2)
    assert 10 * np.log10(error) < -45.0
