import numpy as np
import pytest

import noise_reference as ref
from model import air, link, tracker, tx

Y_RMS = 7400.0
MOD_NAMES = ("qpsk", "qam16", "qam64", "qam256")


# ARITHMETIC BY HAND
def test_table():
    assert len(ref.TABLE) == 32
    assert (ref.TABLE[0], ref.TABLE[1], ref.TABLE[16], ref.TABLE[31]) == (6, 17, 154, 253)
    assert all(b > a for a, b in zip(ref.TABLE, ref.TABLE[1:]))


def test_error_saturates_to_s16():
    assert ref.sat16(16 * 2047 + 11585) == 32767
    assert ref.sat16(16 * -2048 - 11585) == -32768
    assert ref.error_power(724 + 724j, 11585 + 11585j) == 2
    assert ref.error_power(2047 - 2048j, -11585 + 11585j) == 32767 ** 2 + 32768 ** 2
    assert ref.error_power(-2048 - 2048j, 11585 + 11585j) == 1 << 31


def test_log_by_hand():
    p = [0, 1, 2, 3, 32, 33, 1000, (1 << 31) - 1, 1 << 31]
    # 1000 is 1111101000b: n = 9, x = 11110b
    assert list(ref.log_level(p)) == [0, 6, 262, 410, 1286, 1297, 9 * 256 + 247, 30 * 256 + 253, 31 * 256 + 6]
    assert max(ref.log_level(p)) < 1 << 13


def test_shift_schedule():
    assert [ref.shift_of(c) for c in range(1, 13)] == [0, 1, 2, 2, 3, 3, 3, 3, 4, 4, 4, 4]
    assert ref.shift_of(500) == 4


def test_code_by_hand():
    states = [0, 2304, 2389, 2390, 4000, 7594, 7595, 8191]
    assert list(ref.code_of(states)) == [0, 0, 0, 1, 19, 61, 62, 62]


