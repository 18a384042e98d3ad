"""Training detection, frame authority, LS estimate and delay-domain smoothing.

Complex integer signals are numpy complex arrays whose parts are exact
integers. The float reference runs the same algorithm without quantization and
gives H as complex floats in the same scale.
"""
import numpy as np

from model import air, fft
from model.fixed import round_shift, saturate

# LS SCALING
# The LS buffer holds u = Y conj(P), which is sqrt 2 times the H scale. The
# 1/sqrt 2 is applied once, by the multiplier at the inverse pass input.
INV_SQRT2 = 46341                       # round(2^16 / sqrt 2)
INV_SQRT2_SHIFT = 16
LS_BITS = 18

# TRAINING DETECTION
DEAD_ZONE = 23                          # |component| of u below this quantizes to 0
THRESHOLD = 640                         # |Cr| + |Ci| of 767 neighbour pairs

# SMOOTHING
WINDOW_FIRST = -128                     # delay taps kept: -128 .. 383
WINDOW_TAPS = 512
BIAS_FIRST = 640                        # used bins with their own bias entry
BIAS_BINS = 256
EDGE_RAW = 16                           # outer used bins per edge kept raw
BRIDGE_LEN = 512                        # guard bins 769..1279 plus one

# TRANSFORM CORE
# One core instance runs both passes with the same static stage shifts. The
# inverse input is shifted right by s from the LS peak, and the forward output
# goes back to the H scale by a left shift of 2 * 6 + s - 11, less its
# expected rounding offset.
CORE_SHIFTS = (0, 1, 0, 1, 0, 1, 0, 1, 0, 1, 1)
CORE_BITS = 18
PRESHIFT_BASE = 13                      # LS peak bits that need no input shift
PRESHIFT_MAX = 4

# H WORD
MANT_BITS = 13
EXP_BITS = 4
H_BITS = 4 * 2 * MANT_BITS + EXP_BITS   # 108

NUSED = air.NUSED
NFFT = air.NFFT
NBITS = 11
FFT_OF_USED = air.FFT_INDEX_OF_USED
USED_OF_FFT = np.array([air.used_of_fft_index(n) for n in range(NFFT)], dtype=np.int64)
P_RE = air.P.real.astype(np.int64)
P_IM = air.P.imag.astype(np.int64)


def cint(re, im):
    return np.asarray(re, dtype=np.float64) + 1j * np.asarray(im, dtype=np.float64)


def parts(z):
    z = np.asarray(z)
    return np.rint(z.real).astype(np.int64), np.rint(z.imag).astype(np.int64)


# SMOOTHSTEP TABLE
def smoothstep_q17():
    """(3t^2 - 2t^3) / sqrt 2 at t = j/512 for j = 1..511, Q17, as the RTL's difference engine."""
    j = np.arange(1, BRIDGE_LEN, dtype=np.int64)
    f = 2 * INV_SQRT2 * (1536 * j * j - 2 * j * j * j)
    return (f + (1 << 26)) >> 27


SMOOTHSTEP = smoothstep_q17()


# H WORD
def pack_h(mant, exponent):
    """mant: int64 (8,) as h00r h00i h01r h01i h10r h10i h11r h11i; returns the 108-bit word."""
    word = 0
    for value in mant:
        word = (word << MANT_BITS) | (int(value) & ((1 << MANT_BITS) - 1))
    return (word << EXP_BITS) | (int(exponent) & ((1 << EXP_BITS) - 1))


def unpack_h(word):
    """108-bit word to (mant (8,), exponent, h (2, 2) complex value)."""
    exponent = word & ((1 << EXP_BITS) - 1)
    mant = np.empty(8, dtype=np.int64)
    for i in range(8):
        field = (word >> (EXP_BITS + MANT_BITS * (7 - i))) & ((1 << MANT_BITS) - 1)
        mant[i] = field - (1 << MANT_BITS) if field >= (1 << (MANT_BITS - 1)) else field
    value = (mant[0::2] + 1j * mant[1::2]) * float(1 << exponent)
    return mant, exponent, value.reshape(2, 2)


