"""Tracking, inversion and equalizer unit of one sector.

Bit-exact model of rtl/tracker.sv (fixed=True) and the floating-point reference
of the same algorithm (fixed=False), with one API.

Representations:
- Bins from the engines: complex numpy arrays whose parts are exact integers
  (s18), natural transform order, one (2048,) array per antenna.
- H as the estimator writes it: the 1536 H words (ints, as EstimatorModel.words
  holds them), or a pair (mantissa, exponent). mantissa is a (1536, 2, 2)
  complex array of integer-valued s13 parts indexed [u, rx, layer], exponent a
  (1536,) int array (0 to 15), so H = mantissa * 2**exponent in transform-output
  scale. pack_h_word and unpack_h_word convert one bin to and from the 108-bit
  word. A plain complex (1536, 2, 2) array is also accepted and quantized to the
  word format first (float reference: used as is); the exponent it picks can
  differ from the estimator's at a power-of-two edge, so bit-exact runs pass
  the words.
- Output: a list of (header, data) per data symbol, data a (1344, 2) complex
  array [data bin, layer]. Fixed: integer-valued s12 parts, 1024 per unit-power
  point. Float: the same scale, unquantized. With noise=True each entry is
  (header, data, codes), codes the (1344, 2) noise field: int64 codes 0 to 63
  (fixed), or the same estimator unquantized, unclamped and not folded as
  float codes, NaN for no estimate (float). noise_fold flags the float codes
  that the fold rule would send as 62.
- forced_clamp: {H load: used indices} zeroes W in the given bins from that
  load (0 for the first set_h) to the next, in both models, as a clamp does.
"""
import numpy as np

from model import air
from model.fixed import round_shift, saturate

# FORMATS
F_BITS = 2                  # fraction bits of y in mantissa units
MU_SHIFT = 3                # LMS step 2**-3
PHASE_BITS = 24             # phase accumulator, one turn
TABLE_BITS = 12             # table phase, one turn
SINE_ONE = 1 << 16
CQ_SHIFT = 13               # pilot correlation to s18
CORDIC_ITERATIONS = 20
CORDIC_LIMIT = 1 << 22      # operands are shifted below this first
MANT_BITS = 13
EXP_MAX = 15
OUT_BITS = 12
Y_BITS = 18
LEVEL_SHIFT = 14            # decision values d_q = level * C, 2**14 per unit
SLICE_SHIFT = 20
INV_SEED_BITS = 6

MODULATION_SCALE = [air.qam_scale(m) for m in range(4)]
LEVEL_UNIT = [int(round((1 << LEVEL_SHIFT) / s)) for s in MODULATION_SCALE]        # C_M
SLICE_GAIN = [int(round((1 << SLICE_SHIFT) * s / 2048.0)) for s in MODULATION_SCALE]  # K_M
LEVEL_MAX = [(1 << air.BITS_PER_AXIS[m]) - 1 for m in range(4)]

SINE_TABLE = np.array([int(round(SINE_ONE * np.sin(2 * np.pi * (i + 0.5) / (1 << TABLE_BITS))))
                       for i in range(1 << (TABLE_BITS - 2))], dtype=np.int64)
ATAN_TABLE = [int(round(np.arctan(2.0 ** -i) / (2 * np.pi) * (1 << PHASE_BITS)))
              for i in range(CORDIC_ITERATIONS)]
INV_SEED = [int(round((1 << 22) / (64 + i + 0.5))) for i in range(1 << INV_SEED_BITS)]

# pilot signs: bit 0 real negative, bit 1 imaginary negative, bit 2 layer 1 negated
PILOT_CODE = np.array([(int(p.real < 0)) | (int(p.imag < 0) << 1) | ((m & 1) << 2)
                       for m, p in enumerate(air.P[air.PILOT_USED])], dtype=np.int64)
HALF_PILOTS = air.NPILOT // 2
SLOPE_SPAN = 769            # bins from pilot m to pilot m + 96, across DC
SLOPE_GAIN = int(round((1 << 20) / SLOPE_SPAN))

