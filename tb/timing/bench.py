import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))
sys.path.insert(0, str(ROOT / "tests" / "model"))

from model import air                                   # noqa: E402
from model.timing import TimingModel                    # noqa: E402
from test_timing import channel, transmit, useful_start  # noqa: E402

SECTOR = 1
N_DATA = 6

RESET_SOFT, RESET_PROC = 1, 2

# delay, ppm, carrier offset in bins, jump in samples, frames, reset, share of late syncs
CASES = {
    1: (811.0, 40.0, 0.45, 0, 7, RESET_SOFT, 0.0),
    2: (1500.3, -40.0, -0.45, 0, 7, RESET_PROC, 0.3),
    3: (97.0, 5.0, 0.1, 1000, 7, RESET_SOFT, 0.0),
    4: (333.0, -5.0, 0.3, 0, 1, None, 0.0),
}


def generate(folder, seed):
    """Stimulus, events and expected ts words from the model."""
    rng = np.random.default_rng(seed)
    delay, ppm, cfo, jump, frames, reset_kind, late = CASES[seed]
    if frames == 1:
        # one training pair, then no sync for 256 periods
        tx, kinds, _ = transmit(1, 262, seed=seed, lead=2)
    else:
        tx, kinds, _ = transmit(frames, N_DATA, seed=seed, lead=2)
    rx = channel(tx, delay=delay, ppm=ppm, cfo=cfo, snr_db=30, seed=seed + 1)
    if jump:
        # the transmitter jumps, so lock is lost and found again
        cut = 14 * air.NSYM
        rx = np.concatenate([rx[:cut], rx[cut + jump:]])
        delay -= jump
    reset_at = int(rx.shape[0] * 0.6) + int(rng.integers(0, air.NSYM)) if reset_kind else -1

    model = TimingModel(SECTOR)
    expected = []
    events = []
    base = 0                                            # first sample since the last reset
    tx_of_seq = {}
    index = 0
    log = []

    def emit(seq, x, first=True):
        for i in range(x.shape[1]):
            expected.append((int(first and i == 0), (SECTOR << 8) | seq,
                             int(x[0, i].real), int(x[0, i].imag), int(x[1, i].real), int(x[1, i].imag)))

    sync_at = None                                      # (sample index, seq)
    while index < rx.shape[0]:
        if index == reset_at:
            if model.buffer:
                partial = np.concatenate(model.buffer).T
                emit(model.seq, partial)
            events.append(("reset", index, reset_kind, 0))
            log += model.events
            model.reset()
            base = index
            tx_of_seq = {}
            sync_at = None
        if sync_at is not None and index == sync_at[0]:
            events.append(("sync", index, sync_at[1], N_DATA))
            model.sync(sync_at[1], N_DATA)
            sync_at = None
        stop = min(index + int(rng.integers(200, 3000)), rx.shape[0])
        for limit in (reset_at, sync_at[0] if sync_at else None):
            if limit is not None and index < limit < stop:
                stop = limit
        for seq, x in model.feed(rx[index:stop]):
            emit(seq, x)
            start = base + model.starts[seq]
            k = int(np.argmin([abs(useful_start(j, delay, ppm) - 128 - start) for j in range(len(kinds))]))
            tx_of_seq[seq] = k
            if kinds[k] == "t2" and tx_of_seq.get((seq - 1) & 255) == k - 1:
                # The message must be in before the last window sample of
                # T2 + 2 is taken. A third of them arrive just before it.
                latest = start + 2 * air.NSYM + air.NFFT - 1
                earliest = max(stop, start + air.NFFT)
                at = latest if rng.integers(3) == 0 else int(rng.integers(earliest, latest + 1))
                if rng.random() < late:
                    at = latest + 1 + int(rng.integers(0, air.NSYM))
                sync_at = (max(at, stop), (seq - 1) & 255)
        index = stop

    if model.buffer:
        emit(model.seq, np.concatenate(model.buffer).T)

    words = rx.real.astype(np.int64) & 0xFFF, rx.imag.astype(np.int64) & 0xFFF
    with open(folder / "samples.hex", "w") as f:
        for n in range(rx.shape[0]):
            f.write("%03x%03x%03x%03x\n" % (words[0][n, 0], words[1][n, 0], words[0][n, 1], words[1][n, 1]))
    with open(folder / "events.txt", "w") as f:
        for kind, at, seq, n in events:
            f.write("%d %d %d %d\n" % (seq if kind == "reset" else 0, at, 0 if kind == "reset" else seq, n))
    with open(folder / "expected.txt", "w") as f:
        for word in expected:
            f.write("%d %d %d %d %d %d\n" % word)
    log += model.events
    names = [e[1] for e in log]
    steps = [e[2][1] for e in log if e[1] == "update"]
    print("samples %d, words %d, syncs %d, dropped %d, locks %d, unlocks %s, resets %d, updates %d, "
          "steps +1 %d, -1 %d" % (
              rx.shape[0], len(expected), names.count("sync"), names.count("sync_dropped"),
              names.count("lock"), [e[2] for e in log if e[1] == "unlock"],
              sum(e[0] == "reset" for e in events), len(steps), steps.count(1), steps.count(-1)))


def check(folder):
    expected = (folder / "expected.txt").read_text().split("\n")
    actual = (folder / "actual.txt").read_text().split("\n")
    expected = [line for line in expected if line]
    actual = [line for line in actual if line]
    for i, (e, a) in enumerate(zip(expected, actual)):
        if e != a:
            print("FAIL word %d: expected %s, got %s" % (i, e, a))
            return 1
    if len(expected) != len(actual) or not expected:
        print("FAIL %d words expected, %d received" % (len(expected), len(actual)))
        return 1
    print("PASS %d words match" % len(expected))
    return 0


if __name__ == "__main__":
    folder = Path(sys.argv[2])
    if sys.argv[1] == "gen":
        generate(folder, int(sys.argv[3]))
    else:
        sys.exit(check(folder))
