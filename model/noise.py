"""Noise-variance field of the tracking unit against the true error variance."""
import argparse
import hashlib
import json
import sys
import time
from multiprocessing import Pool

import numpy as np

from model import air, chain, evm, tracker, tx

FIRST_COUNT = 9             # first data symbol of the statistics by default
QUANTILE = 10               # percent of bins in the best and worst groups
TRUTH_LIMIT_DB = 0.25       # largest residual and realized-error mismatch of a valid truth


def db(x):
    return 10.0 * np.log10(x)


# TRUTH
def place(outputs, sent, n_data):
    """Frame and symbol index of each equalized symbol, as model/evm.py pairs them."""
    points = np.asarray(sent.points)
    frames = len(points) // n_data
    placed = []
    floor = 0
    for header, value in outputs:
        index = chain.header_fields(header)["symbol"] - 2
        errors = [np.sum(np.abs(value - points[f * n_data + index]) ** 2) for f in range(floor, frames)]
        floor += int(np.argmin(errors))
        placed.append((floor, index))
    return placed


def symbol_seconds(sent, frame, index):
    """Middle of the useful part of a data symbol, transmit time."""
    symbol = sent.frame_starts[frame] // air.NSYM + 2 + index
    return (symbol * air.NSYM + air.NCP + air.NFFT / 2) / air.BASEBAND_RATE


def front_end_gain(ys, zs, passes=4):
    """Gain g[bin, rx] and common phase per symbol from unit-power receive bins z to transform bins y.

    Least squares over the symbols of one frame, one complex gain per used bin
    and receive antenna, and one phase per symbol, found by alternating the
    two fits. The gain absorbs the converter gain, the window position and the
    transform scale, none of which changes within a frame. The phase takes up
    the timing unit's residual carrier offset, which the pilot correction
    removes in the tracker. Returns the gains (symbols, bins, rx) and the
    residual variance in transform units.
    """
    ys, zs = np.asarray(ys), np.asarray(zs)
    rotation = np.ones(len(ys), dtype=complex)
    for _ in range(passes):
        turned = zs * rotation[:, None, None]
        gain = np.sum(np.conj(turned) * ys, axis=0) / np.sum(np.abs(turned) ** 2, axis=0)
        product = np.sum(np.conj(gain * zs) * ys, axis=(1, 2))
        rotation = product / np.abs(product)
    gains = gain[None] * rotation[:, None, None]
    residual = ys - gains * zs
    variance = np.sum(np.abs(residual) ** 2, axis=0) / (len(ys) - 1)
    return gains, variance


def truth(record, gain, h_true, noise_unit):
    """Error variance of each data bin and layer, noise part and total, on the unit-power scale.

    w maps transform bins to output LSB, so w diag(gain) H / 1024 is the
    equalized response to unit-power points.
    """
    data = air.DATA_USED
    w = record["w"][data]
    g = gain[data]
    noise = np.sum(np.abs(w * g[:, None, :]) ** 2 * noise_unit[None, None, :], axis=2) / 1024.0 ** 2
    response = np.einsum("kab,kb,kbc->kac", w, g, h_true[data]) / 1024.0
    interference = np.sum(np.abs(response - np.eye(2)) ** 2, axis=2)
    return noise, noise + interference


def exact_field(records, fixed, shift_max):
    """The field with an exact log and exact mean on the same errors, as float codes."""
    state = np.zeros((air.NDATA, 2))
    out = []
    for record in records:
        power = record["power"] / (2.0 ** tracker.ERROR_SCALE_OCTAVES if fixed else 1.0)
        power = np.maximum(power, 2.0 ** -tracker.ERROR_SCALE_OCTAVES)
        level = 256.0 * (np.log2(power) + tracker.ERROR_SCALE_OCTAVES)
        count = record["count"]
        zero = record["zero"][:, None]
        if count == 1:
            codes = np.full(state.shape, np.nan)
        else:
            codes = np.where(zero, np.nan, (3.0 * state - tracker.NOISE_OFFSET_FLOAT) / 256.0)
        k = tracker.noise_shift(count, shift_max)
        updated = state + (level - state) / 2.0 ** k
        state = np.where(zero, state, updated)
        out.append(codes)
    return out


