import math
import pathlib

import numpy as np
import pytest

from model import air, channel, tracker, tx

SYMBOL_SECONDS = air.NSYM / air.BASEBAND_RATE
Y_RMS = 7400.0              # bin level for a 400 LSB rms converter input


# FREQUENCY-DOMAIN SECTOR
def sector_symbols(profile="pedb", modulation="qam256", n_data=12, seed=1, snr_db=30.0,
                   cfo_bins=0.0, sco_ppm=0.0, doppler_hz=channel.DOPPLER_HZ, estimate_db=9.0):
    """Data symbols through a 2x2 channel, as natural-order integer bins.

    Carrier and sample-clock offsets appear as a common phase and a phase slope
    that grow from symbol to symbol. The estimate handed to the tracker is the
    channel at training time plus noise estimate_db below the receiver noise.
    """
    rng = np.random.default_rng(seed)
    link = channel.Channel(profile, snr_db, seed, doppler_hz=doppler_hz)
    gain = Y_RMS / np.sqrt(2.0)
    code = tx.modulation_code(modulation)
    points = tx.random_points(rng, modulation, n_data)
    used = tx.data_bins(points)
    k = air.BIN_OF_USED
    noise_var = Y_RMS ** 2 / 10 ** (snr_db / 10)

    def drift(n):
        turns = cfo_bins * n * air.NSYM / air.NFFT + sco_ppm * 1e-6 * n * air.NSYM * k / air.NFFT
        return np.exp(2j * np.pi * turns)

    train = 0.5
    h_train = gain * link.frequency_response(train * SYMBOL_SECONDS) * drift(train)[:, None, None]
    est_noise = (rng.standard_normal(h_train.shape) + 1j * rng.standard_normal(h_train.shape))
    h_est = h_train + est_noise * np.sqrt(noise_var / 2 / 10 ** (estimate_db / 10))

    symbols = []
    for n in range(n_data):
        t = 2 + n
        h = gain * link.frequency_response(t * SYMBOL_SECONDS) * drift(t)[:, None, None]
        y = np.einsum("kba,ka->kb", h, used[n])
        y = y + (rng.standard_normal(y.shape) + 1j * rng.standard_normal(y.shape)) * np.sqrt(noise_var / 2)
        bins = np.zeros((2, air.NFFT), dtype=complex)
        bins[:, air.FFT_INDEX_OF_USED] = y.T
        bins = np.clip(np.rint(bins.real), -131072, 131071) + 1j * np.clip(np.rint(bins.imag), -131072, 131071)
        symbols.append(bins)
    header = (0 << 30) | (code << 28) | (12 << 8)
    return tracker.quantize_h(h_est), symbols, points, header


def run(model, h, symbols, header):
    model.set_h(h)
    out = []
    for n, bins in enumerate(symbols):
        model.push(n, bins[0], bins[1])
        out.extend(model.classify(n, True, header | ((n + 2) << 22)))
    return out


def evm_db(out, points, skip=0):
    """Error power over all values, both models clipped to the s12 output range."""
    values = np.stack([data for _, data in out])[skip:]
    values = (np.clip(values.real, -2048, 2047) + 1j * np.clip(values.imag, -2048, 2047)) / 1024.0
    error = values - points[skip:]
    return 10 * np.log10(np.mean(np.abs(error) ** 2))


# FORMATS
def test_h_word_round_trip():
    rng = np.random.default_rng(5)
    mantissa = rng.integers(-4096, 4096, (2, 2)) + 1j * rng.integers(-4096, 4096, (2, 2))
    word = tracker.pack_h_word(mantissa, 11)
    assert word < 1 << 108
    back, exponent = tracker.unpack_h_word(word)
    assert exponent == 11
    assert np.array_equal(back, mantissa)
    assert (word >> 95) & 0x1FFF == int(mantissa[0, 0].real) & 0x1FFF


