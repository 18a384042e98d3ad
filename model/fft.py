"""2,048-point pipelined transform (radix-2^2 single-path delay feedback).

Complex integer signals are pairs of int64 arrays (re, im) inside the fixed
model. The public functions take and return numpy complex arrays whose parts
are exact integers when fixed=True, and ordinary complex floats otherwise.
"""
import numpy as np

from model.fixed import round_shift, saturate

NFFT = 2048
LOG2N = 11
TWIDDLE_FRAC = 16                   # 1.0 is 65536, so W^0 is exact

# ENGINE SETTINGS
ENGINE_IN_WIDTH = 13
ENGINE_WIDTH = 16
ENGINE_OUT_WIDTH = 18
ENGINE_SHIFTS = (0, 0, 0, 1, 0, 1, 0, 1, 0, 0, 0)   # halve after stages 3, 5 and 7
ENGINE_OUT_SHIFT = -1                                # back to the DFT sum divided by 4


# STAGE PLAN
def span(stage):
    return NFFT >> (stage + 1)


def stage_kind(stage):
    """'j' for the trivial -j rotation, 'w' for a twiddle multiplier, '' for none."""
    if stage == LOG2N - 1:
        return ''
    return 'j' if stage % 2 == 0 else 'w'


def group_size(stage):
    """Block size N' of the radix-2^2 group that ends at a twiddle stage."""
    return NFFT >> (stage - 1)


def rotate_mask(stage):
    """Positions p (in stream order) rotated by -j after an even stage."""
    p = np.arange(NFFT)
    d = span(stage)
    return ((p & d) != 0) & ((p & (d >> 1)) != 0)


def twiddle_exponent(stage):
    """Exponent m of W_N'^m at each stream position p after an odd stage."""
    size = group_size(stage)
    p = np.arange(NFFT) % size
    quarter = size // 4
    k1 = (p >> (size.bit_length() - 2)) & 1
    k2 = (p >> (size.bit_length() - 3)) & 1
    n3 = p % quarter
    return n3 * (k1 + 2 * k2)


