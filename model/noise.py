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
    # the noise part of a zeroed W is zero
    with np.errstate(divide="ignore"):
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
    """The field with an exact log and exact mean on the same errors, as float codes, not folded."""
    state = np.zeros((air.NDATA, 2))
    out = []
    for record in records:
        power = record["power"] / (2.0 ** tracker.ERROR_SCALE_OCTAVES if fixed else 1.0)
        power = np.maximum(power, 2.0 ** -tracker.ERROR_SCALE_OCTAVES)
        level = 256.0 * (np.log2(power) + tracker.ERROR_SCALE_OCTAVES)
        count = record["count"]
        zero = record["zero"][:, None]
        if count <= tracker.NOISE_START:
            codes = np.full(state.shape, np.nan)
        else:
            codes = np.where(zero, np.nan, (3.0 * state - tracker.NOISE_OFFSET_FLOAT) / 256.0)
        k = tracker.noise_shift(count, shift_max)
        updated = state + (level - state) / 2.0 ** k
        state = np.where(zero, float(tracker.NOISE_STATE_MAX), updated)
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
        modulation = record["modulation"]
        codes = np.asarray(receiver.noise[n], dtype=float)
        if fixed:
            flag = codes == tracker.NOISE_CODE_MAX
            codes = np.where(codes == tracker.NOISE_NONE, np.nan, codes)
        else:
            flag = tracker.noise_fold(codes, modulation)
        rows.append({"frame": frame, "index": index, "count": record["count"], "modulation": modulation,
                     "field": tracker.noise_code_db(codes).astype(np.float32), "flag": flag,
                     "exact": tracker.noise_code_db(exact[n]).astype(np.float32),
                     "exact_flag": tracker.noise_fold(exact[n], modulation),
                     "noise": db(noise).astype(np.float32), "total": db(total).astype(np.float32),
                     "realized": realized.astype(np.float32)})
    return rows, float(db(np.mean(residuals)))


def run_seed(job):
    seed, args = job
    start = time.time()
    uplink = chain.Uplink(args.profile, args.modulations, args.n, args.frames, args.snr, seed,
                          doppler_hz=args.doppler, lead_symbols=args.lead)
    result = {"seed": seed}
    for name, fixed in (("fixed", True), ("float", False)):
        options = {"noise": True, "record": True, "noise_shift_max": args.shift_max,
                   "forced_clamp": {frame: air.DATA_USED[clamped_bins(args)] for frame in args.clamp_frames}}
        receiver = chain.SectorChain(0, args.n, args.modulations, fixed, tracker_options=options)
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
ESTIMATORS = (
    # label, chain, field, flag (None: every estimate, no fold)
    ("fixed", "fixed", "field", "flag"),
    ("exact", "fixed", "exact", "flag"),
    ("exact unfolded", "fixed", "exact", None),
    ("float", "float", "field", "flag"),
    ("float unfolded", "float", "field", None),
)
SHOWN = (-3, -2, -1, 0, 1, 4, 7, 8, 9, 12, 16, 20, 24, 32, 40, 45)


def clamped_bins(args):
    """Data bins whose W is forced to zero, every clamp_stride-th from data bin 0."""
    if not args.clamp_stride:
        return np.zeros(0, dtype=np.int64)
    return np.arange(0, air.NDATA, args.clamp_stride)


def gather(results, side, select, keys, bins=None):
    """Named arrays of every selected symbol, flattened, with the fold level of each value."""
    out = {key: [] for key in keys + ("fold_db",)}
    for result in results:
        for row in result[side]:
            if not select(row):
                continue
            for key in keys:
                value = np.asarray(row[key])
                out[key].append((value if bins is None else value[bins]).ravel())
            out["fold_db"].append(np.full(out[keys[0]][-1].shape, tracker.noise_fold_db(row["modulation"])))
    return {key: np.concatenate(values) for key, values in out.items()}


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


