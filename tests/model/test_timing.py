import re
from pathlib import Path

import numpy as np
import pytest

from model import air
from model import timing
from model.timing import TimingModel

ROOT = Path(__file__).resolve().parents[2]

# OFDM WAVEFORM
# Pedestrian B tap delays (ITU-R M.1225 channel models) at 22.4 MS/s and powers in dB
PED_B_DELAYS = np.array([0, 200, 800, 1200, 2300, 3700]) * 1e-9 * air.BASEBAND_RATE
PED_B_POWERS = np.array([0.0, -0.9, -4.9, -8.0, -7.8, -23.9])


def symbol_bins(kind, rng):
    """Transmit bins (2, NFFT) of a training or data symbol."""
    bins = np.zeros((2, air.NFFT), complex)
    index = air.FFT_INDEX_OF_USED
    p = air.P / np.sqrt(2)
    if kind == "t1":
        bins[0, index] = p
        bins[1, index] = p
    elif kind == "t2":
        bins[0, index] = p
        bins[1, index] = -p
    else:
        qpsk = (rng.choice([-1, 1], (2, air.NUSED)) + 1j * rng.choice([-1, 1], (2, air.NUSED))) / 2
        bins[:, index] = qpsk
        p0, p1 = air.pilot_values()
        bins[0, air.FFT_INDEX_OF_USED[air.PILOT_USED]] = p0 / np.sqrt(2)
        bins[1, air.FFT_INDEX_OF_USED[air.PILOT_USED]] = p1 / np.sqrt(2)
    return bins


def transmit(frames, n_data, seed, lead=3):
    """Baseband of both transmit antennas (2, n) and the kind of each symbol."""
    rng = np.random.default_rng(seed)
    kinds = ["data"] * lead
    for _ in range(frames):
        kinds += ["t1", "t2"] + ["data"] * n_data
    symbols = []
    bins = []
    for kind in kinds:
        b = symbol_bins(kind, rng)
        bins.append(b)
        t = np.fft.ifft(b, axis=1) * np.sqrt(air.NFFT)
        symbols.append(np.concatenate([t[:, -air.NCP:], t], axis=1))
    return np.concatenate(symbols, axis=1), kinds, bins


def fractional_delay(x, times, half=16):
    """Windowed-sinc interpolation of the rows of x at fractional indices times."""
    base = np.floor(times).astype(np.int64)
    frac = times - base
    out = np.zeros((x.shape[0], len(times)), complex)
    padded = np.pad(x, ((0, 0), (half, half + 1)))
    for k in range(-half + 1, half + 1):
        arg = k - frac
        h = np.sinc(arg) * np.cos(np.pi * arg / (2 * half)) ** 2
        out += padded[:, base + k + half] * h
    return out


def channel(tx, delay=0.0, ppm=0.0, cfo=0.0, snr_db=40.0, multipath=True, seed=1, level=300.0):
    """Received s12 samples (n, 2) and the receive index of each transmit sample."""
    rng = np.random.default_rng(seed)
    count = tx.shape[1]
    rx = np.zeros((2, count), complex)
    if multipath:
        gains = 10 ** (PED_B_POWERS / 20) / np.sqrt(np.sum(10 ** (PED_B_POWERS / 10)))
        taps = np.arange(-16, 112)
        size = 1 << int(np.ceil(np.log2(count + len(taps))))
        spectrum = np.fft.fft(tx, size, axis=1)
        for rx_ant in range(2):
            for tx_ant in range(2):
                g = gains * (rng.normal(size=6) + 1j * rng.normal(size=6)) / np.sqrt(2)
                arg = taps[None, :] - PED_B_DELAYS[:, None]
                h = (g[:, None] * np.sinc(arg) * np.cos(np.pi * np.clip(arg, -16, 16) / 32) ** 2).sum(0)
                y = np.fft.ifft(spectrum[tx_ant] * np.fft.fft(h, size))
                rx[rx_ant] += y[-taps[0]:-taps[0] + count]
    else:
        rx = tx.copy()
    # receive sample n sees transmit time (n - delay)(1 + ppm), so a positive ppm is a slow converter
    times = (np.arange(int(count * (1 - ppm * 1e-6)) - 64) - delay) * (1 + ppm * 1e-6)
    times = np.clip(times, -64, count - 1)
    y = fractional_delay(rx, times)
    n = np.arange(y.shape[1])
    y = y * np.exp(2j * np.pi * cfo * n / air.NFFT)
    power = np.mean(np.abs(y) ** 2)
    y += np.sqrt(power / 2 * 10 ** (-snr_db / 10)) * (rng.normal(size=y.shape) + 1j * rng.normal(size=y.shape))
    y *= level / np.sqrt(power / 2)
    y = np.clip(np.round(y.real), -2048, 2047) + 1j * np.clip(np.round(y.imag), -2048, 2047)
    return y.T


