import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))
from model import ddc  # noqa: E402


def write_input(path, samples):
    with open(path, "w") as f:
        for v in samples:
            f.write("%03x\n" % (int(v) & 0xFFF))


def read_output(path):
    rows = [line.split() for line in open(path) if line.strip()]
    if not rows:
        return np.zeros(0, dtype=complex)
    data = np.array(rows, dtype=np.int64)
    return data[:, 0] + 1j * data[:, 1]


def compare(samples, got, label):
    want = ddc.ddc(samples)
    if len(got) != len(want):
        print("FAIL %s: %d outputs, model has %d" % (label, len(got), len(want)))
        return False
    bad = np.nonzero(got != want)[0]
    if len(bad):
        k = bad[0]
        print("FAIL %s: %d of %d outputs differ, first at %d: rtl %s model %s"
              % (label, len(bad), len(want), k, got[k], want[k]))
        return False
    print("PASS %s: %d outputs bit-exact" % (label, len(want)))
    return True


def stimulus(count, seed):
    """Tones at and around the IF, noise, and full-scale steps for saturation."""
    rng = np.random.default_rng(seed)
    n = np.arange(count)
    rate = 89.6e6
    x = 566 * np.cos(2 * np.pi * (156.8e6 + 3.1e6) / rate * n + 0.4)
    x += 300 * np.cos(2 * np.pi * (156.8e6 - 7.9e6) / rate * n)
    x += rng.normal(0, 200, count)
    x[count // 2: count // 2 + 200] = 2047 * np.sign(np.cos(np.pi * n[:200] / 2 + 0.2))
    return np.clip(np.round(x), -2048, 2047).astype(np.int64)


if __name__ == "__main__":
    mode, path_in, path_out = sys.argv[1], sys.argv[2], sys.argv[3]
    count = int(sys.argv[4]) if len(sys.argv) > 4 else 4096
    samples = stimulus(count, 7)
    if mode == "write":
        write_input(path_in, samples)
        sys.exit(0)
    ok = compare(samples, read_output(path_out), "ddc")
    sys.exit(0 if ok else 1)