def flag_stats(fields, truths, flags, fold_db):
    """Flagged share per truth decile, and where the truth of the flagged values lies."""
    edges = np.percentile(truths, np.arange(10, 100, 10))
    decile = np.searchsorted(edges, truths, side="right")
    deciles = []
    for d in range(10):
        members = decile == d
        kept = members & ~flags
        diff = fields[kept] - truths[kept]
        deciles.append({"truth_db": float(np.mean(truths[members])), "flagged": float(np.mean(flags[members])),
                        "bias": float(np.mean(diff)) if diff.size else float("nan"),
                        "spread": float(np.std(diff)) if diff.size else float("nan")})
    above = truths[flags] - fold_db[flags]
    missed = truths[~flags] - fold_db[~flags]
    out = {"flagged": float(np.mean(flags)), "deciles": deciles, "flagged_values": int(np.sum(flags)),
           "unflagged_above": float(np.mean(missed > 0.0)) if missed.size else float("nan"),
           "unflagged_above_3db": float(np.mean(missed > 3.0)) if missed.size else float("nan")}
    if above.size:
        out["above_fold"] = {"mean": float(np.mean(above)), "p10": float(np.percentile(above, 10)),
                             "p50": float(np.percentile(above, 50)), "p90": float(np.percentile(above, 90)),
                             "below": float(np.mean(above < 0.0)), "below_3db": float(np.mean(above < -3.0))}
    return out


def estimator_stats(results, select, bins=None):
    summary = {}
    data = {side: gather(results, side, select, ("field", "exact", "flag", "exact_flag", "total", "noise"), bins)
            for side in ("fixed", "float")}
    for label, side, field, flag in ESTIMATORS:
        values = data[side]
        fields = values[field]
        estimated = np.isfinite(fields)
        flags = values[flag] if flag else np.zeros(fields.shape, dtype=bool)
        entry = {"no_estimate": float(np.mean(~estimated))}
        if np.any(estimated):
            flags = flags[estimated]
            fields = fields[estimated]
            for truth_name in ("total", "noise"):
                truths = values[truth_name][estimated]
                entry[truth_name] = error_stats(fields[~flags], truths[~flags]) if np.any(~flags) else None
            entry["flags"] = flag_stats(fields, values["total"][estimated], flags, values["fold_db"][estimated])
        summary[label] = entry
    return summary


def summarize(results, args):
    def steady(row):
        return row["frame"] == args.frame and args.first <= row["index"] + 1

    summary = {"estimators": estimator_stats(results, steady)}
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
        clamped = clamped_bins(args)
        if clamped.size:
            others = np.setdiff1d(np.arange(air.NDATA), clamped)
            summary["clamp"] = {"bins": int(clamped.size),
                                "clamped": positions(results, args, clamped),
                                "others": positions(results, args, others)}
    return summary


def unflagged(row, bins=None):
    """Field dB of a fixed row, NaN where there is no estimate or the fold rule flags it."""
    field = np.where(row["flag"], np.nan, row["field"])
    return field if bins is None else field[bins]


def positions(results, args, bins=None):
    """Per position around the second frame's first data symbol: shares of codes 63 and 62, bias."""
    rows = {}
    for result in results:
        for row in result["fixed"]:
            position = row["index"] - args.n if row["frame"] == 0 else row["index"]
            if row["frame"] <= 1 and -3 <= position < args.n:
                rows.setdefault(position, []).append(row)
    out = []
    for position in sorted(rows):
        pick = (lambda a: a) if bins is None else (lambda a: a[bins])
        field = np.concatenate([pick(r["field"]).ravel() for r in rows[position]])
        flag = np.concatenate([pick(r["flag"]).ravel() for r in rows[position]])
        total = np.concatenate([pick(r["total"]).ravel() for r in rows[position]])
        kept = np.isfinite(field) & ~flag
        diff = field[kept] - total[kept]
        out.append({"position": position, "truth_db": float(np.mean(total)),
                    "none": float(np.mean(~np.isfinite(field))), "flagged": float(np.mean(flag)),
                    "field_db": float(np.mean(field[kept])) if kept.any() else float("nan"),
                    "bias": float(np.mean(diff)) if kept.any() else float("nan"),
                    "spread": float(np.std(diff)) if kept.any() else float("nan")})
    return out