# NOISE FIELD
NOISE_NONE = 63             # no estimate
NOISE_CODE_MAX = 62
NOISE_OFFSET = 6912         # 27 * 256
NOISE_STATE_MAX = (1 << 13) - 1
NOISE_SHIFT_MAX = 4         # time constant 16 symbols
NOISE_START = 8             # code 63 while c <= 8
NOISE_FOLD = [46, 39, 33, 27]   # fold code F per modulation
ERROR_BITS = 16
LOG_FRACTION_BITS = 5
LOG_TABLE = [int(round(256 * np.log2(1 + (x + 0.5) / 32))) for x in range(1 << LOG_FRACTION_BITS)]
# Fixed codes are floor((3 V - 6912) / 256), which is (3 V - 7040) / 256
# rounded, so the float estimator takes 7040 to have the same mean.
NOISE_OFFSET_FLOAT = NOISE_OFFSET + 128
ERROR_SCALE_OCTAVES = 28    # log2 of a unit-power point in (1/16 LSB)^2

HEADER_OVERRUN = 1 << 0
HEADER_W_CLAMP = 1 << 1
HEADER_CLIP = 1 << 2
HEADER_NEW_H = 1 << 3


# INTEGER HELPERS
def bit_length(x):
    """Bit length of non-negative int64 values, elementwise."""
    x = np.asarray(x, dtype=np.int64)
    n = np.zeros(x.shape, dtype=np.int64)
    for b in range(63):
        n += (x >> b) > 0
    return n


def magnitude_bits(x):
    """Bits of a signed value apart from its sign: v for v >= 0, ~v for v < 0."""
    x = np.asarray(x, dtype=np.int64)
    return np.where(x < 0, ~x, x)


def shift_round(x, s):
    """x * 2**-s, rounded half up when s > 0; s may be an array."""
    x = np.asarray(x, dtype=np.int64)
    s = np.broadcast_to(np.asarray(s, dtype=np.int64), x.shape)
    right = np.maximum(s, 1)
    down = (x + (np.int64(1) << (right - 1))) >> right
    up = x << np.maximum(-s, 0)
    return np.where(s > 0, down, up)


def cmul(ar, ai, br, bi):
    return ar * br - ai * bi, ar * bi + ai * br


def signed_phase(x):
    x = int(x) & ((1 << PHASE_BITS) - 1)
    return x - (1 << PHASE_BITS) if x >= 1 << (PHASE_BITS - 1) else x


def sincos(j):
    """Table cosine and sine of table phase j (0..4095), 2**16 full scale."""
    j = np.asarray(j, dtype=np.int64)
    quadrant = j >> (TABLE_BITS - 2)
    i = j & ((1 << (TABLE_BITS - 2)) - 1)
    a = SINE_TABLE[i]
    b = SINE_TABLE[(1 << (TABLE_BITS - 2)) - 1 - i]
    sin = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [a, b, -a], -b)
    cos = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [b, -a, -b], a)
    return cos, sin