def useful_start(k, delay, ppm):
    """Receive index of the first useful sample of transmit symbol k on the first path."""
    t = k * air.NSYM + air.NCP
    return t / (1 + ppm * 1e-6) + delay


def run(model, rx, kinds, n_data, lead, delay, ppm, sync=True):
    """Feed one symbol period at a time and act as the estimator. Returns symbols and tx index."""
    out = []
    tx_of_seq = {}
    for begin in range(0, len(rx), air.NSYM):
        for seq, x in model.feed(rx[begin:begin + air.NSYM]):
            start = model.starts[seq]
            k = int(np.argmin([abs(useful_start(j, delay, ppm) - timing.BACKOFF - start)
                               for j in range(len(kinds))]))
            tx_of_seq[seq] = k
            out.append((seq, x, k, start))
            if sync and kinds[k] == "t2" and tx_of_seq.get((seq - 1) & 255) == k - 1:
                model.sync((seq - 1) & 255, n_data)
    return out


# TESTS
def test_cos_table_matches_rtl():
    text = (ROOT / "rtl" / "timing_sincos.sv").read_text()
    entries = {int(a): int(b) for a, b in re.findall(r"cos_table\[(\d+)\]\s*=\s*15'd(\d+);", text)}
    assert len(entries) == 128
    assert all(entries[k] == timing.COS_TABLE[k] for k in range(128))


def test_cordic_angle():
    rng = np.random.default_rng(3)
    for _ in range(200):
        v = (rng.integers(-2 ** 26, 2 ** 26) + 1j * rng.integers(-2 ** 26, 2 ** 26))
        if abs(v) < 1e4:
            continue
        expected = np.angle(v) / (2 * np.pi) * 2 ** 16
        got = timing.cordic_angle(v.real, v.imag)
        assert abs(((got - expected) + 32768) % 65536 - 32768) <= 2


@pytest.mark.parametrize("cfo", [0.45, -0.45])
def test_acquisition_multipath_late_first_path(cfo):
    n_data, lead, delay = 6, 3, 1337.4
    tx, kinds, _ = transmit(4, n_data, seed=5, lead=lead)
    rx = channel(tx, delay=delay, cfo=cfo, snr_db=30, seed=7)
    model = TimingModel(0)
    out = run(model, rx, kinds, n_data, lead, delay, 0.0)
    names = [e[1] for e in model.events]
    assert names.count("lock") == 1 and "unlock" not in names
    assert out[0][3] < 3 * air.NSYM + air.NCP
    assert [seq for seq, *_ in out] == list(range(len(out)))
    # window free of intersymbol interference: after the last path's prefix ends,
    # and not after the first path's useful part starts
    for seq, x, k, start in out:
        lead_in = useful_start(k, delay, 0.0) - start
        assert PED_B_DELAYS[-1] + 8 <= air.NCP - lead_in and lead_in >= 8
        assert abs(lead_in - timing.BACKOFF) < 48
    assert abs(model.f_track / 65536 - cfo) < 0.005


@pytest.mark.parametrize("cfo", [0.45, -0.45])
def test_carrier_residue(cfo):
    n_data, lead, delay = 4, 2, 500.0
    tx, kinds, bins = transmit(4, n_data, seed=11, lead=lead)
    rx = channel(tx, delay=delay, cfo=cfo, snr_db=30, multipath=False, seed=2)
    model = TimingModel(1)
    out = run(model, rx, kinds, n_data, lead, delay, 0.0)
    # common phase of each symbol against its transmit bins
    used = air.FFT_INDEX_OF_USED
    phases = []
    for seq, x, k, start in out:
        y = np.fft.fft(x, axis=1)[:, used]
        ramp = np.exp(2j * np.pi * air.BIN_OF_USED * (useful_start(k, delay, 0.0) - start) / air.NFFT)
        phases.append(np.angle(np.sum(y * np.conj(bins[k][:, used]) * ramp)))
    steps = np.angle(np.exp(1j * np.diff(phases)))
    residue = steps / (2 * np.pi) * air.NFFT / air.NSYM
    assert np.max(np.abs(residue)) < 0.003


