"""Receiver chain of one sector and of the hub, fed from the uplink model."""
import importlib

import numpy as np

from model import adc, air, channel, tx

# FLOAT STAND-INS
# Used for any unit whose model is not in the package. A stand-in is floating
# point whatever the fixed flag says, and every result names the stand-ins used.

# DECIMATOR
# Same quarter-band Kaiser sinc as the converter model, so its passband error
# is below -100 dB and it has no delay.
DDC_HALF = 64
_taps = np.arange(-DDC_HALF, DDC_HALF + 1)
DDC_FILTER = np.sinc(_taps / 4) * np.kaiser(len(_taps), 10.0) / 4


def standin_ddc(samples, fixed=False):
    """Converter samples (n, 2) to complex baseband (n // 4, 2) in LSB."""
    n = samples.shape[0] // 4 * 4
    mixer = np.array([1, 1j, -1, -1j])[np.arange(n) % 4]
    out = []
    for antenna in range(samples.shape[1]):
        mixed = 2.0 * samples[:n, antenna] * mixer
        filtered = np.convolve(mixed, DDC_FILTER)[DDC_HALF:DDC_HALF + n]
        out.append(filtered[::4])
    out = np.stack(out, axis=-1)
    if fixed:
        out = np.clip(np.rint(out.real), -2048, 2047) + 1j * np.clip(np.rint(out.imag), -2048, 2047)
    return out


class GenieTiming:
    """Windows placed from the known symbol starts and carrier offset.

    positions are the receive-clock sample indices of each symbol's first
    useful sample in the decimator output. Windows start backoff samples early
    and are interpolated to the exact fractional position, so the stand-in
    removes every timing and frequency error.
    """

    def __init__(self, positions, cfo_bins, backoff=32):
        self.positions = np.asarray(positions, dtype=float) - backoff
        self.cfo_bins = cfo_bins
        self.stream = np.zeros((0, 2), dtype=complex)
        self.next = 0

    def feed(self, samples):
        self.stream = np.concatenate([self.stream, samples])
        out = []
        while self.next < len(self.positions):
            start = self.positions[self.next]
            if start + air.NFFT + channel.KERNEL_HALF + 1 >= len(self.stream):
                break
            times = start + np.arange(air.NFFT)
            rotation = np.exp(-2j * np.pi * self.cfo_bins * times / air.NFFT)
            x = np.stack([channel.resample(self.stream[:, a], times) * rotation for a in range(2)])
            out.append((self.next % 256, x))
            self.next += 1
        return out

    def sync(self, seq, n):
        pass


def standin_bins(x):
    """Natural-order bins of x (2, 2048), the DFT sum divided by 4."""
    return np.fft.fft(x, axis=-1) / 4.0


# ESTIMATOR
def ls_estimate(t1, t2):
    """Raw LS H (1536, rx 2, tx 2) from the used bins (2, 1536) of T1 and T2."""
    conj_p = np.conj(air.P) / (2.0 * np.sqrt(2.0))
    h0 = (t1 + t2) * conj_p
    h1 = (t1 - t2) * conj_p
    return np.stack([h0, h1], axis=-1).transpose(1, 0, 2)


_projections = {}


def smooth(raw, first=-128, last=383):
    """Least-squares fit of raw (1536, ...) to delay taps first..last.

    The fit uses the used bins alone, so DC and the guard bins need no fill and
    no bin's noise can grow, but it costs a 1536 x 1536 product per entry.
    The basis is badly conditioned (about 30 of its directions lie almost
    wholly in the guard band), so the projection is built from the singular
    vectors above 1e-8 of the largest rather than from a pseudo-inverse, whose
    near-null vectors are numerical noise.
    """
    key = (first, last)
    if key not in _projections:
        taps = np.arange(first, last + 1)
        basis = np.exp(-2j * np.pi * np.outer(air.BIN_OF_USED, taps) / air.NFFT)
        left, values, _ = np.linalg.svd(basis, full_matrices=False)
        left = left[:, values > 1e-8 * values[0]]
        _projections[key] = left @ left.conj().T
    flat = raw.reshape(air.NUSED, -1)
    return (_projections[key] @ flat).reshape(raw.shape)