def twiddle_table(size):
    """Quarter-wave table of W_size^r = cos - j sin for r < size/4, (re, im) int64."""
    r = np.arange(size // 4)
    angle = 2.0 * np.pi * r / size
    scale = 1 << TWIDDLE_FRAC
    return (np.round(np.cos(angle) * scale).astype(np.int64),
            -np.round(np.sin(angle) * scale).astype(np.int64))


def twiddles(stage, fixed=True):
    """Twiddle of every stream position after an odd stage, quadrant rotation applied."""
    size = group_size(stage)
    m = twiddle_exponent(stage)
    quadrant = m // (size // 4)
    r = m % (size // 4)
    if fixed:
        c, s = twiddle_table(size)
        wr, wi = c[r], s[r]
    else:
        angle = 2.0 * np.pi * r / size
        wr, wi = np.cos(angle), -np.sin(angle)
    # (-j)^q on (wr + j wi)
    cases = [quadrant == q for q in range(4)]
    out_r = np.select(cases, [wr, wi, -wr, -wi])
    out_i = np.select(cases, [wi, -wr, -wi, wr])
    return out_r, out_i


def bit_reverse(n, bits=LOG2N):
    n = np.asarray(n, dtype=np.int64)
    out = np.zeros_like(n)
    for b in range(bits):
        out |= ((n >> b) & 1) << (bits - 1 - b)
    return out


def to_natural(y):
    """Reorder one transform from the core's bit-reversed order to natural order."""
    y = np.asarray(y)
    out = np.empty_like(y)
    out[bit_reverse(np.arange(len(y)), int(np.log2(len(y))))] = y
    return out


def output_index():
    """Transform index k of each output position, as bin_index carries it."""
    return bit_reverse(np.arange(NFFT))


# BUTTERFLY IN STREAM ORDER
def _butterfly(re, im, stage):
    d = span(stage)
    re = re.reshape(-1, 2, d)
    im = im.reshape(-1, 2, d)
    top_r = re[:, 0] + re[:, 1]
    top_i = im[:, 0] + im[:, 1]
    bot_r = re[:, 0] - re[:, 1]
    bot_i = im[:, 0] - im[:, 1]
    return (np.stack((top_r, bot_r), 1).reshape(-1),
            np.stack((top_i, bot_i), 1).reshape(-1))


def _fixed_core(re, im, width, shifts, out_width, out_shift, stats):
    def sat(x, bits, where):
        y = saturate(x, bits)
        if stats is not None:
            stats[where] = stats.get(where, 0) + int(np.count_nonzero(y != x))
        return y

    for stage in range(LOG2N):
        re, im = _butterfly(re, im, stage)
        if shifts[stage]:
            re, im = round_shift(re, 1), round_shift(im, 1)
        re, im = sat(re, width, f'stage{stage}'), sat(im, width, f'stage{stage}')
        kind = stage_kind(stage)
        if kind == 'j':
            mask = rotate_mask(stage)
            re, im = np.where(mask, im, re), np.where(mask, sat(-re, width, f'rotate{stage}'), im)
        elif kind == 'w':
            wr, wi = twiddles(stage, fixed=True)
            pr = re * wr - im * wi
            pi = re * wi + im * wr
            re = sat(round_shift(pr, TWIDDLE_FRAC), width, f'twiddle{stage}')
            im = sat(round_shift(pi, TWIDDLE_FRAC), width, f'twiddle{stage}')
    re = sat(round_shift(re, out_shift), out_width, 'output')
    im = sat(round_shift(im, out_shift), out_width, 'output')
    return re, im


def _float_core(x, shifts, out_shift):
    re, im = x.real.astype(float), x.imag.astype(float)
    for stage in range(LOG2N):
        re, im = _butterfly(re, im, stage)
        if shifts[stage]:
            re, im = re / 2, im / 2
        kind = stage_kind(stage)
        if kind == 'j':
            mask = rotate_mask(stage)
            re, im = np.where(mask, im, re), np.where(mask, -re, im)
        elif kind == 'w':
            wr, wi = twiddles(stage, fixed=False)
            re, im = re * wr - im * wi, re * wi + im * wr
    scale = 2.0 ** out_shift
    return re / scale, im / scale


def core(x, inverse=False, fixed=True, in_width=ENGINE_IN_WIDTH, width=ENGINE_WIDTH,
         out_width=ENGINE_OUT_WIDTH, shifts=ENGINE_SHIFTS, out_shift=0, stats=None):
    """One transform of the core, output in the core's bit-reversed order.

    x: 2,048 complex samples in natural order. With fixed=True the parts must be
    integers that fit in_width bits, and the result has exact integer parts. The
    forward result is sum x[n] W^{nk} / 2^(sum(shifts) + out_shift), the inverse
    the same sum with W^{-nk}. A negative out_shift shifts left. The defaults are
    the engine's widths and shifts without its output shift, which engine()
    adds. The inverse swaps I and Q at the input and at the output, exactly as
    the RTL does, so its rounding differs from a conjugated table. A dict passed as stats collects the number of saturated values at
    each point of the fixed pipeline.
    """
    x = np.asarray(x)
    if x.shape != (NFFT,):
        raise ValueError('core takes exactly 2048 samples')
    if len(shifts) != LOG2N:
        raise ValueError('shifts needs one entry per stage')
    if inverse:
        x = x.imag + 1j * x.real
    if fixed:
        re = np.asarray(np.round(x.real), dtype=np.int64)
        im = np.asarray(np.round(x.imag), dtype=np.int64)
        if np.any(re != x.real) or np.any(im != x.imag):
            raise ValueError('fixed input must have integer parts')
        top = 1 << (in_width - 1)
        if re.min() < -top or re.max() >= top or im.min() < -top or im.max() >= top:
            raise ValueError('input exceeds in_width')
        re, im = _fixed_core(re, im, width, shifts, out_width, out_shift, stats)
        y = re.astype(float) + 1j * im.astype(float)
    else:
        re, im = _float_core(x, shifts, out_shift)
        y = re + 1j * im
    if inverse:
        y = y.imag + 1j * y.real
    return y


def engine(x, inverse=False, fixed=True, stats=None):
    """One transform in the engine's settings, the DFT sum divided by 4, bit-reversed order."""
    return core(x, inverse=inverse, fixed=fixed, out_shift=ENGINE_OUT_SHIFT, stats=stats)


def engine_bins(samples, fixed=True):
    """s18 bins of one symbol as the engine emits them (bit-reversed order).

    samples: 2,048 s13 samples (complex, integer parts). Returns (index, bins)
    where index is bin_index of each output word.
    """
    return output_index(), engine(samples, fixed=fixed)


def sqnr_db(fixed_out, float_out, mask=None):
    """Power ratio of the float output to the fixed-minus-float error."""
    err = np.asarray(fixed_out) - np.asarray(float_out)
    ref = np.asarray(float_out)
    if mask is not None:
        err, ref = err[mask], ref[mask]
    return 10 * np.log10(np.sum(np.abs(ref) ** 2) / np.sum(np.abs(err) ** 2))
