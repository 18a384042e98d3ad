"""Inputs and expected link output of a top-level case, from the bit-exact model chain.

prepare writes the converter files and the reference points of each sector.
expect runs the chain on what the decimators see, which is the file preceded
by the training pattern pairs that the capture delivers after it aligns.
"""
import argparse
import json
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model import adc, air, chain, converter, link, stimulus, tracker, tx  # noqa: E402
from tb.link.cells import pack_noise  # noqa: E402

MODULATION = {"qpsk": 0, "qam16": 1, "qam64": 2, "qam256": 3}
PATTERN = int(converter.to_signed12(np.array([converter.TRAIN_PATTERN]))[0])

# Sector keys that only the bench reads, with their defaults:
#   level_lsb      converter level in LSB rms per channel, nominal when null
#   static_gains   magnitudes [rx][tx] of a static 2x2 channel in place of the profile, phases from the seed
#   decisions      every decision of the sector's output must be the point sent
BENCH_KEYS = {"level_lsb": None, "static_gains": None, "decisions": False}


def last_sample(uplink, symbol, sco_ppm):
    """Converter sample index of the last useful sample of a sent symbol, within the file."""
    end = uplink.positions[symbol] + (air.NFFT - 1) * (1.0 + sco_ppm * 1e-6)
    return min(int(np.ceil(4 * end)) + 3, len(uplink.converter) - 1)


def load(case_path, folder):
    """The case completed by stimulus.load_case, with the bench keys put back into each sector."""
    raw = json.loads(Path(case_path).read_text())
    extras = [{key: entry.pop(key, default) for key, default in BENCH_KEYS.items()} for entry in raw["sectors"]]
    stripped = folder / "source.json"
    stripped.write_text(json.dumps(raw) + "\n")
    case = stimulus.load_case(stripped)
    case["sectors"] = [{**settings, **extra} for settings, extra in zip(case["sectors"], extras)]
    return case


def static_baseband(uplink, settings):
    """Receive samples of a static 2x2 channel with random phases, in place of the profile's channel."""
    if settings["sco_ppm"]:
        raise ValueError("a static channel takes no sample clock offset")
    rng = np.random.default_rng(settings["seed"] + 2000003)
    gains = np.asarray(settings["static_gains"], dtype=float) * np.exp(2j * np.pi * rng.random((2, 2)))
    sent = uplink.sent.samples
    if settings["tail_samples"]:
        sent = np.concatenate([sent, np.zeros((settings["tail_samples"], 2), complex)])
    signal = sent @ gains.T * np.exp(2j * np.pi * settings["cfo_bins"] * np.arange(len(sent)) / air.NFFT)[:, None]
    y = np.concatenate([np.zeros((settings["lead_samples"], 2), complex), signal])
    if settings["snr_db"] is not None:
        variance = np.mean(np.abs(signal) ** 2, axis=0) * air.NFFT / air.NUSED / 10.0 ** (settings["snr_db"] / 10.0)
        y = y + (rng.standard_normal(y.shape) + 1j * rng.standard_normal(y.shape)) * np.sqrt(variance / 2.0)
    return y


def converter_samples(uplink, settings):
    """The converter file of a sector, at the nominal level unless level_lsb is given."""
    if settings["static_gains"] is not None:
        uplink.baseband = static_baseband(uplink, settings)
        uplink.converter, uplink.gains = adc.convert(uplink.baseband)
    if settings["level_lsb"] is None:
        return uplink.converter
    channels = []
    for antenna, gain in enumerate(uplink.gains):
        scaled, _ = adc.convert(uplink.baseband[:, [antenna]], gain * settings["level_lsb"] / adc.NOMINAL_RMS)
        channels.append(scaled[:, 0])
    return np.stack(channels, axis=-1)


def prepare(case_path, folder):
    case = load(case_path, folder)
    links = stimulus.uplinks(case)
    arguments = []
    points = {}
    for k, (uplink, settings) in enumerate(zip(links, case["sectors"])):
        samples = converter_samples(uplink, settings)
        if settings["level_lsb"] is not None or settings["static_gains"] is not None:
            level = np.sqrt(np.mean(samples.astype(float) ** 2, axis=0))
            print(f"converter {k}: {level[0]:.1f} and {level[1]:.1f} LSB rms")
        if settings["decisions"]:
            np.save(folder / f"sent{k}.npy", np.asarray(uplink.sent.points))
        if tuple(samples[0]) == (PATTERN, PATTERN):
            print(f"converter {k}: first sample equals the training pattern", file=sys.stderr)
            return 1
        np.save(folder / f"conv{k}.npy", samples)
        codes = [((int(a) & 0xFFF) << 12) | (int(b) & 0xFFF) for a, b in samples]
        (folder / f"conv{k}.hex").write_text("".join(f"{c:06x}\n" for c in codes))
        arguments += [f"+conv{k}={folder / f'conv{k}.hex'}", f"+nconv{k}={len(samples)}"]

        kinds = uplink.sent.kinds
        t2 = [s for s, kind in enumerate(kinds) if kind == "T2"]
        data = [s for s, kind in enumerate(kinds) if kind == "data"]
        points[k] = {"t2": [last_sample(uplink, s, settings["sco_ppm"]) for s in t2],
                     "data": [last_sample(uplink, s, settings["sco_ppm"]) for s in data]}
        (folder / f"t2_{k}.hex").write_text("".join(f"{v:08x}\n" for v in points[k]["t2"]))
        arguments += [f"+t2_{k}={folder / f't2_{k}.hex'}", f"+nt2_{k}={len(t2)}"]

        control = (settings["n"] << 8) | (MODULATION[settings["modulation"]] << 4) | 1
        arguments.append(f"+control{k}={control:08x}")

    (folder / "points.json").write_text(json.dumps(points) + "\n")
    (folder / "case.json").write_text(json.dumps(case) + "\n")
    (folder / "inputs.args").write_text("\n".join(arguments) + "\n")
    return 0


