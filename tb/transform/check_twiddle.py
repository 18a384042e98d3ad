import sys
import pathlib

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2]))
from model import fft  # noqa: E402
from model.fixed import round_shift, saturate  # noqa: E402

WIDTH = int(sys.argv[1])
TOP = 1 << (WIDTH - 1)


def samples(size, rng):
    count = 64 * size
    i = rng.integers(-TOP, TOP, count)
    q = rng.integers(-TOP, TOP, count)
    # exact rounding ties of 46341 u, and the extremes
    for k, u in enumerate((32768, -32768, 98304, -98304, 163840, -163840)):
        u = int(np.clip(u, -TOP, TOP - 1))
        i[8 * k:8 * k + 8] = u // 2
        q[8 * k:8 * k + 8] = u - u // 2
        i[100 + 8 * k:108 + 8 * k] = -(u // 2)
        q[100 + 8 * k:108 + 8 * k] = u - u // 2
    i[200:216], q[200:216] = -TOP, -TOP
    i[216:232], q[216:232] = TOP - 1, -TOP
    return i, q


def expected(size, i, q):
    stage = fft.LOG2N + 1 - int(np.log2(size))
    wr, wi = fft.twiddles(stage, fixed=True)
    wr = np.resize(wr[:size], len(i))
    wi = np.resize(wi[:size], len(i))
    re = saturate(round_shift(i * wr - q * wi, fft.TWIDDLE_FRAC), WIDTH)
    im = saturate(round_shift(i * wi + q * wr, fft.TWIDDLE_FRAC), WIDTH)
    return re, im


def main():
    size, stim, resp = int(sys.argv[2]), sys.argv[3], sys.argv[4]
    rng = np.random.default_rng(size)
    i, q = samples(size, rng)
    if resp == '-':
        lines = [f'1 {a} {b}' for a, b in zip(i, q)]
        for k in range(0, len(lines), 37):
            lines.insert(k, '0 0 0')
        pathlib.Path(stim).write_text('\n'.join(lines) + '\n')
        return 0
    got = np.loadtxt(resp, dtype=np.int64, ndmin=2)
    re, im = expected(size, i, q)
    if got.shape != (len(i), 2):
        print(f'check_twiddle {WIDTH} {size}: expected {len(i)} outputs, got {got.shape[0]}')
        return 1
    bad = np.flatnonzero((got[:, 0] != re) | (got[:, 1] != im))
    print(f'check_twiddle {WIDTH} {size}: {len(i)} products, {len(bad)} differ')
    return 1 if len(bad) else 0


if __name__ == '__main__':
    sys.exit(main())
