"""First difference between sector 0's stage dumps of the top-level bench and the model chain.

Usage: compare_stages.py CASE_FOLDER DUMP_FOLDER PREFIX
"""
import json
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model import air, chain, ddc, fft, timing, tracker  # noqa: E402
from model import estimator as estimator_model  # noqa: E402
from tb.top.case import PATTERN  # noqa: E402


def load(path):
    rows = [line.split() for line in Path(path).read_text().splitlines()]
    return rows


def main(case_folder, dump_folder, prefix):
    case = json.loads((Path(case_folder) / "case.json").read_text())
    settings = case["sectors"][0]
    samples = np.load(Path(case_folder) / "conv0.npy")
    samples = np.concatenate([np.full((int(prefix), 2), PATTERN, dtype=np.int64), samples])
    baseband = np.stack([ddc.ddc(samples[:, a], True) for a in range(2)], axis=-1)

    # timing output per symbol
    unit = timing.TimingModel(0, True)
    estimator = estimator_model.EstimatorModel(0, True)
    symbols = []
    seen = 0
    for begin in range(0, len(baseband), air.NSYM):
        emitted = unit.feed(baseband[begin:begin + air.NSYM])
        seen = chain.pass_relocks(unit, estimator, seen)
        for seq, x in emitted:
            symbols.append((seq, x))
            bins = np.empty((2, air.NFFT), dtype=complex)
            for antenna in range(2):
                index, values = fft.engine_bins(x[antenna], True)
                bins[antenna, index] = values
            for event in estimator.push(seq, bins[0], bins[1], settings["n"],
                                        chain.tx.modulation_code(settings["modulation"])):
                if event[0] == "sync":
                    unit.sync(event[1], event[2])

    rows = load(Path(dump_folder) / "ts0.txt")
    rtl = []
    for row in rows:
        first, seq, i0, q0, i1, q1 = (int(v) for v in row)
        if first:
            rtl.append((seq, []))
        if rtl:
            rtl[-1][1].append((i0 + 1j * q0, i1 + 1j * q1))
    print(f"timing: model {len(symbols)} symbols, RTL {len(rtl)} (dump may end early)")
    for n, ((seq_m, x), (seq_r, values)) in enumerate(zip(symbols, rtl)):
        values = np.array(values).T
        if values.shape[1] != air.NFFT:
            print(f"timing symbol {n}: RTL symbol has {values.shape[1]} samples")
            return 1
        diff = np.flatnonzero(np.any(values != x, axis=0))
        if seq_m != seq_r or len(diff):
            print(f"timing symbol {n}: seq model {seq_m} RTL {seq_r}, {len(diff)} samples differ, first at "
                  f"{diff[:1]}: model {x[:, diff[0]] if len(diff) else ''} RTL {values[:, diff[0]] if len(diff) else ''}")
            return 1
    compared = min(len(symbols), len(rtl))
    print(f"timing: the first {compared} symbols match")
    return 0 if compared > 0 else 1


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:4]))
