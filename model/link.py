"""Output link framer: cells, CRC, lane striping and the decoder-side parser.

Complex signals are numpy complex arrays whose parts are exact integers (s12).
A symbol's data is a (1344, 2) array, column 0 layer 0 and column 1 layer 1.
Lane streams are uint8 arrays of shape (LANES, nbits), one bit per bit period
in the order sent. Noise fields are (1344, 2) int arrays of 6-bit codes.

Two cell formats are modelled. Format 1 (a header word, the cell's 12 noise
words, its 48 bin words, the CRC and three idle words, 13 groups) is the one
the interface note specifies. The tracking unit sends the field in quads of a
noise word and four bin words, and the framer moves a cell's noise words ahead
of its bins. Format 0 (48 bin words, 10 groups) is the one the RTL still
sends, and it stays the default of every function here until the RTL carries
the noise field.
"""
import numpy as np

from model import air

# CELL FORMAT
WORD_BITS = 48
CELL_BINS = 48
CELLS_PER_SYMBOL = air.NDATA // CELL_BINS        # 28
CELL_WORDS = CELL_BINS + 2                       # header, bins, CRC
START_CODE = 0xD3
FORMAT_BINS = 0                                  # header, 48 bins, CRC
FORMAT_NOISE = 1                                 # header, 12 noise words, 48 bins, CRC, 3 idle
FORMAT = FORMAT_BINS
IDLE_WORD = 0xF0F0F0F0F0F0

# FORMAT 1
NOISE_FIELD_BITS = 6
QUAD_BINS = 4
CELL_QUADS = CELL_BINS // QUAD_BINS              # 12
QUAD_WORDS = QUAD_BINS + 1
NOISE_CRC_WORDS = 1 + CELL_QUADS * QUAD_WORDS    # 61, words 0 to 60
NOISE_CELL_IDLE = 3
NOISE_CELL_WORDS = NOISE_CRC_WORDS + 1 + NOISE_CELL_IDLE   # 65

# LANES AND GROUPS
LANES = 5
BITS_PER_BEAT = 4                                # per lane per link gear cycle
GROUP_WORDS = 5
GROUP_BITS = GROUP_WORDS * WORD_BITS             # 240
BEATS_PER_GROUP = GROUP_BITS // (LANES * BITS_PER_BEAT)   # 12
LANE_GROUP_BITS = GROUP_BITS // LANES            # 48
CELL_GROUPS = CELL_WORDS // GROUP_WORDS          # 10
NOISE_CELL_GROUPS = NOISE_CELL_WORDS // GROUP_WORDS   # 13

# ALIGNMENT
ALIGN_SYNC = 0xB38F0E5AC6D                       # 44 bits, then the 4-bit lane number
ALIGN_BURST_RESET = 8
ALIGN_BURST_PERIODIC = 2
ALIGN_PERIOD = 1024                              # groups from one burst start to the next

# CRC-32/MPEG-2
CRC_POLY = 0x04C11DB7
CRC_INIT = 0xFFFFFFFF
CRC_CHECK = 0x0376E6E7                           # over the ASCII bytes "123456789"

MASK48 = (1 << 48) - 1


# CRC
def crc32_bits(bits, crc=CRC_INIT):
    """Bit-serial CRC-32, MSB first, no reflection, no final xor."""
    for bit in bits:
        top = ((crc >> 31) & 1) ^ int(bit)
        crc = (crc << 1) & 0xFFFFFFFF
        if top:
            crc ^= CRC_POLY
    return crc


def crc32_bytes(data):
    bits = []
    for byte in data:
        bits.extend((byte >> (7 - i)) & 1 for i in range(8))
    return crc32_bits(bits)


def _crc_table():
    table = np.zeros(256, dtype=np.int64)
    for byte in range(256):
        crc = byte << 24
        for _ in range(8):
            crc = ((crc << 1) ^ CRC_POLY) & 0xFFFFFFFF if crc & 0x80000000 else (crc << 1) & 0xFFFFFFFF
        table[byte] = crc
    return [int(x) for x in table]


_TABLE = _crc_table()


def crc32_words(words, crc=CRC_INIT):
    """CRC of 48-bit words, each sent MSB first."""
    for word in words:
        for shift in range(40, -8, -8):
            byte = (int(word) >> shift) & 0xFF
            crc = ((crc << 8) & 0xFFFFFFFF) ^ _TABLE[((crc >> 24) ^ byte) & 0xFF]
    return crc


# WORDS
def _s12(x):
    return int(x) & 0xFFF