def signed_bits(x):
    """Bits of the two's complement form of each integer."""
    x = np.asarray(x, dtype=np.int64)
    magnitude = np.where(x < 0, ~x, x)
    bits = np.zeros(x.shape, dtype=np.int64)
    for b in range(64):
        bits = np.where(magnitude >= (1 << b), b + 1, bits)
    return bits + 1


def format_h(h):
    """h (1536, 2, 2) complex integers in H scale to (words, decoded values)."""
    re, im = parts(h)
    comps = np.stack([re, im], axis=-1).reshape(NUSED, 8)
    orred = np.zeros(NUSED, dtype=np.int64)
    for i in range(8):
        x = comps[:, i]
        orred |= np.where(x < 0, ~x, x)
    exponent = np.clip(signed_bits(orred) - MANT_BITS, 0, (1 << EXP_BITS) - 1)
    words = []
    values = np.empty((NUSED, 2, 2), dtype=complex)
    for u in range(NUSED):
        mant = saturate(round_shift(comps[u], int(exponent[u])), MANT_BITS)
        words.append(pack_h(mant, exponent[u]))
        values[u] = unpack_h(words[-1])[2]
    return words, values


# LS
def ls_product(y, fixed):
    """u = Y conj(P) on the used bins, y natural order (2048,), in the LS scale."""
    used = np.asarray(y)[FFT_OF_USED]
    if not fixed:
        return used * np.conj(air.P)
    yr, yi = parts(used)
    zr = saturate(P_RE * yr + P_IM * yi, LS_BITS)
    zi = saturate(P_RE * yi - P_IM * yr, LS_BITS)
    return cint(zr, zi)


def to_h_scale(u, fixed):
    """LS product to the H scale, rounded as the RTL does for the raw edge bins."""
    if not fixed:
        return u / np.sqrt(2.0)
    ur, ui = parts(u)
    return cint(round_shift(ur * INV_SQRT2, INV_SQRT2_SHIFT), round_shift(ui * INV_SQRT2, INV_SQRT2_SHIFT))


def training_metric(z):
    """|Cr| + |Ci| of sign-quantized neighbour products, z the LS product u on the used bins."""
    def quant(x):
        return np.where(x >= DEAD_ZONE, 1, np.where(x <= -DEAD_ZONE, -1, 0))

    full = np.zeros(NFFT, dtype=complex)
    full[FFT_OF_USED] = z
    odd = np.arange(3, NFFT, 2)
    odd = odd[(USED_OF_FFT[odd] >= 0) & (USED_OF_FFT[odd - 1] >= 0)]
    ar, ai = quant(full[odd].real), quant(full[odd].imag)
    br, bi = quant(full[odd - 1].real), quant(full[odd - 1].imag)
    cr = int(np.sum(ar * br + ai * bi))
    ci = int(np.sum(ai * br - ar * bi))
    return abs(cr) + abs(ci)


# SMOOTHING
def transform(x, inverse, fixed):
    """DFT sum of x (2048,) natural order, inverse divided by 2048.

    The fixed result is the core's output in natural order, scaled by
    2^-sum(CORE_SHIFTS) on each pass.
    """
    if not fixed:
        if inverse:
            return np.fft.ifft(x)
        return np.fft.fft(x)
    y = fft.core(x, inverse=inverse, fixed=True, in_width=CORE_BITS, width=CORE_BITS,
                 out_width=CORE_BITS, shifts=CORE_SHIFTS, out_shift=0)
    return fft.to_natural(y)


