import numpy as np

NO_ESTIMATE = 63
CODE_TOP = 62
STATE_HIGH = 8191
CODE_OFFSET = 6912
START_SYMBOLS = 8
SHIFTS = (0, 1, 2, 2, 3, 3, 3, 3)
SHIFT_STEADY = 4
FOLD = (46, 39, 33, 27)
TABLE = [int(np.floor(256 * np.log2(1 + (x + 0.5) / 32) + 0.5)) for x in range(32)]
ORDER = (4, 16, 64, 256)
DATA_BINS = 1344


# ARITHMETIC
def sat16(x):
    return np.clip(x, -(1 << 15), (1 << 15) - 1)


def error_power(s, d):
    s = np.asarray(s)
    d = np.asarray(d)
    e_i = sat16(16 * np.real(s).astype(np.int64) - np.real(d).astype(np.int64))
    e_q = sat16(16 * np.imag(s).astype(np.int64) - np.imag(d).astype(np.int64))
    return e_i * e_i + e_q * e_q


def log_level(p):
    p = np.asarray(p, dtype=np.int64)
    lead = np.zeros_like(p)
    for b in range(1, 40):
        lead += p >= (1 << b)
    below = np.where(lead >= 5, p >> np.maximum(lead - 5, 0), p << np.maximum(5 - lead, 0)) & 31
    return np.where(p > 0, 256 * lead + np.take(TABLE, below), 0)


def shift_of(count):
    return SHIFTS[count - 1] if count <= len(SHIFTS) else SHIFT_STEADY


def averaged(state, level, k):
    half = (1 << k) >> 1
    return state + ((level - state + half) >> k)


def code_of(state):
    return np.clip((3 * np.asarray(state, dtype=np.int64) - CODE_OFFSET) // 256, 0, CODE_TOP)


def sent_code(state, modulation):
    code = code_of(state)
    return np.where(code >= FOLD[modulation], CODE_TOP, code)


def code_db(code):
    return 10 * np.log10(2.0) * (np.asarray(code, dtype=float) - 54) / 3


# SLICER
def decisions(s, modulation):
    order = ORDER[modulation]
    spacing = np.sqrt(2 * (order - 1) / 3)
    gain = int(np.floor((1 << 20) * spacing / 2048 + 0.5))
    value = int(np.floor((1 << 14) / spacing + 0.5))
    top = int(np.sqrt(order)) - 1

    def axis(v):
        level = 2 * ((np.asarray(v).astype(np.int64) * gain) >> 20) + 1
        return np.clip(level, -top, top) * value

    return axis(np.real(s)) + 1j * axis(np.imag(s))


# NOISE WORDS
def noise_word(quad_codes):
    word = 0
    for code in np.asarray(quad_codes, dtype=np.int64).reshape(8):
        word = (word << 6) | int(code)
    return word


def noise_words(codes):
    codes = np.asarray(codes, dtype=np.int64)
    return [noise_word(codes[4 * q:4 * q + 4]) for q in range(len(codes) // 4)]


def unpack_noise_words(words):
    codes = [[(int(w) >> (42 - 6 * f)) & 63 for f in range(8)] for w in words]
    return np.array(codes, dtype=np.int64).reshape(-1, 2)


# FIELD OF ONE UNIT
class NoiseField:
    def __init__(self, bins=DATA_BINS):
        self.state = np.zeros((bins, 2), dtype=np.int64)
        self.count = 0
        self.modulation = None
        self.unfolded = None

    def reset(self):
        # the store keeps its contents
        self.count = 0

    def symbol(self, s, modulation, w_zero):
        s = np.asarray(s)
        return self.step(log_level(error_power(s, decisions(s, modulation))), w_zero, modulation)

    def step(self, level, w_zero, modulation=0):
        if self.modulation is not None and modulation != self.modulation:
            self.count = 0
        self.modulation = modulation
        self.count += 1
        zero = np.asarray(w_zero, dtype=bool).reshape(-1, 1)
        zero = np.repeat(zero, self.state.shape[1], axis=1)
        self.unfolded = np.where(zero, NO_ESTIMATE, code_of(self.state))
        if self.count <= START_SYMBOLS:
            codes = np.full(self.state.shape, NO_ESTIMATE, dtype=np.int64)
        else:
            codes = np.where(zero, NO_ESTIMATE, sent_code(self.state, modulation))
        moved = averaged(self.state, np.asarray(level, dtype=np.int64).reshape(self.state.shape),
                         shift_of(self.count))
        self.state = np.where(zero, STATE_HIGH, moved)
        return codes


# FORMAT 1 CELL
START_CODE = 0xD3
CELL_BINS = 48
IDLE = 0xF0F0F0F0F0F0


def crc32_mpeg2(words, bits=48):
    crc = 0xFFFFFFFF
    for word in words:
        for b in range(bits - 1, -1, -1):
            top = ((crc >> 31) ^ (int(word) >> b)) & 1
            crc = ((crc << 1) & 0xFFFFFFFF) ^ (0x04C11DB7 if top else 0)
    return crc


def bin_word(pair):
    parts = [pair[0].real, pair[0].imag, pair[1].real, pair[1].imag]
    word = 0
    for part in parts:
        word = (word << 12) | (int(part) & 0xFFF)
    return word


def cell_words(header, index, data, codes):
    """The 65 words of format 1 cell index of a symbol, in the order sent."""
    first = index * CELL_BINS
    bins = [bin_word(data[first + n]) for n in range(CELL_BINS)]
    noise = noise_words(codes[first:first + CELL_BINS])
    head = (START_CODE << 40) | ((int(header) & 0xFFFFFFFF) << 8) | (index << 3) | (int(index == 27) << 2) | 1
    words = [head] + noise + bins
    return words + [crc32_mpeg2(words)] + [IDLE] * 3