def boundary(results, args):
    """Field against truth around the first new estimate, fixed chain."""
    out = positions(results, args)

    # bins whose truth stepped by more than 3 dB at the boundary, field against truth after it
    after = (0, 4, 8, 16, 32)
    steps, lags = [], {p: [] for p in after}
    for result in results:
        by_place = {(r["frame"], r["index"]): r for r in result["fixed"]}
        before = by_place.get((0, args.n - 1))
        if before is None or any((1, p) not in by_place for p in after + (0,)):
            continue
        steps.append((by_place[(1, 0)]["total"] - before["total"]).ravel())
        for p in after:
            row = by_place[(1, p)]
            lags[p].append((unflagged(row) - row["total"]).ravel())
    steps = np.concatenate(steps)
    groups = {"down": steps < -3.0, "up": steps > 3.0, "within": np.abs(steps) <= 3.0}
    moved = {}
    for group, members in groups.items():
        moved[group] = {"share": float(np.mean(members))}
        for p in after:
            diff = np.concatenate(lags[p])[members]
            moved[group][p] = float(np.nanmean(diff)) if np.any(np.isfinite(diff)) else float("nan")
    return {"positions": out,
            "truth_step": {"mean": float(np.mean(steps)), "std": float(np.std(steps)),
                           "p90_abs": float(np.percentile(np.abs(steps), 90))},
            "moved": moved, "after": after}


def print_positions(table, title):
    print(f"{title}: position  truth dB  code 63  code 62  field dB   bias  spread")
    for p in table:
        if p["position"] in SHOWN:
            print(f"{p['position']:8d} {p['truth_db']:9.2f} {100 * p['none']:7.1f}% {100 * p['flagged']:7.1f}% "
                  f"{p['field_db']:9.2f} {p['bias']:6.2f} {p['spread']:7.2f}")


def report(summary, args, seconds, results):
    print(f"code {evm.code_state()}, {len(results)} seeds x {args.frames} frames x {args.n} symbols, "
          f"{args.profile} {args.modulation} {args.snr:g} dB, {args.doppler:g} Hz, k max {args.shift_max}, "
          f"frame {args.frame + 1} symbols {args.first} to {args.n}, "
          f"clamp every {args.clamp_stride or 'no'} data bin in H loads {args.clamp_frames or 'none'}, {seconds:.0f} s")
    residual = summary["residual_db"]
    realized = summary["realized_over_truth_db"]
    print(f"receive residual over thermal noise: fixed {residual['fixed']:+.3f} dB, float {residual['float']:+.3f} dB; "
          f"realized error over total truth: fixed {realized['fixed']:+.3f} dB, float {realized['float']:+.3f} dB")
    print("unflagged values: field - truth; groups by truth among them")
    print(f"{'estimator':14} {'truth':6} {'none':>6} {'flagged':>7} {'bias':>6} {'spread':>6} {'>3 dB':>6} "
          f"{'best bias':>9} {'spread':>6} {'med bias':>8} {'spread':>6} {'worst bias':>10} {'spread':>6}")
    for label, *_ in ESTIMATORS:
        entry = summary["estimators"][label]
        for truth_name in ("total", "noise"):
            s = entry.get(truth_name)
            if s is None:
                print(f"{label:14} {truth_name:6} {100 * entry['no_estimate']:5.2f}% no unflagged value")
                continue
            print(f"{label:14} {truth_name:6} {100 * entry['no_estimate']:5.2f}% "
                  f"{100 * entry['flags']['flagged']:6.2f}% {s['bias']:6.2f} {s['spread']:6.2f} "
                  f"{100 * s['beyond_3db']:5.1f}% {s['best']['bias']:9.2f} {s['best']['spread']:6.2f} "
                  f"{s['median']['bias']:8.2f} {s['median']['spread']:6.2f} {s['worst']['bias']:10.2f} "
                  f"{s['worst']['spread']:6.2f}")
    fixed = summary["estimators"]["fixed"]
    if "flags" in fixed:
        floated = summary["estimators"]["float"]["flags"]
        print("truth decile  truth dB  fixed flagged  float flagged  fixed unflagged bias  spread")
        for d, (a, b) in enumerate(zip(fixed["flags"]["deciles"], floated["deciles"])):
            print(f"{d + 1:12d} {a['truth_db']:9.2f} {100 * a['flagged']:13.1f}% {100 * b['flagged']:13.1f}% "
                  f"{a['bias']:21.2f} {a['spread']:7.2f}")
        for label in ("fixed", "float"):
            f = summary["estimators"][label]["flags"]
            a = f.get("above_fold")
            if a is None:
                print(f"{label}: no flagged value")
                continue
            print(f"{label} flagged {f['flagged_values']} values, "
                  f"truth above the fold level: mean {a['mean']:+.2f} dB, "
                  f"10% {a['p10']:+.2f}, median {a['p50']:+.2f}, 90% {a['p90']:+.2f}; "
                  f"below the fold level {100 * a['below']:.1f}%, more than 3 dB below {100 * a['below_3db']:.1f}%; "
                  f"unflagged with truth above the fold level {100 * f['unflagged_above']:.2f}%, "
                  f"more than 3 dB above {100 * f['unflagged_above_3db']:.2f}%")
    if "boundary" in summary:
        b = summary["boundary"]
        print_positions(b["positions"], "all bins")
        t = b["truth_step"]
        print(f"truth step at the boundary per bin and layer: mean {t['mean']:+.2f} dB, std {t['std']:.2f}, "
              f"90% of |step| below {t['p90_abs']:.2f} dB")
        print("step      share  unflagged bias at position " + ", ".join(str(p) for p in b["after"]))
        for group, m in b["moved"].items():
            print(f"{group:8} {100 * m['share']:5.1f}%  " + "  ".join(f"{m[p]:+6.2f}" for p in b["after"]))
    if "clamp" in summary:
        c = summary["clamp"]
        print(f"{c['bins']} clamped data bins")
        print_positions(c["clamped"], "clamped bins")
        print_positions(c["others"], "other bins")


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
    if args.clamp_frames and clamped_bins(args).size:
        carried = clamp_estimates(results, args)
        if carried:
            print(f"FAIL clamp: {carried} values of clamped bins carried an estimate")
            return 1
        print("clamp check passes: every value of a clamped bin sent code 63")
    return 0