def evaluate(uplink, receiver, n_data, fixed, shift_max):
    """Per output symbol: frame, index, count, field, exact field and truths in dB."""
    records = receiver.tracker.records
    outputs = [(header, data / chain.OUTPUT_UNIT) for header, data in receiver.codes]
    placed = place(outputs, uplink.sent, n_data)
    points = np.asarray(uplink.sent.points)
    noise_unit = uplink.channel.variance * air.NUSED / air.NFFT
    h_true = [uplink.channel.frequency_response(symbol_seconds(uplink.sent, f, i)) for f, i in placed]
    used = [tx.data_bins(points[f * n_data + i][None])[0] for f, i in placed]
    received = [np.einsum("kba,ka->kb", h, x) for h, x in zip(h_true, used)]

    gains, residuals = {}, []
    for frame in sorted({f for f, _ in placed}):
        members = [n for n, (f, _) in enumerate(placed) if f == frame]
        gain, variance = front_end_gain([records[n]["y"] for n in members], [received[n] for n in members])
        gains.update({n: gain[m] for m, n in enumerate(members)})
        level = np.abs(gain[0, air.DATA_USED]) ** 2
        residuals.append(np.mean(variance[air.DATA_USED] / level, axis=0) / noise_unit)

    exact = exact_field(records, fixed, shift_max)
    if not fixed:
        for n, codes in enumerate(receiver.noise):
            if not np.allclose(codes, exact[n], rtol=0, atol=1e-6, equal_nan=True):
                raise RuntimeError(f"float field of symbol {n} differs from its recomputation")
    rows = []
    for n, ((frame, index), record) in enumerate(zip(placed, records)):
        noise, total = truth(record, gains[n], h_true[n], noise_unit)
        realized = np.abs(outputs[n][1] - points[frame * n_data + index]) ** 2
        codes = np.asarray(receiver.noise[n], dtype=float)
        if fixed:
            codes = np.where(codes == tracker.NOISE_NONE, np.nan, codes)
        rows.append({"frame": frame, "index": index, "count": record["count"],
                     "field": tracker.noise_code_db(codes).astype(np.float32),
                     "exact": tracker.noise_code_db(exact[n]).astype(np.float32),
                     "noise": db(noise).astype(np.float32), "total": db(total).astype(np.float32),
                     "realized": realized.astype(np.float32)})
    return rows, float(db(np.mean(residuals)))


def run_seed(job):
    seed, args = job
    start = time.time()
    uplink = chain.Uplink(args.profile, args.modulation, args.n, args.frames, args.snr, seed,
                          doppler_hz=args.doppler, lead_symbols=args.lead)
    result = {"seed": seed}
    for name, fixed in (("fixed", True), ("float", False)):
        options = {"noise": True, "record": True, "noise_shift_max": args.shift_max}
        receiver = chain.SectorChain(0, args.n, args.modulation, fixed, tracker_options=options)
        receiver.run(uplink.converter, uplink)
        if receiver.standins:
            raise RuntimeError(f"seed {seed} {name}: stand-ins {receiver.standins}")
        if len(receiver.codes) != args.frames * args.n:
            raise RuntimeError(f"seed {seed} {name}: {len(receiver.codes)} of {args.frames * args.n} symbols")
        rows, residual = evaluate(uplink, receiver, args.n, fixed, args.shift_max)
        result[name] = rows
        result[name + "_residual_db"] = residual
    result["seconds"] = time.time() - start
    return result


# STATISTICS
def pool(results, name, field, truth_name, select):
    """Field and truth dB of every selected bin, layer and symbol with an estimate."""
    fields, truths = [], []
    for result in results:
        for row in result[name]:
            if select(row):
                fields.append(row[field].ravel())
                truths.append(row[truth_name].ravel())
    fields, truths = np.concatenate(fields), np.concatenate(truths)
    keep = np.isfinite(fields)
    return fields[keep], truths[keep], float(np.mean(~keep))


