import numpy as np

from model import converter


def test_round_trip():
    rng = np.random.default_rng(11)
    ch0 = rng.integers(-2048, 2048, 300)
    ch1 = rng.integers(-2048, 2048, 300)
    got0, got1 = converter.capture(converter.serialize(ch0, ch1))
    assert np.array_equal(got0, ch0)
    assert np.array_equal(got1, ch1)


def test_lane_order_msb_first():
    rows = converter.serialize(np.array([-2048 + 0x5A5]), np.array([0x0C3]))
    bits = rows[1::2]                                    # second half of each bit
    assert list(bits[:, 1]) == [1, 1, 1, 0, 0, 0]        # frame clock
    code = (-2048 + 0x5A5) & 0xFFF
    assert list(bits[:, 2]) == [(code >> b) & 1 for b in range(11, 5, -1)]
    assert list(bits[:, 3]) == [(code >> b) & 1 for b in range(5, -1, -1)]
    assert list(bits[:, 4]) == [(0x0C3 >> b) & 1 for b in range(11, 5, -1)]
    assert list(bits[:, 5]) == [(0x0C3 >> b) & 1 for b in range(5, -1, -1)]


def test_bit_clock_centred():
    rows = converter.serialize(np.zeros(4, dtype=int), np.zeros(4, dtype=int))
    dco = rows[:, 0].astype(int)
    edges = np.nonzero(np.diff(dco))[0] + 1
    assert np.all(edges % 2 == 1)                        # every edge in the middle of a bit
    assert dco[1] == 1 and dco[0] == 0                   # rising in the first bit of a word


def test_pattern_words():
    rows = converter.pattern_rows()
    bits = rows[1::2]
    for column in range(2, 6):
        assert list(bits[:, column]) == [1, 1, 1, 0, 0, 0]


def test_lost_dco_cycle_shifts_words():
    # Without the two bits of a lost DCO cycle the frame clock moves two bits.
    rng = np.random.default_rng(2)
    ch0 = rng.integers(-2048, 2048, 20)
    rows = converter.serialize(ch0, ch0).copy()
    rows[10 * 12: 10 * 12 + 4, 0] = 0
    got0, _ = converter.capture(rows)
    assert np.array_equal(got0[:10], ch0[:10])
    assert not np.array_equal(got0[10:12], ch0[10:12])
