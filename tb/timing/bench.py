import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))
sys.path.insert(0, str(ROOT / "tests" / "model"))

from model import air                                   # noqa: E402
from model.timing import ACQ_END, BACKOFF, TimingModel  # noqa: E402
from test_timing import channel, static_channel, transmit, useful_start  # noqa: E402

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

# Late starts on a flat static channel. After silence from reset the first
# symbol ends late samples after the last sample of the search. The
# subscriber then stops until lock is lost, and a second one starts so that
# its first symbol ends restart_late samples after the search that follows.

# late, restart_late, carrier offset in bins
LATE_CASES = {
    5: (200, 450, 0.2),
}


def late_start(seed):
    """Received samples, symbol kinds and the first useful sample of each symbol."""
    late, restart_late, cfo = LATE_CASES[seed]
    start = ACQ_END - air.NSYM + 1 + late
    tx, kinds, _ = transmit(0, N_DATA, seed=seed, lead=6)
    first = static_channel(tx, start, seed=seed, cfo=cfo)
    silent = np.concatenate([first, np.zeros((12 * air.NSYM, 2), complex)])

    # No training pair reaches the unit before the loss, so no window step
    # moves the boundary at which it is acted on.
    model = TimingModel(SECTOR)
    model.feed(silent)
    unlocks = [e[0] for e in model.events if e[1] == "unlock"]
    if not unlocks:
        sys.exit("FAIL: no loss of lock after the first subscriber stops")
    restart = unlocks[0] + 1 + restart_late

    second, second_kinds, _ = transmit(3, N_DATA, seed=seed + 1, lead=2)
    rx = np.concatenate([silent[:restart], static_channel(second, 0, seed=seed + 1, cfo=-cfo)])
    useful = [start + k * air.NSYM + air.NCP for k in range(len(kinds))]
    useful += [restart + k * air.NSYM + air.NCP for k in range(len(second_kinds))]
    peaks = [start + air.NSYM - 1, restart + air.NSYM - 1]
    return rx, kinds + second_kinds, useful, peaks


def check_late(log, peaks):
    """Both searches extended and locked on the first symbol's last sample."""
    locks = [e for e in log if e[1] == "lock"]
    unlocks = [e[0] for e in log if e[1] == "unlock"]
    if len(locks) != 2 or len(unlocks) != 1:
        return "FAIL: %d locks and %d losses of lock, expected 2 and 1" % (len(locks), len(unlocks))
    for n, (end, _, position) in enumerate(locks):
        begin = unlocks[0] if n else -1
        extends = [e for e in log if e[1] == "extend" and begin < e[0] < end]
        peak = end - (position - BACKOFF)
        print("acquisition %d: %d extensions, lock at %d on a peak at %d, last sample of the first symbol %d"
              % (n, len(extends), end, peak, peaks[n]))
        if not extends or abs(peak - peaks[n]) > 4:
            return "FAIL: acquisition %d not extended to the first symbol's peak" % n
    return None


def generate(folder, seed):
    """Stimulus, events and expected ts words from the model."""
    rng = np.random.default_rng(seed)
    if seed in LATE_CASES:
        rx, kinds, useful, peaks = late_start(seed)
        reset_kind, late = None, 0.0
    else:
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
        useful = [useful_start(j, delay, ppm) for j in range(len(kinds))]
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
            k = int(np.argmin([abs(u - 128 - start) for u in useful]))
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
    if seed in LATE_CASES:
        failure = check_late(log, peaks)
        if failure:
            sys.exit(failure)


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
