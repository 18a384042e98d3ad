"""Post-equalizer EVM of the bit-exact chain against its float reference."""
import argparse
import ast
import hashlib
import json
import subprocess
import sys
import time
from pathlib import Path

import numpy as np

from model import chain, tx

PERCENTILE = 99.0
BOOTSTRAP = 2000


def db(x):
    return 10.0 * np.log10(x)


def parse_seeds(text):
    """'1-20' or '1,4,9' to a list of ints."""
    seeds = []
    for part in text.split(","):
        if "-" in part:
            first, last = part.split("-")
            seeds.extend(range(int(first), int(last) + 1))
        else:
            seeds.append(int(part))
    return seeds


def match(outputs, sent, n_data):
    """Pair each equalized symbol with the transmitted points it carries.

    The header gives the symbol index within a frame but the receiver counts
    frames from the first training pair it finds, so the frame is chosen as the
    transmitted frame with the least error, never earlier than the last one.
    Returns (values, references), each (count, 1344, 2).
    """
    points = np.asarray(sent.points)
    frames = len(points) // n_data
    values, references = [], []
    floor = 0
    for header, value in outputs:
        index = chain.header_fields(header)["symbol"] - 2
        errors = [np.sum(np.abs(value - points[f * n_data + index]) ** 2) for f in range(floor, frames)]
        best = floor + int(np.argmin(errors))
        floor = best
        values.append(value)
        references.append(points[best * n_data + index])
    return np.asarray(values), np.asarray(references)


class Realization:
    """Both chains on one channel realization."""

    def __init__(self, seed, args):
        self.seed = seed
        uplink = chain.Uplink(args.profile, args.modulation, args.n, args.frames, args.snr, seed,
                              args.cfo, args.sco, args.doppler, args.lead)
        self.expected = args.frames * args.n
        self.results = {}
        self.standins = {}
        for name, fixed in (("fixed", True), ("float", False)):
            receiver = chain.SectorChain(0, args.n, args.modulation, fixed, args.standin)
            outputs = receiver.run(uplink.converter, uplink)
            self.standins[name] = receiver.standins
            self.results[name] = match(outputs, uplink.sent, args.n)


def evm_db(values, references):
    return db(np.sum(np.abs(values - references) ** 2) / np.sum(np.abs(references) ** 2))


def per_bin(values, references):
    """Error over reference power per data bin, averaged over symbols and layers."""
    return np.sum(np.abs(values - references) ** 2, axis=(0, 2)) / np.sum(np.abs(references) ** 2, axis=(0, 2))


def bootstrap(totals, statistic, rng):
    """Standard deviation of a statistic of per-seed sums over seeds drawn with replacement."""
    count = len(totals)
    draws = [statistic(totals[rng.integers(0, count, count)]) for _ in range(BOOTSTRAP)]
    return float(np.std(draws))


def seed_totals(realization, name):
    """Error power and reference power of one realization."""
    values, references = realization.results[name]
    return np.sum(np.abs(values - references) ** 2), np.sum(np.abs(references) ** 2)


def pooled(totals):
    return db(totals[:, 0].sum() / totals[:, 1].sum())