@pytest.mark.parametrize("ppm", [5.0, -5.0])
def test_drift_tracked_and_steps_before_t1(ppm):
    n_data, lead, delay = 8, 2, 700.0
    tx, kinds, _ = transmit(32, n_data, seed=21, lead=lead)
    rx = channel(tx, delay=delay, ppm=ppm, cfo=0.2, snr_db=30, multipath=False, seed=4)
    model = TimingModel(2)
    out = run(model, rx, kinds, n_data, lead, delay, ppm)
    names = [e[1] for e in model.events]
    assert "unlock" not in names and names.count("sync") >= 30
    # every update lands on the boundary into a T1
    boundary_kind = {}
    for seq, x, k, start in out:
        boundary_kind[start - air.NCP] = kinds[k]
    updates = [(e[0], e[2]) for e in model.events if e[1] == "update"]
    assert len(updates) >= 30
    for sample, (seq, step, _) in updates:
        following = [s for s in boundary_kind if s >= sample]
        assert boundary_kind[min(following)] == "t1"
    # the window moves only into a T1, by one sample, against the drift
    lead_in = [useful_start(k, delay, ppm) - start for seq, x, k, start in out]
    moves = np.diff(lead_in)
    kind = [kinds[k] for seq, x, k, start in out][1:]
    for move, name in zip(moves, kind):
        if name != "t1":
            assert abs(move + air.NSYM * ppm * 1e-6 / (1 + ppm * 1e-6)) < 1e-6
        else:
            assert abs(move) < 1.1
    steps = [step for sample, (seq, step, _) in updates if step]
    assert len(steps) >= 3 and all(step == -np.sign(ppm) for step in steps)
    assert np.max(np.abs(np.array(lead_in) - lead_in[0])) < 1.6


def test_multipath_windows_stay_clear():
    n_data, lead, delay = 10, 2, 900.0
    tx, kinds, _ = transmit(12, n_data, seed=22, lead=lead)
    rx = channel(tx, delay=delay, ppm=-5.0, cfo=-0.1, snr_db=30, seed=6)
    model = TimingModel(0)
    out = run(model, rx, kinds, n_data, lead, delay, -5.0)
    assert "unlock" not in [e[1] for e in model.events]
    lead_in = np.array([useful_start(k, delay, -5.0) - start for seq, x, k, start in out])
    assert np.all(lead_in >= 8) and np.all(air.NCP - lead_in >= PED_B_DELAYS[-1] + 8)
    for sample, name, value in model.events:
        if name == "update":
            following = [start for seq, x, k, start in out if start > sample]
            k = [k for seq, x, k, start in out if start == min(following)][0]
            assert kinds[k] == "t1"