def _signed12(v):
    v &= 0xFFF
    return v - 4096 if v >= 2048 else v


def pack_bin(pair):
    """(layer 0, layer 1) complex s12 values to the 48-bit eq_data word."""
    return ((_s12(pair[0].real) << 36) | (_s12(pair[0].imag) << 24)
            | (_s12(pair[1].real) << 12) | _s12(pair[1].imag))


def unpack_bin(word):
    return np.array([complex(_signed12(word >> 36), _signed12(word >> 24)),
                     complex(_signed12(word >> 12), _signed12(word))])


def header_word(header, cell_index, last, cell_format=FORMAT):
    return ((START_CODE << 40) | ((header & 0xFFFFFFFF) << 8)
            | ((cell_index & 0x1F) << 3) | (int(last) << 2) | (cell_format & 3))


def split_header_word(word):
    return {
        "start": (word >> 40) & 0xFF,
        "header": (word >> 8) & 0xFFFFFFFF,
        "cell_index": (word >> 3) & 0x1F,
        "last": (word >> 2) & 1,
        "format": word & 3,
    }


def header_fields(header):
    """Fields of a sym_header_t."""
    return {
        "sector": (header >> 30) & 3,
        "modulation": (header >> 28) & 3,
        "symbol": (header >> 22) & 0x3F,
        "frame": (header >> 8) & 0x3FFF,
        "status": header & 0xFF,
    }


def make_header(sector, modulation, symbol, frame, status=0):
    return ((sector & 3) << 30) | ((modulation & 3) << 28) | ((symbol & 0x3F) << 22) \
        | ((frame & 0x3FFF) << 8) | (status & 0xFF)


def pack_noise(codes):
    """Codes (4, 2) of four bins, [bin, layer], to a noise word."""
    word = 0
    for code in np.asarray(codes, dtype=np.int64).ravel():
        if not 0 <= code < 1 << NOISE_FIELD_BITS:
            raise ValueError("noise code out of range")
        word = (word << NOISE_FIELD_BITS) | int(code)
    return word


def unpack_noise(word):
    codes = [(int(word) >> (NOISE_FIELD_BITS * (7 - n))) & ((1 << NOISE_FIELD_BITS) - 1) for n in range(8)]
    return np.array(codes, dtype=np.int64).reshape(QUAD_BINS, 2)


def cell_groups(cell_format):
    return NOISE_CELL_GROUPS if cell_format == FORMAT_NOISE else CELL_GROUPS


# CELLS
def symbol_words(data):
    """Bin words of one symbol in ascending used index."""
    data = np.asarray(data)
    if data.shape != (air.NDATA, 2):
        raise ValueError("symbol data must be (1344, 2)")
    return [pack_bin(data[n]) for n in range(air.NDATA)]


def cell_from_words(header, cell_index, last, bins, noise_words=None):
    """Format 0 cell of 48 bin words, or format 1 when the 12 noise words are given."""
    bins = list(bins)
    if noise_words is None:
        head = header_word(header, cell_index, last)
        crc = crc32_words([head] + bins)
        return [head] + bins + [crc]
    head = header_word(header, cell_index, last, FORMAT_NOISE)
    body = [int(word) for word in noise_words] + bins
    crc = crc32_words([head] + body)
    return [head] + body + [crc] + [IDLE_WORD] * NOISE_CELL_IDLE