def _fill(u, fixed, shift=0):
    """Core input in natural order: u on the used bins, DC and guard filled, in the H scale.

    In fixed mode every value is the product with 1/sqrt 2 (or the bridge
    product plus the scaled z(1535)), rounded once by 16 + shift bits.
    """
    x = np.zeros(NFFT, dtype=complex)
    if not fixed:
        z = u / np.sqrt(2.0)
        x[FFT_OF_USED] = z
        x[0] = 0.5 * (z[767] + z[768])
        a, b = z[NUSED - 1], z[0]
        t = np.arange(1, BRIDGE_LEN) / float(BRIDGE_LEN)
        x[769:1280] = a + (b - a) * (3 * t * t - 2 * t * t * t)
        return x
    ur, ui = parts(u)
    total = INV_SQRT2_SHIFT + shift
    x[FFT_OF_USED] = cint(round_shift(ur * INV_SQRT2, total), round_shift(ui * INV_SQRT2, total))
    dc_re = round_shift(ur[767] + ur[768], 1)
    dc_im = round_shift(ui[767] + ui[768], 1)
    x[0] = cint(round_shift(dc_re * INV_SQRT2, total), round_shift(dc_im * INV_SQRT2, total))
    a = to_h_scale(u[NUSED - 1:], True)[0]
    d_re = (ur[0] - ur[NUSED - 1]) >> 1
    d_im = (ui[0] - ui[NUSED - 1]) >> 1
    g_re = round_shift((int(a.real) << INV_SQRT2_SHIFT) + d_re * SMOOTHSTEP, total)
    g_im = round_shift((int(a.imag) << INV_SQRT2_SHIFT) + d_im * SMOOTHSTEP, total)
    x[769:1280] = cint(g_re, g_im)
    return x


def preshift(zr, zi):
    """Right shift of the inverse pass input from the peak LS component."""
    orred = np.bitwise_or.reduce(np.concatenate([np.where(zr < 0, ~zr, zr), np.where(zi < 0, ~zi, zi)]))
    return int(np.clip(signed_bits(orred) - PRESHIFT_BASE, 0, PRESHIFT_MAX))


WINDOW = np.zeros(NFFT, dtype=bool)
WINDOW[np.arange(WINDOW_FIRST, WINDOW_FIRST + WINDOW_TAPS) % NFFT] = True
EDGE = np.zeros(NUSED, dtype=bool)
EDGE[:EDGE_RAW] = True
EDGE[-EDGE_RAW:] = True


# ROUNDING BIAS
# Each halving stage of the core rounds half up, which adds 1/4 LSB on average
# to every element that depends on a nonzero input. Carried through the rest
# of the core this gives a fixed output offset, largest near DC, that the
# final left shift would magnify. The expected offset of both passes is
# computed here once and subtracted in half-LSB units.
def _expected_offset(live):
    re = np.zeros(NFFT)
    im = np.zeros(NFFT)
    for stage in range(NBITS):
        re, im = fft._butterfly(re, im, stage)
        d = fft.span(stage)
        pairs = live.reshape(-1, 2, d)
        either = np.maximum(pairs[:, 0], pairs[:, 1])
        live = np.stack((either, either), 1).reshape(-1)
        if CORE_SHIFTS[stage]:
            re = re / 2 + 0.25 * live
            im = im / 2 + 0.25 * live
        kind = fft.stage_kind(stage)
        if kind == 'j':
            mask = fft.rotate_mask(stage)
            re, im = np.where(mask, im, re), np.where(mask, -re, im)
        elif kind == 'w':
            wr, wi = fft.twiddles(stage, fixed=False)
            re, im = re * wr - im * wi, re * wi + im * wr
    return fft.to_natural(re + 1j * im)


def bias_table():
    """Expected forward output offset on the used bins, half-LSB complex integers."""
    inverse = _expected_offset(np.ones(NFFT))
    inverse = inverse.imag + 1j * inverse.real
    carried = fft.to_natural(fft.core(np.where(WINDOW, inverse, 0), fixed=False, shifts=CORE_SHIFTS))
    total = (carried + _expected_offset(WINDOW.astype(float)))[FFT_OF_USED]
    table = np.round(2 * total.real) + 1j * np.round(2 * total.imag)
    outside = np.ones(NUSED, dtype=bool)
    outside[BIAS_FIRST:BIAS_FIRST + BIAS_BINS] = False
    far = np.round(2 * np.median(total[outside].real)) + 1j * np.round(2 * np.median(total[outside].imag))
    return np.where(outside, far, table)


BIAS = bias_table()


