import numpy as np
import pytest

from model import air, link


def random_symbol(rng):
    parts = rng.integers(-2048, 2048, size=(air.NDATA, 2, 2))
    return parts[..., 0] + 1j * parts[..., 1]


def sector_symbols(rng, count=2):
    return [[(link.make_header(s, air.MOD_QAM256, 2 + k, 100 + s), random_symbol(rng))
             for k in range(count)] for s in range(3)]


def lanes_of(symbols, idle=1, offset=0):
    cells = link.arbitrate(symbols)
    groups = link.group_stream(cells, idle_before=[idle] * len(cells))
    lanes, clock = link.serialize(groups)
    pad = np.zeros((link.LANES, offset), dtype=np.uint8)
    return np.concatenate([pad, lanes], axis=1), cells


def test_crc_check_value():
    assert link.crc32_bytes(b"123456789") == link.CRC_CHECK == 0x0376E6E7


def test_crc_words_match_bytes():
    word = 0x313233343536
    assert link.crc32_words([word]) == link.crc32_bytes(b"123456")


def test_word_packing_round_trip():
    pair = np.array([-2048 + 2047j, 5 - 1j])
    word = link.pack_bin(pair)
    assert word >> 36 == 0x800
    assert np.array_equal(link.unpack_bin(word), pair)


def test_cell_layout():
    rng = np.random.default_rng(3)
    header = link.make_header(2, 1, 9, 777, 0x5A)
    cells = link.build_cells(header, random_symbol(rng))
    assert len(cells) == link.CELLS_PER_SYMBOL == 28
    assert all(len(cell) == link.CELL_WORDS == 50 for cell in cells)
    head = link.split_header_word(cells[27][0])
    assert head == {"start": 0xD3, "header": header, "cell_index": 27, "last": 1, "format": 0}
    assert link.split_header_word(cells[3][0])["last"] == 0
    assert cells[0][-1] >> 32 == 0


def test_round_robin_order():
    rng = np.random.default_rng(4)
    symbols = sector_symbols(rng, count=1)
    symbols[1] = []
    order = [sector for sector, _ in link.arbitrate(symbols)]
    assert order[:4] == [0, 2, 0, 2]
    assert order.count(0) == order.count(2) == 28


def test_round_trip():
    rng = np.random.default_rng(5)
    symbols = sector_symbols(rng)
    lanes, cells = lanes_of(symbols, offset=29)
    result = link.parse(lanes)
    assert result["crc_errors"] == 0 and result["unknown_groups"] == 0
    assert len(result["cells"]) == len(cells)
    rebuilt = link.symbols_from_cells(result["cells"])
    for s in range(3):
        for k in range(2):
            header, data, complete = rebuilt[s][k]
            assert complete and header == symbols[s][k][0]
            assert np.array_equal(data, symbols[s][k][1])


def test_float_view_is_unit_scale():
    rng = np.random.default_rng(6)
    symbols = sector_symbols(rng, count=1)
    lanes, _ = lanes_of(symbols)
    cells = link.parse(lanes)["cells"]
    fixed = link.symbols_from_cells(cells, fixed=True)
    scaled = link.symbols_from_cells(cells, fixed=False)
    assert np.allclose(scaled[0][0][1] * 1024, fixed[0][0][1])


@pytest.mark.parametrize("offset", [0, 1, 7, 23, 47, 48, 95])
def test_alignment_at_any_offset(offset):
    rng = np.random.default_rng(offset)
    symbols = [[(link.make_header(0, 0, 2, 1), random_symbol(rng))], [], []]
    lanes, cells = lanes_of(symbols, offset=offset)
    noise = rng.integers(0, 2, size=(link.LANES, offset), dtype=np.uint8)
    lanes[:, :offset] = noise
    result = link.parse(lanes)
    assert result["locks"][0] == offset
    assert len(result["cells"]) == len(cells)


def test_lane_skew_within_a_nibble_pair():
    rng = np.random.default_rng(8)
    symbols = [[(link.make_header(1, 0, 2, 1), random_symbol(rng))], [], []]
    lanes, cells = lanes_of(symbols, offset=16)
    lanes = np.concatenate([lanes, np.zeros((link.LANES, 8), dtype=np.uint8)], axis=1)
    lanes[3] = np.roll(lanes[3], 3)
    result = link.parse(lanes)
    assert len(result["cells"]) == len(cells)


def test_corrupted_bit_is_caught():
    rng = np.random.default_rng(9)
    symbols = [[(link.make_header(0, 3, 2, 5), random_symbol(rng))], [], []]
    lanes, cells = lanes_of(symbols, offset=5)
    first_cell = 5 + link.ALIGN_BURST_RESET * link.LANE_GROUP_BITS + link.LANE_GROUP_BITS
    lanes[2, first_cell + 100] ^= 1
    result = link.parse(lanes)
    assert result["crc_errors"] == 1
    assert len(result["cells"]) == len(cells) - 1
    assert all(cell["cell_index"] != 0 for cell in result["cells"])


def test_relock_after_phase_change():
    rng = np.random.default_rng(10)
    first = [[(link.make_header(0, 0, 2, 1), random_symbol(rng))], [], []]
    second = [[(link.make_header(0, 0, 3, 1), random_symbol(rng))], [], []]
    lanes_a, cells_a = lanes_of(first)
    lanes_b, cells_b = lanes_of(second)
    cut = lanes_a[:, :lanes_a.shape[1] - 300]
    lanes = np.concatenate([cut, np.zeros((link.LANES, 77), dtype=np.uint8), lanes_b], axis=1)
    result = link.parse(lanes)
    assert len(result["locks"]) == 2
    assert len(result["cells"]) == len(cells_a) - 1 + len(cells_b)


def test_periodic_alignment():
    rng = np.random.default_rng(11)
    symbols = sector_symbols(rng, count=2)
    cells = link.arbitrate(symbols)
    groups = link.group_stream(cells, idle_before=[3] * len(cells))
    kinds = [kind for kind, _ in groups]
    starts = [n for n in range(1, len(kinds)) if kinds[n] == "align" and kinds[n - 1] != "align"]
    assert starts
    assert all(kinds[n:n + link.ALIGN_BURST_PERIODIC] == ["align"] * 2 for n in starts)
    assert starts[0] >= link.ALIGN_PERIOD


def test_budget_with_noise_field():
    now, later = link.budget(0), link.budget(8)
    assert now["capacity"] == 307200
    assert now["payload"] == 193536 and later["payload"] == 258048
    assert later["payload"] / now["capacity"] == pytest.approx(0.84)
    assert later["used"] < now["capacity"]