def clamp_estimates(results, args):
    """Values of clamped bins, in the frames of the clamp, that carried a code other than 63."""
    clamped = clamped_bins(args)
    carried = 0
    for result in results:
        for name in ("fixed", "float"):
            for row in result[name]:
                if row["frame"] in args.clamp_frames:
                    carried += int(np.sum(np.isfinite(row["field"][clamped])))
    return carried


# STATIC GAUSSIAN REFERENCE
def gaussian_main(args):
    """The field of both models on complex Gaussian errors of a fixed variance, one frame per seed."""
    seeds = evm.parse_seeds(args.seeds)
    if args.first <= tracker.NOISE_START:
        print(f"FAIL gaussian: symbols up to {tracker.NOISE_START} carry no estimate, --first must be above")
        return 1
    variance_db = -25.0
    sigma = np.sqrt(10.0 ** (variance_db / 10.0) / 2.0)
    print(f"static complex Gaussian error at {variance_db:g} dB, {len(seeds)} seeds x 1344 x 2 values, "
          f"symbols {args.first} to {args.n}, QPSK fold")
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
                                   np.rint(error[1] * 1024).astype(np.int64), zero, zero, air.MOD_QPSK)
                exact._noise_float(error[0] + 1j * error[1], 0, air.MOD_QPSK)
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
    parser.add_argument("--modulation", default="qam256", help="one modulation, or one per frame separated by commas")
    parser.add_argument("--snr", type=float, default=30.0)
    parser.add_argument("--seeds", default="1-20")
    parser.add_argument("--frames", type=int, default=1)
    parser.add_argument("--n", type=int, default=46)
    parser.add_argument("--lead", type=int, default=4)
    parser.add_argument("--doppler", type=float, default=chain.channel.DOPPLER_HZ)
    parser.add_argument("--first", type=int, default=FIRST_COUNT, help="first data symbol of the statistics")
    parser.add_argument("--frame", type=int, default=0, help="frame of the statistics, 0 for the first")
    parser.add_argument("--shift-max", type=int, dest="shift_max", help="largest averaging shift, 4 by default")
    parser.add_argument("--clamp-stride", type=int, dest="clamp_stride", default=0,
                        help="force W to zero in every n-th data bin from bin 0, 0 for none")
    parser.add_argument("--clamp-frames", dest="clamp_frames", default="0",
                        help="H loads (frames, 0 for the first) of the forced clamp, separated by commas")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--json", help="write the summary here")
    args = parser.parse_args(argv)
    if args.command == "digest":
        return digest_main(args)
    if args.command == "gaussian":
        return gaussian_main(args)
    args.modulations = args.modulation.split(",")
    args.clamp_frames = [int(f) for f in args.clamp_frames.split(",")] if args.clamp_stride else []
    if args.shift_max is None:
        args.shift_max = tracker.NOISE_SHIFT_MAX
    return evaluate_main(args)


if __name__ == "__main__":
    sys.exit(main())