def smooth(u, fixed):
    """Smoothed estimate on the used bins, H scale, from one antenna's LS product u."""
    shift = preshift(*parts(u)) if fixed else 0
    x = _fill(u, fixed, shift)
    taps = transform(x, True, fixed)
    taps = np.where(WINDOW, taps, 0)
    s = transform(taps, False, fixed)[FFT_OF_USED]
    if fixed:
        sr, si = parts(s)
        br, bi = parts(BIAS)
        final = 2 * sum(CORE_SHIFTS) + shift - NBITS - 1
        s = cint(saturate(((sr << 1) - br) << final, LS_BITS), saturate(((si << 1) - bi) << final, LS_BITS))
    return np.where(EDGE, to_h_scale(u, fixed), s)


def combine(s1, s2, fixed):
    """h_i0 = (S1 + S2) / 2 rounded half up and h_i1 = (S1 - S2) / 2 rounded down."""
    if not fixed:
        return 0.5 * (s1 + s2), 0.5 * (s1 - s2)
    r1, i1 = parts(s1)
    r2, i2 = parts(s2)
    h0 = cint(round_shift(r1 + r2, 1), round_shift(i1 + i2, 1))
    h1 = cint((r1 - r2) >> 1, (i1 - i2) >> 1)
    return h0, h1


def estimate_pair(y1, y2, fixed=True, smoothing=True):
    """Raw and smoothed H (1536, rx 2, tx 2) from the bins of T1 and T2.

    y1, y2: (2, 2048) natural-order bins of receive antennas 0 and 1. Both
    results are in the H scale (y = H s for a unit-power point). In fixed mode
    the smoothed result is the decoded H word that the RTL writes, and the raw
    one is the LS estimate before any rounding to the word.
    """
    raw = np.empty((NUSED, 2, 2), dtype=complex)
    out = np.empty((NUSED, 2, 2), dtype=complex)
    for rx in range(2):
        z1 = ls_product(y1[rx], fixed)
        z2 = ls_product(y2[rx], fixed)
        raw[:, rx, 0] = 0.5 * (z1 + z2) / np.sqrt(2.0)
        raw[:, rx, 1] = 0.5 * (z1 - z2) / np.sqrt(2.0)
        s1 = smooth(z1, fixed) if smoothing else to_h_scale(z1, fixed)
        s2 = smooth(z2, fixed) if smoothing else to_h_scale(z2, fixed)
        out[:, rx, 0], out[:, rx, 1] = combine(s1, s2, fixed)
    if fixed:
        words, out = format_h(out)
    return raw, out