def test_fold_by_hand():
    # V = 4607 gives code 26, V = 4608 code 27, the fold code of 256-QAM
    assert list(ref.sent_code([4607, 4608], 3)) == [26, 62]
    assert list(ref.sent_code([4607, 4608], 0)) == [26, 27]
    # each fold code F is sent as 62, F - 1 as itself
    for modulation, fold in enumerate((46, 39, 33, 27)):
        low = -(-(256 * (fold - 1) + ref.CODE_OFFSET) // 3)
        high = -(-(256 * fold + ref.CODE_OFFSET) // 3)
        assert ref.code_of(low) == fold - 1 and ref.code_of(high) == fold
        assert list(ref.sent_code([low, high], modulation)) == [fold - 1, 62]


def test_fast_start_by_hand():
    levels = [4000, 5000, 4500, 4100, 6000, 3900, 4200, 4800, 5500, 5500, 3000]
    states = [4000, 4500, 4500, 4400, 4600, 4513, 4474, 4515, 4577, 4635, 4533]
    sent = [63] * 8 + [25, 26, 27]
    field = ref.NoiseField(bins=1)
    for level, state, code in zip(levels, states, sent):
        assert field.step([[level, level]], [False])[0, 0] == code
        assert field.state[0, 0] == state


# STATED PROPERTIES
def test_log_within_stated_bound():
    # every p below 2^22, then both ends of each table interval up to 2^31
    p = np.arange(1, 1 << 22, dtype=np.int64)
    ends = [(32 + x) << (n - 5) for n in range(5, 32) for x in range(32)]
    ends += [((33 + x) << (n - 5)) - 1 for n in range(5, 31) for x in range(32)]
    p = np.concatenate([p, np.array(ends, dtype=np.int64)])
    error = np.abs(ref.log_level(p) / 256 - np.log2(p.astype(float)))
    worst = int(np.argmax(error))
    assert error[worst] <= 6 / 256 + 1e-9, f"l is {error[worst]:.5f} octave from 256 log2 p at p = {p[worst]}"


def test_code_stands_for_its_variance():
    # centre of a code's state interval, with the Gaussian mean of log2 p put back
    octaves = np.euler_gamma / np.log(2)
    for v in range(1, ref.CODE_TOP):
        centre = (256 * (v + 0.5) + ref.CODE_OFFSET) / 3
        assert ref.code_of(int(np.floor(centre))) == v
        variance = centre / 256 + octaves - 28
        assert abs(variance - (v - 54) / 3) < 0.002
    assert abs(ref.code_db(0) + 54.2) < 0.05 and abs(ref.code_db(62) - 8.0) < 0.05
    assert abs(ref.code_db(1) - ref.code_db(0) - 1.003) < 0.001


def test_fold_codes_sit_at_half_the_ceiling():
    # the interval of code F holds 1 / (2 (M - 1)), so every code above it stands for more
    for modulation, order in enumerate(ref.ORDER):
        level = np.log2(1 / (2 * (order - 1)))
        assert (ref.FOLD[modulation] - 54.5) / 3 <= level < (ref.FOLD[modulation] - 53.5) / 3


@pytest.mark.parametrize("variance_db", [-40.0, -30.0, -20.0])
def test_gaussian_steady_state(variance_db):
    bins, symbols = 20000, 60
    rng = np.random.default_rng(int(-variance_db))
    sigma = 1024.0 * np.sqrt(10 ** (variance_db / 10) / 2)
    field = ref.NoiseField(bins=bins)
    d = np.full((bins, 2), 11585 + 11585j)
    means, spreads = [], []
    for c in range(1, symbols + 1):
        noise = rng.standard_normal((bins, 2)) + 1j * rng.standard_normal((bins, 2))
        s = np.rint((d / 16).real + sigma * noise.real) + 1j * np.rint((d / 16).imag + sigma * noise.imag)
        assert np.array_equal(ref.decisions(s, 0), d)
        codes = field.symbol(s, 0, np.zeros(bins, dtype=bool))
        if c > 30:
            means.append(np.mean(ref.code_db(codes)))
            spreads.append(np.std(ref.code_db(codes)))
    # s is rounded to whole LSB, which adds 1/6 LSB^2 to the variance
    true_db = 10 * np.log10(10 ** (variance_db / 10) + 1 / 6 / 1024 ** 2)
    bias = np.mean(means) - true_db
    assert abs(bias) < 0.1, f"steady-state code {bias:+.3f} dB from the variance"
    assert 0.8 < np.mean(spreads) < 1.25, f"spread of one estimate {np.mean(spreads):.2f} dB"


# CODE 63, THE STATE AND THE COUNT
def test_clamped_bins():
    field = ref.NoiseField(bins=4)
    level = [[3000, 3000]] * 4
    for _ in range(8):
        assert np.all(field.step(level, [True, False, False, False]) == 63)
    assert list(field.state[:, 0]) == [8191, 3000, 3000, 3000]

    codes = field.step(level, [False, False, True, False])
    assert list(codes[:, 0]) == [62, 8, 63, 8]
    assert list(field.state[:, 1]) == [8191 + ((3000 - 8191 + 8) >> 4), 3000, 8191, 3000]

    # a bin clamped after the start is set to 8,191 too, and leaves at 62
    codes = field.step(level, [False, False, True, False])
    assert codes[2, 0] == 63 and field.state[2, 0] == 8191
    codes = field.step(level, [False] * 4)
    assert codes[2, 0] == 62 and field.state[2, 0] == 8191 + ((3000 - 8191 + 8) >> 4)


def test_modulation_change_restarts_the_count():
    field = ref.NoiseField(bins=2)
    for _ in range(10):
        codes = field.step([[4000, 4000]] * 2, [False, False], 0)
    assert np.all(codes == 19)
    for c in range(1, 10):
        codes = field.step([[4000, 4000]] * 2, [False, False], 3)
        assert field.count == c and np.all(codes == 63) == (c <= 8)
    assert np.all(codes == 19)
    # a new frame of the same modulation keeps the count
    field.step([[4000, 4000]] * 2, [False, False], 3)
    assert field.count == 10


def test_reset_forgets_the_store():
    rng = np.random.default_rng(3)
    used = ref.NoiseField(bins=8)
    for _ in range(12):
        used.step(rng.integers(0, 8000, size=(8, 2)), rng.integers(0, 2, size=8).astype(bool))
    used.reset()
    fresh = ref.NoiseField(bins=8)
    for c in range(1, 12):
        level = rng.integers(0, 8000, size=(8, 2))
        zero = rng.integers(0, 2, size=8).astype(bool)
        codes = used.step(level, zero)
        assert np.array_equal(codes, fresh.step(level, zero))
        assert c > 8 or np.all(codes == 63)


def test_noise_word_layout():
    codes = np.arange(1, 9).reshape(4, 2)
    word = ref.noise_word(codes)
    assert word == (1 << 42) | (2 << 36) | (3 << 30) | (4 << 24) | (5 << 18) | (6 << 12) | (7 << 6) | 8
    assert np.array_equal(ref.unpack_noise_words([word]), codes)


def test_crc_check_value():
    assert ref.crc32_mpeg2(b"123456789", bits=8) == 0x0376E6E7


# MODEL AGAINST THE REFERENCE
SINGULAR = 100           # data bin with a singular H in the first estimate
FORCED = {0: 300, 1: 700}  # H load: data bin clamped by the model's forced_clamp


def estimate(rng, singular=()):
    gain = Y_RMS / np.sqrt(2.0)
    spread = rng.standard_normal((air.NUSED, 2, 2)) + 1j * rng.standard_normal((air.NUSED, 2, 2))
    h = gain * (np.eye(2)[None] + 0.25 * spread)
    for data_bin in singular:
        h[air.DATA_USED[data_bin]] = gain * np.ones((2, 2))
    return tracker.quantize_h(h), h


def symbol_bins(rng, h, modulation, snr_db):
    points = tx.random_points(rng, MOD_NAMES[modulation], 1)
    y = np.einsum("kba,ka->kb", h, tx.data_bins(points)[0])
    sigma = Y_RMS * np.sqrt(10 ** (-snr_db / 10) / 2)
    y = y + sigma * (rng.standard_normal(y.shape) + 1j * rng.standard_normal(y.shape))
    bins = np.zeros((2, air.NFFT), dtype=complex)
    bins[:, air.FFT_INDEX_OF_USED] = np.rint(y.real).T + 1j * np.rint(y.imag).T
    return bins


def new_unit():
    forced = {load: [int(air.DATA_USED[b])] for load, b in FORCED.items()}
    try:
        return tracker.TrackerModel(0, fixed=True, noise=True, forced_clamp=forced)
    except TypeError as error:
        pytest.fail(f"model/tracker.py refuses TrackerModel(noise=True, forced_clamp=...) ({error})")


# frames: (modulation, data symbols, SNR dB, data bins with a singular H); None is a reset of the unit
PLAN = [(0, 10, 28.0, [SINGULAR]), (0, 3, 28.0, []), (0, 2, 28.0, []),
        (3, 12, 31.0, [SINGULAR]), None, (3, 9, 31.0, [])]


@pytest.fixture(scope="module")
def run():
    rng = np.random.default_rng(11)
    unit, field = new_unit(), ref.NoiseField()
    log = []
    seq = frame = load = 0
    for step in PLAN:
        if step is None:
            unit, load = new_unit(), 0
            field.reset()
            continue
        modulation, count, snr_db, singular = step
        words, h = estimate(rng, singular)
        unit.set_h(words)
        zero = np.zeros(air.NDATA, dtype=bool)
        zero[singular] = True
        if load in FORCED:
            zero[FORCED[load]] = True
        for n in range(count):
            bins = symbol_bins(rng, h, modulation, snr_db)
            unit.push(seq, bins[0], bins[1])
            out = unit.classify(seq, True, (modulation << 28) | ((n + 2) << 22) | (frame << 8))
            seq = (seq + 1) % 256
            assert len(out) == 1 and len(out[0]) == 3, "the model gives no noise field with its symbol"
            header, data, codes = out[0]
            expected = field.symbol(data, (int(header) >> 28) & 3, zero)
            log.append({"header": int(header), "data": data, "codes": np.asarray(codes),
                        "expected": expected, "unfolded": field.unfolded, "count": field.count,
                        "modulation": modulation, "zero": zero.copy()})
        frame += 1
        load += 1
    return log


def test_model_codes_equal_reference(run):
    for number, entry in enumerate(run):
        codes, expected = entry["codes"], entry["expected"]
        assert codes.shape == (air.NDATA, 2) and codes.dtype.kind == "i"
        wrong = np.argwhere(codes != expected)
        assert len(wrong) == 0, (f"symbol {number} (c = {entry['count']}): {len(wrong)} fields differ, first "
                                 f"data bin {wrong[0][0]} layer {wrong[0][1]}: model {codes[tuple(wrong[0])]}, "
                                 f"reference {expected[tuple(wrong[0])]}")


def test_sequence_has_the_cases(run):
    counts = [entry["count"] for entry in run]
    assert counts == list(range(1, 16)) + list(range(1, 13)) + list(range(1, 10))
    for entry in run:
        zero = entry["zero"]
        # a zeroed W gives s = 0 and sets the W-clamped bit
        assert np.all(entry["data"][zero] == 0)
        assert bool(entry["header"] & 2) == bool(zero.any())
        # the model's own codes: 63 while c <= 8 and in every zeroed bin, 0 to 62 elsewhere
        codes = entry["codes"]
        if entry["count"] <= 8:
            assert np.all(codes == 63), f"c = {entry['count']} must carry no estimate"
        else:
            assert np.all(codes[zero] == 63) and np.all(codes[~zero] <= 62)
    # the forced bin of the first load leaves the clamp at c = 11 from state 8,191
    assert run[9]["zero"][FORCED[0]] and not run[10]["zero"][FORCED[0]]
    assert np.all(run[10]["codes"][FORCED[0]] == 62)
    assert run[10]["codes"][SINGULAR, 0] != 63
    # the bin clamped at c = 11 to 13 leaves at 62 although it had an estimate before
    assert run[9]["codes"][FORCED[1], 0] < 46
    assert np.all(run[13]["codes"][FORCED[1]] == 62)
    # 256-QAM from symbol 15 on: at least one bin crosses the fold code 27 at c >= 9
    qam = [entry for entry in run[15:27] if entry["count"] >= 9]
    unfolded = np.stack([entry["unfolded"] for entry in qam])
    sent = np.stack([entry["codes"] for entry in qam])
    crossing = np.argwhere((unfolded[:-1] < 27) != (unfolded[1:] < 27))
    assert len(crossing) > 0, "no 256-QAM bin crosses the fold code"
    step, b, layer = crossing[0]
    assert sorted(sent[step:step + 2, b, layer])[1] == 62
    assert sorted(sent[step:step + 2, b, layer])[0] < 27
    assert not np.any((sent >= 27) & (sent < 62)), "a 256-QAM code from 27 to 61 was sent"


def test_format1_cell_equals_own_packing(run):
    for number in (10, 24):
        entry = run[number]
        assert all(np.any(entry["codes"] == v) for v in (63, 62)) and np.any(entry["codes"] < 62)
        try:
            cells = link.build_cells(entry["header"], entry["data"], noise=entry["codes"])
        except TypeError as error:
            pytest.fail(f"model/link.py builds no format 1 cell ({error})")
        assert len(cells) == 28
        for index, cell in enumerate(cells):
            mine = ref.cell_words(entry["header"], index, entry["data"], entry["codes"])
            cell = [int(word) for word in cell]
            assert len(cell) == 65
            wrong = [n for n in range(65) if cell[n] != mine[n]]
            assert not wrong, (f"symbol {number} cell {index}: words {wrong[:6]} differ, first model "
                               f"{cell[wrong[0]]:012x}, own {mine[wrong[0]]:012x}")