class StandinEstimator:
    """Training detection, LS and smoothing in floating point."""

    THRESHOLD = 0.5

    def __init__(self, sector):
        self.sector = sector
        self.frame = -1
        self.t1 = None
        self.data = {}                      # seq -> symbol index
        self.relock_seq = None

    def relock(self, seq):
        self.relock_seq = seq & 0xFF

    @staticmethod
    def training_metric(used):
        z = used * np.conj(air.P)
        c = np.sum(z[:, 1:] * np.conj(z[:, :-1]))
        return np.abs(c) / max(np.sum(np.abs(z) ** 2), 1e-30)

    def push(self, seq, y0, y1, cfg_n, cfg_mod):
        used = np.stack([y0, y1])[:, air.FFT_INDEX_OF_USED]
        events = []
        is_training = self.training_metric(used) > self.THRESHOLD

        if self.relock_seq is not None and (seq - self.relock_seq) % 256 < 128:
            self.relock_seq = None
            self.t1 = None
            self.data = {}

        if self.t1 is not None and is_training and seq == (self.t1[0] + 1) % 256:
            self.frame = (self.frame + 1) % (1 << 14)
            t1_seq = self.t1[0]
            h = smooth(ls_estimate(self.t1[1], used))
            self.t1 = None
            self.data = {(t1_seq + 2 + i) % 256: 2 + i for i in range(cfg_n)}
            self.modulation = cfg_mod
            events.append(("sync", t1_seq, cfg_n))
            events.append(("h", h))
            events.append(("cls", seq, False, 0))
            return events

        self.t1 = (seq, used) if is_training else None
        if seq in self.data:
            index = self.data.pop(seq)
            header = (self.sector << 30) | (self.modulation << 28) | (index << 22) | (self.frame << 8)
            events.append(("cls", seq, True, header))
        else:
            events.append(("cls", seq, False, 0))
        return events


class StandinTracker:
    """Pilot phase, zero forcing and decision-directed NLMS in floating point."""

    STEP = 0.1

    def __init__(self, sector):
        self.sector = sector
        self.h = None
        self.store = {}

    def set_h(self, h):
        self.h = np.array(h, dtype=complex)

    def push(self, seq, bins):
        self.store[seq] = np.asarray(bins)[:, air.FFT_INDEX_OF_USED].T

    def classify(self, seq, is_data, header):
        y = self.store.pop(seq, None)
        if not is_data or y is None or self.h is None:
            return []
        modulation = (header >> 28) & 3
        pilots = np.zeros((air.NUSED, 2), dtype=complex)
        p0, p1 = air.pilot_values()
        pilots[air.PILOT_USED, 0] = p0 / np.sqrt(2)
        pilots[air.PILOT_USED, 1] = p1 / np.sqrt(2)

        # common phase from the pilots
        expected = np.einsum("kba,ka->kb", self.h[air.PILOT_USED], pilots[air.PILOT_USED])
        phase = np.angle(np.sum(y[air.PILOT_USED] * np.conj(expected)))
        y = y * np.exp(-1j * phase)

        # zero forcing and slicing
        w = np.linalg.inv(self.h)
        s = np.einsum("kab,kb->ka", w, y)
        decided = pilots.copy()
        decided[air.DATA_USED] = slice_points(s[air.DATA_USED], modulation)

        # decision-directed update
        error = y - np.einsum("kba,ka->kb", self.h, decided)
        norm = np.sum(np.abs(decided) ** 2, axis=1)[:, None, None]
        self.h += self.STEP * error[:, :, None] * np.conj(decided)[:, None, :] / norm
        self.h *= np.exp(1j * phase)
        return [(header, s[air.DATA_USED])]


def slice_points(s, modulation):
    """Nearest unit-power Gray QAM point of each value."""
    scale = air.qam_scale(modulation)
    top = (1 << air.BITS_PER_AXIS[modulation]) - 1

    def axis(v):
        level = np.clip(np.round((v * scale + top) / 2), 0, top)
        return (2 * level - top) / scale

    return axis(s.real) + 1j * axis(s.imag)


OUTPUT_UNIT = 1024                  # equalized value of a unit-power point


