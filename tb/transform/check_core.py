import sys
import pathlib

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2]))
from model import fft  # noqa: E402


# engine widths, a set like the estimator's, and the estimator's own, which
# saturates ahead of every rotation
CONFIGS = {
    'engine': dict(in_width=fft.ENGINE_IN_WIDTH, width=fft.ENGINE_WIDTH, out_width=fft.ENGINE_OUT_WIDTH,
                   shifts=fft.ENGINE_SHIFTS, out_shift=fft.ENGINE_OUT_SHIFT),
    'wide': dict(in_width=16, width=18, out_width=16, shifts=(1, 0, 1, 0, 1, 0, 1, 0, 1, 0, 1), out_shift=1),
    'estimator': dict(in_width=18, width=18, out_width=18, shifts=(0, 1, 0, 1, 0, 1, 0, 1, 0, 1, 1),
                      out_shift=0),
}


def frames(rng, in_width):
    top = 1 << (in_width - 1)
    scale = top / 4096
    out = []
    for level in (400, 1200):
        x = np.round(rng.normal(0, level * scale, (2, fft.NFFT)))
        out.append((np.clip(x[0], -top, top - 1) + 1j * np.clip(x[1], -top, top - 1), False))
    out.append((rng.integers(-top, top, fft.NFFT) + 1j * rng.integers(-top, top, fft.NFFT), False))
    out.append((np.full(fft.NFFT, top - 1) + 1j * np.full(fft.NFFT, -top), False))
    out.append((np.full(fft.NFFT, -top) * (1 + 1j), True))
    tone = np.round((top - 96) * np.exp(2j * np.pi * 3 * np.arange(fft.NFFT) / fft.NFFT))
    out.append((tone, False))
    for _ in range(4):
        x = np.round(rng.normal(0, 600 * scale, (2, fft.NFFT)))
        out.append((x[0] + 1j * x[1], bool(rng.integers(2))))
    return out


def write_stimulus(path, cases, rng):
    lines = []
    for n, (x, inverse) in enumerate(cases):
        mode = n % 3
        for k in range(fft.NFFT):
            if mode == 1:
                while rng.random() < 0.4:
                    lines.append('0 0 0 0 0 0')
            lines.append(f'1 {int(k == 0)} {int(inverse)} {n % 16} {int(x[k].real)} {int(x[k].imag)}')
        if mode == 2:
            lines.extend(['0 0 0 0 0 0'] * int(rng.integers(1, 5000)))
    pathlib.Path(path).write_text('\n'.join(lines) + '\n')


def main():
    config, stim, resp = sys.argv[1], sys.argv[2], sys.argv[3]
    settings = CONFIGS[config]
    rng = np.random.default_rng(7)
    cases = frames(rng, settings['in_width'])
    if stim != '-':
        write_stimulus(stim, cases, rng)
        return 0
    rows = [line.split() for line in pathlib.Path(resp).read_text().splitlines()]
    got = np.array(rows, dtype=np.int64).reshape(-1, 7)
    failures = 0
    if len(got) != len(cases) * fft.NFFT:
        print(f'expected {len(cases) * fft.NFFT} bins, got {len(got)}')
        failures += 1
    index = fft.output_index()
    for n, (x, inverse) in enumerate(cases):
        block = got[n * fft.NFFT:(n + 1) * fft.NFFT]
        if len(block) < fft.NFFT:
            break
        y = fft.core(x, inverse=inverse, **settings)
        checks = {
            'first': block[:, 0] == (np.arange(fft.NFFT) == 0),
            'last': block[:, 1] == (np.arange(fft.NFFT) == fft.NFFT - 1),
            'index': block[:, 2] == index,
            'i': block[:, 3] == y.real,
            'q': block[:, 4] == y.imag,
            'inverse': block[:, 5] == int(inverse),
            'user': block[:, 6] == n % 16,
        }
        for name, ok in checks.items():
            if not ok.all():
                bad = np.flatnonzero(~ok)
                print(f'transform {n}: {name} differs at {len(bad)} bins, first at {bad[0]}')
                failures += 1
    print(f'check_core {config}: {len(cases)} transforms, {failures} failures')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