def cordic_angle(x, y):
    """Angle of x + jy in phase units (signed), shift-and-add vectoring."""
    x, y = int(x), int(y)
    while not (-CORDIC_LIMIT <= x < CORDIC_LIMIT and -CORDIC_LIMIT <= y < CORDIC_LIMIT):
        x >>= 1
        y >>= 1
    z = 0
    if x < 0:
        x, y, z = -x, -y, 1 << (PHASE_BITS - 1)
    for i in range(CORDIC_ITERATIONS):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ATAN_TABLE[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ATAN_TABLE[i]
    return signed_phase(z)


# H WORD
def pack_h_word(mantissa, exponent):
    """One bin: mantissa (2, 2) complex integer s13, exponent 0..15 -> int."""
    word = 0
    for r in range(2):
        for c in range(2):
            for part in (mantissa[r][c].real, mantissa[r][c].imag):
                word = (word << MANT_BITS) | (int(part) & ((1 << MANT_BITS) - 1))
    return (word << 4) | (int(exponent) & 15)


def unpack_h_word(word):
    word = int(word)
    exponent = word & 15
    parts = []
    for n in range(8):
        v = (word >> (4 + MANT_BITS * (7 - n))) & ((1 << MANT_BITS) - 1)
        parts.append(v - (1 << MANT_BITS) if v >= 1 << (MANT_BITS - 1) else v)
    mantissa = np.array([[parts[0] + 1j * parts[1], parts[2] + 1j * parts[3]],
                         [parts[4] + 1j * parts[5], parts[6] + 1j * parts[7]]])
    return mantissa, exponent


def quantize_h(h):
    """Float H (1536, 2, 2) to the estimator's word format (mantissa, exponent)."""
    h = np.asarray(h, dtype=complex)
    peak = np.max(np.maximum(np.abs(h.real), np.abs(h.imag)).reshape(len(h), -1), axis=1)
    exponent = np.zeros(len(h), dtype=np.int64)
    for e in range(EXP_MAX + 1):
        exponent = np.where(peak / 2.0 ** exponent > 4095.0, exponent + 1, exponent)
    exponent = np.minimum(exponent, EXP_MAX)
    scaled = h / (2.0 ** exponent)[:, None, None]
    limit = (1 << (MANT_BITS - 1)) - 1
    mantissa = (np.clip(np.rint(scaled.real), -limit - 1, limit)
                + 1j * np.clip(np.rint(scaled.imag), -limit - 1, limit))
    return mantissa, exponent


# NOISE FIELD
def noise_log(p):
    """13-bit 256 log2 of p (0 <= p < 2^31), leading one and a 32-entry table."""
    p = np.asarray(p, dtype=np.int64)
    n = np.maximum(bit_length(p) - 1, 0)
    down = p >> np.maximum(n - LOG_FRACTION_BITS, 0)
    up = p << np.maximum(LOG_FRACTION_BITS - n, 0)
    x = np.where(n >= LOG_FRACTION_BITS, down, up) & ((1 << LOG_FRACTION_BITS) - 1)
    return np.where(p > 0, 256 * n + np.array(LOG_TABLE, dtype=np.int64)[x], 0)


def noise_shift(count, shift_max=NOISE_SHIFT_MAX):
    """Averaging shift k of the count-th data symbol since reset (count >= 1)."""
    return min((int(count) - 1).bit_length(), shift_max)


def noise_code(state):
    """6-bit field of the state V before its update, without the code 63 rules."""
    state = np.asarray(state, dtype=np.int64)
    return np.clip((3 * state - NOISE_OFFSET) >> 8, 0, NOISE_CODE_MAX)


def noise_fold_db(modulation):
    """Half the slicer's fold ceiling, 1 / (2 (M - 1)) of a unit-power point, in dB."""
    points = 1 << (2 * air.BITS_PER_AXIS[modulation])
    return -10.0 * np.log10(2.0 * (points - 1))


def noise_field(state, count, zero, modulation):
    """Codes sent with the symbol of count c, from the state V before its update."""
    codes = noise_code(state)
    codes = np.where(codes >= NOISE_FOLD[modulation], NOISE_CODE_MAX, codes)
    if count <= NOISE_START:
        return np.full(codes.shape, NOISE_NONE, dtype=np.int64)
    return np.where(zero, NOISE_NONE, codes)


def noise_fold(codes, modulation):
    """Float codes that round to the fold code or above (NaN gives False)."""
    with np.errstate(invalid="ignore"):
        return np.asarray(codes, dtype=float) >= NOISE_FOLD[modulation] - 0.5


def noise_code_db(code):
    """Error variance that a code stands for, dB relative to a unit-power point."""
    return 10.0 * np.log10(2.0) * (np.asarray(code, dtype=float) - 54.0) / 3.0


def header_modulation(header):
    return (int(header) >> 28) & 3


# FIXED-POINT INVERSE
def invert(mr, mi):
    """Per-bin inverse of mantissas (n, 2, 2) int pairs.

    Returns (wr, wi, f, clamp): W mantissas s13 with W = M^-1 = w * 2**-(f + 11).
    """
    det_r = mr[:, 0, 0] * mr[:, 1, 1] - mi[:, 0, 0] * mi[:, 1, 1] \
        - (mr[:, 0, 1] * mr[:, 1, 0] - mi[:, 0, 1] * mi[:, 1, 0])
    det_i = mr[:, 0, 0] * mi[:, 1, 1] + mi[:, 0, 0] * mr[:, 1, 1] \
        - (mr[:, 0, 1] * mi[:, 1, 0] + mi[:, 0, 1] * mr[:, 1, 0])

    # determinant to 17 bits
    det_bits = bit_length(magnitude_bits(det_r) | magnitude_bits(det_i))
    det_shift = det_bits - 16
    dm_r = np.where(det_shift >= 0, det_r >> np.maximum(det_shift, 0), det_r << np.maximum(-det_shift, 0))
    dm_i = np.where(det_shift >= 0, det_i >> np.maximum(det_shift, 0), det_i << np.maximum(-det_shift, 0))

    # reciprocal of |dm|^2, seed and one Newton step
    q = dm_r * dm_r + dm_i * dm_i
    singular = q == 0
    q_bits = bit_length(q)
    qn = np.where(q_bits <= 33, q << np.maximum(33 - q_bits, 0), q >> np.maximum(q_bits - 33, 0))
    qh = qn >> 16
    seed = np.array(INV_SEED, dtype=np.int64)[(qh >> 10) & 63]
    product = qh * seed
    e2 = ((np.int64(1) << 33) - product) >> 16
    r1 = (seed * e2) >> 16
    g_r = saturate(round_shift(dm_r * r1, 16), 18)
    g_i = saturate(round_shift(-dm_i * r1, 16), 18)

    # adjugate times the reciprocal
    adj_r = np.stack([np.stack([mr[:, 1, 1], -mr[:, 0, 1]], -1), np.stack([-mr[:, 1, 0], mr[:, 0, 0]], -1)], 1)
    adj_i = np.stack([np.stack([mi[:, 1, 1], -mi[:, 0, 1]], -1), np.stack([-mi[:, 1, 0], mi[:, 0, 0]], -1)], 1)
    pr, pi = cmul(adj_r, adj_i, g_r[:, None, None], g_i[:, None, None])

    # normalize to s13 with a per-bin exponent
    mags = (magnitude_bits(pr) | magnitude_bits(pi)).reshape(len(pr), -1)
    folded = np.bitwise_or.reduce(mags, axis=1)
    w_bits = bit_length(folded)
    f_raw = q_bits + det_shift - w_bits
    f = np.clip(f_raw, 0, EXP_MAX)
    total = q_bits + det_shift - 12 - f
    # a bin whose inverse is out of range (condition beyond about 2^12) gets W = 0
    clamp = (f_raw < 0) | singular | (total < 1)
    total = np.maximum(total, 1)[:, None, None]
    wr = saturate(shift_round(pr, total), MANT_BITS)
    wi = saturate(shift_round(pi, total), MANT_BITS)
    singular = clamp
    wr = np.where(singular[:, None, None], 0, wr)
    wi = np.where(singular[:, None, None], 0, wi)
    f = np.where(singular, 0, f)
    return wr, wi, f, clamp


class TrackerModel:
    """One sector's tracking unit. fixed=False gives the float reference."""

    def __init__(self, sector, fixed=True, mu_shift=MU_SHIFT, pilot_correction=True,
                 tracking=True, noise=False, noise_shift_max=NOISE_SHIFT_MAX, record=False,
                 forced_clamp=None):
        self.sector = sector
        self.fixed = fixed
        self.mu_shift = mu_shift
        self.pilot_correction = pilot_correction
        self.tracking = tracking
        self.slots = {}                     # seq -> (y (1536, 2) used bins)
        self.order = []                     # seqs in arrival order
        self.pending = []                   # (seq, header) classified data
        self.overrun = False
        self.overruns = 0
        self.have_h = False
        self.clip = False
        self.w_clamp = False
        self.new_h = False
        self.phase = 0                      # fixed: phase units; float: radians
        self.slope = 0
        self.noise = noise
        self.noise_shift_max = noise_shift_max
        self.noise_count = 0                # data symbols since reset or modulation change, c of the last one
        self.noise_modulation = None        # modulation of the last data symbol
        self.noise_state = np.zeros((air.NDATA, 2), dtype=np.int64 if fixed else float)
        self.noise_codes = None
        self.w_zero = np.zeros(air.NUSED, dtype=bool)
        self.records = [] if record else None
        self.forced_clamp = {int(load): np.asarray(bins, dtype=np.int64)
                             for load, bins in (forced_clamp or {}).items()}
        self.h_loads = 0
        self.forced = np.zeros(air.NUSED, dtype=bool)

    # ESTIMATOR PORT
    def set_h(self, h):
        """h: (mantissa, exponent), a sequence of 1536 H words (int), or complex values."""
        if not isinstance(h, tuple) and len(h) == air.NUSED and isinstance(h[0], (int, np.integer)):
            bins = [unpack_h_word(word) for word in h]
            h = (np.stack([b[0] for b in bins]), np.array([b[1] for b in bins], dtype=np.int64))
        if isinstance(h, tuple):
            mantissa, exponent = np.asarray(h[0]), np.asarray(h[1], dtype=np.int64)
        elif self.fixed:
            mantissa, exponent = quantize_h(h)
        else:
            mantissa, exponent = None, None
        self.forced = np.zeros(air.NUSED, dtype=bool)
        self.forced[self.forced_clamp.get(self.h_loads, [])] = True
        self.h_loads += 1
        if self.fixed:
            self.mr = np.rint(mantissa.real).astype(np.int64)
            self.mi = np.rint(mantissa.imag).astype(np.int64)
            self.exp = exponent.astype(np.int64).copy()
            self._invert_fixed()
        else:
            if mantissa is not None:
                self.h = mantissa * (2.0 ** exponent)[:, None, None]
            else:
                self.h = np.array(h, dtype=complex)
            self._invert_float()
        self.have_h = True
        self.new_h = True
        self.phase = 0
        self.slope = 0

    # SYMBOL STORE
    def push(self, seq, y0, y1=None):
        if y1 is None:
            y0, y1 = y0[0], y0[1]
        if len(self.slots) >= 2:
            self.overrun = True
            self.overruns += 1
            return
        y = np.stack([np.asarray(y0), np.asarray(y1)], axis=-1)[air.FFT_INDEX_OF_USED]
        self.slots[seq] = y
        self.order.append(seq)

    def classify(self, seq, is_data, header_int):
        if seq not in self.slots:
            return []
        y = self.slots.pop(seq)
        self.order.remove(seq)
        if not is_data or not self.have_h:
            return []
        header, data = self.equalize(y, int(header_int))
        if self.noise:
            return [(header, data, self.noise_codes)]
        return [(header, data)]

    # EQUALIZER
    def header_status(self, header):
        status = 0
        if self.overrun:
            status |= HEADER_OVERRUN
        if self.w_clamp:
            status |= HEADER_W_CLAMP
        if self.clip:
            status |= HEADER_CLIP
        if self.new_h:
            status |= HEADER_NEW_H
        self.overrun = False
        self.new_h = False
        return (header & ~0xFF) | status

    def equalize(self, y, header):
        header = self.header_status(header)
        modulation = header_modulation(header)
        if self.fixed:
            data = self._equalize_fixed(y, modulation)
        else:
            data = self._equalize_float(y, modulation)
        return header, data

    # fixed point
    def _rotate(self, y, bins):
        theta = (self.phase + self.slope * air.BIN_OF_USED[bins]) & ((1 << PHASE_BITS) - 1)
        cos, sin = sincos(theta >> (PHASE_BITS - TABLE_BITS))
        yr = np.rint(y.real).astype(np.int64)
        yi = np.rint(y.imag).astype(np.int64)
        cos, sin = cos[:, None], sin[:, None]
        rr = saturate(round_shift(yr * cos + yi * sin, 16), Y_BITS)
        ri = saturate(round_shift(yi * cos - yr * sin, 16), Y_BITS)
        return rr, ri

    def _to_mantissa_units(self, rr, ri, exponent):
        s = (exponent - F_BITS)[:, None]
        return saturate(shift_round(rr, s), Y_BITS), saturate(shift_round(ri, s), Y_BITS)

    def _pilot_fit_fixed(self, y):
        bins = air.PILOT_USED
        rr, ri = self._rotate(y[bins], bins)
        yr, yi = self._to_mantissa_units(rr, ri, self.exp[bins])
        code = PILOT_CODE
        pr = np.where(code & 1, -1, 1)
        pi = np.where(code & 2, -1, 1)
        sign1 = np.where(code & 4, -1, 1)
        mr, mi = self.mr[bins], self.mi[bins]
        # H p with p = P (1 + 0 layer sign)
        h0r, h0i = cmul(mr[:, :, 0], mi[:, :, 0], pr[:, None], pi[:, None])
        h1r, h1i = cmul(mr[:, :, 1], mi[:, :, 1], pr[:, None], pi[:, None])
        hpr = h0r + sign1[:, None] * h1r
        hpi = h0i + sign1[:, None] * h1i
        # y conj(H p), summed over receive antennas
        cr = np.sum(yr * hpr + yi * hpi, axis=1)
        ci = np.sum(yi * hpr - yr * hpi, axis=1)
        # symmetric limit, so the conjugate never overflows s18
        limit = (1 << (Y_BITS - 1)) - 1
        qr = np.clip(round_shift(cr, CQ_SHIFT), -limit, limit)
        qi = np.clip(round_shift(ci, CQ_SHIFT), -limit, limit)
        sum_r, sum_i = int(qr.sum()), int(qi.sum())
        br, bi = cmul(qr[HALF_PILOTS:], qi[HALF_PILOTS:], qr[:HALF_PILOTS], -qi[:HALF_PILOTS])
        slope_r, slope_i = int(br.sum()), int(bi.sum())
        return sum_r, sum_i, slope_r, slope_i

    def _equalize_fixed(self, y, modulation):
        if self.pilot_correction:
            sum_r, sum_i, slope_r, slope_i = self._pilot_fit_fixed(y)
            residual = cordic_angle(sum_r, sum_i)
            span = cordic_angle(slope_r, slope_i)
            self.phase = (self.phase + residual) & ((1 << PHASE_BITS) - 1)
            self.slope = signed_phase(self.slope + ((span * SLOPE_GAIN + (1 << 19)) >> 20))

        bins = air.USED
        rr, ri = self._rotate(y, bins)
        yr, yi = self._to_mantissa_units(rr, ri, self.exp)

        # zero forcing
        wr, wi, f = self.wr, self.wi, self.wf
        ar = wr[:, :, 0] * yr[:, 0:1] - wi[:, :, 0] * yi[:, 0:1] + wr[:, :, 1] * yr[:, 1:2] - wi[:, :, 1] * yi[:, 1:2]
        ai = wr[:, :, 0] * yi[:, 0:1] + wi[:, :, 0] * yr[:, 0:1] + wr[:, :, 1] * yi[:, 1:2] + wi[:, :, 1] * yr[:, 1:2]
        shift = (f + 3)[:, None]
        sr_full = round_shift_var(ar, shift)
        si_full = round_shift_var(ai, shift)
        sr = saturate(sr_full, OUT_BITS)
        si = saturate(si_full, OUT_BITS)
        data = air.DATA_USED
        self.clip = bool(np.any(sr[data] != sr_full[data]) or np.any(si[data] != si_full[data]))

        # decisions: sliced data, known pilots
        gain, top, unit = SLICE_GAIN[modulation], LEVEL_MAX[modulation], LEVEL_UNIT[modulation]
        lr = np.clip(2 * ((sr * gain) >> SLICE_SHIFT) + 1, -top, top)
        li = np.clip(2 * ((si * gain) >> SLICE_SHIFT) + 1, -top, top)
        dr, di = lr * unit, li * unit
        code = PILOT_CODE
        p = air.PILOT_USED
        pr = np.where(code & 1, -1, 1) * LEVEL_UNIT[air.MOD_QPSK]
        pi = np.where(code & 2, -1, 1) * LEVEL_UNIT[air.MOD_QPSK]
        sign1 = np.where(code & 4, -1, 1)
        dr[p, 0], di[p, 0] = pr, pi
        dr[p, 1], di[p, 1] = pr * sign1, pi * sign1

        if self.records is not None:
            self._record_fixed(y, sr, si, dr, di, modulation)
        self._noise_fixed(sr[data], si[data], dr[data], di[data], modulation)

        if self.tracking:
            # error in mantissa units
            mr, mi = self.mr, self.mi
            hr = np.zeros((air.NUSED, 2), dtype=np.int64)
            hi = np.zeros((air.NUSED, 2), dtype=np.int64)
            for c in range(2):
                tr, ti = cmul(mr[:, :, c], mi[:, :, c], dr[:, c:c + 1], di[:, c:c + 1])
                hr += tr
                hi += ti
            er = saturate(yr - round_shift(hr, LEVEL_SHIFT - F_BITS), Y_BITS)
            ei = saturate(yi - round_shift(hi, LEVEL_SHIFT - F_BITS), Y_BITS)

            # LMS step
            ur, ui = cmul(er[:, :, None], ei[:, :, None], dr[:, None, :], -di[:, None, :])
            step = LEVEL_SHIFT + F_BITS + self.mu_shift
            nr = mr + round_shift(ur, step)
            ni = mi + round_shift(ui, step)

            # block exponent, one step per symbol
            limit = 1 << (MANT_BITS - 1)
            flat = np.concatenate([nr.reshape(-1, 4), ni.reshape(-1, 4)], axis=1)
            big = np.any((flat >= limit) | (flat < -limit), axis=1)
            small = np.all((flat >= -1024) & (flat < 1024), axis=1) & (self.exp > 0)
            grow = big & (self.exp < EXP_MAX)
            nr = np.where(grow[:, None, None], round_shift(nr, 1), np.where(small[:, None, None], nr << 1, nr))
            ni = np.where(grow[:, None, None], round_shift(ni, 1), np.where(small[:, None, None], ni << 1, ni))
            self.exp = self.exp + grow - (small & ~big)
            self.mr = saturate(nr, MANT_BITS)
            self.mi = saturate(ni, MANT_BITS)
            self._invert_fixed()

        return (sr[data] + 1j * si[data])

    def _invert_fixed(self):
        self.wr, self.wi, self.wf, clamp = invert(self.mr, self.mi)
        if self.forced.any():
            self.wr[self.forced] = 0
            self.wi[self.forced] = 0
            self.wf[self.forced] = 0
            clamp = clamp | self.forced
        self.w_clamp = bool(clamp.any())
        self.w_zero = clamp

    def _invert_float(self):
        self.w = np.linalg.inv(self.h)
        self.w[self.forced] = 0
        self.w_clamp = bool(self.forced.any())
        self.w_zero = self.forced.copy()

    def _next_count(self, modulation):
        """c of the coming data symbol: a change of modulation starts the count again."""
        if self.noise_modulation is not None and modulation != self.noise_modulation:
            return 1
        return self.noise_count + 1

    def _noise_count(self, modulation):
        count = self._next_count(modulation)
        self.noise_modulation = modulation
        return count

    def _noise_fixed(self, sr, si, dr, di, modulation):
        er = saturate(16 * sr - dr, ERROR_BITS)
        ei = saturate(16 * si - di, ERROR_BITS)
        level = noise_log(er * er + ei * ei)
        count = self._noise_count(modulation)
        zero = self.w_zero[air.DATA_USED][:, None]
        state = self.noise_state
        codes = noise_field(state, count, zero, modulation)

        # average, set high in zeroed bins
        k = noise_shift(count, self.noise_shift_max)
        half = (1 << (k - 1)) if k > 0 else 0
        updated = state + ((level - state + half) >> k)
        self.noise_state = np.where(zero, NOISE_STATE_MAX, updated)
        self.noise_count = count
        self.noise_codes = codes

    def _record_fixed(self, y, sr, si, dr, di, modulation):
        """Effective W in use (transform bins to output LSB) and the error power."""
        theta = (self.phase + self.slope * air.BIN_OF_USED) & ((1 << PHASE_BITS) - 1)
        cos, sin = sincos(theta >> (PHASE_BITS - TABLE_BITS))
        rotation = (cos - 1j * sin) / SINE_ONE
        scale = 2.0 ** (F_BITS - self.exp - self.wf - 3)
        w = (self.wr + 1j * self.wi) * (scale * rotation)[:, None, None]
        data = air.DATA_USED
        er = saturate(16 * sr[data] - dr[data], ERROR_BITS)
        ei = saturate(16 * si[data] - di[data], ERROR_BITS)
        self.records.append({"y": np.array(y), "w": w, "power": er * er + ei * ei,
                             "zero": self.w_zero[data].copy(), "count": self._next_count(modulation),
                             "modulation": modulation})

    # float reference
    def _pilot_fit_float(self, y):
        bins = air.PILOT_USED
        k = air.BIN_OF_USED[bins]
        yr = y[bins] * np.exp(-1j * (self.phase + self.slope * k))[:, None]
        p0, p1 = air.pilot_values()
        h = self.h[bins]
        hp = h[:, :, 0] * p0[:, None] + h[:, :, 1] * p1[:, None]
        norm = np.max(np.maximum(np.abs(h.real), np.abs(h.imag)).reshape(len(h), -1), axis=1)
        c = np.sum(yr * np.conj(hp), axis=1) / norm ** 2
        total = c.sum()
        pairs = c[HALF_PILOTS:] * np.conj(c[:HALF_PILOTS])
        return total, pairs.sum()

    def _equalize_float(self, y, modulation):
        if self.pilot_correction:
            total, pairs = self._pilot_fit_float(y)
            self.phase += np.angle(total)
            self.slope += np.angle(pairs) / SLOPE_SPAN
        k = air.BIN_OF_USED
        yr = y * np.exp(-1j * (self.phase + self.slope * k))[:, None]
        s = np.einsum("kab,kb->ka", self.w, yr)
        out = s * 1024.0

        scale, top = MODULATION_SCALE[modulation], LEVEL_MAX[modulation]

        def axis(v):
            return np.clip(2 * np.floor(v * 1024.0 * scale / 2048.0) + 1, -top, top) / scale

        d = axis(s.real) + 1j * axis(s.imag)
        p0, p1 = air.pilot_values()
        d[air.PILOT_USED, 0] = p0 / np.sqrt(2.0)
        d[air.PILOT_USED, 1] = p1 / np.sqrt(2.0)
        data = air.DATA_USED
        if self.records is not None:
            w = 1024.0 * self.w * np.exp(-1j * (self.phase + self.slope * k))[:, None, None]
            self.records.append({"y": np.array(y), "w": w, "power": np.abs(s[data] - d[data]) ** 2,
                                 "zero": self.w_zero[data].copy(), "count": self._next_count(modulation),
                                 "modulation": modulation})
        self._noise_float(s[data], d[data], modulation)
        if self.tracking:
            error = yr - np.einsum("kba,ka->kb", self.h, d)
            self.h = self.h + 2.0 ** -self.mu_shift * error[:, :, None] * np.conj(d)[:, None, :]
            self._invert_float()
        return out[air.DATA_USED]

    def _noise_float(self, s, d, modulation):
        power = np.maximum(np.abs(s - d) ** 2, 2.0 ** -ERROR_SCALE_OCTAVES)
        level = 256.0 * (np.log2(power) + ERROR_SCALE_OCTAVES)
        count = self._noise_count(modulation)
        zero = self.w_zero[air.DATA_USED][:, None]
        if count <= NOISE_START:
            codes = np.full(level.shape, np.nan)
        else:
            codes = np.where(zero, np.nan, (3.0 * self.noise_state - NOISE_OFFSET_FLOAT) / 256.0)
        k = noise_shift(count, self.noise_shift_max)
        updated = self.noise_state + (level - self.noise_state) / 2.0 ** k
        self.noise_state = np.where(zero, float(NOISE_STATE_MAX), updated)
        self.noise_count = count
        self.noise_codes = codes


def round_shift_var(x, s):
    """Round half up by a per-element right shift s >= 1."""
    x = np.asarray(x, dtype=np.int64)
    s = np.broadcast_to(np.asarray(s, dtype=np.int64), x.shape)
    return (x + (np.int64(1) << (s - 1))) >> s


# RTL TABLES
def write_rtl_tables(path):
    """Write rtl/trk_tables.sv, the ROM contents shared with this model."""
    lines = ["// Table contents for the tracking unit, written by model/tracker.py.",
             "package trk_tables;", ""]
    lines.append("  // SINE QUARTER WAVE")
    lines.append("  function automatic logic [16:0] sine_value(input logic [9:0] i);")
    lines.append("    case (i)")
    for i, v in enumerate(SINE_TABLE):
        lines.append(f"      10'd{i}: return 17'd{int(v)};")
    lines.append("      default: return 17'd0;")
    lines.append("    endcase")
    lines.append("  endfunction")
    lines.append("")
    lines.append("  // RECIPROCAL SEED")
    lines.append("  function automatic logic [15:0] inv_seed(input logic [5:0] i);")
    lines.append("    case (i)")
    for i, v in enumerate(INV_SEED):
        lines.append(f"      6'd{i}: return 16'd{v};")
    lines.append("      default: return 16'd0;")
    lines.append("    endcase")
    lines.append("  endfunction")
    lines.append("")
    lines.append("  // PILOT SIGNS")
    lines.append("  function automatic logic [2:0] pilot_code(input logic [7:0] m);")
    lines.append("    case (m)")
    for m, v in enumerate(PILOT_CODE):
        lines.append(f"      8'd{m}: return 3'd{int(v)};")
    lines.append("      default: return 3'd0;")
    lines.append("    endcase")
    lines.append("  endfunction")
    lines.append("")
    lines.append("  // DECISION VALUES")
    lines.append("  function automatic logic [16:0] level_value(input logic [1:0] modulation, input logic [4:0] level);")
    lines.append("    case ({modulation, level})")
    for mod in range(4):
        for level in range(-15, 16, 2):
            code = (mod << 5) | (level & 31)
            lines.append(f"      7'd{code}: return 17'd{(level * LEVEL_UNIT[mod]) & 0x1FFFF};")
    lines.append("      default: return 17'd0;")
    lines.append("    endcase")
    lines.append("  endfunction")
    lines.append("")
    lines.append("  // ARCTANGENT")
    lines.append("  function automatic logic [23:0] atan_step(input logic [4:0] i);")
    lines.append("    case (i)")
    for i, v in enumerate(ATAN_TABLE):
        lines.append(f"      5'd{i}: return 24'd{v};")
    lines.append("      default: return 24'd0;")
    lines.append("    endcase")
    lines.append("  endfunction")
    lines.append("")
    lines.append("  // NOISE LOGARITHM")
    lines.append("  function automatic logic [7:0] noise_log_fraction(input logic [4:0] x);")
    lines.append("    case (x)")
    for x, v in enumerate(LOG_TABLE):
        lines.append(f"      5'd{x}: return 8'd{v};")
    lines.append("      default: return 8'd0;")
    lines.append("    endcase")
    lines.append("  endfunction")
    lines.append("")
    lines.append("endpackage")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    import sys
    write_rtl_tables(sys.argv[1] if len(sys.argv) > 1 else "rtl/trk_tables.sv")
