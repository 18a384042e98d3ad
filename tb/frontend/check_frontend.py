import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))
from model import converter, ddc  # noqa: E402

RATE = 89.6e6
IF = 156.8e6
PATTERN = int(converter.to_signed12(np.array([converter.TRAIN_PATTERN]))[0])
MAX_GARBAGE = 48                   # wrong pairs allowed between a DCO slip and the stop


def stimulus(words, seed=3):
    """Two antennas of tones across the band and noise at the IF, 400 LSB rms."""
    rng = np.random.default_rng(seed)
    n = np.arange(words)
    channels = []
    for antenna in range(2):
        x = np.zeros(words)
        for offset in rng.uniform(-8.4e6, 8.4e6, 6):
            x += np.cos(2 * np.pi * (IF + offset) / RATE * n + rng.uniform(0, 2 * np.pi))
        x += rng.normal(0, 0.5, words)
        x *= 400 / np.std(x)
        channels.append(np.clip(np.round(x), -2048, 2047).astype(np.int64))
    return channels


def write_rows(path, rows):
    packed = (rows[:, 0] << 5) | (rows[:, 1] << 4) | rows[:, 2] | (rows[:, 3] << 1) \
        | (rows[:, 4] << 2) | (rows[:, 5] << 3)
    with open(path, "w") as f:
        f.write("\n".join("%02x" % v for v in packed))
        f.write("\n")


def read_segments(path, columns):
    """Rows of integers, split at the lines that mark a word-domain reset."""
    parts = Path(path).read_text().split("reset\n")
    tables = []
    for part in parts:
        text = part.split()
        if len(text) % columns:
            raise ValueError("%s: ragged table" % path)
        tables.append(np.array(text, dtype=np.int64).reshape(-1, columns))
    return tables


def segments(captured, stim):
    """Split the captured pairs into runs that match the stimulus and the rest."""
    index = {}
    for k in range(len(stim) - 3):
        index.setdefault(tuple(stim[k:k + 4].ravel()), k)
    runs, other = [], []
    k = 0
    while k < len(captured):
        key = tuple(captured[k:k + 4].ravel())
        start = index.get(key)
        if start is None:
            other.append(k)
            k += 1
            continue
        length = 0
        while (k + length < len(captured) and start + length < len(stim)
               and (captured[k + length] == stim[start + length]).all()):
            length += 1
        runs.append((k, length, start))
        k += length
    return runs, other


def check(cap_path, ddc_path, words, kind, event_word):
    ch0, ch1 = stimulus(words)
    stim = np.stack([ch0, ch1], axis=1)
    cap_parts = read_segments(cap_path, 2)
    ddc_parts = read_segments(ddc_path, 4)
    captured = np.concatenate(cap_parts)
    ok = True

    # capture
    runs, other = segments(captured, stim)
    pattern_pairs = [k for k in other if (captured[k] == PATTERN).all()]
    garbage = [k for k in other if not (captured[k] == PATTERN).all()]
    print("capture: %d pairs, runs (captured index, length, stimulus index): %s"
          % (len(captured), runs))
    print("capture: %d training-pattern pairs, %d other pairs" % (len(pattern_pairs), len(garbage)))
    expected_runs = 1 if kind == "none" else 2
    if len(runs) != expected_runs:
        print("FAIL capture: %d matching runs, expected %d" % (len(runs), expected_runs))
        ok = False
    for (a, la, sa), (b, lb, sb) in zip(runs, runs[1:]):
        if sb < sa + la:
            print("FAIL capture: stale or repeated samples, run at %d restarts at stimulus %d" % (b, sb))
            ok = False
    if kind != "none" and runs:
        a, la, sa = runs[0]
        # a reset also flushes the words in the gearbox FIFO
        earliest = event_word - (2 if kind == "dco" else 24)
        if not earliest <= sa + la - 1 <= event_word + 2:
            print("FAIL capture: first run ends at stimulus %d, the event was in word %d"
                  % (sa + la - 1, event_word))
            ok = False
    limit = MAX_GARBAGE if kind == "dco" else 0
    if len(garbage) > limit:
        print("FAIL capture: %d wrong pairs, limit %d" % (len(garbage), limit))
        ok = False
    if runs and runs[-1][2] + runs[-1][1] < words - 200:
        print("FAIL capture: the last run stops at stimulus %d of %d" % (runs[-1][2] + runs[-1][1], words))
        ok = False

    # decimators, bit for bit on what they were given; a word reset restarts them
    if len(ddc_parts) != len(cap_parts):
        print("FAIL ddc: %d output segments for %d input segments" % (len(ddc_parts), len(cap_parts)))
        return False
    total = 0
    for index, (given, outputs) in enumerate(zip(cap_parts, ddc_parts)):
        want0 = ddc.ddc(given[:, 0])
        want1 = ddc.ddc(given[:, 1])
        want = np.stack([want0.real, want0.imag, want1.real, want1.imag], axis=1).astype(np.int64)
        last = index == len(cap_parts) - 1
        # outputs still in the pipeline at a reset are lost
        short = len(want) - len(outputs)
        if short < 0 or (last and short != 0) or short > 4:
            print("FAIL ddc: segment %d has %d outputs, model has %d" % (index, len(outputs), len(want)))
            ok = False
            continue
        bad = np.nonzero((outputs != want[:len(outputs)]).any(axis=1))[0]
        if len(bad):
            print("FAIL ddc: segment %d, %d of %d outputs differ, first at %d: rtl %s model %s"
                  % (index, len(bad), len(outputs), bad[0], outputs[bad[0]], want[bad[0]]))
            ok = False
        total += len(outputs)
    if ok:
        print("PASS ddc: %d outputs of both antennas bit-exact in %d segment(s)" % (total, len(ddc_parts)))
        print("PASS capture")
    return ok


if __name__ == "__main__":
    mode = sys.argv[1]
    out = Path(sys.argv[2])
    words = int(sys.argv[3])
    if mode == "write":
        ch0, ch1 = stimulus(words)
        write_rows(out / "rows.hex", converter.serialize(ch0, ch1))
        write_rows(out / "pattern.hex", converter.pattern_rows())
        sys.exit(0)
    kind, event_word = sys.argv[4], int(sys.argv[5])
    good = check(out / "cap.txt", out / "ddc.txt", words, kind, event_word)
    sys.exit(0 if good else 1)
