"""Noise-variance field of the tracking unit, written from the specification's rules for the bench."""
import numpy as np

from model import air, tracker

NO_ESTIMATE = 63
FOLDED = 62
STATE_TOP = (1 << 13) - 1
FOLD_CODE = [46, 39, 33, 27]            # QPSK, 16-, 64- and 256-QAM
START_SYMBOLS = 8                       # code 63 while c <= 8
LOG_TABLE = [int(round(256 * np.log2(1 + (x + 0.5) / 32))) for x in range(32)]


def log_level(p):
    """256 n + T[x] for p >= 1, n the leading one and x the five bits below it, and 0 for p = 0."""
    if p == 0:
        return 0
    n = p.bit_length() - 1
    x = (p >> (n - 5)) & 31 if n >= 5 else (p << (5 - n)) & 31
    return 256 * n + LOG_TABLE[x]


def shift_of(count):
    return [0, 1, 2, 2, 3, 3, 3, 3][count - 1] if count <= 8 else 4


def code_of(state, modulation):
    code = min(max((3 * state - 6912) // 256, 0), 62)
    return FOLDED if code >= FOLD_CODE[modulation] else code


def w_zero(model):
    """Data bins whose W in use is zero, from the model's W mantissas (none before the first W)."""
    if not hasattr(model, "wr"):
        return np.zeros(air.NDATA, dtype=bool)
    zero = ~(np.any(model.wr.reshape(air.NUSED, -1) != 0, axis=1) | np.any(model.wi.reshape(air.NUSED, -1) != 0, axis=1))
    return zero[air.DATA_USED]


class NoiseReference:
    """One unit's field. A new object stands for the unit's reset."""

    def __init__(self):
        self.count = 0
        self.modulation = None
        self.state = [[0, 0] for _ in range(air.NDATA)]

    def symbol(self, header, data, zero):
        """Codes (1344, 2) sent with the data symbol, then the update from its errors."""
        modulation = (int(header) >> 28) & 3
        gain = tracker.SLICE_GAIN[modulation]
        top = tracker.LEVEL_MAX[modulation]
        unit = tracker.LEVEL_UNIT[modulation]
        self.count = 1 if modulation != self.modulation else self.count + 1
        self.modulation = modulation
        k = shift_of(self.count)
        half = 1 << (k - 1) if k else 0
        codes = np.zeros((air.NDATA, 2), dtype=np.int64)
        for n in range(air.NDATA):
            for layer in range(2):
                state = self.state[n][layer]
                codes[n, layer] = NO_ESTIMATE if self.count <= START_SYMBOLS or zero[n] else code_of(state, modulation)
                power = 0
                for part in (int(data[n, layer].real), int(data[n, layer].imag)):
                    level = min(max(2 * ((part * gain) >> tracker.SLICE_SHIFT) + 1, -top), top)
                    error = min(max(16 * part - level * unit, -32768), 32767)
                    power += error * error
                if zero[n]:
                    self.state[n][layer] = STATE_TOP
                else:
                    self.state[n][layer] = state + ((log_level(power) - state + half) >> k)
        return codes


def noise_words(codes):
    """The 336 noise words of a symbol, bin 4q layer 0 in the top six bits."""
    words = []
    for q in range(air.NDATA // 4):
        word = 0
        for code in codes[4 * q:4 * q + 4].ravel():
            word = (word << 6) | int(code)
        words.append(word)
    return words
