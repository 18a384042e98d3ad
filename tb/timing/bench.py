import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))
sys.path.insert(0, str(ROOT / "tests" / "model"))

from model import air                                   # noqa: E402
from model.timing import ACQ_END, BACKOFF, TimingModel  # noqa: E402
from test_timing import (ACQ_STAND, ACQ_STEP, LEVEL, STRONG_TRAINING, after_noise, awgn, channel,  # noqa: E402
                         lock_peak, quantize, static_channel, transmit, useful_start)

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


# Searches that hold no rising peak, on a flat static channel with N = 2. In
# the silence cases the first symbol starts count samples after the release,
# in one of them under noise 40 dB below the signal in the used band. In the
# other two the search opens count samples after the peak of a stronger
# symbol, sent at 700 LSB rms before the level drops to 400, or of a strong
# T2. Each case ends seven periods after the first symbol end it may lock on.

# kind, count, noise
SEARCH_CASES = {
    6: ("silence", 4930, False),
    7: ("silence", 7050, True),
    8: ("drop", 285, False),
    9: ("t2", 115, False),
}
SEARCH_N_DATA = 2


def search_start(seed):
    """Received samples, symbol kinds, useful starts, first transmit sample and first allowed peak."""
    kind, count, noise = SEARCH_CASES[seed]
    search = ACQ_END - air.NSYM + 1
    if kind == "silence":
        tx, kinds, _ = transmit(3, SEARCH_N_DATA, seed=41, lead=2)
        start = count
        rx = static_channel(tx, start, seed=seed, level=LEVEL)
        first_end = start + air.NSYM - 1
    elif kind == "drop":
        tx, kinds, _ = transmit(3, SEARCH_N_DATA, seed=45, lead=3)
        drop = 2 * air.NSYM
        amplitude = np.where(np.arange(tx.shape[1]) < drop, 700.0 / LEVEL, 1.0)
        offset = drop - 1 - search + count
        rx = static_channel(tx, 0, seed=7, level=LEVEL, amplitude=amplitude)[offset:]
        start = -offset
        first_end = drop + air.NSYM - 1 - offset
    else:
        tx, kinds, _ = transmit(3, SEARCH_N_DATA, seed=44, lead=2)
        symbol = kinds.index(kind)
        offset = (symbol + 1) * air.NSYM - 1 - search + count
        rx = static_channel(tx, 0, seed=STRONG_TRAINING[kind], level=LEVEL)[offset:]
        start = -offset
        first_end = (symbol + 2) * air.NSYM - 1 - offset
    if noise:
        power_db = 20 * np.log10(LEVEL) - 40 + 10 * np.log10(air.NFFT / air.NUSED)
        rx = quantize(rx + awgn(len(rx), power_db, seed=seed))
    rx = rx[:first_end + 7 * air.NSYM]
    useful = [start + k * air.NSYM + air.NCP for k in range(len(kinds))]
    return rx, kinds, useful, start, first_end


def check_search(log, start, first_end):
    """One lock on a symbol end no earlier than first_end, and tracked peaks close to it."""
    locks = [e for e in log if e[1] == "lock"]
    unlocks = [e for e in log if e[1] == "unlock"]
    if len(locks) != 1 or unlocks:
        return "FAIL: %d locks and %d losses of lock, expected 1 and 0" % (len(locks), len(unlocks))
    end = locks[0][0]
    peak = lock_peak(locks[0])
    symbol = int(round((peak - start + 1) / air.NSYM)) - 1
    last_sample = start + (symbol + 1) * air.NSYM - 1
    errors = [e[2] for e in log if e[1] == "peak"]
    print("lock at %d on a peak at %d, nearest symbol end %d, first allowed %d, tracked errors %s"
          % (end, peak, last_sample, first_end, errors))
    if abs(peak - last_sample) > 4 or peak < first_end - 4:
        return "FAIL: lock not on a symbol end"
    if end - peak < ACQ_STAND or end > first_end + 2 * air.NSYM:
        return "FAIL: lock %d samples after its peak and %d after the first allowed one" % (end - peak, end - first_end)
    if len(errors) < 3 or max(abs(e) for e in errors) > 12:
        return "FAIL: fewer than 3 tracked periods or a peak error above 12"
    return None


# A weak subscriber at 50 LSB rms per part on a flat static channel, sending
# before the release. Its first symbol end in the search lies into samples
# after the search opens. Lock must come from the first search or its
# extensions, and the first window must start within 8,400 samples of the
# release.

# level, into, channel seed
WEAK_CASES = {
    10: (50.0, 0, 0),
}
WEAK_LOCK_LIMIT = ACQ_END + ACQ_STAND + ACQ_STEP
WEAK_WINDOW_LIMIT = 8400


