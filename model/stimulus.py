"""Testbench input and expected output of a case, from the bit-exact chain."""
import argparse
import json
import sys
from pathlib import Path

import numpy as np

from model import air, chain

SECTOR_DEFAULTS = {
    "profile": "pedb",
    "modulation": "qam256",
    "n": 2,
    "snr_db": 30.0,
    "seed": 1,
    "cfo_bins": 0.0,
    "sco_ppm": 0.0,
    "doppler_hz": chain.channel.DOPPLER_HZ,
    "lead_samples": 0,
    "tail_samples": 0,
}


def load_case(path):
    """Case file with its sector entries completed from the defaults."""
    case = json.loads(Path(path).read_text())
    if len(case["sectors"]) != 3:
        raise ValueError(f"{path}: a case needs exactly three sectors")
    sectors = []
    for entry in case["sectors"]:
        unknown = set(entry) - set(SECTOR_DEFAULTS)
        if unknown:
            raise ValueError(f"{path}: unknown sector keys {sorted(unknown)}")
        sectors.append({**SECTOR_DEFAULTS, **entry})
    case["sectors"] = sectors
    return case


def hex_word(values, bits=12):
    """Two's complement hex of each integer, 3 digits for 12 bits."""
    values = np.asarray(values, dtype=np.int64)
    top = 1 << (bits - 1)
    if values.min(initial=0) < -top or values.max(initial=0) >= top:
        raise ValueError(f"value outside s{bits}")
    digits = (bits + 3) // 4
    return [format(int(v) & ((1 << bits) - 1), f"0{digits}x") for v in values]


def uplinks(case):
    """One Uplink per sector; in-step sectors share their frame timing."""
    return [chain.Uplink(s["profile"], s["modulation"], s["n"], case["frames"], s["snr_db"], s["seed"],
                         s["cfo_bins"], s["sco_ppm"], s["doppler_hz"], case["lead_symbols"],
                         s["lead_samples"], s["tail_samples"])
            for s in case["sectors"]]


def write_converter(path, samples):
    i = hex_word(samples[:, 0])
    j = hex_word(samples[:, 1])
    path.write_text("".join(f"{a} {b}\n" for a, b in zip(i, j)))


def write_expected(path, codes):
    lines = []
    for header, data in codes:
        lines.append(f"H {int(header) & 0xFFFFFFFF:08x}\n")
        columns = [hex_word(np.rint(part)) for part in (data[:, 0].real, data[:, 0].imag,
                                                       data[:, 1].real, data[:, 1].imag)]
        lines.extend(" ".join(row) + "\n" for row in zip(*columns))
    path.write_text("".join(lines))


def from_hex(words, bits=12):
    values = np.array([int(w, 16) for w in words], dtype=np.int64)
    return np.where(values >= 1 << (bits - 1), values - (1 << bits), values)


def read_converter(path):
    """Samples (n, 2) int64 of a converter file."""
    rows = [line.split() for line in Path(path).read_text().splitlines()]
    return np.stack([from_hex([r[0] for r in rows]), from_hex([r[1] for r in rows])], axis=-1)


def read_expected(path):
    """[(header, data (1344, 2) complex)] of a sector file."""
    lines = Path(path).read_text().splitlines()
    symbols = []
    step = air.NDATA + 1
    for start in range(0, len(lines), step):
        tag, header = lines[start].split()
        if tag != "H" or len(lines) < start + step:
            raise ValueError(f"{path}: bad symbol at line {start + 1}")
        rows = [line.split() for line in lines[start + 1:start + step]]
        parts = [from_hex([r[i] for r in rows]) for i in range(4)]
        data = np.stack([parts[0] + 1j * parts[1], parts[2] + 1j * parts[3]], axis=-1)
        symbols.append((int(header, 16), data))
    return symbols


def generate(case_path, folder, inputs_only=False):
    case = load_case(case_path)
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    links = uplinks(case)
    for sector, uplink in enumerate(links):
        write_converter(folder / f"conv{sector}.txt", uplink.converter)
        if not np.array_equal(read_converter(folder / f"conv{sector}.txt"), uplink.converter):
            print(f"converter {sector}: file does not read back", file=sys.stderr)
            return 1

    manifest = {"case": str(case_path), "samples": [len(u.converter) for u in links]}
    if inputs_only:
        (folder / "manifest.json").write_text(json.dumps(manifest, indent=1) + "\n")
        return 0

    symbols = []
    receivers, _ = chain.run_hub(links, case["sectors"], fixed=True)
    for sector, (settings, receiver) in enumerate(zip(case["sectors"], receivers)):
        if receiver.standins:
            print(f"expected output not written: no bit-exact model of {', '.join(receiver.standins)}",
                  file=sys.stderr)
            return 1
        write_expected(folder / f"sector{sector}.txt", receiver.codes)
        written = read_expected(folder / f"sector{sector}.txt")
        if len(written) != len(receiver.codes) or any(
                h != (int(g) & 0xFFFFFFFF) or not np.array_equal(d, e) for (h, d), (g, e) in zip(written, receiver.codes)):
            print(f"sector {sector}: expected file does not read back", file=sys.stderr)
            return 1
        symbols.append(len(receiver.codes))
        sent = case["frames"] * settings["n"]
        if len(receiver.codes) != sent:
            print(f"sector {sector}: {len(receiver.codes)} of {sent} data symbols equalized",
                  file=sys.stderr)
            return 1

    manifest["symbols"] = symbols
    (folder / "manifest.json").write_text(json.dumps(manifest, indent=1) + "\n")
    return 0


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("case", help="tests/cases/<name>.json")
    parser.add_argument("folder", help="output folder, under build/")
    parser.add_argument("--inputs-only", action="store_true", help="converter files only")
    args = parser.parse_args(argv)
    return generate(args.case, args.folder, args.inputs_only)


if __name__ == "__main__":
    sys.exit(main())
