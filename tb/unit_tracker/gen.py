"""Stimulus and expected output of the tracking unit bench, from model/tracker.py.

Two frames of one sector. Every data symbol carries a residual carrier
offset and a sample-clock offset that grow from symbol to symbol, which the
pilot fit must remove. The second frame ends with three transforms ahead of
their classification, so the third finds no free slot.
"""
import argparse
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model import air, fft, link, tracker, tx  # noqa: E402
from tb.tracker.noise import NoiseReference, noise_words, w_zero  # noqa: E402

SECTOR = 1
MODULATION = "qam16"
CFO_BINS = 0.004              # residual carrier offset per symbol period, in bins
SCO_PPM = 8.0
SNR_DB = 32.0
LEVEL = 3000.0                # rms of an H entry, transform output scale


def channel(rng):
    """Smooth, well-conditioned 2x2 channel per used bin, (1536, 2, 2)."""
    taps = rng.normal(size=(6, 2, 2)) + 1j * rng.normal(size=(6, 2, 2))
    taps *= np.exp(-np.arange(6) / 2.0)[:, None, None]
    taps[0] += 1.5 * np.eye(2)
    k = air.BIN_OF_USED
    h = np.einsum("tab,kt->kab", taps, np.exp(-2j * np.pi * np.outer(k, np.arange(6) * 7) / air.NFFT))
    return LEVEL * h / np.sqrt(np.mean(np.abs(h) ** 2))


def received(rng, h, points, age):
    """Bins of both antennas in transform order, (2, 2048), integer parts."""
    used = np.zeros((air.NUSED, 2), dtype=complex)
    used[air.DATA_USED] = points
    used[air.PILOT_USED] = tx.pilot_bins()
    y = np.einsum("kab,kb->ka", h, used)
    phase = 2 * np.pi * CFO_BINS * age * air.NSYM / air.NFFT
    delay = SCO_PPM * 1e-6 * age * air.NSYM
    y *= np.exp(1j * (phase - 2 * np.pi * air.BIN_OF_USED * delay / air.NFFT))[:, None]
    noise = LEVEL * 10 ** (-SNR_DB / 20) / np.sqrt(2)
    y += noise * (rng.normal(size=y.shape) + 1j * rng.normal(size=y.shape))
    full = (rng.integers(-300, 300, size=(2, air.NFFT)) + 1j * rng.integers(-300, 300, size=(2, air.NFFT)))
    full[:, air.FFT_INDEX_OF_USED] = np.rint(y.real.T) + 1j * np.rint(y.imag.T)
    return full