def expect(folder, prefixes, skips, noise=False):
    case = json.loads((folder / "case.json").read_text())
    points = json.loads((folder / "points.json").read_text())
    arguments = []
    options = {}
    if noise:
        # An image with the noise field is judged only by a model of its rules.
        if not hasattr(tracker, "NOISE_FOLD"):
            print("the tracker model has no fold rule, so the noise field of the image cannot be compared",
                  file=sys.stderr)
            return 1
        options = {"tracker_options": {"noise": True}}
    for k, settings in enumerate(case["sectors"]):
        samples = np.load(folder / f"conv{k}.npy")
        lead = np.full((prefixes[k], 2), PATTERN, dtype=np.int64)
        receiver = chain.SectorChain(k, settings["n"], settings["modulation"], fixed=True, **options)
        receiver.run(np.concatenate([lead, samples]), skip=skips[k])
        if receiver.standins:
            print(f"sector {k}: no bit-exact model of {', '.join(receiver.standins)}", file=sys.stderr)
            return 1
        codes = receiver.codes
        sent = case["frames"] * settings["n"]
        if len(codes) != sent:
            print(f"sector {k}: the model equalized {len(codes)} of {sent} data symbols", file=sys.stderr)
            return 1

        if settings.get("decisions"):
            sent_points = np.load(folder / f"sent{k}.npy")
            code = tx.modulation_code(settings["modulation"])
            wrong = 0
            for header, values in codes:
                fields = link.header_fields(int(header))
                decided = chain.slice_points(values / chain.OUTPUT_UNIT, code)
                reference = sent_points[fields["frame"] * settings["n"] + fields["symbol"] - 2]
                wrong += int(np.sum(~np.isclose(decided, reference, atol=1e-6)))
            print(f"sector {k}: {wrong} wrong decisions in {len(codes)} data symbols")
            if wrong:
                print(f"sector {k}: the model's output has {wrong} wrong decisions", file=sys.stderr)
                return 1

        words = []
        latency_points = []
        data_points = points[str(k)]["data"]
        for header, values in codes:
            words.append(int(header) & 0xFFFFFFFF)
            words.extend(link.symbol_words(values))
            fields = link.header_fields(int(header))
            latency_points.append(data_points[fields["frame"] * settings["n"] + fields["symbol"] - 2])
        (folder / f"exp{k}.hex").write_text("".join(f"{w:012x}\n" for w in words))
        if options:
            if len(receiver.noise) != len(codes):
                print(f"sector {k}: the model gave {len(receiver.noise)} noise fields for {len(codes)} symbols",
                      file=sys.stderr)
                return 1
            noise_words = [pack_noise(field[4 * q:4 * q + 4]) for field in receiver.noise for q in range(air.NDATA // 4)]
            (folder / f"noise{k}.hex").write_text("".join(f"{w:012x}\n" for w in noise_words))
            arguments.append(f"+noise{k}={folder / f'noise{k}.hex'}")
        (folder / f"lat{k}.hex").write_text("".join(f"{v:08x}\n" for v in latency_points))
        arguments += [f"+exp{k}={folder / f'exp{k}.hex'}", f"+nsym{k}={len(codes)}",
                      f"+lat{k}={folder / f'lat{k}.hex'}", f"+prefix{k}={prefixes[k]}",
                      f"+skip{k}={skips[k]}"]
    (folder / "expect.args").write_text("\n".join(arguments) + "\n")
    return 0


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("step", choices=["prepare", "expect"])
    parser.add_argument("folder")
    parser.add_argument("--case")
    parser.add_argument("--prefix", type=int, nargs=3)
    parser.add_argument("--skip", type=int, nargs=3)
    parser.add_argument("--noise", action="store_true", help="the noise words of an image built with NOISE = 1")
    args = parser.parse_args(argv)
    folder = Path(args.folder).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    if args.step == "prepare":
        return prepare(args.case, folder)
    if args.prefix is None or args.skip is None:
        parser.error("expect needs --prefix and --skip")
    return expect(folder, args.prefix, args.skip, args.noise)


if __name__ == "__main__":
    sys.exit(main())
