import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", ".."))
from model import air, estimator  # noqa: E402

PEDB = ((0, 200, 800, 1200, 2300, 3700), (0.0, -0.9, -4.9, -8.0, -7.8, -23.9))


def channel(rng, level, backoff=32):
    delays = np.array(PEDB[0]) * 1e-9 * air.BASEBAND_RATE + backoff
    powers = 10 ** (np.array(PEDB[1]) / 10)
    powers /= powers.sum()
    h = np.empty((air.NUSED, 2, 2), dtype=complex)
    for rx in range(2):
        for tx in range(2):
            taps = (rng.standard_normal(len(delays)) + 1j * rng.standard_normal(len(delays))) * np.sqrt(powers / 2)
            h[:, rx, tx] = (taps[None, :] * np.exp(-2j * np.pi * np.outer(air.BIN_OF_USED, delays) / air.NFFT)).sum(1)
    return h * level


def symbol(rng, h, kind, snr_db):
    """Natural-order bins (2, 2048) of T1, T2 or a 16-QAM data symbol."""
    p = air.P / np.sqrt(2)
    if kind == "t1":
        x = np.stack([p, p], 1)
    elif kind == "t2":
        x = np.stack([p, -p], 1)
    else:
        x = air.qam_map(rng.integers(0, 2, (air.NUSED, 2, 4)), air.MOD_QAM16)
    y_used = np.einsum("urt,ut->ru", h, x)
    y = np.zeros((2, air.NFFT), dtype=complex)
    y[:, air.FFT_INDEX_OF_USED] = y_used
    sigma = np.sqrt(np.mean(np.abs(y_used) ** 2)) * 10 ** (-snr_db / 20)
    y += sigma * (rng.standard_normal(y.shape) + 1j * rng.standard_normal(y.shape)) / np.sqrt(2)
    re = np.clip(np.round(y.real), -131072, 131071)
    im = np.clip(np.round(y.imag), -131072, 131071)
    return re + 1j * im


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--sector", type=int, default=1)
    parser.add_argument("--n", type=int, default=3)
    parser.add_argument("--frames", type=int, default=3)
    parser.add_argument("--level", type=float, default=3000.0)
    parser.add_argument("--reset-at", type=int, default=-1,
                        help="symbol cut short by a sector reset halfway through antenna 0")
    parser.add_argument("--relock", action="append", default=[], metavar="SYMBOL:AHEAD",
                        help="timing unit lock during the bins of symbol SYMBOL, for the count AHEAD "
                             "symbols later (0 for that symbol); may be repeated")
    parser.add_argument("--skip", action="append", default=[], metavar="SYMBOL:COUNT",
                        help="COUNT symbols on air left out after symbol SYMBOL, as an acquisition "
                             "skips them, while the count runs on; may be repeated")
    args = parser.parse_args()

    relocks = {}
    for entry in args.relock:
        symbol_index, ahead = (int(v) for v in entry.split(":"))
        relocks[symbol_index] = ahead

    rng = np.random.default_rng(args.seed)
    # lead-in data, frames, one frame with T1 missing, then frames again
    kinds = ["data", "data", "t2", "data"]
    for frame in range(args.frames + 2):
        if frame == args.frames - 1:
            kinds += ["data", "t2"] + ["data"] * args.n
        else:
            kinds += ["t1", "t2"] + ["data"] * args.n
    for symbol_index, count in sorted(tuple(int(v) for v in entry.split(":")) for entry in args.skip):
        del kinds[symbol_index + 1:symbol_index + 1 + count]

    model = estimator.EstimatorModel(args.sector, fixed=True)
    h = channel(rng, args.level)
    seq0 = 250                                      # wraps the 8-bit count early
    modulation = 1

    with open(os.path.join(args.out, "stim.txt"), "w") as stim, \
            open(os.path.join(args.out, "air.txt"), "w") as air_kinds, \
            open(os.path.join(args.out, "expected.txt"), "w") as expected:
        stim.write("%d\n" % len(kinds))
        for i, kind in enumerate(kinds):
            seq = (seq0 + i) & 0xFF
            y = symbol(rng, h, kind, 30.0)
            cut = i == args.reset_at
            lock = (seq + relocks[i]) & 0xFF if i in relocks else -1
            stim.write("%d %d %d %d %d\n" % (seq, args.n, modulation, int(cut), lock))
            air_kinds.write("%d %d %s %d %d\n" % (seq, args.n, kind, int(cut), lock))
            order = estimator.fft.output_index()
            for n in order:
                stim.write("%05x %05x %05x %05x\n" % tuple(int(v) & 0x3FFFF for v in
                           (y[0, n].real, y[0, n].imag, y[1, n].real, y[1, n].imag)))
            if lock >= 0:
                model.relock(lock)
            if cut:
                model.reset()
                continue
            for event in model.push(seq, y[0], y[1], args.n, modulation):
                if event[0] == "sync":
                    expected.write("sync %d %d\n" % (event[1], event[2]))
                elif event[0] == "cls":
                    expected.write("cls %d %d %08x\n" % (event[1], int(event[2]), event[3]))
                else:
                    expected.write("h\n")
                    for word in model.words:
                        expected.write("%027x\n" % word)


if __name__ == "__main__":
    main()
