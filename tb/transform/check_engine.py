import sys
import pathlib

import numpy as np

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2]))
from model import fft  # noqa: E402

STREAMS = 3
SYMBOL = fft.NFFT
PREFIX = 512


class Stimulus:
    def __init__(self, cycles, rng):
        self.rng = rng
        self.valid = np.zeros((cycles, STREAMS), dtype=np.int64)
        self.first = np.zeros((cycles, STREAMS), dtype=np.int64)
        self.i = np.zeros((cycles, STREAMS), dtype=np.int64)
        self.q = np.zeros((cycles, STREAMS), dtype=np.int64)
        self.tag = np.zeros((cycles, STREAMS), dtype=np.int64)
        self.rst = np.zeros((cycles, STREAMS), dtype=np.int64)
        self.mark = np.zeros(cycles, dtype=np.int64)
        self.symbols = []
        self.seq = [0] * STREAMS

    def symbol(self, stream, times, phase, level=400.0):
        x = np.clip(np.round(self.rng.normal(0, level, (2, SYMBOL))), -4096, 4095)
        tag = (stream << 8) | (self.seq[stream] & 0xFF)
        self.seq[stream] += 1
        for k, t in enumerate(times):
            assert self.valid[t, stream] == 0
            self.valid[t, stream] = 1
            self.first[t, stream] = int(k == 0)
            self.i[t, stream] = x[0, k]
            self.q[t, stream] = x[1, k]
            self.tag[t, stream] = tag
        self.symbols.append(dict(stream=stream, tag=tag, data=x[0] + 1j * x[1], first=int(times[0]),
                                 last=int(times[-1]), phase=phase, affected=False))
        return self.symbols[-1]

    def write(self, path):
        cols = []
        for s in range(STREAMS):
            cols += [self.valid[:, s], self.first[:, s], self.i[:, s], self.q[:, s], self.tag[:, s],
                     self.rst[:, s]]
        cols.append(self.mark)
        table = np.stack(cols, 1)
        np.savetxt(path, table, fmt='%d')


def paced(start, interval, count):
    return np.floor(start + interval * np.arange(count)).astype(np.int64)


def build(rng):
    stim = Stimulus(400000, rng)
    t = 100

    # in step, one sample per 5 cycles (112 MHz)
    for k in range(4):
        for s in range(STREAMS):
            stim.symbol(s, paced(t + k * 5 * (SYMBOL + PREFIX), 5, SYMBOL), 'step112')
    t += 4 * 5 * (SYMBOL + PREFIX) + 9000
    stim.mark[t] = 1
    t += 10

    # in step, one sample per 4 cycles, converter 5 ppm fast (89.6 MHz)
    interval = 4 * (1 - 5e-6)
    for k in range(4):
        for s in range(STREAMS):
            stim.symbol(s, paced(t + k * interval * (SYMBOL + PREFIX), interval, SYMBOL), 'step90')
    t = int(t + 4 * interval * (SYMBOL + PREFIX)) + 9000
    stim.mark[t] = 1
    t += 10

    # sector resets: stream 1 in flight, stream 2 while waiting
    period = 4 * (SYMBOL + PREFIX)
    reset_symbols = {}
    for k in range(4):
        for s in range(STREAMS):
            reset_symbols[(s, k)] = stim.symbol(s, paced(t + k * period, 4, SYMBOL), 'reset')
    done = reset_symbols[(1, 1)]['last']
    stim.rst[done + 3000:done + 3050, 1] = 1
    reset_symbols[(1, 1)]['affected'] = True
    reset_symbols[(1, 2)]['affected'] = True
    done = reset_symbols[(2, 2)]['last']
    stim.rst[done + 100:done + 104, 2] = 1
    reset_symbols[(2, 2)]['affected'] = True
    t += 4 * period + 9000
    stim.mark[t] = 1
    t += 10

    # bursts at one sample per cycle overflow the buffers
    for k in range(4):
        for s in range(STREAMS):
            stim.symbol(s, np.arange(t + k * SYMBOL, t + (k + 1) * SYMBOL), 'burst')
    t += 4 * SYMBOL + 16000
    stim.mark[t] = 1
    t += 10

    # stream 0 alone, reset 1 to 5 cycles after its last sample, which covers
    # the cycle in which the engine chooses it
    for k in range(1, 6):
        sym = stim.symbol(0, paced(t, 4, SYMBOL), 'sweep')
        sym['affected'] = True
        stim.rst[sym['last'] + k:sym['last'] + k + 3, 0] = 1
        t += 4 * (SYMBOL + PREFIX)
    # stream 2: a first sample on the last reset cycle is refused, one on the
    # first cycle after the reset is taken
    t += 2000
    stim.rst[t - 10:t, 2] = 1
    stim.symbol(2, paced(t - 1, 4, SYMBOL), 'sweep')['affected'] = True
    t += 4 * (SYMBOL + PREFIX)
    stim.rst[t - 10:t, 2] = 1
    stim.symbol(2, paced(t, 4, SYMBOL), 'after_reset')
    t += 4 * (SYMBOL + PREFIX) + 9000
    stim.mark[t] = 1
    t += 10

    # independent streams with random gaps
    for s in range(STREAMS):
        start = t + int(rng.integers(0, 3000))
        for k in range(5):
            gaps = rng.geometric(0.3, SYMBOL)
            times = start + np.cumsum(gaps)
            stim.symbol(s, times, 'random', level=900.0)
            start = int(times[-1]) + int(rng.integers(1, 3000))
    return stim