def summarize(realizations):
    rng = np.random.default_rng(0)
    totals = {name: np.array([seed_totals(r, name) for r in realizations]) for name in ("fixed", "float")}
    summary = {}
    for name in ("fixed", "float"):
        bins = np.concatenate([per_bin(*r.results[name]) for r in realizations])
        trimmed = np.sort(bins)[:len(bins) - len(bins) // 100]
        summary[name] = {
            "evm_db": pooled(totals[name]),
            "evm_spread_db": bootstrap(totals[name], pooled, rng),
            "p99_bin_db": float(db(np.percentile(bins, PERCENTILE))),
            "median_bin_db": float(db(np.median(bins))),
            "trimmed_db": float(db(np.mean(trimmed))),
            "worst_1pct_share": float(np.sum(np.sort(bins)[-max(1, len(bins) // 100):]) / np.sum(bins)),
            "per_seed_db": [evm_db(*r.results[name]) for r in realizations],
        }

    # paired: columns fixed error, fixed reference, float error, float reference
    paired = np.concatenate([totals["fixed"], totals["float"]], axis=1)

    def delta(t):
        return pooled(t[:, :2]) - pooled(t[:, 2:])

    fixed_bins = np.concatenate([per_bin(*r.results["fixed"]) for r in realizations])
    float_bins = np.concatenate([per_bin(*r.results["float"]) for r in realizations])
    ratio = db(fixed_bins / float_bins)
    implementation = sum(np.sum(np.abs(r.results["fixed"][0] - r.results["float"][0]) ** 2) for r in realizations)
    reference = sum(np.sum(np.abs(r.results["float"][1]) ** 2) for r in realizations)
    summary["delta_db"] = delta(paired)
    summary["delta_spread_db"] = bootstrap(paired, delta, rng)
    summary["bin_delta_median_db"] = float(np.median(ratio))
    summary["bin_delta_p99_db"] = float(np.percentile(ratio, PERCENTILE))
    summary["bins_worse_1db"] = float(np.mean(ratio > 1.0))
    summary["implementation_db"] = float(db(implementation / reference))
    return summary


def chain_digest():
    """Digest of the code the chain runs, blind to comments, docstrings and layout."""
    package = Path(__file__).resolve().parent
    digest = hashlib.sha256()
    for path in sorted(package.glob("*.py")):
        if path.name in ("evm.py", "stimulus.py"):
            continue
        tree = ast.parse(path.read_text())
        for node in ast.walk(tree):
            body = getattr(node, "body", None)
            if (isinstance(body, list) and body and isinstance(body[0], ast.Expr)
                    and isinstance(body[0].value, ast.Constant) and isinstance(body[0].value.value, str)):
                node.body = body[1:] or [ast.Pass()]
        digest.update(path.name.encode() + ast.dump(tree).encode())
    return digest.hexdigest()[:12]


def code_state():
    """Commit and chain digest, so that a run can be matched to its code."""
    package = Path(__file__).resolve().parent
    try:
        head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=package, capture_output=True,
                              text=True, check=True).stdout.strip()
        dirty = subprocess.run(["git", "status", "--porcelain", "."], cwd=package, capture_output=True,
                               text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        head, dirty = "no commit", ""
    return f"{head}{' + uncommitted' if dirty else ''}, chain digest {chain_digest()}"


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--profile", default="pedb")
    parser.add_argument("--modulation", default="qam256", choices=sorted(tx.MODULATIONS))
    parser.add_argument("--snr", type=float, default=30.0)
    parser.add_argument("--seeds", default="1-10")
    parser.add_argument("--frames", type=int, default=2)
    parser.add_argument("--n", type=int, default=46)
    parser.add_argument("--cfo", type=float, default=0.0)
    parser.add_argument("--sco", type=float, default=0.0)
    parser.add_argument("--doppler", type=float, default=chain.channel.DOPPLER_HZ)
    parser.add_argument("--lead", type=int, default=4)
    parser.add_argument("--standin", action="append", default=[],
                        help="run this unit's float stand-in even if its model exists")
    parser.add_argument("--target", type=float, default=0.5, help="largest fixed minus float, dB")
    parser.add_argument("--json", help="write the summary here")
    args = parser.parse_args(argv)

    start = time.time()
    realizations = []
    failures = []
    for seed in parse_seeds(args.seeds):
        r = Realization(seed, args)
        for name in ("fixed", "float"):
            got = len(r.results[name][0])
            if got != r.expected:
                failures.append(f"seed {seed} {name}: {got} of {r.expected} data symbols")
        realizations.append(r)

    standins = sorted(set(realizations[0].standins["fixed"]))
    print(f"code {code_state()}, {len(realizations)} seeds x {args.frames} frames x {args.n} symbols, "
          f"{time.time() - start:.0f} s")
    print("stand-ins: " + (", ".join(standins) if standins else "none"))
    if failures:
        for line in failures:
            print("FAIL " + line)
        return 1

    s = summarize(realizations)
    print(f"{'chain':6} {'EVM dB':>8} {'spread':>7} {'p99 bin':>8} {'median':>8} {'best 99%':>9} {'worst 1%':>9}")
    for name in ("fixed", "float"):
        f = s[name]
        print(f"{name:6} {f['evm_db']:8.2f} {f['evm_spread_db']:7.2f} {f['p99_bin_db']:8.2f} "
              f"{f['median_bin_db']:8.2f} {f['trimmed_db']:9.2f} {f['worst_1pct_share']:9.2f}")
    print(f"fixed - float {s['delta_db']:.3f} dB (spread {s['delta_spread_db']:.3f}), "
          f"per bin median {s['bin_delta_median_db']:.3f} p99 {s['bin_delta_p99_db']:.3f}, "
          f"bins worse by 1 dB {100 * s['bins_worse_1db']:.2f}%, implementation error {s['implementation_db']:.1f} dB")

    if args.json:
        record = {"args": vars(args), "code": code_state(), "standins": standins, "summary": s}
        with open(args.json, "w") as out:
            json.dump(record, out, indent=1)

    if standins:
        print("FAIL the fixed chain used float stand-ins, so fixed against float is not measured")
        return 1
    if s["delta_db"] > args.target:
        print(f"FAIL fixed is {s['delta_db']:.2f} dB worse than float, target {args.target} dB")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