# UPLINK
class Uplink:
    """One sector's burst from the transmitter to its converter's pins."""

    def __init__(self, profile="pedb", modulation="qam256", n_data=2, frames=3, snr_db=30.0,
                 seed=1, cfo_bins=0.0, sco_ppm=0.0, doppler_hz=channel.DOPPLER_HZ,
                 lead_symbols=4, lead_samples=0, tail_samples=0):
        self.modulations = tx.frame_modulations(modulation, max(frames, 1))
        self.modulation = self.modulations[0]
        self.n_data = n_data
        self.sent = tx.transmit(modulation, n_data, frames, seed, lead_symbols)
        self.channel = channel.Channel(profile, snr_db, seed + 1000003, doppler_hz, cfo_bins, sco_ppm)

        # The quiet tail goes through the channel, so a late path of the last
        # symbol is complete, and its silence counts in the signal power.
        sent = self.sent.samples
        if tail_samples:
            sent = np.concatenate([sent, np.zeros((tail_samples, 2), complex)])
        self.baseband = self.channel.apply(sent)
        if lead_samples:
            quiet = np.zeros((lead_samples, 2), complex) if snr_db is None else self.channel.noise(lead_samples, 1)
            self.baseband = np.concatenate([quiet, self.baseband])
        self.converter, self.gains = adc.convert(self.baseband)

        ratio = 1.0 + sco_ppm * 1e-6
        starts = np.arange(self.sent.symbol_count) * air.NSYM + air.NCP
        self.positions = lead_samples + starts * ratio      # receive-clock index of each useful part
        self.cfo_bins = cfo_bins


def pass_relocks(timing, estimator, seen):
    """Pass the timing unit's locks from event index seen on to the estimator; returns the next index."""
    events = getattr(timing, "events", [])
    for _, name, value in events[seen:]:
        if name == "relock":
            estimator.relock(value)
    return len(events)


def ddc_delay(baseband, reference, search=64):
    """Integer lag of baseband against reference, by cross-correlation."""
    span = min(len(baseband), len(reference)) - 2 * search
    lags = np.arange(-search, search + 1)
    score = [abs(np.vdot(reference[search:search + span, 0], baseband[search + lag:search + lag + span, 0]))
             for lag in lags]
    return int(lags[int(np.argmax(score))])


# UNIT MODELS
def _unit(name, attribute):
    try:
        module = importlib.import_module("model." + name)
    except ImportError:
        return None
    return getattr(module, attribute, None)


