"""Symbol timing, carrier offset and prefix removal of one sector.

Complex integer signals are numpy complex arrays whose parts are exact
integers (s12 in, s13 out). With fixed=False the same algorithm runs in
floating point: no 9-bit quantization, exact |P| and angle, exact rotator.

Rules shared with rtl/timing.sv, in samples of the sector's input:

* P(n) is the sum over the last 512 samples of q(m), the sum over both
  antennas of r(m) r*(m-2048) divided by 4 and rounded half down, with r the
  9-bit copy of the input.
  q(m) is zero for the first 2,048 samples after reset.
* Acquisition searches 2,560 consecutive P(n) (n = 2559 to 5118 after reset,
  or the 2,560 samples after a loss of lock) on the metric
  max(|Re|,|Im|) + min(|Re|,|Im|)/2, where |x| of a negative x is its ones'
  complement. The floor is the lowest metric of the search before the
  current sample, all ones when the search starts. A sample qualifies when
  its metric is at least ACQ_LEVEL and floor <= metric >> 1, and the best is
  the first maximum of the qualifying samples. The best has fallen once a
  later sample has metric <= best >> 1. At the search end acquisition ends
  if the best has fallen and lies ACQ_STAND or more samples before the end.
  Otherwise the search is extended by ACQ_STEP samples, floor and best kept,
  and the same test is made at the end of each extension. A best that has
  not fallen and lies ACQ_DROP or more samples before the end of the search
  or of an extension is dropped, and the search goes on with the floor at
  all ones. The peak is placed at position
  BACKOFF - 1 of a 2,560-sample period, so the window (positions 512 to 2559)
  starts BACKOFF samples inside the prefix. The first symbol is emitted from
  the first full period after lock.
* While locked, the peak is searched over the 2,560 samples from position
  1407 of one period to position 1406 of the next (1406 is the search end).
  Positions before the boundary count as p - 2560, so the error of the peak
  from position 127 runs from -1280 to 1279. The sign of each error is
  accumulated, and a step is taken when the net vote since the last update
  exceeds half the number of periods. The angle of P at the peak refines the
  carrier estimate by a sixteenth of the wrapped difference.
* A window step (one sample) and a new oscillator frequency are applied only
  at the boundary into an expected T1, and only after a sync message has
  taken effect. Before that, the window and frequency found at acquisition
  are held.
* sync(seq, n) is recorded when it is called (in the RTL, when sync_valid is
  seen in a cycle before the last window sample that ends the symbol is
  accepted). It takes effect at the boundary into the symbol seq + 4, is
  kept while the symbol count is seq + 1 to seq + 3 and is dropped at any
  other boundary. T1 is then expected at seq + k(n + 2).
* Lock is lost after 4 consecutive periods whose peak error is 96 samples or
  more, or after 256 periods without a sync message taking effect. The
  decision is made at the search end and acted on at the next boundary, so
  the symbol in progress is completed. Acquisition then restarts at once on
  the running correlation.
* The oscillator phase advances on every input sample, including the prefix
  and acquisition, so the common phase of a symbol is fixed by the input.
"""
import numpy as np

from .air import NFFT, NCP, NSYM
from .fixed import round_shift, saturate, wrap

BACKOFF = 128               # window start ahead of the useful part
SEARCH_END = 1406           # tracked search runs from position 1407 to 1406
EXPECTED = BACKOFF - 1      # position of the peak when the window is right
LOSS_ERROR = 96
LOSS_COUNT = 4
NOSYNC_LIMIT = 256
SYNC_DELAY = 4
FREQ_SHIFT = 4
ACQ_END = 2 * NSYM - 2      # last searched sample after reset
ACQ_STEP = 128              # length of a search extension
ACQ_STAND = NFFT + ACQ_STEP # samples a best stands before acquisition ends on it
ACQ_LEVEL = 1 << 12         # lowest acquisition peak, 25 dB under the nominal one
ACQ_DROP = 2048             # a best that has not fallen by then is dropped
METRIC_ONES = (1 << 27) - 1

ACQ, WAIT, TRACK = 0, 1, 2

# NCO quarter-wave table at the midpoints of 512 phase steps per turn, s16 scale
COS_TABLE = np.round(32767 * np.cos(2 * np.pi * (np.arange(128) + 0.5) / 512)).astype(np.int64)

