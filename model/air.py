"""Air format of the uplink: bins, training sequence, pilots and QAM maps."""
import numpy as np

NFFT = 2048
NCP = 512
NSYM = NFFT + NCP
NUSED = 1536
NPILOT = 192
NDATA = NUSED - NPILOT
PILOT_STEP = 8
PILOT_OFS = 4
N_PRODUCT = 46                      # data symbols per frame in the product
BASEBAND_RATE = 22.4e6
CONVERTER_RATE = 89.6e6
IF_FREQ = 156.8e6
PROC_CLOCK = 112e6

MOD_QPSK, MOD_QAM16, MOD_QAM64, MOD_QAM256 = 0, 1, 2, 3
BITS_PER_AXIS = {MOD_QPSK: 1, MOD_QAM16: 2, MOD_QAM64: 3, MOD_QAM256: 4}

# USED BINS
USED = np.arange(NUSED)
BIN_OF_USED = np.where(USED < NUSED // 2, USED - NUSED // 2, USED - NUSED // 2 + 1)
FFT_INDEX_OF_USED = BIN_OF_USED % NFFT
IS_PILOT = (USED % PILOT_STEP) == PILOT_OFS
PILOT_USED = USED[IS_PILOT]
DATA_USED = USED[~IS_PILOT]


def used_of_fft_index(n):
    """Used index of FFT index n, or -1 for DC and guard bins."""
    k = n - NFFT if n >= NFFT // 2 else n
    if k == 0 or abs(k) > NUSED // 2:
        return -1
    return k + NUSED // 2 if k < 0 else k + NUSED // 2 - 1


# TRAINING SEQUENCE
def prbs11(count, seed=0x7FF):
    """x^11 + x^9 + 1, output bit is the new bit shifted in."""
    state = seed
    out = np.empty(count, dtype=np.int64)
    for i in range(count):
        bit = ((state >> 10) ^ (state >> 8)) & 1
        state = ((state << 1) | bit) & 0x7FF
        out[i] = bit
    return out


def training_sequence():
    """P on every used bin, values +-1 +-1j (unnormalized)."""
    bits = prbs11(2 * NUSED).reshape(NUSED, 2)
    return (1 - 2 * bits[:, 0]) + 1j * (1 - 2 * bits[:, 1])


P = training_sequence()


def pilot_values():
    """Pilot values of both transmit antennas on the pilot bins (unnormalized)."""
    m = np.arange(NPILOT)
    p0 = P[PILOT_USED]
    p1 = P[PILOT_USED] * np.where(m % 2 == 0, 1, -1)
    return p0, p1


# QAM
def pam_levels(bits_per_axis):
    """Level of each Gray-coded axis value, index = the axis bits as an integer."""
    size = 1 << bits_per_axis
    levels = np.empty(size, dtype=np.int64)
    for value in range(size):
        gray = value ^ (value >> 1)
        levels[gray] = 2 * value - (size - 1)
    return levels


def qam_scale(modulation):
    size = 1 << (2 * BITS_PER_AXIS[modulation])
    return np.sqrt(2.0 * (size - 1) / 3.0)


def qam_map(bits, modulation):
    """bits: (..., 2*b) array, I bits first, MSB first. Returns unit-power points."""
    b = BITS_PER_AXIS[modulation]
    weights = 1 << np.arange(b - 1, -1, -1)
    vi = (bits[..., :b] * weights).sum(-1)
    vq = (bits[..., b:] * weights).sum(-1)
    levels = pam_levels(b)
    return (levels[vi] + 1j * levels[vq]) / qam_scale(modulation)