def quad_stream(data, noise):
    """The tracking unit's words of one symbol: 336 quads of a noise word and four bin words."""
    words = symbol_words(data)
    noise = np.asarray(noise)
    if noise.shape != (air.NDATA, 2):
        raise ValueError("noise field must be (1344, 2)")
    stream = []
    for q in range(air.NDATA // QUAD_BINS):
        stream.append(pack_noise(noise[q * QUAD_BINS:(q + 1) * QUAD_BINS]))
        stream.extend(words[q * QUAD_BINS:(q + 1) * QUAD_BINS])
    return stream


def cell_from_quads(header, cell_index, last, quads):
    """Format 1 cell from 12 quads as the tracking unit sends them: the framer moves the noise words ahead."""
    quads = list(quads)
    if len(quads) != CELL_QUADS * QUAD_WORDS:
        raise ValueError("a format 1 cell takes 12 quads")
    return cell_from_words(header, cell_index, last, [w for n, w in enumerate(quads) if n % QUAD_WORDS],
                           quads[::QUAD_WORDS])


def build_cells(header, data, noise=None):
    """The 28 cells of one symbol, each a list of 50 words, or of 65 in format 1 when noise is given."""
    if noise is not None:
        stream = quad_stream(data, noise)
        span = CELL_QUADS * QUAD_WORDS
        return [cell_from_quads(header, index, index == CELLS_PER_SYMBOL - 1,
                                stream[index * span:(index + 1) * span])
                for index in range(CELLS_PER_SYMBOL)]
    words = symbol_words(data)
    return [cell_from_words(header, index, index == CELLS_PER_SYMBOL - 1,
                            words[index * CELL_BINS:(index + 1) * CELL_BINS])
            for index in range(CELLS_PER_SYMBOL)]


def arbitrate(symbols_per_sector, order=None):
    """Round-robin per cell over the sectors.

    symbols_per_sector: one list of (header, data) per sector, or of
    (header, data, noise) for format 1 cells.
    order: optional list of sector numbers giving the arbitration order
    instead. Returns a list of (sector, cell).
    """
    queues = []
    for symbols in symbols_per_sector:
        cells = []
        for symbol in symbols:
            cells.extend(build_cells(*symbol))
        queues.append(cells)
    out = []
    if order is not None:
        for sector in order:
            out.append((sector, queues[sector].pop(0)))
        return out
    pointer = 0
    while any(queues):
        for step in range(len(queues)):
            sector = (pointer + step) % len(queues)
            if queues[sector]:
                out.append((sector, queues[sector].pop(0)))
                pointer = sector + 1
                break
    return out


# GROUPS AND LANES
def align_lane_pattern(lane):
    return (ALIGN_SYNC << 4) | lane


def group_bits_of_words(words):
    bits = np.zeros(GROUP_BITS, dtype=np.uint8)
    for w, word in enumerate(words):
        for b in range(WORD_BITS):
            bits[w * WORD_BITS + b] = (word >> (WORD_BITS - 1 - b)) & 1
    return bits


def words_of_group_bits(bits):
    words = []
    for w in range(GROUP_WORDS):
        value = 0
        for b in range(WORD_BITS):
            value = (value << 1) | int(bits[w * WORD_BITS + b])
        words.append(value)
    return words


def lane_index(lane, n):
    """Group bit carried by bit n (0..47) of a lane within a group."""
    beat, bit = divmod(n, BITS_PER_BEAT)
    return beat * LANES * BITS_PER_BEAT + lane * BITS_PER_BEAT + bit


LANE_MAP = np.array([[lane_index(l, n) for n in range(LANE_GROUP_BITS)] for l in range(LANES)])


def align_group_words():
    bits = np.zeros(GROUP_BITS, dtype=np.uint8)
    for lane in range(LANES):
        pattern = align_lane_pattern(lane)
        for n in range(LANE_GROUP_BITS):
            bits[LANE_MAP[lane, n]] = (pattern >> (LANE_GROUP_BITS - 1 - n)) & 1
    return words_of_group_bits(bits)


ALIGN_WORDS = align_group_words()
IDLE_GROUP = [IDLE_WORD] * GROUP_WORDS


def group_stream(cells, idle_before=None, reset_burst=True):
    """Group sequence that the framer sends for cells offered back to back.

    idle_before: optional list, the number of idle groups sent before each
    cell. Returns a list of (kind, words) with kind 'align', 'idle' or 'cell'.
    """
    groups = []
    since_burst = 0
    if reset_burst:
        groups += [("align", ALIGN_WORDS)] * ALIGN_BURST_RESET
        since_burst = ALIGN_BURST_RESET
    for index, (_, cell) in enumerate(cells):
        for _ in range(idle_before[index] if idle_before else 0):
            if since_burst >= ALIGN_PERIOD:
                groups += [("align", ALIGN_WORDS)] * ALIGN_BURST_PERIODIC
                since_burst = ALIGN_BURST_PERIODIC
            groups.append(("idle", IDLE_GROUP))
            since_burst += 1
        if since_burst >= ALIGN_PERIOD:
            groups += [("align", ALIGN_WORDS)] * ALIGN_BURST_PERIODIC
            since_burst = ALIGN_BURST_PERIODIC
        count = len(cell) // GROUP_WORDS
        for g in range(count):
            groups.append(("cell", cell[g * GROUP_WORDS:(g + 1) * GROUP_WORDS]))
        since_burst += count
    return groups


def serialize(groups):
    """Groups to lane bits. Returns (lanes, clock).

    The forwarded clock is centered, rising in the middle of even bits and
    falling in the middle of odd bits. clock[n] is its level just after the
    edge that samples bit n.
    """
    lanes = np.zeros((LANES, len(groups) * LANE_GROUP_BITS), dtype=np.uint8)
    for g, (_, words) in enumerate(groups):
        bits = group_bits_of_words(words)
        lanes[:, g * LANE_GROUP_BITS:(g + 1) * LANE_GROUP_BITS] = bits[LANE_MAP]
    clock = np.tile(np.array([1, 0], dtype=np.uint8), lanes.shape[1] // 2)
    return lanes, clock


# PARSER
def _windows48(bits):
    """Value of the 48 bits starting at every position (int64, MSB first)."""
    bits = np.asarray(bits, dtype=np.int64)
    count = len(bits) - LANE_GROUP_BITS + 1
    if count <= 0:
        return np.zeros(0, dtype=np.int64)
    value = np.zeros(count, dtype=np.int64)
    for k in range(LANE_GROUP_BITS):
        value = (value << 1) | bits[k:k + count]
    return value


def find_alignments(lanes, max_skew=8):
    """Every alignment found in the lane streams, as per-lane bit offsets.

    A lane shows its pattern within max_skew bits of lane 0, and the group
    after it must be an alignment group too.
    """
    hits = []
    for lane in range(LANES):
        windows = _windows48(lanes[lane])
        hits.append(np.flatnonzero(windows == align_lane_pattern(lane)))
    found = []
    for first in hits[0]:
        offsets = [int(first)]
        for lane in range(1, LANES):
            near = hits[lane][np.abs(hits[lane] - first) <= max_skew]
            if len(near) == 0:
                break
            offsets.append(int(near[0]))
        if len(offsets) != LANES:
            continue
        if all(np.any(hits[l] == offsets[l] + LANE_GROUP_BITS) for l in range(LANES)):
            found.append(offsets)
    return found


def _group_words(lanes, offsets, g):
    bits = np.zeros(GROUP_BITS, dtype=np.uint8)
    for lane in range(LANES):
        lo = offsets[lane] + g * LANE_GROUP_BITS
        bits[LANE_MAP[lane]] = lanes[lane, lo:lo + LANE_GROUP_BITS]
    return words_of_group_bits(bits)


def _same_phase(a, b):
    return all((a[l] - b[l]) % LANE_GROUP_BITS == 0 for l in range(LANES)) \
        and len({a[l] - b[l] for l in range(LANES)}) == 1


def parse(lanes, cell_format=FORMAT):
    """Decoder view of the lane streams.

    The parser locks to the first alignment and moves to any later alignment
    of a different phase, as a decoder does after a link reset. It takes cells
    of the one format given. Returns a dict: cells (each a dict with sector,
    header, cell_index, last, bins, noise words in format 1 and bit position
    of its header), crc_errors, unknown_groups and locks (bit positions where
    the phase was taken).
    """
    groups = cell_groups(cell_format)
    crc_words = NOISE_CRC_WORDS if cell_format == FORMAT_NOISE else CELL_WORDS - 1
    lanes = np.asarray(lanes, dtype=np.uint8)
    nbits = lanes.shape[1]
    result = {"cells": [], "crc_errors": 0, "unknown_groups": 0, "locks": []}
    candidates = find_alignments(lanes)
    if not candidates:
        return result
    offsets = candidates[0]
    result["locks"].append(offsets[0])
    pending = [c for c in candidates[1:] if not _same_phase(c, offsets)]
    g = 0

    def group_count():
        return (nbits - max(offsets)) // LANE_GROUP_BITS

    while g < group_count():
        start = offsets[0] + g * LANE_GROUP_BITS
        pending = [c for c in pending if c[0] > start - LANE_GROUP_BITS or not _same_phase(c, offsets)]
        switch = next((c for c in pending if c[0] <= start and not _same_phase(c, offsets)), None)
        if switch is not None:
            offsets = switch
            result["locks"].append(offsets[0])
            pending = [c for c in pending if c[0] > offsets[0] and not _same_phase(c, offsets)]
            g = 0
            continue
        words = _group_words(lanes, offsets, g)
        if words == ALIGN_WORDS or words == IDLE_GROUP:
            g += 1
            continue
        head = split_header_word(words[0])
        if head["start"] == START_CODE and head["format"] == cell_format and g + groups <= group_count():
            cell = []
            for k in range(groups):
                cell += _group_words(lanes, offsets, g + k)
            tail = cell[crc_words]
            if (tail >> 32) == 0 and crc32_words(cell[:crc_words]) == tail:
                body = cell[1:crc_words]
                entry = {
                    "sector": header_fields(head["header"])["sector"],
                    "header": head["header"],
                    "cell_index": head["cell_index"],
                    "last": head["last"],
                    "bins": body,
                    "bit": start,
                }
                if cell_format == FORMAT_NOISE:
                    entry["noise"] = body[:CELL_QUADS]
                    entry["bins"] = body[CELL_QUADS:]
                result["cells"].append(entry)
                g += groups
                continue
            result["crc_errors"] += 1
        else:
            result["unknown_groups"] += 1
        g += 1
    return result


def symbols_from_cells(cells, fixed=True, noise=False):
    """Rebuild each sector's symbols from parsed cells.

    Returns one list per sector of (header, data, complete). data is a
    (1344, 2) complex array, exact s12 integers when fixed, else scaled to unit
    power (1024 LSB). Missing cells leave zeros and complete False. With noise
    (format 1 cells) each entry also ends with the (1344, 2) noise codes,
    63 (no estimate) in missing cells.
    """
    sectors = [[] for _ in range(3)]
    for cell in cells:
        symbols = sectors[cell["sector"]]
        if not symbols or symbols[-1]["header"] != cell["header"] or cell["cell_index"] in symbols[-1]["seen"]:
            symbols.append({"header": cell["header"], "seen": set(),
                            "data": np.zeros((air.NDATA, 2), dtype=complex),
                            "noise": np.full((air.NDATA, 2), (1 << NOISE_FIELD_BITS) - 1, dtype=np.int64)})
        symbol = symbols[-1]
        base = cell["cell_index"] * CELL_BINS
        if base + CELL_BINS > air.NDATA:
            continue
        symbol["seen"].add(cell["cell_index"])
        for n, word in enumerate(cell["bins"]):
            symbol["data"][base + n] = unpack_bin(word)
        if noise:
            for q, word in enumerate(cell["noise"]):
                symbol["noise"][base + q * QUAD_BINS:base + (q + 1) * QUAD_BINS] = unpack_noise(word)
    out = []
    for symbols in sectors:
        rows = []
        for symbol in symbols:
            data = symbol["data"] if fixed else symbol["data"] / 1024.0
            row = (symbol["header"], data, len(symbol["seen"]) == CELLS_PER_SYMBOL)
            rows.append(row + (symbol["noise"],) if noise else row)
        out.append(rows)
    return out


# LINK BUDGET
def budget(noise_bits=0):
    """Bits per symbol period: capacity and what three sectors in step use.

    With noise_bits, each cell also carries noise_bits per bin per layer,
    packed into whole words and padded to whole groups (6 bits gives format 1,
    whose padding is its three idle words).
    """
    capacity = LANES * 537.6e6 * air.NSYM / air.BASEBAND_RATE
    extra_words = -(-CELL_BINS * 2 * noise_bits // WORD_BITS)
    cell_words = CELL_WORDS + extra_words
    cell_groups = -(-cell_words // GROUP_WORDS)
    cells = 3 * CELLS_PER_SYMBOL
    payload = 3 * air.NDATA * 2 * (24 + noise_bits)
    header_crc = cells * 2 * WORD_BITS
    padding = cells * (cell_groups * GROUP_WORDS - cell_words) * WORD_BITS
    align = ALIGN_BURST_PERIODIC * capacity / ALIGN_PERIOD
    used = cells * cell_groups * GROUP_BITS + align
    return {"capacity": capacity, "payload": payload, "cells": cells, "cell_words": cell_words,
            "cell_groups": cell_groups, "groups": cells * cell_groups, "header_crc": header_crc,
            "padding": padding, "align": align, "idle": capacity - used, "used": used,
            "fill": used / capacity, "link_us": used / capacity * air.NSYM / air.BASEBAND_RATE * 1e6}


if __name__ == "__main__":
    for bits in (0, 6):
        b = budget(bits)
        print(f"noise bits {bits}: {b['cell_words']} words, {b['cell_groups']} groups a cell, "
              f"{b['groups']} groups a period")
        for key in ("payload", "header_crc", "padding", "align", "idle"):
            print(f"  {key:10} {b[key]:9.0f} bits {100 * b[key] / b['capacity']:5.1f}%")
        print(f"  busy {100 * b['fill']:.1f}%, {b['link_us']:.1f} us of {air.NSYM / air.BASEBAND_RATE * 1e6:.2f} us")
