"""Converter lane format: serializer of 12-bit sample pairs and the ideal capture.

Each channel sends D[11:6] on its first lane and D[5:0] on its second, most
significant bit first, two's complement, six bits per lane per sample. The frame
clock is high for the first three bit periods of a word. The bit clock (DCO)
runs at half the bit rate with its edges in the middle of each bit, rising in
the middle of the first bit of a word.

The pin streams are sampled twice per bit period. serialize returns a uint8
array with one row per half bit period and the columns in PINS.
"""
import numpy as np

PINS = ("dco", "fco", "ch0_hi", "ch0_lo", "ch1_hi", "ch1_lo")
BITS_PER_LANE = 6
HALVES_PER_WORD = 2 * BITS_PER_LANE
TRAIN_PATTERN = 0xE38                 # user test pattern, lane words 111000
FCO_BITS = np.array([1, 1, 1, 0, 0, 0], dtype=np.uint8)
DCO_HALVES = np.array([0, 1, 1, 0] * 3, dtype=np.uint8)  # one word, 3 DCO cycles


def lane_bits(samples):
    """Split s12 samples into (high, low) lane bits, shape (n, 6) each, first bit first."""
    code = np.asarray(samples, dtype=np.int64) & 0xFFF
    shifts = np.arange(11, -1, -1)
    bits = ((code[:, None] >> shifts) & 1).astype(np.uint8)
    return bits[:, :6], bits[:, 6:]


def serialize(ch0, ch1):
    """Pin levels per half bit period for sample pairs (ch0[k], ch1[k])."""
    ch0 = np.asarray(ch0)
    ch1 = np.asarray(ch1)
    count = len(ch0)
    rows = np.zeros((count, HALVES_PER_WORD, len(PINS)), dtype=np.uint8)
    rows[:, :, 0] = DCO_HALVES
    rows[:, :, 1] = np.repeat(FCO_BITS, 2)
    for column, bits in zip((2, 3, 4, 5), lane_bits(ch0) + lane_bits(ch1)):
        rows[:, :, column] = np.repeat(bits, 2, axis=1)
    return rows.reshape(count * HALVES_PER_WORD, len(PINS))


def to_signed12(code):
    code = np.asarray(code, dtype=np.int64) & 0xFFF
    return np.where(code >= 2048, code - 4096, code)


def capture(rows):
    """Ideal capture: sample every lane at each DCO edge and frame on the FCO rise.

    Returns (ch0, ch1) int64 arrays of the complete words found.
    """
    rows = np.asarray(rows)
    dco = rows[:, 0].astype(np.int8)
    edges = np.nonzero(np.diff(np.concatenate([[0], dco])) != 0)[0]
    bits = rows[edges]                               # one row per bit
    fco = bits[:, 1].astype(np.int8)
    before = np.concatenate([[0], fco[:-1]])
    starts = np.nonzero((fco == 1) & (before == 0))[0]
    starts = starts[starts + BITS_PER_LANE <= len(bits)]
    weights = 1 << np.arange(5, -1, -1)
    words = [bits[s:s + BITS_PER_LANE, 2:] for s in starts]
    if not words:
        return np.zeros(0, dtype=np.int64), np.zeros(0, dtype=np.int64)
    lanes = np.array(words).transpose(0, 2, 1) @ weights   # (n, 4)
    ch0 = to_signed12((lanes[:, 0] << 6) | lanes[:, 1])
    ch1 = to_signed12((lanes[:, 2] << 6) | lanes[:, 3])
    return ch0, ch1


def pattern_rows():
    """One word of the training pattern on both channels."""
    pattern = to_signed12(np.array([TRAIN_PATTERN]))
    return serialize(pattern, pattern)