def weak_start(seed):
    """Received samples, symbol kinds, useful starts, first transmit sample and first symbol end in the search."""
    level, into, channel_seed = WEAK_CASES[seed]
    search = ACQ_END - air.NSYM + 1
    tx, kinds, _ = transmit(3, SEARCH_N_DATA, seed=51, lead=2)
    offset = 2 * air.NSYM - into
    rx = static_channel(tx, 0, seed=channel_seed, level=level, cfo=0.15)[offset:]
    start = -offset
    first_end = search + into
    rx = rx[:first_end + 7 * air.NSYM]
    useful = [start + k * air.NSYM + air.NCP for k in range(len(kinds))]
    return rx, kinds, useful, start, first_end


def check_weak(log, start, first_end, first_window):
    """check_search, with the lock from the first search and an early first window."""
    failure = check_search(log, start, first_end)
    if failure:
        return failure
    end = [e[0] for e in log if e[1] == "lock"][0]
    print("first window at %s" % first_window)
    if end > WEAK_LOCK_LIMIT or first_window is None or first_window > WEAK_WINDOW_LIMIT:
        return "FAIL: lock at %d (limit %d), first window at %s (limit %d)" % (
            end, WEAK_LOCK_LIMIT, first_window, WEAK_WINDOW_LIMIT)
    return None


# A subscriber on a flat static channel is silent from the release, with
# noise of 41.2 LSB rms per part on both channels from the release on. Its
# first symbol starts count samples after the release, and lock must come on
# that symbol's last sample and hold.

# count, seed of the burst, channel and noise
NOISE_CASES = {
    11: (6097, 13),
}
NOISE_RMS = 41.2


def noise_start(seed):
    """Received samples, symbol kinds, useful starts and first transmit sample."""
    count, channel_seed = NOISE_CASES[seed]
    tx, kinds, _ = transmit(3, SEARCH_N_DATA, seed=channel_seed, lead=3)
    rx = after_noise(tx, count, channel_seed, NOISE_RMS)
    useful = [count + k * air.NSYM + air.NCP for k in range(len(kinds))]
    return rx, kinds, useful, count


def check_noise(log, start):
    """check_search, with the lock on the first symbol's last sample."""
    first_end = start + air.NSYM - 1
    failure = check_search(log, start, first_end)
    if failure:
        return failure
    peak = lock_peak([e for e in log if e[1] == "lock"][0])
    if abs(peak - first_end) > 4:
        return "FAIL: lock on a peak at %d, the first symbol ends at %d" % (peak, first_end)
    return None


def generate(folder, seed):
    """Stimulus, events and expected ts words from the model."""
    rng = np.random.default_rng(seed)
    n_data = SEARCH_N_DATA if seed in SEARCH_CASES or seed in WEAK_CASES or seed in NOISE_CASES else N_DATA
    if seed in LATE_CASES:
        rx, kinds, useful, peaks = late_start(seed)
        reset_kind, late = None, 0.0
    elif seed in SEARCH_CASES:
        rx, kinds, useful, first_sample, first_end = search_start(seed)
        reset_kind, late = None, 0.0
    elif seed in WEAK_CASES:
        rx, kinds, useful, first_sample, first_end = weak_start(seed)
        reset_kind, late = None, 0.0
    elif seed in NOISE_CASES:
        rx, kinds, useful, first_sample = noise_start(seed)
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
            events.append(("sync", index, sync_at[1], n_data))
            model.sync(sync_at[1], n_data)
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
    with open(folder / "relock_expected.txt", "w") as f:
        for e in log:
            if e[1] == "relock":
                f.write("%d\n" % e[2])
    names = [e[1] for e in log]
    steps = [e[2][1] for e in log if e[1] == "update"]
    print("samples %d, words %d, syncs %d, dropped %d, locks %d, unlocks %s, resets %d, updates %d, "
          "steps +1 %d, -1 %d" % (
              rx.shape[0], len(expected), names.count("sync"), names.count("sync_dropped"),
              names.count("lock"), [e[2] for e in log if e[1] == "unlock"],
              sum(e[0] == "reset" for e in events), len(steps), steps.count(1), steps.count(-1)))
    failure = None
    if seed in LATE_CASES:
        failure = check_late(log, peaks)
    elif seed in SEARCH_CASES:
        failure = check_search(log, first_sample, first_end)
    elif seed in WEAK_CASES:
        failure = check_weak(log, first_sample, first_end, model.starts.get(0))
    elif seed in NOISE_CASES:
        failure = check_noise(log, first_sample)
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
    # every lock with the count of its first symbol
    locks_expected = (folder / "relock_expected.txt").read_text().split()
    locks_actual = (folder / "relock_actual.txt").read_text().split()
    if locks_expected != locks_actual or not locks_expected:
        print("FAIL relock counts: expected %s, got %s" % (locks_expected, locks_actual))
        return 1
    print("PASS %d words and %d locks match" % (len(expected), len(locks_expected)))
    return 0


if __name__ == "__main__":
    folder = Path(sys.argv[2])
    if sys.argv[1] == "gen":
        generate(folder, int(sys.argv[3]))
    else:
        sys.exit(check(folder))
