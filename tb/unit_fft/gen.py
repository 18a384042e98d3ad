"""Stimulus and expected bins of the transform engine bench, from model/fft.py.

Three streams write symbols in step, 2,048 samples each after a 512-sample
prefix gap, one sample per 5-cycle slot at a random cycle inside the slot.
Every stream's last sample of a symbol falls on the same cycle.
"""
import argparse
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model import fft  # noqa: E402

SLOT = 5                      # cycles per sample at 112 MHz
PERIOD = 2560                 # samples per symbol period
NFFT = 2048
STREAMS = 3
LEAD = 64                     # idle cycles ahead of the first slot


def samples(rng, level):
    x = rng.normal(0.0, level / np.sqrt(2.0), (NFFT, 2))
    x = np.clip(np.rint(x), -4096, 4095).astype(np.int64)
    return x[:, 0] + 1j * x[:, 1]


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("--symbols", type=int, default=5)
    parser.add_argument("--seed", type=int, default=11)
    args = parser.parse_args(argv)
    folder = Path(args.folder)
    folder.mkdir(parents=True, exist_ok=True)
    rng = np.random.default_rng(args.seed)

    cycles = LEAD + args.symbols * PERIOD * SLOT + 6 * NFFT
    drive = np.zeros((cycles, STREAMS, 4), dtype=np.int64)      # valid, first, i, q
    expected = []
    last_cycle = []
    for symbol in range(args.symbols):
        base = LEAD + (symbol * PERIOD + 512) * SLOT
        offsets = rng.integers(0, SLOT, size=(NFFT, STREAMS))
        offsets[-1, :] = SLOT - 1
        last_cycle.append(base + (NFFT - 1) * SLOT + SLOT - 1)
        for stream in range(STREAMS):
            level = 566.0 * (2.0 if (symbol + stream) % 4 == 3 else 1.0)
            x = samples(rng, level)
            at = base + np.arange(NFFT) * SLOT + offsets[:, stream]
            drive[at, stream, 0] = 1
            drive[at[0], stream, 1] = 1
            drive[at, stream, 2] = x.real.astype(np.int64)
            drive[at, stream, 3] = x.imag.astype(np.int64)
            index, bins = fft.engine_bins(x, fixed=True)
            expected.append((stream, symbol, index, bins))

    # one 120-bit word per cycle: per stream valid, first, i (13), q (13), 28 bits
    with open(folder / "drive.hex", "w") as out:
        for row in drive:
            word = 0
            for stream in range(STREAMS):
                valid, first, i, q = (int(v) for v in row[stream])
                word |= ((valid << 27) | (first << 26) | ((i & 0x1FFF) << 13) | (q & 0x1FFF)) << (28 * stream)
            out.write(f"{word:030x}\n")

    # expected bins: per stream and symbol, 2,048 words of index (11), i (18), q (18)
    with open(folder / "bins.hex", "w") as out:
        for stream in range(STREAMS):
            for symbol in range(args.symbols):
                _, _, index, bins = next(e for e in expected if e[0] == stream and e[1] == symbol)
                for k, value in zip(index, bins):
                    word = (int(k) << 36) | ((int(value.real) & 0x3FFFF) << 18) | (int(value.imag) & 0x3FFFF)
                    out.write(f"{word:012x}\n")
    (folder / "last.hex").write_text("".join(f"{c:08x}\n" for c in last_cycle))
    (folder / "bench.args").write_text(
        f"+drive={folder / 'drive.hex'} +bins={folder / 'bins.hex'} +last={folder / 'last.hex'} "
        f"+cycles={cycles} +symbols={args.symbols}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
