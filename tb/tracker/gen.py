import argparse
import sys

import numpy as np

from model import air, channel, tracker, tx
from tb.tracker.noise import NoiseReference, noise_words, w_zero

SPACING = 10000             # cycles from one symbol's first bin to the next
ILL_CONDITIONED = [[4000, 3999], [3999, 3998]]      # det -1


class Unit:
    """The tracker model with the noise field of tb/tracker/noise.py. When the
    model forms the field by the fold rule, its codes must equal the
    reference's, and an older model is not asked for its field."""

    model_noise = hasattr(tracker, "NOISE_FOLD")

    def __init__(self, sector):
        options = {"noise": True} if self.model_noise else {}
        self.model = tracker.TrackerModel(sector, fixed=True, **options)
        self.noise = NoiseReference()

    def push(self, seq, bins0, bins1):
        self.model.push(seq, bins0, bins1)

    def set_h(self, h):
        self.model.set_h(h)

    def classify(self, seq, is_data, header):
        zero = w_zero(self.model)
        out = []
        for entry in self.model.classify(seq, is_data, header):
            codes = self.noise.symbol(entry[0], entry[1], zero)
            if len(entry) == 3 and not np.array_equal(np.asarray(entry[2]), codes):
                sys.exit(f"noise codes of header {int(entry[0]):08x}: the model and tb/tracker/noise.py differ "
                         f"in {int(np.sum(np.asarray(entry[2]) != codes))} fields")
            out.append((entry[0], entry[1], codes))
        return out


def clamp_plan(text):
    """Clamped bins of each frame: both, none, or BIN:zero or BIN:det1 joined by +."""
    plans = []
    for spec in text.split(","):
        if spec == "both":
            plans.append([(202, "zero"), (203, "det1")])
        elif spec == "none":
            plans.append([])
        else:
            plans.append([(int(u), kind) for u, kind in (part.split(":") for part in spec.split("+"))])
            if any(kind not in ("zero", "det1") for _, kind in plans[-1]):
                raise SystemExit(f"bad clamp spec {spec}")
    return plans


def frame_case(rng, profile, modulation, n_data, seed, cfo_bins, sco_ppm, clamped, data_gain=1.0,
               near_singular=True):
    link = channel.Channel(profile, 30.0, seed)
    gain = 7400.0 / np.sqrt(2.0)
    k = air.BIN_OF_USED
    noise = 7400.0 / np.sqrt(1000.0)

    def drift(n):
        turns = cfo_bins * n * air.NSYM / air.NFFT + sco_ppm * 1e-6 * n * air.NSYM * k / air.NFFT
        return np.exp(2j * np.pi * turns)

    seconds = air.NSYM / air.BASEBAND_RATE
    h_est = gain * link.frequency_response(0.5 * seconds) * drift(0.5)[:, None, None]
    h_est = h_est + noise / 3 * (rng.standard_normal(h_est.shape) + 1j * rng.standard_normal(h_est.shape))
    mantissa, exponent = tracker.quantize_h(h_est)

    # a near-singular bin that does not clamp, then the singular or ill-conditioned bins that do
    if near_singular:
        mantissa[201, :, 1] = mantissa[201, :, 0] + 1
    for u, kind in clamped:
        mantissa[u] = 0 if kind == "zero" else ILL_CONDITIONED

    points = tx.random_points(rng, modulation, n_data)
    used = tx.data_bins(points)
    symbols = []
    for n in range(n_data + 2):
        if n < 2:
            y = gain * rng.standard_normal((air.NUSED, 2)) * (1 + 1j) / 2
        else:
            h = gain * link.frequency_response(n * seconds) * drift(n)[:, None, None]
            y = np.einsum("kba,ka->kb", h, used[n - 2])
            y = y + noise * (rng.standard_normal(y.shape) + 1j * rng.standard_normal(y.shape)) / np.sqrt(2)
            y = y * data_gain
        bins = np.zeros((2, air.NFFT), dtype=complex)
        bins[:, air.FFT_INDEX_OF_USED] = y.T
        bins[:, 0] = 55 + 13j                   # DC and guard content is never stored
        bins[:, 1000] = -77 + 5j
        bins = np.clip(np.rint(bins.real), -131072, 131071) + 1j * np.clip(np.rint(bins.imag), -131072, 131071)
        symbols.append(bins)
    return (mantissa, exponent), symbols, tx.modulation_code(modulation)