def test_inverse_accuracy():
    rng = np.random.default_rng(7)
    m = rng.integers(-4000, 4000, (500, 2, 2)) + 1j * rng.integers(-4000, 4000, (500, 2, 2))
    wr, wi, f, clamp = tracker.invert(m.real.astype(np.int64), m.imag.astype(np.int64))
    w = (wr + 1j * wi) * 2.0 ** -(f + 11)[:, None, None]
    product = np.einsum("kab,kbc->kac", w, m)
    good = ~clamp
    assert good.sum() > 450
    error = np.abs(product[good] - np.eye(2)).max(axis=(1, 2))
    cond = np.linalg.cond(m[good])
    assert np.all(error < 2e-3 * cond)


# EVM AGAINST THE FLOAT REFERENCE
@pytest.mark.parametrize("profile", ["pedb", "veha"])
def test_evm_fixed_within_half_db(profile):
    fixed_db, float_db = [], []
    for seed in (1, 2, 3):
        h, symbols, points, header = sector_symbols(profile, "qam256", n_data=8, seed=seed,
                                                    cfo_bins=0.002, sco_ppm=2.0)
        fixed_db.append(evm_db(run(tracker.TrackerModel(0, fixed=True), h, symbols, header), points))
        float_db.append(evm_db(run(tracker.TrackerModel(0, fixed=False), h, symbols, header), points))
    gap = 10 * np.log10(np.mean(10 ** (np.array(fixed_db) / 10)) / np.mean(10 ** (np.array(float_db) / 10)))
    assert abs(gap) < 0.5, (fixed_db, float_db)


# PILOT CORRECTION (R5)
def offset_case(correction):
    h, symbols, points, header = sector_symbols("veha", "qam64", n_data=16, seed=11,
                                                cfo_bins=0.01, sco_ppm=5.0)
    model = tracker.TrackerModel(0, fixed=True, pilot_correction=correction)
    return evm_db(run(model, h, symbols, header), points, skip=8)


def test_pilot_correction_removes_offsets():
    h, symbols, points, header = sector_symbols("veha", "qam64", n_data=16, seed=11)
    clean = evm_db(run(tracker.TrackerModel(0, fixed=True), h, symbols, header), points, skip=8)
    corrected = offset_case(True)
    assert corrected < clean + 1.0, (corrected, clean)


def test_offsets_break_equalizer_without_correction():
    assert offset_case(False) > -15.0


# DECISION-DIRECTED TRACKING
def tracking_case(tracking):
    """Median error of the last ten symbols of a 46-symbol frame, 10 Hz Doppler."""
    h, symbols, points, header = sector_symbols("pedb", "qam16", n_data=46, seed=3, doppler_hz=10.0)
    model = tracker.TrackerModel(0, fixed=True, tracking=tracking)
    values = np.stack([data for _, data in run(model, h, symbols, header)])[-10:] / 1024.0
    return 10 * np.log10(np.median(np.abs(values - points[-10:]) ** 2))


def test_tracking_follows_slow_channel():
    assert tracking_case(True) < -19.0


def test_channel_drift_without_tracking_degrades():
    assert tracking_case(False) > tracking_case(True) + 6.0


# NEAR-SINGULAR BIN
def test_near_singular_bin_saturates_cleanly():
    h, symbols, points, header = sector_symbols("pedb", "qpsk", n_data=3, seed=31)
    mantissa, exponent = h
    mantissa = mantissa.copy()
    for u in (101, 102):
        mantissa[u, :, 1] = mantissa[u, :, 0] + 1                  # rank one plus one LSB
    mantissa[103] = 0                                               # exactly singular
    model = tracker.TrackerModel(0, fixed=True)
    out = run(model, (mantissa, exponent), symbols, header)
    assert len(out) == 3
    for hdr, data in out:
        for part in (data.real, data.imag):
            assert np.all((part >= -2048) & (part <= 2047))
        assert hdr & tracker.HEADER_W_CLAMP
    good = np.ones(air.NDATA, bool)
    data_index = {u: i for i, u in enumerate(air.DATA_USED)}
    for u in (101, 102, 103):
        good[data_index[u]] = False

    # bins are independent apart from the pilot fit, so the others are untouched
    reference = run(tracker.TrackerModel(0, fixed=True), h, symbols, header)
    for (_, data), (_, expected) in zip(out, reference):
        assert np.array_equal(data[good], expected[good])