def evm_db(values, points):
    err = values / 1024.0 - points
    return 10 * np.log10(np.mean(np.abs(err) ** 2))


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder")
    parser.add_argument("--seed", type=int, default=21)
    parser.add_argument("--data", type=int, default=4, help="data symbols per frame")
    parser.add_argument("--held", type=int, default=3, help="data symbols that arrive while the grant is held")
    parser.add_argument("--noise", action="store_true", help="the stream of a unit built with NOISE = 1, in quads")
    args = parser.parse_args(argv)
    folder = Path(args.folder)
    folder.mkdir(parents=True, exist_ok=True)
    rng = np.random.default_rng(args.seed)
    code = tx.modulation_code(MODULATION)
    h = channel(rng)
    mantissa, exponent = tracker.quantize_h(h)
    h_words = [tracker.pack_h_word(mantissa[u], exponent[u]) for u in range(air.NUSED)]

    models = [tracker.TrackerModel(SECTOR, fixed=True),
              tracker.TrackerModel(SECTOR, fixed=True, pilot_correction=False)]
    schedule = []
    symbols = []
    outputs = [[], []]
    noise = NoiseReference()
    fields = []                 # noise codes of the unit's output, tb/tracker/noise.py
    sent = []

    def transform(seq, bins, delay):
        symbols.append(bins)
        schedule.append(f"S {seq} {len(symbols) - 1} {delay}")
        for model in models:
            model.push(seq, bins[0], bins[1])

    def classify(seq, is_data, header, bench=True, model_too=True):
        if bench:
            schedule.append(f"C {seq} {int(is_data)} {header:08x}")
        if model_too:
            zero = w_zero(models[0])
            for model, out in zip(models, outputs):
                out.extend(model.classify(seq, is_data, header))
            fields.extend(noise.symbol(entry[0], entry[1], zero) for entry in outputs[0][len(fields):])

    def estimate(bench=True):
        if bench:
            schedule.append("G")
            schedule.append("D")
        for model in models:
            model.set_h(h_words)

    seq = 40
    for frame in range(2):
        # training: two transforms that are not data, then the estimate
        age = 0
        for _ in range(2):
            transform(seq, received(rng, h, np.zeros((air.NDATA, 2)), age), int(rng.integers(0, 3000)))
            classify(seq, False, 0)
            seq = (seq + 1) & 255
        estimate()
        for index in range(args.data):
            points = tx.random_points(rng, MODULATION, 1)[0]
            header = link.make_header(SECTOR, code, 2 + index, frame)
            schedule.append(f"R {[100, 20, 50, 70][index % 4]}")
            age += 1
            transform(seq, received(rng, h, points, age), int(rng.integers(0, 3000)))
            classify(seq, True, header)
            sent.append(points)
            seq = (seq + 1) & 255
        schedule.append(f"E {len(outputs[0])}")

    # Late estimate: the grant is held while three data symbols arrive, so the
    # third finds both slots waiting for W and is dropped. The model sees the
    # same order of store events: three pushes, the estimate, the classifications.
    frame = 2
    age = 0
    for _ in range(2):
        transform(seq, received(rng, h, np.zeros((air.NDATA, 2)), age), int(rng.integers(0, 3000)))
        classify(seq, False, 0)
        seq = (seq + 1) & 255
    schedule.append("G")
    held = []
    for index in range(args.held):
        points = tx.random_points(rng, MODULATION, 1)[0]
        header = link.make_header(SECTOR, code, 2 + index, frame)
        age += 1
        transform(seq, received(rng, h, points, age), int(rng.integers(0, 3000)))
        classify(seq, True, header, model_too=False)
        held.append((seq, header))
        if index < 2:
            sent.append(points)
        seq = (seq + 1) & 255
    schedule.append("D")
    estimate(bench=False)
    for held_seq, header in held:
        classify(held_seq, True, header, bench=False)
    schedule.append(f"E {len(outputs[0])}")

    if len(outputs[0]) != len(sent):
        print(f"model equalized {len(outputs[0])} of {len(sent)} symbols", file=sys.stderr)
        return 1

    # pilot correction must be what removes the offsets
    corrected = max(evm_db(d, p) for (_, d), p in zip(outputs[0], sent))
    uncorrected = max(evm_db(d, p) for (_, d), p in zip(outputs[1], sent))
    print(f"model EVM, worst symbol: {corrected:.1f} dB with pilot correction, {uncorrected:.1f} dB without")
    if not (corrected < -20.0 and uncorrected > corrected + 6.0):
        print("FAIL: the case does not show the pilot correction at work", file=sys.stderr)
        return 1

    # transform-order bins, bit-reversed output order of the engine
    order = fft.output_index()
    with open(folder / "bins.hex", "w") as out:
        for bins in symbols:
            for k in order:
                words = []
                for antenna in range(2):
                    v = bins[antenna, k]
                    words.append(((int(k) << 36) | ((int(v.real) & 0x3FFFF) << 18) | (int(v.imag) & 0x3FFFF)))
                out.write(f"{words[1]:012x}{words[0]:012x}\n")
    (folder / "h.hex").write_text("".join(f"{w:027x}\n" for w in h_words))
    with open(folder / "expected.hex", "w") as out:
        for (header, data), codes in zip(outputs[0], fields):
            out.write(f"{int(header) & 0xFFFFFFFF:012x}\n")
            words = link.symbol_words(data)
            if not args.noise:
                out.write("".join(f"{w:012x}\n" for w in words))
                continue
            for q, word in enumerate(noise_words(codes)):
                out.write("".join(f"{w:012x}\n" for w in [word] + words[4 * q:4 * q + 4]))
    (folder / "schedule.txt").write_text("\n".join(schedule) + "\n")
    (folder / "bench.args").write_text(
        f"+bins={folder / 'bins.hex'} +h={folder / 'h.hex'} +expected={folder / 'expected.hex'} "
        f"+schedule={folder / 'schedule.txt'} +nsym={len(outputs[0])}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