# CORDIC arctangents in 2^-20 turn
CORDIC_STEPS = 16
ATAN_TABLE = [int(round(np.arctan(2.0 ** -i) / (2 * np.pi) * 2 ** 20)) for i in range(CORDIC_STEPS)]


def quantize9(v):
    """s12 parts to s9, round half up with saturation."""
    return saturate(round_shift(v, 3), 9)


def cordic_angle(re, im):
    """Angle of (re, im) in 2^-16 turn, s16, bit-exact to the RTL."""
    x, y = int(re), int(im)
    z = 8
    if x < 0:
        # half a turn by the ones' complement, as in the RTL
        x, y, z = ~x, ~y, (1 << 19) + 8
    for i in range(CORDIC_STEPS):
        xs, ys = x >> i, y >> i
        if y >= 0:
            x, y, z = x + ys, y - xs, z + ATAN_TABLE[i]
        else:
            x, y, z = x - ys, y + xs, z - ATAN_TABLE[i]
    z &= (1 << 20) - 1
    return int(wrap(z >> 4, 16))


def rotator(phase):
    """cos and -sin of a 32-bit phase (array), s16, as the RTL forms them.

    The phase is truncated to 512 steps and the table holds each step's
    midpoint. A negative value is the ones' complement of the entry.
    """
    index = (phase >> 23) & 511
    quadrant = index >> 7
    k = index & 127
    odd = (quadrant & 1) == 1
    first = np.where(odd, COS_TABLE[127 - k], COS_TABLE[k])
    second = np.where(odd, COS_TABLE[k], COS_TABLE[127 - k])
    cos = np.where((quadrant == 1) | (quadrant == 2), ~first, first)
    sin_neg = np.where(quadrant < 2, ~second, second)
    return cos, sin_neg


