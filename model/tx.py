"""Subscriber-pair transmitter of one sector, two layers on two antennas."""
import numpy as np

from model import air

MODULATIONS = {
    "qpsk": air.MOD_QPSK,
    "qam16": air.MOD_QAM16,
    "qam64": air.MOD_QAM64,
    "qam256": air.MOD_QAM256,
}

TIME_SCALE = air.NFFT / np.sqrt(air.NUSED)   # unit power per sample


def modulation_code(modulation):
    if isinstance(modulation, str):
        return MODULATIONS[modulation]
    return int(modulation)


def training_bins():
    """Used-bin values of T1 and T2, shape (2 symbols, 1536, 2 antennas)."""
    p = air.P / np.sqrt(2.0)
    t1 = np.stack([p, p], axis=-1)
    t2 = np.stack([p, -p], axis=-1)
    return np.stack([t1, t2])


def pilot_bins():
    """Pilot values of both antennas, shape (192, 2)."""
    p0, p1 = air.pilot_values()
    return np.stack([p0, p1], axis=-1) / np.sqrt(2.0)


def random_points(rng, modulation, count):
    """Gray QAM points of unit average power, shape (count, 1344, 2 layers)."""
    code = modulation_code(modulation)
    bits = rng.integers(0, 2, size=(count, air.NDATA, 2, 2 * air.BITS_PER_AXIS[code]))
    return air.qam_map(bits, code)


def data_bins(points):
    """Used-bin values of data symbols with pilots inserted, (count, 1536, 2)."""
    count = points.shape[0]
    used = np.zeros((count, air.NUSED, 2), dtype=complex)
    used[:, air.DATA_USED, :] = points
    used[:, air.PILOT_USED, :] = pilot_bins()
    return used


def ofdm_modulate(used):
    """Used bins (count, 1536, 2) to prefixed time samples (count * 2560, 2)."""
    count = used.shape[0]
    spectrum = np.zeros((count, air.NFFT, 2), dtype=complex)
    spectrum[:, air.FFT_INDEX_OF_USED, :] = used
    body = np.fft.ifft(spectrum, axis=1) * TIME_SCALE
    symbols = np.concatenate([body[:, -air.NCP:, :], body], axis=1)
    return symbols.reshape(count * air.NSYM, 2)


class Transmission:
    """Baseband of a burst with the points sent, for EVM and the testbench."""

    def __init__(self, samples, kinds, points, frame_starts):
        self.samples = samples              # (n, 2) complex, 22.4 MS/s
        self.kinds = kinds                  # per symbol: 'lead', 'T1', 'T2' or 'data'
        self.points = points                # list of (1344, 2) points per data symbol of a frame
        self.frame_starts = frame_starts    # sample index of each T1, prefix included

    @property
    def symbol_count(self):
        return len(self.kinds)


def frame_modulations(modulation, frames):
    """One modulation code per frame: a single modulation, or a list whose last entry repeats."""
    if isinstance(modulation, (list, tuple)):
        codes = [modulation_code(m) for m in modulation]
    else:
        codes = [modulation_code(modulation)]
    return [codes[min(f, len(codes) - 1)] for f in range(frames)]


def transmit(modulation, n_data, frames, seed, lead_symbols=0):
    """Lead data symbols (the tail of an earlier frame), then whole frames.

    The samples are complex128, shape (n, 2), one column per transmit antenna,
    at 22.4 MS/s and unit mean power per antenna. Only the frames' data points are kept; the lead carries random data of the
    first frame's modulation so that the receiver can acquire before the first T1.
    modulation may also be a list with one entry per frame.
    """
    schedule = frame_modulations(modulation, max(frames, 1))
    rng = np.random.default_rng(seed)
    training = training_bins()
    used = []
    kinds = []
    points = []
    frame_starts = []

    if lead_symbols:
        used.append(data_bins(random_points(rng, schedule[0], lead_symbols)))
        kinds += ["lead"] * lead_symbols

    for frame in range(frames):
        frame_starts.append(len(kinds) * air.NSYM)
        frame_points = random_points(rng, schedule[frame], n_data)
        used.append(training)
        used.append(data_bins(frame_points))
        kinds += ["T1", "T2"] + ["data"] * n_data
        points.extend(frame_points)

    samples = ofdm_modulate(np.concatenate(used))
    return Transmission(samples, kinds, points, frame_starts)
