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


# FORMAT 1
def random_noise(rng):
    return rng.integers(0, 64, size=(air.NDATA, 2))


def test_noise_word_packing():
    codes = np.array([[1, 2], [3, 4], [5, 6], [7, 8]])
    word = link.pack_noise(codes)
    assert word == 0x0420C41461C8
    assert word >> 42 == 1 and word & 63 == 8
    assert np.array_equal(link.unpack_noise(word), codes)
    with pytest.raises(ValueError):
        link.pack_noise([[64, 0], [0, 0], [0, 0], [0, 0]])


def test_format1_cell_layout():
    rng = np.random.default_rng(21)
    header = link.make_header(1, 3, 12, 900, 0x08)
    data, noise = random_symbol(rng), random_noise(rng)
    cells = link.build_cells(header, data, noise)
    assert len(cells) == 28 and all(len(cell) == 65 for cell in cells)
    cell = cells[5]
    assert link.split_header_word(cell[0]) == {"start": 0xD3, "header": header, "cell_index": 5,
                                               "last": 0, "format": 1}
    assert link.split_header_word(cells[27][0])["last"] == 1

    # noise words 1 to 12, then the bins in ascending used index
    for j in range(12):
        first = 5 * 48 + 4 * j
        assert cell[1 + j] == link.pack_noise(noise[first:first + 4])
    for n in range(48):
        assert cell[13 + n] == link.pack_bin(data[5 * 48 + n])
    assert cell[61] == link.crc32_words(cell[:61]) and cell[61] >> 32 == 0
    assert cell[62:] == [0xF0F0F0F0F0F0] * 3
    assert len(cell) // link.GROUP_WORDS == link.NOISE_CELL_GROUPS == 13


def noise_lanes(symbols, idle=1, offset=0):
    cells = link.arbitrate(symbols)
    groups = link.group_stream(cells, idle_before=[idle] * len(cells))
    lanes, _ = link.serialize(groups)
    pad = np.zeros((link.LANES, offset), dtype=np.uint8)
    return np.concatenate([pad, lanes], axis=1), cells


def test_format1_round_trip():
    rng = np.random.default_rng(22)
    symbols = [[(link.make_header(s, air.MOD_QAM64, 2 + k, 40 + s), random_symbol(rng), random_noise(rng))
                for k in range(2)] for s in range(3)]
    lanes, cells = noise_lanes(symbols, offset=13)
    result = link.parse(lanes, link.FORMAT_NOISE)
    assert result["crc_errors"] == 0 and result["unknown_groups"] == 0
    assert len(result["cells"]) == len(cells) == 168
    rebuilt = link.symbols_from_cells(result["cells"], noise=True)
    for s in range(3):
        for k in range(2):
            header, data, complete, noise = rebuilt[s][k]
            assert complete and header == symbols[s][k][0]
            assert np.array_equal(data, symbols[s][k][1])
            assert np.array_equal(noise, symbols[s][k][2])

    for cell in result["cells"][:6]:
        sent = cells[[c[1][0] for c in cells].index(link.header_word(cell["header"], cell["cell_index"],
                                                                      cell["last"], link.FORMAT_NOISE))][1]
        assert cell["noise"] == sent[1:13] and cell["bins"] == sent[13:61]

    # a format 0 decoder takes none of these cells
    assert link.parse(lanes)["cells"] == []


def test_format1_crc_catches_a_noise_bit():
    rng = np.random.default_rng(23)
    symbols = [[(link.make_header(2, 0, 2, 7), random_symbol(rng), random_noise(rng))], [], []]
    lanes, cells = noise_lanes(symbols, offset=0)
    first_cell = (link.ALIGN_BURST_RESET + 1) * link.LANE_GROUP_BITS
    # bit 0 of word 1 (the first noise word) is group bit 95, on lane 3
    lane, position = np.argwhere(link.LANE_MAP == 95)[0]
    lanes[lane, first_cell + position] ^= 1
    result = link.parse(lanes, link.FORMAT_NOISE)
    assert result["crc_errors"] == 1
    assert len(result["cells"]) == len(cells) - 1
    assert all(cell["cell_index"] != 0 for cell in result["cells"])


def test_format1_cell_from_the_quad_stream():
    rng = np.random.default_rng(25)
    header = link.make_header(0, 2, 7, 31)
    data, noise = random_symbol(rng), random_noise(rng)
    stream = link.quad_stream(data, noise)
    assert len(stream) == 1680
    assert stream[5] == link.pack_noise(noise[4:8]) and stream[6] == link.pack_bin(data[4])
    cells = link.build_cells(header, data, noise)
    for index in (0, 13, 27):
        quads = stream[60 * index:60 * (index + 1)]
        cell = cells[index]
        assert cell == link.cell_from_quads(header, index, index == 27, quads)
        assert cell[1:13] == quads[::5]
        assert cell[13:61] == [w for n, w in enumerate(quads) if n % 5]

        # the CRC covers the words in the order sent, not in the tracking unit's order
        assert cell[61] == link.crc32_words(cell[:61])
        assert cell[61] != link.crc32_words(cell[:1] + quads)


def test_format1_idle_words_are_outside_the_crc():
    rng = np.random.default_rng(24)
    cell = link.build_cells(link.make_header(0, 1, 3, 2), random_symbol(rng), random_noise(rng))[0]
    assert link.crc32_words(cell[:61]) == cell[61]
    assert link.crc32_words(cell[:62]) != cell[61]


def test_budget_with_6_bit_field():
    b = link.budget(6)
    assert b["cell_words"] == 62 and b["cell_groups"] == 13 and b["groups"] == 1092
    assert b["payload"] == 241920 and b["header_crc"] == 8064 and b["padding"] == 12096
    assert b["align"] == 600 and b["idle"] == 44520
    assert b["fill"] == pytest.approx(0.8551, abs=1e-4)
    assert b["link_us"] == pytest.approx(97.72, abs=0.01)
    assert link.budget(0)["link_us"] == pytest.approx(75.2, abs=0.05)