def parse(path):
    bins, marks = [], []
    for line in pathlib.Path(path).read_text().splitlines():
        f = line.split()
        if f[0] == 'B':
            bins.append([int(v) for v in f[1:]])
        elif f[0] == 'M':
            marks.append([int(v) for v in f[1:]])
        else:
            raise ValueError(f'unparsed line: {line}')
    return np.array(bins, dtype=np.int64).reshape(-1, 8), np.array(marks, dtype=np.int64).reshape(-1, 11)


def check(stim, bins, marks):
    failures = []
    transforms = []
    current = None
    for row in bins:
        if row[1]:
            if current is not None:
                transforms.append(current)
            current = dict(rows=[row], last=False)
        elif current is None:
            failures.append(f'bin without a first at cycle {row[0]}')
            continue
        else:
            current['rows'].append(row)
        if row[2]:
            current['last'] = True
            transforms.append(current)
            current = None
    if current is not None:
        transforms.append(current)

    by_key = {(sym['stream'], sym['tag']): sym for sym in stim.symbols}
    index = fft.output_index()
    seen = {}
    for tr in transforms:
        rows = np.array(tr['rows'])
        key = (int(rows[0, 7]), int(rows[0, 6]))
        sym = by_key.get(key)
        if sym is None:
            failures.append(f'transform with unknown stream/tag {key}')
            continue
        if np.any(rows[:, 7] != key[0]) or np.any(rows[:, 6] != key[1]):
            failures.append(f'{key}: stream or tag changes inside a transform')
        n = len(rows)
        complete = tr['last'] and n == SYMBOL
        if tr['last'] and n != SYMBOL:
            failures.append(f'{key}: last after {n} bins')
        if not complete and not sym['affected']:
            failures.append(f'{key}: cut short after {n} bins without a reset')
        expected = fft.engine_bins(sym['data'])[1][:n]
        if np.any(rows[:, 3] != index[:n]):
            failures.append(f'{key}: index order')
        bad = np.flatnonzero((rows[:, 4] != expected.real) | (rows[:, 5] != expected.imag))
        if len(bad):
            failures.append(f'{key}: {len(bad)} bins differ from the model, first at {bad[0]}')
        if np.any(np.diff(rows[:, 0]) != 1):
            failures.append(f'{key}: gap inside the bin stream')
        if complete:
            if key in seen:
                failures.append(f'{key}: transformed twice')
            seen[key] = int(rows[-1, 0])

    final = marks[-1]
    overflow = final[4:7]
    drops = final[7:10]
    missing = [0, 0, 0]
    for sym in stim.symbols:
        key = (sym['stream'], sym['tag'])
        if key not in seen and not sym['affected']:
            missing[sym['stream']] += 1
            if sym['phase'] != 'burst':
                failures.append(f'{key} ({sym["phase"]}): no transform')
    if list(overflow) != missing:
        failures.append(f'overflow counts {list(overflow)} against missing symbols {missing}')
    if list(drops) != [5, 1, 1]:
        failures.append(f'drop counts {list(drops)}, expected [5, 1, 1]')
    sweep = [s for s in stim.symbols if s['phase'] == 'sweep']
    if any((s['stream'], s['tag']) in seen for s in sweep):
        failures.append('a symbol reset in the sweep was transformed')
    if final[10] != 0:
        failures.append('frame error')
    if sum(missing) == 0:
        failures.append('the burst phase overflowed nothing')

    # bounds derived in the transform specification, plus a few cycles
    report = {}
    limits = {'step112': (2360, 8300), 'step90': (2565, 8300)}
    for phase, mark in (('step112', marks[0]), ('step90', marks[1])):
        late = [seen[(s['stream'], s['tag'])] - s['last'] for s in stim.symbols
                if s['phase'] == phase and (s['stream'], s['tag']) in seen]
        water = [int(v) for v in mark[1:4]]
        report[phase] = (max(late), water)
        if max(water) > limits[phase][0]:
            failures.append(f'{phase}: high-water mark {max(water)} above {limits[phase][0]}')
        if max(late) > limits[phase][1]:
            failures.append(f'{phase}: latency {max(late)} above {limits[phase][1]}')
    return failures, report


def main():
    stim_path, resp_path = sys.argv[1], sys.argv[2]
    rng = np.random.default_rng(int(sys.argv[3]) if len(sys.argv) > 3 else 11)
    stim = build(rng)
    if resp_path == '-':
        stim.write(stim_path)
        return 0
    bins, marks = parse(resp_path)
    if len(marks) < 6:
        print(f'check_engine: expected 6 monitor dumps, got {len(marks)}')
        return 1
    failures, report = check(stim, bins, marks)
    for phase, (late, water) in report.items():
        print(f'check_engine: {phase}: last sample to last bin at most {late} cycles, '
              f'high-water marks {water}')
    print(f'check_engine: overflow {marks[-1][4:7].tolist()}, drops {marks[-1][7:10].tolist()}')
    for line in failures:
        print('FAIL', line)
    print(f'check_engine: {len(stim.symbols)} symbols, {len(failures)} failures')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