# STORE AND HEADER
def test_overrun_drops_and_flags():
    h, symbols, points, header = sector_symbols("flat", "qpsk", n_data=3, seed=41)
    model = tracker.TrackerModel(0, fixed=True)
    model.set_h(h)
    for n in range(3):
        model.push(n, symbols[n][0], symbols[n][1])
    assert model.overruns == 1
    assert model.classify(2, True, header) == []
    hdr, _ = model.classify(0, True, header)[0]
    assert hdr & tracker.HEADER_OVERRUN
    assert hdr & tracker.HEADER_NEW_H
    hdr, _ = model.classify(1, True, header)[0]
    assert not hdr & (tracker.HEADER_OVERRUN | tracker.HEADER_NEW_H)


def test_non_data_symbol_frees_slot():
    h, symbols, points, header = sector_symbols("flat", "qpsk", n_data=3, seed=42)
    model = tracker.TrackerModel(0, fixed=True)
    model.set_h(h)
    model.push(0, symbols[0][0], symbols[0][1])
    assert model.classify(0, False, 0) == []
    model.push(1, symbols[1][0], symbols[1][1])
    model.push(2, symbols[2][0], symbols[2][1])
    assert model.overruns == 0


def test_words_and_pairs_agree():
    h, symbols, points, header = sector_symbols("veha", "qam64", n_data=2, seed=51)
    words = [tracker.pack_h_word(h[0][u], h[1][u]) for u in range(air.NUSED)]
    a = run(tracker.TrackerModel(0, fixed=True), h, symbols, header)
    b = run(tracker.TrackerModel(0, fixed=True), words, symbols, header)
    for (ha, da), (hb, db) in zip(a, b):
        assert ha == hb and np.array_equal(da, db)


def test_rtl_tables_match_model(tmp_path):
    path = tmp_path / "trk_tables.sv"
    tracker.write_rtl_tables(path)
    committed_path = pathlib.Path(__file__).resolve().parents[2] / "rtl" / "trk_tables.sv"
    with open(path) as fresh, open(committed_path) as committed:
        assert fresh.read() == committed.read()


# NOISE FIELD
def reference_log(p):
    if p == 0:
        return 0
    n = p.bit_length() - 1
    x = (p >> (n - 5)) & 31 if n >= 5 else (p << (5 - n)) & 31
    return 256 * n + int(round(256 * math.log2(1 + (x + 0.5) / 32)))


FOLD_CODES = {air.MOD_QPSK: 46, air.MOD_QAM16: 39, air.MOD_QAM64: 33, air.MOD_QAM256: 27}