# FRAME AUTHORITY
class EstimatorModel:
    """One sector's estimator, one symbol at a time.

    push(seq, y0, y1, cfg_n, cfg_mod) takes the natural-order bins (2048,) of
    both antennas, complex integer-valued s18 in fixed mode, and returns the
    events in the order the RTL produces them: ('sync', t1_seq, n),
    ('cls', seq, is_data, header) and ('h', h) with h (1536, rx, tx) the
    decoded H. In fixed mode self.words holds the last 108-bit H words by used
    index.

    relock(seq) takes the timing unit's lock, seq being the count of its first
    symbol after the lock. The first symbol pushed at that count or up to 127
    later is classified with the frame state cleared, as after a loss of sync.
    """

    def __init__(self, sector, fixed=True, smoothing=True):
        self.sector = sector
        self.fixed = fixed
        self.smoothing = smoothing
        self.reset()

    def reset(self):
        self.locked = False
        self.t1_seq = 0
        self.n = 0
        self.modulation = 0
        self.frame = (1 << 14) - 1
        self.cand_valid = False
        self.cand_seq = 0
        self.cand_n = 0
        self.cand_mod = 0
        self.cand_z = None
        self.relock_seq = None
        self.words = None
        self.metrics = None

    def header(self, index):
        return (self.sector << 30) | (self.modulation << 28) | ((index & 63) << 22) | (self.frame << 8)

    def relock(self, seq):
        self.relock_seq = seq & 0xFF

    def push(self, seq, y0, y1, cfg_n, cfg_mod):
        z = [ls_product(y0, self.fixed), ls_product(y1, self.fixed)]
        self.metrics = [training_metric(z[0]), training_metric(z[1])]
        training = self.metrics[0] >= THRESHOLD and self.metrics[1] >= THRESHOLD
        events = []

        # first symbol after a new lock of the timing unit
        if self.relock_seq is not None and (seq - self.relock_seq) & 0xFF < 128:
            self.relock_seq = None
            self.locked = False
            self.cand_valid = False

        if self.locked:
            index = (seq - self.t1_seq) & 0xFF
            if 2 <= index <= self.n + 1:
                return [("cls", seq, True, self.header(index))]
            expected_t1 = index == self.n + 2
            expected_t2 = index == self.n + 3
            if not (expected_t1 and training) and not (expected_t2 and training and self.cand_valid):
                self.locked = False

        pair = self.cand_valid and training and seq == ((self.cand_seq + 1) & 0xFF)
        if pair:
            self.locked = True
            self.t1_seq = self.cand_seq
            self.n = self.cand_n
            self.modulation = self.cand_mod
            self.frame = (self.frame + 1) & 0x3FFF
            self.cand_valid = False
            events.append(("sync", self.t1_seq, self.n))
            events.append(("cls", seq, False, 0))
            events.append(("h", self._estimate(self.cand_z, z)))
        else:
            self.cand_valid = training
            self.cand_seq = seq
            self.cand_n = cfg_n
            self.cand_mod = cfg_mod
            self.cand_z = z
            events.append(("cls", seq, False, 0))
        return events

    def _estimate(self, z1, z2):
        h = np.empty((NUSED, 2, 2), dtype=complex)
        for rx in range(2):
            s1 = smooth(z1[rx], self.fixed) if self.smoothing else to_h_scale(z1[rx], self.fixed)
            s2 = smooth(z2[rx], self.fixed) if self.smoothing else to_h_scale(z2[rx], self.fixed)
            h[:, rx, 0], h[:, rx, 1] = combine(s1, s2, self.fixed)
        if self.fixed:
            self.words, h = format_h(h)
        return h


# RTL TABLE
def bias_rom_sv():
    """SystemVerilog source of the bias table, as rtl/est_bias_rom.sv holds it."""
    re, im = parts(BIAS)
    lines = ["// Expected rounding offset of the smoothing core, from python3 -m model.estimator.",
             "module est_bias_rom (",
             "  input  logic              clk,",
             "  input  logic [10:0]       used,",
             "  output logic signed [6:0] bias_i,      // half LSB of the core output",
             "  output logic signed [6:0] bias_q",
             ");",
             "",
             "  (* rom_style = \"logic\" *)",
             "  logic [13:0] rom [%d];" % BIAS_BINS,
             "  logic        near_dc;",
             "",
             "  initial begin"]
    for k in range(BIAS_BINS):
        u = BIAS_FIRST + k
        lines.append("    rom[%d] = {7'sd%d, 7'sd%d};" % (k, re[u], im[u]) if re[u] >= 0 and im[u] >= 0 else
                     "    rom[%d] = {%s7'sd%d, %s7'sd%d};" % (k, "-" if re[u] < 0 else "", abs(re[u]),
                                                          "-" if im[u] < 0 else "", abs(im[u])))
    far_re, far_im = re[0], im[0]
    lines += ["  end",
              "",
              "  assign near_dc = used >= 11'd%d && used < 11'd%d;" % (BIAS_FIRST, BIAS_FIRST + BIAS_BINS),
              "",
              "  always_ff @(posedge clk) begin",
              "    if (near_dc) begin",
              "      bias_i <= $signed(rom[8'(used - 11'd%d)][13:7]);" % BIAS_FIRST,
              "      bias_q <= $signed(rom[8'(used - 11'd%d)][6:0]);" % BIAS_FIRST,
              "    end else begin",
              "      bias_i <= 7'sd%d;" % far_re,
              "      bias_q <= 7'sd%d;" % far_im,
              "    end",
              "  end",
              "",
              "endmodule",
              ""]
    return "\n".join(lines)


if __name__ == "__main__":
    print(bias_rom_sv(), end="")