@pytest.mark.parametrize("multipath", [False, True])
def test_float_reference_agrees(multipath):
    n_data, lead, delay = 4, 2, 301.0
    tx, kinds, _ = transmit(2, n_data, seed=8, lead=lead)
    rx = channel(tx, delay=delay, cfo=-0.3, snr_db=30, multipath=multipath, seed=9)
    fixed = TimingModel(0, fixed=True)
    ref = TimingModel(0, fixed=False)
    a = {s[3]: s[1] for s in run(fixed, rx, kinds, n_data, lead, delay, 0.0)}
    b = {s[3]: s[1] for s in run(ref, rx, kinds, n_data, lead, delay, 0.0)}
    # quantization may move a peak on a multipath plateau, so only a flat channel
    # must give the same windows
    same = sorted(set(a) & set(b))
    assert len(same) >= (len(b) if not multipath else len(b) // 2)
    for start in same:
        error = np.mean(np.abs(a[start] - b[start]) ** 2) / np.mean(np.abs(b[start]) ** 2)
        assert 10 * np.log10(error) < -45


def test_loss_of_lock_and_reacquire():
    n_data, lead = 4, 2
    tx, kinds, _ = transmit(4, n_data, seed=13, lead=lead)
    rx = channel(tx, delay=100.0, snr_db=30, seed=3)
    # the transmitter jumps by 1000 samples after 12 symbols
    cut = 12 * air.NSYM
    rx = np.concatenate([rx[:cut], rx[cut + 1000:]])
    model = TimingModel(0)
    out = []
    for begin in range(0, len(rx), air.NSYM):
        out += model.feed(rx[begin:begin + air.NSYM])
    names = [e[1] for e in model.events]
    assert names.count("lock") == 2 and names.count("unlock") == 1
    unlock = [e for e in model.events if e[1] == "unlock"][0]
    assert unlock[2] == "error" and unlock[0] < cut + 6 * air.NSYM

    # each lock reports the count of the first symbol emitted after it
    relocks = [e for e in model.events if e[1] == "relock"]
    firsts = [min((model.starts[seq], seq) for seq, x in out if model.starts[seq] > e[0])[1] for e in relocks]
    assert len(relocks) == 2 and [e[2] for e in relocks] == firsts
    assert firsts[1] == (max(seq for seq, x in out if model.starts[seq] < unlock[0]) + 1) & 255


def test_no_sync_times_out():
    tx, kinds, _ = transmit(1, 300, seed=14, lead=0)
    rx = channel(tx, delay=10.0, multipath=False, snr_db=30, seed=3)
    model = TimingModel(0)
    for begin in range(0, len(rx), air.NSYM):
        model.feed(rx[begin:begin + air.NSYM])
    unlock = [e for e in model.events if e[1] == "unlock"]
    assert unlock and unlock[0][2] == "nosync"
    assert "update" not in [e[1] for e in model.events]


# LATE FIRST SYMBOL
ACQ_STEP = 128              # length of a search extension
ACQ_STAND = 2176            # samples a best stands before acquisition ends on it
FIRST_WINDOW = 2945         # first window start after the peak

# flat static 2x2 channel, magnitudes of a dominant diagonal with random phases
STATIC_GAINS = np.array([[0.9, 0.2], [0.25, 0.85]])


def static_channel(tx, start, seed, level=300.0, amplitude=None, cfo=0.0):
    """Received s12 samples (n, 2) with start silent samples ahead of the first transmit sample.

    amplitude scales each transmit sample, so the level can change between symbols.
    """
    rng = np.random.default_rng(seed)
    h = STATIC_GAINS * np.exp(2j * np.pi * rng.random((2, 2)))
    y = h @ tx
    scale = level / np.sqrt(np.mean(np.abs(y) ** 2) / 2)
    if amplitude is not None:
        y = y * amplitude
    y = np.concatenate([np.zeros((2, start)), y], axis=1) * scale
    y = y * np.exp(2j * np.pi * cfo * np.arange(y.shape[1]) / air.NFFT)
    y = np.clip(np.round(y.real), -2048, 2047) + 1j * np.clip(np.round(y.imag), -2048, 2047)
    return y.T


def found_peak(event):
    """Sample of the peak that a lock event placed at position BACKOFF - 1."""
    end, _, position = event
    return end - (position - timing.BACKOFF)


def check_acquisition(model, out, last_sample, start):
    """Lock on the peak at last_sample, and windows of the right symbols from the first one."""
    locks = [e for e in model.events if e[1] == "lock"]
    assert len(locks) == 1 and "unlock" not in [e[1] for e in model.events]
    end = locks[0][0]
    peak = found_peak(locks[0])
    assert abs(peak - last_sample) <= 4, (peak, last_sample)
    # acquisition ends on the first extension end that lies ACQ_STAND or more after the peak
    assert ACQ_STAND <= end - peak < ACQ_STAND + ACQ_STEP
    assert end <= timing.ACQ_END + air.NCP + ACQ_STAND + ACQ_STEP

    errors = [e[2] for e in model.events if e[1] == "peak"]
    assert len(errors) >= 8 and max(abs(e) for e in errors) <= 12, errors

    # the first window is that of the second symbol after the peak's own
    symbol = (last_sample - start + 1) // air.NSYM - 1
    assert out[0][0] == 0 and out[0][2] == symbol + 2
    assert out[0][3] == peak + FIRST_WINDOW
    for seq, x, k, window in out:
        assert abs(useful_start(k, start, 0.0) - window - timing.BACKOFF) <= 4, (seq, k)


@pytest.mark.parametrize("late", [96, 127, 250, 380, 511])
def test_acquisition_after_silence_ending_late(late):
    # The first symbol ends late samples after the last sample of the search.
    start = timing.ACQ_END - air.NSYM + 1 + late
    tx, kinds, _ = transmit(4, 2, seed=31, lead=2)
    rx = static_channel(tx, start, seed=late)
    model = TimingModel(0)
    out = run(model, rx, kinds, 2, 2, float(start), 0.0)
    check_acquisition(model, out, start + air.NSYM - 1, start)
    # the first training pair, emitted first, takes effect
    assert [e[2] for e in model.events if e[1] == "sync"] == [0, 4, 8, 12]


def test_acquisition_on_level_rising_between_symbols():
    # The second symbol is twice as strong as the first and ends 300 samples
    # after the search, so its partial correlation at the search end is above
    # the full peak of the first.
    late = 300
    start = timing.ACQ_END - 2 * air.NSYM + 1 + late
    tx, kinds, _ = transmit(4, 2, seed=32, lead=2)
    amplitude = np.where(np.arange(tx.shape[1]) < air.NSYM, 1.0, 2.0)
    rx = static_channel(tx, start, seed=7, level=150.0, amplitude=amplitude)
    metric = TimingModel(0)
    metric.feed(rx[:timing.ACQ_END + 1])
    first_peak = start + air.NSYM - 1
    assert metric.metric[timing.ACQ_END - metric.base] > 1.5 * metric.metric[first_peak - metric.base]

    model = TimingModel(0)
    out = run(model, rx, kinds, 2, 2, float(start), 0.0)
    check_acquisition(model, out, start + 2 * air.NSYM - 1, start)


def test_reacquisition_after_silence_ending_late():
    # A subscriber stops, lock is lost, and another starts so that its first
    # symbol ends 300 samples after the search that follows the loss.
    late = 300
    tx, kinds, _ = transmit(1, 2, seed=33, lead=2)
    first = static_channel(tx, 100, seed=8)
    silent = np.concatenate([first, np.zeros((12 * air.NSYM, 2), complex)])
    model = TimingModel(0)
    for begin in range(0, len(silent), air.NSYM):
        model.feed(silent[begin:begin + air.NSYM])
    unlock = [e for e in model.events if e[1] == "unlock"][0][0]
    start = unlock + 1 + late
    assert len(first) < unlock and start < len(silent)

    tx, kinds, _ = transmit(4, 2, seed=34, lead=2)
    rx = np.concatenate([silent[:start], static_channel(tx, 0, seed=9)])
    model = TimingModel(0)
    out = []
    for begin in range(0, len(rx), air.NSYM):
        out += model.feed(rx[begin:begin + air.NSYM])
    names = [e[1] for e in model.events]
    assert names.count("lock") == 2 and names.count("unlock") == 1
    assert [e[0] for e in model.events if e[1] == "unlock"] == [unlock]

    relock = [e for e in model.events if e[1] == "lock"][1]
    end = relock[0]
    peak = found_peak(relock)
    assert abs(peak - (start + air.NSYM - 1)) <= 4, (peak, start + air.NSYM - 1)
    assert ACQ_STAND <= end - peak < ACQ_STAND + ACQ_STEP
    errors = [e[2] for e in model.events if e[1] == "peak" and e[0] > end]
    assert len(errors) >= 8 and max(abs(e) for e in errors) <= 12, errors

    # windows after the relock, the first of them on the second symbol after the peak's own
    after = [(seq, model.starts[seq]) for seq, x in out if model.starts[seq] > end]
    assert after and after[0][1] == peak + FIRST_WINDOW
    for n, (seq, window) in enumerate(after):
        assert abs(start + (n + 2) * air.NSYM + air.NCP - window - timing.BACKOFF) <= 4, (seq, n)


# SEARCH WITHOUT A RISING PEAK
# A search that holds no prefix correlation peak (silence, noise alone, or
# the falling side of a peak from before the search) has its maximum on a
# sample on which no symbol ends.
LEVEL = 400.0


def lock_peak(event):
    """found_peak, taken within one period before the search end."""
    end = event[0]
    return end - (end - found_peak(event)) % air.NSYM


def check_symbol_lock(model, out, kinds, start, first_end):
    """One lock on the end of a symbol that ends no earlier than first_end, then right windows.

    start is the receive index of the first transmit sample, which is negative
    when the subscriber was sending before the release.
    """
    names = [e[1] for e in model.events]
    locks = [e for e in model.events if e[1] == "lock"]
    assert locks, "no lock"
    end = locks[0][0]
    peak = lock_peak(locks[0])
    symbol = int(round((peak - start + 1) / air.NSYM)) - 1
    last_sample = start + (symbol + 1) * air.NSYM - 1
    assert abs(peak - last_sample) <= 4 and peak >= first_end - 4, \
        "lock at %d on a peak at %d, nearest symbol end %d, first allowed %d" % (end, peak, last_sample, first_end)
    assert end - peak >= ACQ_STAND and end <= first_end + 2 * air.NSYM, (end, peak, first_end)
    assert names.count("lock") == 1 and "unlock" not in names, \
        [e for e in model.events if e[1] in ("lock", "unlock")]

    errors = [e[2] for e in model.events if e[1] == "peak"]
    assert len(errors) >= 8 and max(abs(e) for e in errors) <= 12, errors

    assert out[0][0] == 0 and out[0][2] == symbol + 2
    for seq, x, k, window in out:
        assert abs(useful_start(k, start, 0.0) - window - timing.BACKOFF) <= 4, (seq, k)

    # every emitted training pair takes effect, from the first one on
    pairs = [seq for seq, x, k, window in out
             if kinds[k] == "t1" and any(s == seq + 1 and kinds[j] == "t2" for s, _, j, _ in out)]
    due = [seq for seq in pairs if seq + 3 <= out[-1][0]]
    assert due and [e[2] for e in model.events if e[1] == "sync"] == due, pairs


def awgn(count, power_db, seed):
    """White complex noise (count, 2) of the given power per part, in dB re 1 LSB^2."""
    rng = np.random.default_rng(seed)
    sigma = 10 ** (power_db / 20)
    return sigma * (rng.normal(size=(count, 2)) + 1j * rng.normal(size=(count, 2)))


def quantize(y):
    return np.clip(np.round(y.real), -2048, 2047) + 1j * np.clip(np.round(y.imag), -2048, 2047)


@pytest.mark.parametrize("silence", [3100, 4000, 4930, 6000, 7050])
def test_no_lock_on_silent_search(silence):
    # The first symbol starts silence samples after the release, so no prefix
    # correlation builds up before the search would end.
    tx, kinds, _ = transmit(4, 2, seed=41, lead=2)
    rx = static_channel(tx, silence, seed=silence, level=LEVEL)
    model = TimingModel(0)
    out = run(model, rx, kinds, 2, 2, float(silence), 0.0)
    check_symbol_lock(model, out, kinds, silence, silence + air.NSYM - 1)


@pytest.mark.parametrize("silence", [3400, 4930, 6500])
def test_no_lock_on_noise_only_search(silence):
    # White noise 40 dB below the signal in the used band, also while the
    # subscriber is silent. Over all 2,048 bins it is 1.25 dB stronger.
    tx, kinds, _ = transmit(4, 2, seed=42, lead=2)
    clean = static_channel(tx, silence, seed=silence + 1, level=LEVEL)
    power_db = 20 * np.log10(LEVEL) - 40 + 10 * np.log10(air.NFFT / air.NUSED)
    rx = quantize(clean + awgn(len(clean), power_db, seed=silence))
    model = TimingModel(0)
    out = run(model, rx, kinds, 2, 2, float(silence), 0.0)
    check_symbol_lock(model, out, kinds, silence, silence + air.NSYM - 1)


@pytest.mark.parametrize("before", [240, 285, 330])
def test_no_lock_on_falling_side_after_level_drop(before):
    # The subscriber sends at 700 LSB rms before the release and drops to 400
    # after the symbol that ends before samples ahead of P(2559). The falling
    # side of that symbol's peak then tops the search.
    tx, kinds, _ = transmit(4, 2, seed=45, lead=3)
    drop = 2 * air.NSYM
    amplitude = np.where(np.arange(tx.shape[1]) < drop, 700.0 / LEVEL, 1.0)
    offset = drop - 1 - (timing.ACQ_END - air.NSYM + 1) + before
    rx = static_channel(tx, 0, seed=7, level=LEVEL, amplitude=amplitude)[offset:]

    model = TimingModel(0)
    out = run(model, rx, kinds, 2, 3, float(-offset), 0.0)
    check_symbol_lock(model, out, kinds, -offset, drop + air.NSYM - 1 - offset)


# channel seed that makes T1 or T2 1.48 times as strong as a data symbol
STRONG_TRAINING = {"t1": 2652, "t2": 1200}


@pytest.mark.parametrize("kind, before", [("t1", 100), ("t2", 115), ("t2", 130)])
def test_no_lock_on_falling_side_of_training(kind, before):
    # The search opens before samples after the peak of a strong training
    # symbol, whose falling side tops the next data symbol's peak.
    tx, kinds, _ = transmit(4, 2, seed=44, lead=2)
    symbol = kinds.index(kind)
    offset = (symbol + 1) * air.NSYM - 1 - (timing.ACQ_END - air.NSYM + 1) + before
    rx = static_channel(tx, 0, seed=STRONG_TRAINING[kind], level=LEVEL)[offset:]

    model = TimingModel(0)
    out = run(model, rx, kinds, 2, 2, float(-offset), 0.0)
    check_symbol_lock(model, out, kinds, -offset, (symbol + 2) * air.NSYM - 1 - offset)


# WEAK SUBSCRIBER ON THE AIR FROM THE RELEASE
# 50 LSB rms per part is 18 dB under the nominal level. The subscriber sends
# before the release, and the first symbol end at or after the opening of the
# search lies into samples after it. Lock must come from the first search
# or its extensions, and the first window must start within 8,400 samples
# (3.3 periods) of the release.
FIRST_WINDOW_LIMIT = 8400
FIRST_LOCK_LIMIT = FIRST_WINDOW_LIMIT - FIRST_WINDOW + ACQ_STAND + ACQ_STEP - 1


def on_air_offset(into):
    """Samples cut from the start of a burst with two lead symbols for a release into samples ahead of a symbol end."""
    return 2 * air.NSYM - into


def check_first_search(model, out):
    locks = [e for e in model.events if e[1] in ("lock", "unlock")]
    assert [e[1] for e in locks] == ["lock"], "lock events %s, expected exactly one lock" % locks
    assert locks[0][0] <= FIRST_LOCK_LIMIT, "lock at %d, after the first search and its extensions" % locks[0][0]
    assert out and out[0][3] <= FIRST_WINDOW_LIMIT, "first window at %s" % (out[0][3] if out else None)


# level in LSB rms per part, channel seed, first symbol end into the search
WEAK_STATIC = [(50.0, 0, 0), (50.0, 0, 1500), (50.0, 0, 2300), (35.0, 2, 160), (35.0, 2, 700)]


@pytest.mark.parametrize("level, seed, into", WEAK_STATIC)
def test_weak_subscriber_static(level, seed, into):
    # Channel seeds 0 and 2 keep the found peak within the 4 samples that
    # check_symbol_lock allows at 400, 50 and 35 LSB rms. With most other
    # seeds the peak of a data symbol lies 5 to 7 samples before its end at
    # one of these levels, which the window's backoff absorbs.
    offset = on_air_offset(into)
    tx, kinds, _ = transmit(4, 2, seed=51, lead=2)
    rx = static_channel(tx, 0, seed=seed, level=level, cfo=0.15)[offset:]
    model = TimingModel(0)
    out = run(model, rx, kinds, 2, 2, float(-offset), 0.0)
    check_first_search(model, out)
    search = timing.ACQ_END - air.NSYM + 1
    check_symbol_lock(model, out, kinds, -offset, search + into)


@pytest.mark.parametrize("seed", [2, 4, 7])
def test_weak_subscriber_pedestrian_b(seed):
    into = 900
    offset = on_air_offset(into)
    tx, kinds, _ = transmit(4, 2, seed=60 + seed, lead=2)
    rx = channel(tx, cfo=-0.2, snr_db=30, seed=seed, level=50.0)[offset:]
    model = TimingModel(0)
    out = run(model, rx, kinds, 2, 2, float(-offset), 0.0)
    check_first_search(model, out)

    # the symbol that ends into samples after the search opens, two symbols ahead of the first window
    assert out[0][0] == 0 and out[0][2] == 4
    assert [k for seq, x, k, window in out] == list(range(4, 4 + len(out)))
    for seq, x, k, window in out:
        lead_in = useful_start(k, -offset, 0.0) - window
        assert lead_in >= 8 and air.NCP - lead_in >= PED_B_DELAYS[-1] + 8, (seq, lead_in)
    errors = [e[2] for e in model.events if e[1] == "peak"]
    assert len(errors) >= 8 and max(abs(e) for e in errors) <= 24, errors
    assert [e[2] for e in model.events if e[1] == "sync"]


def test_no_lock_on_weak_noise():
    # Complex white noise of 40 LSB rms per part over 40 periods. Noise alone
    # reaches ACQ_LEVEL from about 70 to 80 LSB rms per part.
    rx = quantize(awgn(40 * air.NSYM, 20 * np.log10(40.0), seed=61))
    model = TimingModel(0)
    windows = []
    highest = 0
    for begin in range(0, len(rx), air.NSYM):
        windows += model.feed(rx[begin:begin + air.NSYM])
        highest = max(highest, int(model.metric.max()))
    locks = [e[0] for e in model.events if e[1] == "lock"]
    assert not locks and not windows, "lock at samples %s on noise alone, highest metric %d" % (locks, highest)


# FIRST SYMBOL AFTER NOISE
# Receiver noise is on both channels from the release on, and the subscriber
# is silent until its first symbol, which starts start samples after the
# release. Over that symbol's first 2,048 samples P sums it against the
# noise ahead of it, and the sum rises and falls like a peak.

# The angle of P at a peak sums 1,024 products, so with 41.2 LSB rms of noise
# per part its rms error is about 34 units of 2^-16 bin (0.0005 bin). A lock
# taken off the symbol's end has a random angle. The limit is 0.005 bin.
CARRIER_LIMIT = 328


def after_noise(tx, start, seed, noise_rms, cfo=0.0, pedestrian_b=False):
    """Received samples with start samples of noise alone ahead of the burst and noise on all of it."""
    if pedestrian_b:
        # the channel's own noise would start with the burst, so it is kept negligible
        burst = channel(tx, cfo=cfo, snr_db=100.0, seed=seed + 100, level=LEVEL)
        clean = np.concatenate([np.zeros((start, 2), complex), burst])
    else:
        clean = static_channel(tx, start, seed=seed + 100, level=LEVEL, cfo=cfo)
    return quantize(clean + awgn(len(clean), 20 * np.log10(noise_rms), seed=seed + 200))


def lock_estimate(rx, end):
    """f_track loaded at the lock at sample end, from a second model fed up to it."""
    model = TimingModel(0)
    model.feed(rx[:end + 1])
    assert model.events[-1][:2] == (end, "relock"), model.events[-2:]
    return model.f_track


def check_windows(out, start, first, tolerance):
    """Consecutive windows from symbol first on, each BACKOFF +-tolerance ahead of its useful part and clear."""
    assert [k for seq, x, k, window in out] == list(range(first, first + len(out)))
    for seq, x, k, window in out:
        lead_in = useful_start(k, start, 0.0) - window
        assert abs(lead_in - timing.BACKOFF) <= tolerance, (seq, k, lead_in)
        assert lead_in >= 8 and air.NCP - lead_in >= PED_B_DELAYS[-1] + 8, (seq, k, lead_in)


def check_first_symbol(model, out, rx, kinds, start, cfo=0.0, tolerance=4):
    """One lock on the first symbol's last sample with the carrier found, then every window right."""
    locks = [e for e in model.events if e[1] in ("lock", "unlock")]
    assert [e[1] for e in locks] == ["lock"], "lock events %s, expected exactly one lock" % locks
    end = locks[0][0]
    peak = found_peak(locks[0])
    last_sample = start + air.NSYM - 1
    assert abs(peak - last_sample) <= tolerance, "lock at %d on a peak at %d, first symbol ends at %d" % (
        end, peak, last_sample)
    estimate = lock_estimate(rx, end)
    assert abs(estimate - cfo * 65536) <= CARRIER_LIMIT, "carrier estimate %d, offset %.0f" % (estimate, cfo * 65536)

    assert out and out[0][0] == 0 and out[0][3] == peak + FIRST_WINDOW, out[0][::2] if out else None
    assert [seq for seq, *_ in out] == list(range(len(out)))
    check_windows(out, start, 2, tolerance)

    # every emitted training pair takes effect, from the first one on
    pairs = [seq for seq, x, k, window in out
             if kinds[k] == "t1" and any(s == seq + 1 and kinds[j] == "t2" for s, _, j, _ in out)]
    due = [seq for seq in pairs if seq + 3 <= out[-1][0]]
    assert len(due) >= 3 and [e[2] for e in model.events if e[1] == "sync"] == due, pairs


# noise in LSB rms per part, start, seed
NOISE_STATIC = [(41.2, 3203, 17), (41.2, 4320, 12), (41.2, 5107, 4), (41.2, 6097, 13), (41.2, 7087, 22),
                (41.2, 7874, 14), (29.2, 3660, 6), (29.2, 4777, 1), (29.2, 7544, 11)]


@pytest.mark.parametrize("noise, start, seed", NOISE_STATIC)
def test_first_symbol_after_noise_static(noise, start, seed):
    tx, kinds, _ = transmit(4, 2, seed=seed, lead=3)
    rx = after_noise(tx, start, seed, noise)
    model = TimingModel(0)
    out = run(model, rx, kinds, 2, 3, float(start), 0.0)
    check_first_symbol(model, out, rx, kinds, start)


def test_first_symbol_after_noise_carrier_offset():
    start, seed, cfo = 5437, 7, 0.2
    tx, kinds, _ = transmit(4, 2, seed=seed, lead=3)
    rx = after_noise(tx, start, seed, 41.2, cfo=cfo)
    model = TimingModel(0)
    out = run(model, rx, kinds, 2, 3, float(start), 0.0)
    check_first_symbol(model, out, rx, kinds, start, cfo=cfo)


@pytest.mark.parametrize("start, seed", [(3330, 3), (4777, 1), (7544, 11)])
def test_first_symbol_after_noise_pedestrian_b(start, seed):
    # The peak may lie up to 47 samples from the first path's last sample,
    # as on the other Pedestrian B channels.
    tx, kinds, _ = transmit(4, 2, seed=seed, lead=3)
    rx = after_noise(tx, start, seed, 41.2, pedestrian_b=True)
    model = TimingModel(0)
    out = run(model, rx, kinds, 2, 3, float(start), 0.0)
    check_first_symbol(model, out, rx, kinds, start, tolerance=47)


def test_reacquisition_after_noise():
    # A subscriber stops and lock is lost on the noise. Another one then
    # starts 4,000 samples after the search that follows the loss opens.
    gap = 4000
    tx, _, _ = transmit(1, 2, seed=37, lead=2)
    first = static_channel(tx, 100, seed=12, level=LEVEL)
    silent = np.concatenate([first, np.zeros((12 * air.NSYM, 2), complex)])
    noise = awgn(len(silent) + 20 * air.NSYM, 20 * np.log10(41.2), seed=38)
    model = TimingModel(0)
    probe = quantize(silent + noise[:len(silent)])
    for begin in range(0, len(probe), air.NSYM):
        model.feed(probe[begin:begin + air.NSYM])
    unlock = [e for e in model.events if e[1] == "unlock"][0][0]
    start = unlock + 1 + gap
    assert len(first) < unlock and start < len(silent)

    tx, kinds, _ = transmit(4, 2, seed=39, lead=3)
    clean = np.concatenate([silent[:start], static_channel(tx, 0, seed=13, level=LEVEL)])
    rx = quantize(clean + noise[:len(clean)])
    model = TimingModel(0)
    out = []
    for begin in range(0, len(rx), air.NSYM):
        out += model.feed(rx[begin:begin + air.NSYM])
    locks = [e for e in model.events if e[1] in ("lock", "unlock")]
    assert [e[1] for e in locks] == ["lock", "unlock", "lock"] and locks[1][0] == unlock, locks

    end = locks[2][0]
    peak = found_peak(locks[2])
    assert abs(peak - (start + air.NSYM - 1)) <= 4, (peak, start + air.NSYM - 1)
    estimate = lock_estimate(rx, end)
    assert abs(estimate) <= CARRIER_LIMIT, estimate

    # windows after the relock, the first of them on the second symbol after the peak's own
    after = [(seq, model.starts[seq]) for seq, x in out if model.starts[seq] > end]
    assert len(after) >= 8 and after[0][1] == peak + FIRST_WINDOW
    for n, (seq, window) in enumerate(after):
        assert abs(start + (n + 2) * air.NSYM + air.NCP - window - timing.BACKOFF) <= 4, (seq, n)
