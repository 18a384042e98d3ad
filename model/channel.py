"""2x2 fading channel, carrier and sample-clock offsets and receiver noise."""
import numpy as np

from model import air

# Tap delays (ns) and relative powers (dB) from Recommendation ITU-R M.1225,
# Guidelines for evaluation of radio transmission technologies for IMT-2000,
# Annex 2, tapped-delay-line tables of the pedestrian (channel B) and vehicular
# (channel A) test environments.
PROFILES = {
    "pedb": ((0, 200, 800, 1200, 2300, 3700), (0.0, -0.9, -4.9, -8.0, -7.8, -23.9)),
    "veha": ((0, 310, 710, 1090, 1730, 2510), (0.0, -1.0, -9.0, -10.0, -15.0, -20.0)),
    "flat": ((0,), (0.0,)),
    # A first path 10 dB below a main path 128 samples (5,714 ns) later, so
    # that the timing peak lags the first path by the full backoff.
    "late_main": ((0, 128e9 / air.BASEBAND_RATE), (-10.0, 0.0)),
}

DOPPLER_HZ = 2.0                    # maximum Doppler, fixed subscribers
SINUSOIDS = 16                      # per tap, sum-of-sinusoids fading
GAIN_STEP = 256                     # gain update grid in samples

# FRACTIONAL DELAY KERNEL
# Kaiser-windowed sinc with its cutoff in the guard band. Within the used band
# (|f| <= 0.375 fs) it matches a pure delay to better than -75 dB.
KERNEL_HALF = 24
KERNEL_CUTOFF = 0.44
KERNEL_BETA = 8.0
KERNEL_PHASES = 4096


def _kernel_table():
    mu = np.arange(KERNEL_PHASES + 1)[:, None] / KERNEL_PHASES
    taps = np.arange(-KERNEL_HALF, KERNEL_HALF + 1)[None, :]
    t = mu - taps
    window = np.i0(KERNEL_BETA * np.sqrt(np.clip(1 - (t / (KERNEL_HALF + 1)) ** 2, 0, None)))
    return 2 * KERNEL_CUTOFF * np.sinc(2 * KERNEL_CUTOFF * t) * window / np.i0(KERNEL_BETA)


KERNEL = _kernel_table()


def profile_taps(profile):
    """Delays in 22.4 MS/s samples and linear powers normalized to a sum of 1."""
    delays_ns, powers_db = PROFILES[profile]
    delays = np.asarray(delays_ns, dtype=float) * 1e-9 * air.BASEBAND_RATE
    powers = 10.0 ** (np.asarray(powers_db) / 10.0)
    return delays, powers / powers.sum()


def resample(x, times):
    """Band-limited value of x (complex, 1-D) at fractional sample times.

    Samples outside x count as zero.
    """
    base = np.floor(times).astype(np.int64)
    phase = np.rint((times - base) * KERNEL_PHASES).astype(np.int64)
    pad = 2 * KERNEL_HALF + 2
    padded = np.concatenate([np.zeros(pad, complex), x, np.zeros(pad, complex)])
    valid = (base >= -KERNEL_HALF - 1) & (base <= len(x) + KERNEL_HALF)
    index = np.where(valid, base + pad, 0)
    out = np.zeros(len(times), dtype=complex)
    for i, tap in enumerate(range(-KERNEL_HALF, KERNEL_HALF + 1)):
        out += padded[index + tap] * KERNEL[phase, i]
    return np.where(valid, out, 0)


class Channel:
    """One sector's 2x2 channel from the subscriber pair to the hub antennas.

    Each of the four antenna pairs has its own independent Rayleigh taps with
    the profile's delays and powers. The receiver clock runs sco_ppm fast, so
    receive sample m is taken at transmit time m / (1 + sco_ppm 1e-6). The
    carrier offset is in bins (10.9375 kHz), and snr_db is the signal over noise
    power in the used band at each receive antenna, the signal power being that
    of this realization over the whole burst.
    """

    def __init__(self, profile, snr_db, seed, doppler_hz=DOPPLER_HZ, cfo_bins=0.0,
                 sco_ppm=0.0, phase=None):
        self.profile = profile
        self.snr_db = snr_db
        self.doppler_hz = doppler_hz
        self.cfo_bins = cfo_bins
        self.sco_ppm = sco_ppm
        self.rng = np.random.default_rng(seed)
        self.delays, self.powers = profile_taps(profile)
        shape = (2, 2, len(self.delays), SINUSOIDS)
        self.angles = self.rng.uniform(0, 2 * np.pi, shape)
        self.phases = self.rng.uniform(0, 2 * np.pi, shape)
        self.noise_seed = self.rng.integers(1 << 62)

    # TAP GAINS
    def gains(self, seconds):
        """Complex gains, shape (len(seconds), rx 2, tx 2, taps)."""
        t = np.asarray(seconds, dtype=float)[:, None, None, None, None]
        doppler = 2 * np.pi * self.doppler_hz * np.cos(self.angles)
        terms = np.exp(1j * (doppler * t + self.phases))
        return terms.sum(-1) * np.sqrt(self.powers / SINUSOIDS)

    def frequency_response(self, seconds, bins=None):
        """H[rx, tx] on the given bins (default every used bin) at one instant."""
        if bins is None:
            bins = air.BIN_OF_USED
        gains = self.gains([seconds])[0]
        steering = np.exp(-2j * np.pi * np.outer(bins, self.delays) / air.NFFT)
        return np.einsum("bal,kl->kba", gains, steering)

    # PROPAGATION
    def propagate(self, x):
        """Noiseless receive samples (m, 2) of transmit samples x (n, 2)."""
        ratio = 1.0 + self.sco_ppm * 1e-6
        count = int(np.floor((len(x) - 1) * ratio)) + 1
        times = np.arange(count) / ratio
        seconds = times / air.BASEBAND_RATE

        grid = np.arange(0, count + GAIN_STEP, GAIN_STEP)
        grid_gains = self.gains(grid / ratio / air.BASEBAND_RATE)
        y = np.zeros((count, 2), dtype=complex)
        for a in range(2):
            for l, delay in enumerate(self.delays):
                delayed = resample(x[:, a], times - delay)
                for b in range(2):
                    g = grid_gains[:, b, a, l]
                    gain = np.interp(np.arange(count), grid, g.real) + 1j * np.interp(np.arange(count), grid, g.imag)
                    y[:, b] += gain * delayed

        rotation = np.exp(2j * np.pi * self.cfo_bins * np.arange(count) / air.NFFT)
        self.seconds = seconds
        return y * rotation[:, None]

    def noise_power(self, y):
        """Per-antenna noise variance for the stated SNR in the used band."""
        signal = np.mean(np.abs(y) ** 2, axis=0)
        return signal * air.NFFT / air.NUSED / 10.0 ** (self.snr_db / 10.0)

    def apply(self, x):
        """Receive samples (m, 2) complex128 at the receiver's 22.4 MS/s."""
        y = self.propagate(x)
        if self.snr_db is None:
            return y
        self.variance = self.noise_power(y)
        return y + self.noise(len(y))

    def noise(self, count, stream=0):
        """Receiver noise for count samples at the variance of the last burst."""
        rng = np.random.default_rng([self.noise_seed, stream])
        noise = rng.standard_normal((count, 2)) + 1j * rng.standard_normal((count, 2))
        return noise * np.sqrt(self.variance / 2.0)