def hex18(v):
    return f"{int(v) & 0x3FFFF:05x}"


def write_estimate(out, h, inverses):
    words = [tracker.pack_h_word(h[0][u], h[1][u]) for u in range(air.NUSED)]
    for word in words:
        out.write(f"{word:027x}\n")

    # W words are packed by pack_h_word, because the W word has the layout of the H word.
    mantissa = np.stack([tracker.unpack_h_word(word)[0] for word in words])
    wr, wi, f, clamp = tracker.invert(np.rint(mantissa.real).astype(np.int64),
                                      np.rint(mantissa.imag).astype(np.int64))
    inverses.append([(tracker.pack_h_word(wr[u] + 1j * wi[u], f[u]), int(clamp[u])) for u in range(air.NUSED)])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stimulus", required=True)
    parser.add_argument("--expected", required=True)
    parser.add_argument("--inverse", required=True, help="W words of every inversion pass")
    parser.add_argument("--expected-noise", help="expected stream with the noise field, in quads")
    parser.add_argument("--modulations", default="",
                        help="modulation of each frame in turn, the last repeated, in place of the cases' own")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--frames", type=int, default=2)
    parser.add_argument("--data", type=int, default=3)
    parser.add_argument("--reset", action="store_true", help="sector reset during the first frame's last symbol")
    parser.add_argument("--overrun", action="store_true", help="three data symbols back to back at the end")
    parser.add_argument("--late", action="store_true",
                        help="a last frame whose two data symbols arrive while the estimate is granted")
    parser.add_argument("--clamps", default="both", help="clamped bins of each frame in turn (clamp_plan)")
    parser.add_argument("--profile", default="", help="channel profile of every frame, in place of the cases' own")
    parser.add_argument("--data-gains", default="",
                        help="gain of the data symbols against the training, per frame in turn, the last repeated")
    parser.add_argument("--no-near-singular", action="store_true",
                        help="leave out the near-singular bin, whose values saturate in every data symbol")
    parser.add_argument("--inversion-resets", default="",
                        help="cycles after est_done of a sector reset in the inversion pass of frames 0, 2, 4 and so on")
    parser.add_argument("--unit-reset", action="store_true",
                        help="the resets of --inversion-resets on the unit's own rst instead of sector_rst")
    args = parser.parse_args()
    plans = clamp_plan(args.clamps)
    cuts = [int(c) for c in args.inversion_resets.split(",") if c]
    if args.frames < 2 * len(cuts):
        raise SystemExit("every frame with a reset in its inversion pass needs a frame after it")
    if args.unit_reset and (not cuts or args.reset):
        raise SystemExit("--unit-reset needs --inversion-resets and no --reset")

    rng = np.random.default_rng(args.seed)
    model = Unit(args.seed % 3)
    cases = [("pedb", "qam256", 0.003, 3.0), ("veha", "qam16", -0.002, -4.0), ("pedb", "qpsk", 0.0, 0.0),
             ("veha", "qam64", 0.001, 5.0)]
    chosen = [m for m in args.modulations.split(",") if m]
    gains = [float(g) for g in args.data_gains.split(",") if g] or [1.0]

    def case_of(frame):
        profile, modulation, cfo, sco = cases[frame % len(cases)]
        return args.profile or profile, chosen[min(frame, len(chosen) - 1)] if chosen else modulation, cfo, sco

    expected = []
    inverses = []
    passes = []                 # planned clamped bins and first expected item of every estimate
    seq = 0
    with open(args.stimulus, "w") as out:
        for frame in range(args.frames):
            profile, modulation, cfo, sco = case_of(frame)
            plan = plans[frame % len(plans)]
            cut = cuts[frame // 2] if frame % 2 == 0 and frame // 2 < len(cuts) else None
            h, symbols, code = frame_case(rng, profile, modulation, 1 if cut is not None else args.data,
                                          args.seed * 10 + frame, cfo, sco, plan, gains[min(frame, len(gains) - 1)],
                                          not args.no_near_singular)
            for n, bins in enumerate(symbols):
                out.write(f"S {seq}\n")
                for index in range(air.NFFT):
                    out.write(" ".join(hex18(v) for v in (bins[0, index].real, bins[0, index].imag,
                                                           bins[1, index].real, bins[1, index].imag)) + "\n")
                model.push(seq, bins[0], bins[1])
                if n < 2:
                    out.write(f"C {seq} 0 00000000\n")
                    model.classify(seq, False, 0)
                else:
                    header = ((args.seed % 3) << 30) | (code << 28) | (n << 22) | (frame << 8)
                    out.write(f"C {seq} 1 {header:08x}\n")
                    expected.extend(model.classify(seq, True, header))
                if n == 1:
                    # the estimate of this frame, during its T2
                    out.write("E\n")
                    write_estimate(out, h, inverses)
                    passes.append((plan, len(expected)))
                    model.set_h(h)
                if n == 1 and cut is not None:
                    # Reset while the estimate is inverted. W stays invalid, so the data
                    # symbol that follows waits and is freed at the next grant.
                    out.write(f"W {cut}\n{'U' if args.unit_reset else 'R'}\n")
                    expected.append(None)
                    model = Unit(args.seed % 3)
                    seq = (seq + 1) % 256
                    continue
                # the next frame's training follows the last data symbol closely, so its
                # estimate request meets a symbol still in equalization
                close = (n == len(symbols) - 1 and frame < args.frames - 1) or (n == 0 and frame > 0)
                if args.reset and frame == 0 and n == len(symbols) - 1:
                    # reset while the symbol is in equalization; its words are lost
                    out.write("W 3000\nR\n")
                    expected.append(None)
                    model = Unit(args.seed % 3)
                    # the next transform starts on the first cycle after the reset
                elif close:
                    out.write("W 100\n")
                else:
                    out.write(f"W {SPACING}\n")
                seq = (seq + 1) % 256

        if args.late:
            # Both data symbols wait in the store through the grant, so the first
            # is taken as soon as the inversion pass ends. The model classifies
            # them after its new estimate, in the same order.
            frame = args.frames
            profile, modulation, cfo, sco = case_of(frame)
            plan = plans[frame % len(plans)]
            h, symbols, code = frame_case(rng, profile, modulation, 2, args.seed * 10 + frame, cfo, sco, plan)
            held = []
            for n, bins in enumerate(symbols):
                if n == 2:
                    out.write("G\n")
                out.write(f"S {seq}\n")
                for index in range(air.NFFT):
                    out.write(" ".join(hex18(v) for v in (bins[0, index].real, bins[0, index].imag,
                                                           bins[1, index].real, bins[1, index].imag)) + "\n")
                model.push(seq, bins[0], bins[1])
                if n < 2:
                    out.write(f"C {seq} 0 00000000\n")
                    model.classify(seq, False, 0)
                    out.write(f"W {SPACING}\n")
                else:
                    header = ((args.seed % 3) << 30) | (code << 28) | (n << 22) | (frame << 8)
                    out.write(f"C {seq} 1 {header:08x}\nW 100\n")
                    held.append((seq, header))
                seq = (seq + 1) % 256
            out.write("D\n")
            write_estimate(out, h, inverses)
            passes.append((plan, len(expected)))
            model.set_h(h)
            for held_seq, header in held:
                expected.extend(model.classify(held_seq, True, header))
            out.write(f"W {SPACING}\n")

        if args.overrun:
            # the third symbol finds one slot in equalization and one waiting
            profile, modulation, cfo, sco = case_of(args.frames - 1)
            _, symbols, code = frame_case(rng, profile, modulation, 3, args.seed * 10 + 99, cfo, sco, [])
            for n, bins in enumerate(symbols[2:5]):
                header = ((args.seed % 3) << 30) | (code << 28) | ((args.data + 2 + n) << 22) | ((args.frames - 1) << 8)
                out.write(f"S {seq}\n")
                for index in range(air.NFFT):
                    out.write(" ".join(hex18(v) for v in (bins[0, index].real, bins[0, index].imag,
                                                           bins[1, index].real, bins[1, index].imag)) + "\n")
                out.write(f"C {seq} 1 {header:08x}\n")
                if n == 0:
                    model.push(seq, bins[0], bins[1])
                    expected.extend(model.classify(seq, True, header))
                elif n == 1:
                    model.push(seq, bins[0], bins[1])
                    waiting = (seq, header)
                else:
                    # dropped while the second still waits, so the second's header reports it
                    model.model.overrun = True
                    model.model.overruns += 1
                    expected.extend(model.classify(*waiting[:1], True, waiting[1]))
                seq = (seq + 1) % 256
            # a fourth symbol carries the overrun flag in its header
            out.write(f"W {SPACING}\n")
            bins = symbols[3]
            header = ((args.seed % 3) << 30) | (code << 28) | ((args.data + 5) << 22) | ((args.frames - 1) << 8)
            out.write(f"S {seq}\n")
            for index in range(air.NFFT):
                out.write(" ".join(hex18(v) for v in (bins[0, index].real, bins[0, index].imag,
                                                       bins[1, index].real, bins[1, index].imag)) + "\n")
            out.write(f"C {seq} 1 {header:08x}\n")
            model.push(seq, bins[0], bins[1])
            expected.extend(model.classify(seq, True, header))
            out.write(f"W {SPACING}\n")
        out.write("Q\n")

    # A noise word is written with first set to 2, which the bench reads as
    # a word of neither flag that it counts apart.
    def write_expected(path, noise):
        with open(path, "w") as out:
            for item in expected:
                if item is None:
                    out.write("R\n")
                    continue
                header, data, codes = item
                out.write(f"1 0 {header & 0xFFFFFFFF:012x}\n")
                quads = noise_words(codes)
                for i, (a, b) in enumerate(data):
                    if noise and i % 4 == 0:
                        out.write(f"2 0 {quads[i // 4]:012x}\n")
                    word = 0
                    for part in (a.real, a.imag, b.real, b.imag):
                        word = (word << 12) | (int(part) & 0xFFF)
                    out.write(f"0 {int(i == air.NDATA - 1)} {word:012x}\n")

    write_expected(args.expected, False)
    if args.expected_noise:
        write_expected(args.expected_noise, True)

    with open(args.inverse, "w") as out:
        for words in inverses:
            out.write("P\n")
            for word, clamp in words:
                out.write(f"{word:027x} {clamp}\n")
    if args.expected_noise:
        print("noise codes from tb/tracker/noise.py" + (", equal to the model's" if Unit.model_noise else
                                                          ", the model has no fold rule and was not compared"))
        fields = np.array([item[2] for item in expected if item is not None])
        print(f"noise codes: {int(np.sum(fields == 63))} of {fields.size} fields 63, {int(np.sum(fields == 62))} "
              f"62, the others from {int(fields[fields < 62].min(initial=62))} to "
              f"{int(fields[fields < 62].max(initial=0))}")
    print(f"{sum(item is not None for item in expected)} symbols expected, clamped W bins per inversion pass",
          ", ".join(str(sum(clamp for _, clamp in words)) for words in inverses))

    # the clamped bins must be exactly those planned, or the header bit tests nothing
    for number, ((plan, first), words) in enumerate(zip(passes, inverses)):
        clamped = [u for u, (_, clamp) in enumerate(words) if clamp]
        if clamped != sorted(u for u, _ in plan):
            sys.exit(f"inversion pass {number}: bins {clamped} clamp, planned {sorted(u for u, _ in plan)}")
        after = expected[first] if first < len(expected) else None
        lanes = " ".join(f"{u} ({'odd' if u % 2 else 'even'}, {kind})" for u, kind in plan) or "none"
        status = f"cut by a {'unit' if args.unit_reset else 'sector'} reset" if after is None else \
            f"W-clamped bit of the next header {int(after[0] & tracker.HEADER_W_CLAMP != 0)}"
        print(f"inversion pass {number}: clamped bins {lanes}, {status}")


if __name__ == "__main__":
    main()