class SectorChain:
    """ddc, timing, engine bins, estimator and tracker of one sector.

    fixed=True runs every unit's bit-exact model and fixed=False its float
    reference. Units named in standins run their float stand-in even when
    their model is present. Equalized values come out as complex arrays
    (1344, 2) in unit-point scale, with the 32-bit header of each symbol.
    After a run with the tracker model, codes holds its own output, complex
    with exact integer parts in fixed mode (s12, 1024 for a unit point).
    tracker_options go to the tracker model. With noise=True among them,
    noise holds the noise field of each output symbol, and tracker is the
    model itself after the run. modulation may be a list, one entry per
    frame: the setting moves to the next entry at each training pair found,
    so the estimator latches it at the following T1 (the last entry stays).
    """

    def __init__(self, sector, n_data, modulation, fixed, standins=(), tracker_options=None):
        self.sector = sector
        self.n_data = n_data
        self.modulations = tx.frame_modulations(modulation, 1) if not isinstance(modulation, (list, tuple)) \
            else [tx.modulation_code(m) for m in modulation]
        self.modulation = self.modulations[0]
        self.fixed = fixed
        self.forced = set(standins)
        self.standins = []
        self.tracker_options = dict(tracker_options or {})

    def _pick(self, name, attribute, standin):
        unit = None if name in self.forced else _unit(name, attribute)
        if unit is None:
            self.standins.append(name)
            return standin
        return unit

    def run(self, samples, uplink=None, chunk=air.NSYM, skip=0):
        """Equalize converter samples (n, 2) int; returns [(header, values)].

        The decimator output goes to the timing unit chunk samples at a time,
        and each sync message reaches it before the next chunk. The first
        skip outputs are dropped, as the sample FIFO drops them while the
        sector is held.
        """
        ddc = self._pick("ddc", "ddc", standin_ddc)
        if ddc is standin_ddc:
            baseband = ddc(samples, self.fixed)
        else:
            baseband = np.stack([ddc(samples[:, a], self.fixed) for a in range(samples.shape[1])], axis=-1)
        return self._equalize(baseband[skip:], uplink, ddc is not standin_ddc, chunk)

    def run_baseband(self, pairs, chunk=air.NSYM):
        """Equalize decimator output (n, 2) complex, s12 parts, as run() does.

        The units start from reset at the first pair, which is how the timing
        unit sees its sample FIFO after its own reset. There is no decimator
        delay to find, so the timing stand-in cannot be used here.
        """
        pairs = np.asarray(pairs, dtype=complex).reshape(-1, 2)
        if self.fixed and len(pairs):
            parts = np.concatenate([pairs.real.ravel(), pairs.imag.ravel()])
            if np.any(parts != np.rint(parts)) or parts.min() < -2048 or parts.max() > 2047:
                raise ValueError("decimator output must be s12 integers")
        return self._equalize(pairs, None, False, chunk)

    def _equalize(self, baseband, uplink, ddc_model, chunk):
        timing_class = self._pick("timing", "TimingModel", None)
        if timing_class is None:
            if uplink is None:
                raise ValueError("the timing stand-in needs the uplink's symbol positions")
            delay = ddc_delay(baseband, uplink.baseband) if ddc_model else 0
            timing = GenieTiming(uplink.positions + delay, uplink.cfo_bins)
        else:
            timing = timing_class(self.sector, self.fixed)

        estimator_class = self._pick("estimator", "EstimatorModel", None)
        estimator = (StandinEstimator(self.sector) if estimator_class is None
                     else estimator_class(self.sector, self.fixed))
        tracker_class = self._pick("tracker", "TrackerModel", None)
        tracker = (StandinTracker(self.sector) if tracker_class is None
                   else tracker_class(self.sector, self.fixed, **self.tracker_options))
        self.tracker = tracker
        engine = self._pick("fft", "engine_bins", None)
        genie = isinstance(timing, GenieTiming)

        def bins_of(x):
            if engine is None:
                return standin_bins(x)
            if genie and self.fixed:
                x = np.clip(np.round(x.real), -4096, 4095) + 1j * np.clip(np.round(x.imag), -4096, 4095)
            out = np.empty((2, air.NFFT), dtype=complex)
            for antenna in range(2):
                index, values = engine(x[antenna], self.fixed)
                out[antenna, index] = values
            return out

        # Each output also records the input index of its symbol's last useful
        # sample, where the timing model reports the window start.
        out = []
        self.ends = []
        self.noise = []
        ends = {}
        pairs = 0
        seen = 0
        for begin in range(0, len(baseband), chunk):
            # A lock comes before the first symbol it emits, and the symbols
            # of the chunk from before it are below its count.
            symbols = timing.feed(baseband[begin:begin + chunk])
            seen = pass_relocks(timing, estimator, seen)
            for seq, x in symbols:
                starts = getattr(timing, "starts", {})
                ends[seq] = starts[seq] + air.NFFT - 1 if seq in starts else None
                bins = bins_of(x)
                tracker.push(seq, bins)
                setting = self.modulations[min(pairs, len(self.modulations) - 1)]
                for event in estimator.push(seq, bins[0], bins[1], self.n_data, setting):
                    if event[0] == "sync":
                        pairs += 1
                        timing.sync(event[1], event[2])
                    elif event[0] == "h":
                        tracker.set_h(self._h_word(estimator, tracker_class, event[1]))
                    elif event[0] == "cls":
                        done = tracker.classify(event[1], event[2], event[3])
                        self.noise.extend(entry[2] for entry in done if len(entry) == 3)
                        done = [entry[:2] for entry in done]
                        out.extend(done)
                        self.ends.extend([ends.get(event[1])] * len(done))

        # interface scale to unit points
        if tracker_class is not None:
            self.codes = out
            out = [(header, values / OUTPUT_UNIT) for header, values in out]
        return out

    def _h_word(self, estimator, tracker_class, h):
        """H as the estimator wrote it: its words in fixed mode, else the values."""
        words = getattr(estimator, "words", None)
        if not self.fixed or words is None or tracker_class is None:
            return h
        unpack = importlib.import_module("model.tracker").unpack_h_word
        bins = [unpack(word) for word in words]
        return np.array([m for m, _ in bins]), np.array([e for _, e in bins])


def header_fields(header):
    return {
        "sector": (header >> 30) & 3,
        "modulation": (header >> 28) & 3,
        "symbol": (header >> 22) & 63,
        "frame": (header >> 8) & 0x3FFF,
        "status": header & 0xFF,
    }


def run_hub(uplinks, settings, fixed):
    """Chains of the three sectors, each on its own converter.

    settings holds each sector's n and modulation. Returns the SectorChain
    objects and their outputs, per sector.
    """
    chains, outputs = [], []
    for sector, (uplink, entry) in enumerate(zip(uplinks, settings)):
        receiver = SectorChain(sector, entry["n"], entry["modulation"], fixed)
        outputs.append(receiver.run(uplink.converter, uplink))
        chains.append(receiver)
    return chains, outputs