class TimingModel:
    """Timing unit of one sector. feed() takes (n, 2) samples, returns [(seq, x)]."""

    def __init__(self, sector, fixed=True):
        self.sector = sector
        self.fixed = fixed
        self.reset()

    def reset(self):
        dtype = complex
        self.base = 0                               # sample index of the first stored sample
        self.x = np.zeros((0, 2), dtype)            # input since base
        self.r = np.zeros((0, 2), dtype)            # correlator copy
        self.q = np.zeros(0, dtype)
        self.P = np.zeros(0, dtype)
        self.metric = np.zeros(0)
        self.n = 0                                  # next sample for the control
        self.mode = ACQ
        self.acq_end = ACQ_END
        self._acq_restart(ACQ_END - NSYM + 1)
        self.p = 0
        self.seq = 0
        self.phase = 0 if self.fixed else 0.0
        self.increment = 0 if self.fixed else 0.0
        self.f_track = 0 if self.fixed else 0.0
        self.f_applied = self.f_track
        self.err_sum = 0
        self.err_count = 0
        self.bad = 0
        self.nosync = 0
        self.synced = False
        self.lost = None
        self.next_t1 = 0
        self.frame_len = 0
        self.pending = None
        self.buffer = []
        self.region = []                            # searched (first sample, position, count)
        # observation only
        self.events = []                            # (sample, name, value)
        self.starts = {}                            # seq -> sample index of ts_first

    # CORRELATOR
    def _append(self, samples):
        samples = np.asarray(samples).reshape(-1, 2)
        base = self.base + len(self.x)
        count = len(samples)
        if self.fixed:
            re = np.rint(samples.real).astype(np.int64)
            im = np.rint(samples.imag).astype(np.int64)
            samples = re + 1j * im
            r = quantize9(re) + 1j * quantize9(im)
        else:
            samples = samples.astype(complex)
            r = samples
        self.x = np.concatenate([self.x, samples])
        self.r = np.concatenate([self.r, r])

        index = np.arange(base, base + count)
        old = np.where((index >= NFFT)[:, None], self.r[np.maximum(index - NFFT - self.base, 0)], 0)
        product = (r * np.conj(old)).sum(axis=1)
        if self.fixed:
            # divide by 4, rounding half down
            product = ((np.rint(product.real).astype(np.int64) + 1) >> 2) \
                + 1j * ((np.rint(product.imag).astype(np.int64) + 1) >> 2)
        self.q = np.concatenate([self.q, product])

        leaving = np.where(index >= NSYM, self.q[np.maximum(index - NCP - self.base, 0)], 0)
        start = self.P[-1] if len(self.P) else 0
        P = start + np.cumsum(product - leaving)
        self.P = np.concatenate([self.P, P])
        if self.fixed:
            # ones' complement magnitudes, as in the RTL
            re, im = P.real.astype(np.int64), P.imag.astype(np.int64)
            a, b = np.where(re < 0, ~re, re), np.where(im < 0, ~im, im)
            metric = np.maximum(a, b) + (np.minimum(a, b).astype(np.int64) >> 1)
        else:
            metric = np.abs(P)
        self.metric = np.concatenate([self.metric, metric])

    def _trim(self):
        """Drop history that no search or delay line can reach."""
        keep = self.n - 3 * NSYM - self.base
        if self.mode == ACQ:
            keep = min(keep, self.acq_next - self.base)
            if self.acq_best is not None:
                keep = min(keep, self.acq_best - self.base)
        if keep > 4 * NSYM:
            self.x, self.r, self.q = self.x[keep:], self.r[keep:], self.q[keep:]
            self.P, self.metric = self.P[keep:], self.metric[keep:]
            self.base += keep

    def _angle(self, index):
        value = self.P[index - self.base]
        if self.fixed:
            return cordic_angle(value.real, value.imag)
        return float(np.angle(value) / (2 * np.pi))

    # OSCILLATOR AND WINDOW
    def _advance(self, count, emit):
        start = self.n
        if (self.mode == TRACK and not self.lost) or (self.mode == WAIT and self.p > SEARCH_END):
            self.region.append((start, self.p, count))
        if emit:
            x = self.x[start - self.base:start - self.base + count]
            if self.fixed:
                phase = (self.phase + self.increment * np.arange(count, dtype=np.int64)) & 0xFFFFFFFF
                cos, sin_neg = rotator(phase)
                cos, sin_neg = cos[:, None], sin_neg[:, None]
                a, b = x.real.astype(np.int64), x.imag.astype(np.int64)
                re = saturate(round_shift(a * cos - b * sin_neg, 15), 13)
                im = saturate(round_shift(b * cos + a * sin_neg, 15), 13)
                y = re + 1j * im
            else:
                phase = self.phase + self.increment * np.arange(count)
                y = x * np.exp(-2j * np.pi * phase)[:, None]
            self.buffer.append(y)
        if self.fixed:
            self.phase = (self.phase + self.increment * count) & 0xFFFFFFFF
        else:
            self.phase = (self.phase + self.increment * count) % 1.0
        self.n += count
        if self.mode != ACQ:
            self.p += count

    def _set_frequency(self, value):
        self.f_applied = value
        if self.fixed:
            self.increment = (value << 5) & 0xFFFFFFFF
        else:
            self.increment = value / NFFT

    # DECISIONS
    def _acq_restart(self, start):
        self.acq_next = start                       # next sample to scan
        self.acq_floor = METRIC_ONES if self.fixed else np.inf
        self.acq_best = None
        self.acq_best_metric = 0
        self.acq_fallen = False

    def _acq_scan(self):
        """Scan the search up to acq_end and return the sample to lock on, or None."""
        # r is the input / 8 and q is divided by 4 in fixed point
        level = ACQ_LEVEL if self.fixed else ACQ_LEVEL * 256.0
        for n in range(self.acq_next, self.acq_end + 1):
            metric = self.metric[n - self.base]
            if self.fixed:
                metric = int(metric)
            half = metric >> 1 if self.fixed else metric / 2
            if metric >= level and self.acq_floor <= half and \
                    (self.acq_best is None or metric > self.acq_best_metric):
                self.acq_best, self.acq_best_metric, self.acq_fallen = n, metric, False
            elif self.acq_best is not None:
                best_half = self.acq_best_metric >> 1 if self.fixed else self.acq_best_metric / 2
                if metric <= best_half:
                    self.acq_fallen = True
            self.acq_floor = min(self.acq_floor, metric)
        self.acq_next = self.acq_end + 1
        best = self.acq_best
        if best is not None and self.acq_fallen and self.acq_end - best >= ACQ_STAND:
            return best
        if best is not None and not self.acq_fallen and self.acq_end - best >= ACQ_DROP:
            self.events.append((self.acq_end, "drop", best))
            self._acq_restart(self.acq_next)
        return None

    def _lock(self, end, peak):
        theta = self._angle(peak)
        self.p = (BACKOFF + end - peak) % NSYM
        self.mode = WAIT
        self.f_track = theta
        self._set_frequency(theta)
        self.err_sum = self.err_count = self.bad = self.nosync = 0
        self.synced = False
        self.pending = None
        self.region = []
        self.events.append((end, "lock", self.p))
        self.events.append((end, "relock", self.seq))     # count of the first symbol after the lock

    def _unlock(self, end, reason):
        self.mode = ACQ
        self.acq_end = end + NSYM
        self._acq_restart(end + 1)
        self.synced = False
        self.pending = None
        self.lost = None
        self.events.append((end, "unlock", reason))

    def _search_end(self):
        end = self.n - 1
        index = np.concatenate([np.arange(n, n + c) for n, p, c in self.region])
        position = np.concatenate([np.arange(p, p + c) for n, p, c in self.region])
        position = np.where(position > SEARCH_END, position - NSYM, position)
        self.region = []
        best = int(np.argmax(self.metric[index - self.base]))
        error = int(position[best]) - EXPECTED
        theta = self._angle(index[best])
        if self.fixed:
            diff = int(wrap(theta - self.f_track, 16))
            self.f_track = int(np.clip(self.f_track + ((diff + 8) >> FREQ_SHIFT), -32768, 32767))
        else:
            diff = (theta - self.f_track + 0.5) % 1.0 - 0.5
            self.f_track = float(np.clip(self.f_track + diff / 16, -0.5, 0.5))
        self.events.append((end, "peak", error))
        self.err_sum = int(np.clip(self.err_sum + np.sign(error), -1023, 1023))
        self.err_count = min(self.err_count + 1, 1023)
        self.bad = self.bad + 1 if abs(error) >= LOSS_ERROR else 0
        if self.bad >= LOSS_COUNT:
            self.lost = "error"
        elif self.nosync >= NOSYNC_LIMIT:
            self.lost = "nosync"

    def _boundary(self, out):
        end = self.n - 1
        if self.mode == WAIT:
            self.mode = TRACK
            self.p = 0
            return
        symbol = np.concatenate(self.buffer).T
        self.buffer = []
        out.append((self.seq, symbol))
        self.seq = (self.seq + 1) & 255
        self.nosync = min(self.nosync + 1, 511)
        if self.lost:
            self._unlock(end, self.lost)
            return

        if self.pending is not None:
            sync_seq, sync_n = self.pending
            distance = (self.seq - sync_seq) & 255
            if distance == SYNC_DELAY:
                self.pending = None
                self.synced = True
                self.frame_len = sync_n + 2
                first = self.frame_len if self.frame_len >= SYNC_DELAY else 2 * self.frame_len
                self.next_t1 = (sync_seq + first) & 255
                self.nosync = 0
                self.events.append((end, "sync", sync_seq))
            elif not 1 <= distance < SYNC_DELAY:
                self.pending = None
                self.events.append((end, "sync_dropped", sync_seq))

        step = 0
        if self.synced and self.seq == self.next_t1:
            if 2 * self.err_sum > self.err_count:
                step = 1
            elif 2 * self.err_sum < -self.err_count:
                step = -1
            self.err_sum = self.err_count = 0
            self._set_frequency(self.f_track)
            self.next_t1 = (self.next_t1 + self.frame_len) & 255
            self.events.append((end, "update", (self.seq, step, self.f_applied)))
        self.p = -step

    # API
    def sync(self, seq, n):
        """Frame found by the estimator: T1 had symbol count seq, frame has n data symbols."""
        if self.mode == TRACK:
            self.pending = (seq & 255, n & 63)

    def feed(self, samples):
        self._append(samples)
        total = self.base + len(self.x)
        out = []
        while self.n < total:
            if self.mode == ACQ:
                count = min(self.acq_end + 1, total) - self.n
                self._advance(count, False)
                if self.n == self.acq_end + 1:
                    peak = self._acq_scan()
                    if peak is None:
                        self.events.append((self.acq_end, "extend", self.acq_best))
                        self.acq_end += ACQ_STEP
                    else:
                        self._lock(self.acq_end, peak)
                continue
            if self.p < NCP:
                target = NCP - 1
            elif self.p <= SEARCH_END:
                target = SEARCH_END
            else:
                target = NSYM - 1
            emit = self.mode == TRACK and self.p >= NCP
            if emit and self.p == NCP:
                self.starts[self.seq] = self.n
            count = min(target - self.p + 1, total - self.n)
            self._advance(count, emit)
            if self.p != target + 1:
                break
            if target == SEARCH_END and self.mode == TRACK:
                self._search_end()
            elif target == NSYM - 1:
                self._boundary(out)
        self._trim()
        return out