def reference_code(state, modulation):
    code = min(max((3 * state - 6912) // 256, 0), 62)
    return 62 if code >= FOLD_CODES[modulation] else code


class ReferenceField:
    """The noise field with Python integers, one bin and layer at a time."""

    def __init__(self):
        self.count = 0
        self.modulation = None
        self.state = [[0, 0] for _ in range(air.NDATA)]

    def step(self, data, modulation, zero):
        self.count += 1
        if self.modulation is not None and modulation != self.modulation:
            self.count = 1
        self.modulation = modulation
        c = self.count
        k = [0, 1, 2, 2, 3, 3, 3, 3][c - 1] if c <= 8 else 4
        h = 1 << (k - 1) if k else 0
        codes = np.zeros((air.NDATA, 2), dtype=np.int64)
        gain = tracker.SLICE_GAIN[modulation]
        top = tracker.LEVEL_MAX[modulation]
        unit = tracker.LEVEL_UNIT[modulation]
        for n in range(air.NDATA):
            for layer in range(2):
                v = self.state[n][layer]
                codes[n, layer] = 63 if c <= 8 or zero[n] else reference_code(v, modulation)
                if zero[n]:
                    self.state[n][layer] = 8191
                    continue
                error = []
                for part in (int(data[n, layer].real), int(data[n, layer].imag)):
                    level = min(max(2 * ((part * gain) >> 20) + 1, -top), top)
                    error.append(min(max(16 * part - level * unit, -32768), 32767))
                p = error[0] ** 2 + error[1] ** 2
                self.state[n][layer] = v + (reference_log(p) - v + h) // (1 << k)
        return codes


def w_zero_bins(model):
    if not model.fixed:
        return np.all(model.w == 0, axis=(1, 2))[air.DATA_USED]
    zero = np.all((model.wr == 0) & (model.wi == 0), axis=(1, 2))
    return zero[air.DATA_USED]


def test_log_table_hand_values():
    assert len(tracker.LOG_TABLE) == 32
    assert tracker.LOG_TABLE[0] == 6                # 256 log2(1 + 0.5 / 32) = 5.73
    assert tracker.LOG_TABLE[16] == 154             # 256 log2(1.515625) = 153.58
    assert tracker.LOG_TABLE[31] == 253             # 256 log2(1.984375) = 253.10
    p = [0, 1, 2, 3, 1000, (1 << 31) - 1]
    assert list(tracker.noise_log(p)) == [0, 6, 262, 410, 2551, 7933]
    # worst case exactly at a power of two, 6 / 256 = 0.0234 octaves
    values = np.random.default_rng(61).integers(1, 1 << 31, 5000)
    error = tracker.noise_log(values) - 256 * np.log2(values)
    assert np.max(np.abs(error)) <= 6
    assert list(tracker.noise_log([1 << n for n in range(31)])) == [256 * n + 6 for n in range(31)]
    assert list(tracker.noise_log(values[:200])) == [reference_log(int(v)) for v in values[:200]]


def test_code_formula_hand_values():
    states = [0, 2304, 2389, 2390, 4608, 4693, 4694, 7935, 8191]
    assert list(tracker.noise_code(states)) == [0, 0, 0, 1, 27, 27, 28, 62, 62]
    assert tracker.noise_code_db(54) == 0.0
    assert tracker.noise_code_db(0) == pytest.approx(-54.19, abs=0.01)
    assert tracker.noise_code_db(62) == pytest.approx(8.03, abs=0.01)


def test_fast_start_weights():
    assert [tracker.noise_shift(c) for c in range(1, 13)] == [0, 1, 2, 2, 3, 3, 3, 3, 4, 4, 4, 4]
    assert tracker.noise_shift(1000) == 4
    assert [tracker.noise_shift(c, 5) for c in (8, 9, 16, 17, 40)] == [3, 4, 4, 5, 5]


def test_fast_start_hand_values():
    """Error powers 2^20, 2^10, 2^16, 2^16, then 2^12 from the ninth symbol on, in every bin."""
    model = tracker.TrackerModel(0, fixed=True)
    states = []
    for c in range(1, 11):
        exponent = {1: 20, 2: 10, 3: 16, 4: 16}.get(c, 12 if c >= 9 else 16)
        s = np.full((air.NDATA, 2), 1 << (exponent // 2 - 4), dtype=np.int64)
        model._noise_fixed(s, 0 * s, 0 * s, 0 * s, air.MOD_QPSK)
        assert np.all(model.noise_state == model.noise_state[0, 0])
        states.append(int(model.noise_state[0, 0]))
    # 5126 + floor((2566 - 5126 + 1) / 2) = 3846, the mean of the first two
    assert states[:4] == [5126, 3846, 3910, 3958]
    # shift 3 for c = 5 to 8, then 4
    expected = states[3]
    for c in range(5, 11):
        level, k = (3078, 4) if c >= 9 else (4102, 3)
        expected += (level - expected + (1 << (k - 1))) >> k
        assert states[c - 1] == expected


def noise_run(model, h, symbols, header, reference=None, h_later=None, later_at=None, modulations=None):
    model.set_h(h)
    codes = []
    for n, bins in enumerate(symbols):
        if h_later is not None and n == later_at:
            model.set_h(h_later)
        zero = w_zero_bins(model)
        model.push(n, bins[0], bins[1])
        if modulations is not None:
            header = (header & ~(3 << 28)) | (modulations[n] << 28)
        (hdr, data, field), = model.classify(n, True, header | ((n + 2) << 22))
        if reference is not None:
            assert np.array_equal(field, reference.step(data, tracker.header_modulation(hdr), zero)), n
        codes.append(field)
    return codes


def test_noise_field_bit_exact():
    h, symbols, points, header = sector_symbols("veha", "qam64", n_data=20, seed=71)
    mantissa, exponent = h
    mantissa = mantissa.copy()
    mantissa[200] = 0
    h2, _, _, _ = sector_symbols("veha", "qam64", n_data=1, seed=72)
    model = tracker.TrackerModel(0, fixed=True, noise=True)
    codes = noise_run(model, (mantissa, exponent), symbols, header, ReferenceField(), h2, 12)
    assert all(np.all(c == 63) for c in codes[:8])
    assert np.sum(codes[8] == 63) == 2              # the zeroed bin only
    assert np.all(codes[12] < 63)                   # a new estimate keeps the average
    values = np.concatenate(codes[8:]).ravel()
    assert np.any(values == 62) and not np.any((values >= 33) & (values < 62))
    assert len({int(c) for c in values}) > 10


def test_noise_field_bit_exact_across_modulations():
    h, symbols, points, header = sector_symbols("pedb", "qam16", n_data=22, seed=76)
    modulations = [air.MOD_QAM16] * 11 + [air.MOD_QAM256] * 11
    model = tracker.TrackerModel(0, fixed=True, noise=True)
    codes = noise_run(model, h, symbols, header, ReferenceField(), modulations=modulations)
    assert np.all(codes[9] < 63) and np.all(codes[10] < 63)
    assert all(np.all(c == 63) for c in codes[11:19])
    assert np.all(codes[19] < 63)
    assert np.max(codes[19]) == 62 and np.max(codes[19][codes[19] < 62]) < 27


def test_fold_codes():
    assert tracker.NOISE_FOLD == [46, 39, 33, 27]
    assert [round(tracker.noise_fold_db(m), 1) for m in range(4)] == [-7.8, -14.8, -21.0, -27.1]
    zero = np.zeros((4, 1), dtype=bool)
    for modulation, fold in enumerate(tracker.NOISE_FOLD):
        # lowest state of code F, and one below it
        top = -(-(256 * fold + 6912) // 3)
        states = np.array([[top - 1], [top], [8191], [0]])
        assert tracker.noise_code(states[:2]).ravel().tolist() == [fold - 1, fold]
        codes = tracker.noise_field(states, 9, zero, modulation).ravel().tolist()
        assert codes == [fold - 1, 62, 62, 0]
        assert np.all(tracker.noise_field(states, 8, zero, modulation) == 63)
        # code F is within half a code of the fold level, as a variance
        assert abs(tracker.noise_code_db(fold) - tracker.noise_fold_db(modulation)) < 0.5
        assert list(tracker.noise_fold(np.array([fold - 0.51, fold - 0.5, np.nan]), modulation)) == [False, True, False]


def test_noise_code_63_rules():
    h, symbols, points, header = sector_symbols("pedb", "qpsk", n_data=36, seed=73)
    mantissa, exponent = h
    singular = mantissa.copy()
    singular[301] = 0
    index = int(np.flatnonzero(air.DATA_USED == 301)[0])

    # the first eight symbols after a reset carry none
    model = tracker.TrackerModel(0, fixed=True, noise=True)
    codes = noise_run(model, h, symbols[:10], header)
    assert all(np.all(c == 63) for c in codes[:8])
    assert np.all(codes[8] < 63) and np.all(codes[9] < 63)

    # a clamp after the count has run sets the state high in every symbol
    codes = noise_run(model, (singular, exponent), symbols[10:13], header)
    assert all(np.all(c[index] == 63) and np.sum(c == 63) == 2 for c in codes)
    assert np.all(model.noise_state[index] == tracker.NOISE_STATE_MAX)

    # out of the clamp it starts from the top, is sent as 62 while at or above the fold code, then falls
    codes = noise_run(model, h, symbols[13:], header)
    assert np.all(codes[0][index] == 62)
    assert np.all(codes[0] < 63)
    falling = np.array([c[index] for c in codes])
    assert np.all(falling[-1] < 46) and np.all(np.diff(falling[falling < 62], axis=0) <= 1)

    # a reset starts the count again
    fresh = tracker.TrackerModel(0, fixed=True, noise=True)
    codes = noise_run(fresh, h, symbols[:9], header)
    assert all(np.all(c == 63) for c in codes[:8]) and np.all(codes[8] < 63)


def test_modulation_change_restarts_the_count():
    h, symbols, points, header = sector_symbols("pedb", "qpsk", n_data=20, seed=77)
    modulations = [air.MOD_QAM256] * 10 + [air.MOD_QPSK] * 10
    for fixed in (True, False):
        model = tracker.TrackerModel(0, fixed=fixed, noise=True)
        codes = noise_run(model, h, symbols, header, modulations=modulations)
        none = [bool(np.all((c == 63) if fixed else np.isnan(c))) for c in codes]
        assert none == [True] * 8 + [False] * 2 + [True] * 8 + [False] * 2, fixed
        assert model.noise_count == 10

    # the same modulation in the header keeps the count
    model = tracker.TrackerModel(0, fixed=True, noise=True)
    codes = noise_run(model, h, symbols, header, modulations=[air.MOD_QPSK] * 20)
    assert all(np.all(c < 63) for c in codes[8:]) and model.noise_count == 20


def test_forced_clamp():
    h, symbols, points, header = sector_symbols("pedb", "qpsk", n_data=12, seed=78)
    forced = air.DATA_USED[[0, 700]]
    for fixed in (True, False):
        model = tracker.TrackerModel(0, fixed=fixed, noise=True, forced_clamp={0: forced})
        out = run(model, h, symbols[:10], header)
        data = np.stack([entry[1] for entry in out])
        assert np.all(data[:, [0, 700]] == 0)
        assert np.all(np.abs(data[:, 1]) > 0)
        assert all(entry[0] & tracker.HEADER_W_CLAMP for entry in out)
        field = out[9][2]
        none = (field == 63) if fixed else np.isnan(field)
        assert np.all(none[[0, 700]]) and np.sum(none) == 4
        assert np.all(model.noise_state[[0, 700]] == tracker.NOISE_STATE_MAX)

        # the next H load has no forced bin
        out = run(model, h, symbols[10:], header)
        assert not out[0][0] & tracker.HEADER_W_CLAMP
        field = out[0][2]
        if fixed:
            assert np.all(field[[0, 700]] == 62)
        else:
            expected = (3.0 * tracker.NOISE_STATE_MAX - tracker.NOISE_OFFSET_FLOAT) / 256.0
            assert np.allclose(field[[0, 700]], expected)
            assert np.all(tracker.noise_fold(field[[0, 700]], air.MOD_QPSK))


def test_noise_flag_keeps_outputs():
    h, symbols, points, header = sector_symbols("pedb", "qam256", n_data=3, seed=74)
    plain = run(tracker.TrackerModel(0, fixed=True), h, symbols, header)
    noisy = run(tracker.TrackerModel(0, fixed=True, noise=True), h, symbols, header)
    assert all(len(entry) == 2 for entry in plain)
    for (ha, da), (hb, db, codes) in zip(plain, noisy):
        assert ha == hb and np.array_equal(da, db) and codes.shape == (air.NDATA, 2)


def test_float_field_follows_fixed():
    h, symbols, points, header = sector_symbols("pedb", "qpsk", n_data=16, seed=75)
    fixed = run(tracker.TrackerModel(0, fixed=True, noise=True), h, symbols, header)
    exact = run(tracker.TrackerModel(0, fixed=False, noise=True), h, symbols, header)
    assert all(np.all(np.isnan(e[2])) for e in exact[:8]) and not np.any(np.isnan(exact[8][2]))
    gaps = []
    for f, e in zip(fixed[9:], exact[9:]):
        kept = (f[2] < 62) & ~tracker.noise_fold(e[2], air.MOD_QPSK)
        gaps.append(f[2][kept] - e[2][kept])
    gap = np.concatenate(gaps)
    assert gap.size > 0.98 * 7 * air.NDATA * 2
    assert abs(np.mean(gap)) < 0.2 and np.std(gap) < 0.6, (np.mean(gap), np.std(gap))


def test_chain_modulation_schedule():
    from model import chain
    schedule = ["qam256", "qpsk"]
    uplink = chain.Uplink("pedb", schedule, n_data=10, frames=2, seed=5)
    assert np.allclose(np.abs(np.asarray(uplink.sent.points[10:]).real), np.sqrt(0.5))
    receiver = chain.SectorChain(0, 10, schedule, True, tracker_options={"noise": True})
    out = receiver.run(uplink.converter, uplink)
    assert [chain.header_fields(header)["modulation"] for header, _ in out] == [3] * 10 + [0] * 10
    error = np.abs(np.stack([data for _, data in out[10:]]) - np.asarray(uplink.sent.points[10:])) ** 2
    assert 10 * np.log10(np.mean(error)) < -12
    none = [bool(np.all(codes == 63)) for codes in receiver.noise]
    assert none == [True] * 8 + [False] * 2 + [True] * 8 + [False] * 2


# CLIPPED BIT
def saturated(data):
    """Some value at the s12 limits, which only saturation gives on a flat channel at these levels."""
    parts = np.concatenate([data.real.ravel(), data.imag.ravel()])
    return bool(np.any((parts == 2047) | (parts == -2048)))


def test_clipped_bit_follows_previous_data_symbol():
    # Frames of two QPSK data symbols, each frame with a new estimate from a
    # training pair at the normal level. The data of the first two frames is
    # three times stronger than the training, so it saturates.
    gains = [3.0, 3.0, 1.0, 1.0]
    h, symbols, points, header = sector_symbols("flat", "qpsk", n_data=2 * len(gains), seed=81)
    model = tracker.TrackerModel(0, fixed=True)
    out = []
    for frame, gain in enumerate(gains):
        model.set_h(h)
        for n in range(2):
            seq = 2 * frame + n
            bins = symbols[seq] * gain
            bins = np.clip(np.rint(bins.real), -131072, 131071) + 1j * np.clip(np.rint(bins.imag), -131072, 131071)
            model.push(seq, bins[0], bins[1])
            out.extend(model.classify(seq, True, header | ((n + 2) << 22)))
    assert len(out) == 2 * len(gains)

    clipped = [saturated(data) for _, data in out]
    assert clipped == [True] * 4 + [False] * 4
    for _, data in out[4:]:
        assert np.max(np.abs(np.concatenate([data.real.ravel(), data.imag.ravel()]))) < 1500

    # bit 2 reports the data symbol before, across the new estimate of a frame (bit 3)
    assert [bool(hdr >> 2 & 1) for hdr, _ in out] == [False] + clipped[:-1]
    assert [bool(hdr >> 3 & 1) for hdr, _ in out] == [True, False] * len(gains)