def error_stats(fields, truths):
    diff = fields - truths
    order = np.argsort(truths)
    count = len(truths)
    edge = count * QUANTILE // 100
    groups = {"best": order[:edge], "median": order[count // 2 - edge // 2:count // 2 + edge // 2],
              "worst": order[count - edge:]}
    out = {"bias": float(np.mean(diff)), "spread": float(np.std(diff)), "values": count,
           "beyond_3db": float(np.mean(np.abs(diff) > 3.0)), "truth_median_db": float(np.median(truths))}
    for group, members in groups.items():
        out[group] = {"bias": float(np.mean(diff[members])), "spread": float(np.std(diff[members])),
                      "truth_db": float(np.mean(truths[members]))}
    return out


def summarize(results, args):
    def steady(row):
        return row["frame"] == args.frame and args.first <= row["index"] + 1

    summary = {}
    for name, field in (("fixed", "field"), ("exact", "exact"), ("float", "field")):
        side = "fixed" if name == "exact" else name
        summary[name] = {}
        for truth_name in ("total", "noise"):
            fields, truths, missing = pool(results, side, field, truth_name, steady)
            summary[name][truth_name] = error_stats(fields, truths)
            summary[name][truth_name]["no_estimate"] = missing
    summary["residual_db"] = {name: float(np.mean([r[name + "_residual_db"] for r in results]))
                              for name in ("fixed", "float")}

    # realized error against the total truth, both linear means over the same values
    summary["realized_over_truth_db"] = {}
    for name in ("fixed", "float"):
        realized, total = [], []
        for result in results:
            for row in result[name]:
                if steady(row):
                    realized.append(np.mean(row["realized"]))
                    total.append(np.mean(10.0 ** (row["total"].astype(float) / 10.0)))
        summary["realized_over_truth_db"][name] = float(db(np.sum(realized) / np.sum(total)))
    if args.frames > 1:
        summary["boundary"] = boundary(results, args)
    return summary


def boundary(results, args):
    """Mean truth and field around the first new estimate, fixed chain."""
    rows = {}
    for result in results:
        for row in result["fixed"]:
            position = row["index"] - args.n if row["frame"] == 0 else row["index"]
            if -3 <= position < 10 and row["frame"] <= 1:
                rows.setdefault(position, []).append(row)
    out = []
    for position in sorted(rows):
        field = np.concatenate([r["field"].ravel() for r in rows[position]])
        total = np.concatenate([r["total"].ravel() for r in rows[position]])
        keep = np.isfinite(field)
        diff = field[keep] - total[keep]
        out.append({"position": position, "truth_db": float(np.mean(total)),
                    "field_db": float(np.mean(field[keep])), "bias": float(np.mean(diff)),
                    "spread": float(np.std(diff))})

    # bins whose truth stepped by more than 3 dB at the boundary, field against truth after it
    after = (0, 4, 8, 16, 32)
    steps, lags = [], {p: [] for p in after}
    for result in results:
        by_place = {(r["frame"], r["index"]): r for r in result["fixed"]}
        before = by_place.get((0, args.n - 1))
        if before is None or any((1, p) not in by_place for p in after):
            continue
        steps.append((by_place[(1, 0)]["total"] - before["total"]).ravel())
        for p in after:
            row = by_place[(1, p)]
            lags[p].append((row["field"] - row["total"]).ravel())
    steps = np.concatenate(steps)
    groups = {"down": steps < -3.0, "up": steps > 3.0, "within": np.abs(steps) <= 3.0}
    moved = {}
    for group, members in groups.items():
        moved[group] = {"share": float(np.mean(members))}
        for p in after:
            diff = np.concatenate(lags[p])[members]
            moved[group][p] = float(np.nanmean(diff))
    return {"positions": out,
            "truth_step": {"mean": float(np.mean(steps)), "std": float(np.std(steps)),
                           "p90_abs": float(np.percentile(np.abs(steps), 90))},
            "moved": moved}


def report(summary, args, seconds, results):
    print(f"code {evm.code_state()}, {len(results)} seeds x {args.frames} frames x {args.n} symbols, "
          f"{args.profile} {args.modulation} {args.snr:g} dB, {args.doppler:g} Hz, k max {args.shift_max}, "
          f"frame {args.frame + 1} symbols {args.first} to {args.n}, {seconds:.0f} s")
    residual = summary["residual_db"]
    realized = summary["realized_over_truth_db"]
    print(f"receive residual over thermal noise: fixed {residual['fixed']:+.3f} dB, float {residual['float']:+.3f} dB; "
          f"realized error over total truth: fixed {realized['fixed']:+.3f} dB, float {realized['float']:+.3f} dB")
    print(f"{'estimator':9} {'truth':6} {'bias':>6} {'spread':>6} {'>3 dB':>6} {'none':>6} "
          f"{'best bias':>9} {'spread':>6} {'med bias':>8} {'spread':>6} {'worst bias':>10} {'spread':>6}")
    for name in ("fixed", "exact", "float"):
        for truth_name in ("total", "noise"):
            s = summary[name][truth_name]
            print(f"{name:9} {truth_name:6} {s['bias']:6.2f} {s['spread']:6.2f} {100 * s['beyond_3db']:5.1f}% "
                  f"{100 * s['no_estimate']:5.2f}% {s['best']['bias']:9.2f} {s['best']['spread']:6.2f} "
                  f"{s['median']['bias']:8.2f} {s['median']['spread']:6.2f} {s['worst']['bias']:10.2f} "
                  f"{s['worst']['spread']:6.2f}")
    s = summary["fixed"]["total"]
    print(f"truth, total: median {s['truth_median_db']:.2f} dB, best 10% mean {s['best']['truth_db']:.2f}, "
          f"median 10% {s['median']['truth_db']:.2f}, worst 10% {s['worst']['truth_db']:.2f}; "
          f"{s['values']} values")
    if "boundary" in summary:
        b = summary["boundary"]
        print("position  truth dB  field dB   bias  spread")
        for p in b["positions"]:
            print(f"{p['position']:8d} {p['truth_db']:9.2f} {p['field_db']:9.2f} {p['bias']:6.2f} {p['spread']:7.2f}")
        t = b["truth_step"]
        print(f"truth step at the boundary per bin and layer: mean {t['mean']:+.2f} dB, std {t['std']:.2f}, "
              f"90% of |step| below {t['p90_abs']:.2f} dB")
        print("step      share  bias at position 0, 4, 8, 16, 32")
        for group, m in b["moved"].items():
            print(f"{group:8} {100 * m['share']:5.1f}%  " + "  ".join(f"{m[p]:+6.2f}" for p in (0, 4, 8, 16, 32)))


def evaluate_main(args):
    start = time.time()
    seeds = evm.parse_seeds(args.seeds)
    jobs = [(seed, args) for seed in seeds]
    if args.jobs > 1:
        with Pool(args.jobs) as workers:
            results = workers.map(run_seed, jobs, chunksize=1)
    else:
        results = [run_seed(job) for job in jobs]
    summary = summarize(results, args)
    report(summary, args, time.time() - start, results)
    if args.json:
        record = {"args": vars(args), "code": evm.code_state(), "summary": summary,
                  "seed_seconds": [r["seconds"] for r in results]}
        with open(args.json, "w") as out:
            json.dump(record, out, indent=1)

    # The truth stands only if the fitted receive model leaves thermal noise and
    # predicts the error actually seen.
    checks = list(summary["residual_db"].values()) + list(summary["realized_over_truth_db"].values())
    if max(abs(value) for value in checks) > TRUTH_LIMIT_DB:
        print(f"FAIL truth: receive residual or realized error more than {TRUTH_LIMIT_DB} dB off")
        return 1
    print("truth checks pass")
    return 0


# STATIC GAUSSIAN REFERENCE
def gaussian_main(args):
    """The field of both models on complex Gaussian errors of a fixed variance, one frame per seed."""
    seeds = evm.parse_seeds(args.seeds)
    variance_db = -25.0
    sigma = np.sqrt(10.0 ** (variance_db / 10.0) / 2.0)
    print(f"static complex Gaussian error at {variance_db:g} dB, {len(seeds)} seeds x 1344 x 2 values, "
          f"symbols {args.first} to {args.n}")
    for shift_max in (tracker.NOISE_SHIFT_MAX, tracker.NOISE_SHIFT_MAX + 1):
        fields = {"fixed": [], "float": []}
        for seed in seeds:
            rng = np.random.default_rng(seed)
            fixed = tracker.TrackerModel(0, fixed=True, noise_shift_max=shift_max)
            exact = tracker.TrackerModel(0, fixed=False, noise_shift_max=shift_max)
            zero = np.zeros((air.NDATA, 2), dtype=np.int64)
            for count in range(1, args.n + 1):
                error = rng.standard_normal((2, air.NDATA, 2)) * sigma
                fixed._noise_fixed(np.rint(error[0] * 1024).astype(np.int64),
                                   np.rint(error[1] * 1024).astype(np.int64), zero, zero)
                exact._noise_float(error[0] + 1j * error[1], 0)
                if count >= args.first:
                    fields["fixed"].append(tracker.noise_code_db(fixed.noise_codes))
                    fields["float"].append(tracker.noise_code_db(exact.noise_codes))
        for name, values in fields.items():
            diff = np.asarray(values) - variance_db
            print(f"k max {shift_max} {name:5}: bias {np.mean(diff):+.2f} dB, spread {np.std(diff):.2f} dB")
    return 0


# OUTPUT DIGEST
def output_digest(profile, modulation, seed, n=46, frames=1, snr=30.0, lead=4):
    """SHA-256 of the tracker's own output of both chains on one seed.

    Uses nothing but the chain, so the same function runs on an older model
    package copied beside it.
    """
    uplink = chain.Uplink(profile, modulation, n, frames, snr, seed, lead_symbols=lead)
    digests = {}
    for name, fixed in (("fixed", True), ("float", False)):
        receiver = chain.SectorChain(0, n, modulation, fixed)
        receiver.run(uplink.converter, uplink)
        digest = hashlib.sha256()
        for entry in receiver.codes:
            header, data = entry[0], entry[1]
            digest.update(int(header).to_bytes(4, "big"))
            digest.update(np.ascontiguousarray(data, dtype=complex).tobytes())
        digests[name] = (len(receiver.codes), digest.hexdigest()[:16])
    return digests


def digest_main(args):
    start = time.time()
    for seed in evm.parse_seeds(args.seeds):
        d = output_digest(args.profile, args.modulation, seed, args.n, args.frames, args.snr, args.lead)
        print(f"{args.profile} {args.modulation} seed {seed} fixed {d['fixed'][0]} {d['fixed'][1]} "
              f"float {d['float'][0]} {d['float'][1]}", flush=True)
    print(f"# {time.time() - start:.0f} s", flush=True)
    return 0


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("command", choices=["evaluate", "gaussian", "digest"])
    parser.add_argument("--profile", default="pedb")
    parser.add_argument("--modulation", default="qam256")
    parser.add_argument("--snr", type=float, default=30.0)
    parser.add_argument("--seeds", default="1-20")
    parser.add_argument("--frames", type=int, default=1)
    parser.add_argument("--n", type=int, default=46)
    parser.add_argument("--lead", type=int, default=4)
    parser.add_argument("--doppler", type=float, default=chain.channel.DOPPLER_HZ)
    parser.add_argument("--first", type=int, default=FIRST_COUNT, help="first data symbol of the statistics")
    parser.add_argument("--frame", type=int, default=0, help="frame of the statistics, 0 for the first")
    parser.add_argument("--shift-max", type=int, dest="shift_max", help="largest averaging shift, 4 by default")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--json", help="write the summary here")
    args = parser.parse_args(argv)
    if args.command == "digest":
        return digest_main(args)
    if args.command == "gaussian":
        return gaussian_main(args)
    if args.shift_max is None:
        args.shift_max = tracker.NOISE_SHIFT_MAX
    return evaluate_main(args)


if __name__ == "__main__":
    sys.exit(main())
