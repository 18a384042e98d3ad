"""Check the converter model's pins against model/converter.py."""
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model import converter  # noqa: E402


def words(rows_path, hex_path, log_path):
    rows = np.loadtxt(rows_path, dtype=np.uint8, ndmin=2)
    sent = [int(line, 16) for line in Path(hex_path).read_text().split()]
    ch0_sent = converter.to_signed12(np.array([w >> 12 for w in sent]))
    ch1_sent = converter.to_signed12(np.array([w & 0xFFF for w in sent]))
    # a row per edge is a row per bit; expand to half bits for the ideal capture
    halves = np.repeat(rows, 2, axis=0)
    halves[1::2, 0] = 1 - halves[1::2, 0]
    ch0, ch1 = converter.capture(halves)
    pattern = int(converter.to_signed12(np.array([converter.TRAIN_PATTERN]))[0])
    is_pattern = (ch0 == pattern) & (ch1 == pattern)
    failures = []
    begin = np.flatnonzero(is_pattern)
    start = np.flatnonzero(~is_pattern[begin[0]:]) + begin[0] if len(begin) else []
    if len(start) == 0:
        failures.append("no data word after the pattern")
    else:
        first = start[0]
        data0, data1 = ch0[first:first + len(sent)], ch1[first:first + len(sent)]
        if len(data0) != len(sent) or not (np.array_equal(data0, ch0_sent) and np.array_equal(data1, ch1_sent)):
            failures.append("captured words differ from the file")
    text = Path(log_path).read_text()
    spread = [float(v) for v in text.split("edge spacing from ")[1].split()[0:3:2]]
    nominal = 1.0e6 / 537.6                      # one bit clock edge per bit
    ppm = [(nominal / v - 1.0) * 1e6 for v in spread]
    print(f"converter model: {len(ch0)} words, {first if len(start) else 0} before the data, clock from {min(ppm):+.1f} to {max(ppm):+.1f} ppm")
    if not (min(ppm) < 20.0 and max(ppm) > 60.0):
        failures.append("clock offset and drift not seen")
    for text in failures:
        print("FAIL:", text)
    print(f"{1 - min(1, len(failures))} passed, {min(1, len(failures))} failed")
    return 1 if failures else 0


# FAULTS
# A faulted run is compared with the clean run of the same file and bench,
# whose bit timing it must keep. Times are in fs.

BIT_FS = 1.0e9 / 537.6
SLACK_FS = 1000                               # events are printed in whole ps
PINS = ("dco", "fco", "lane 0", "lane 1", "lane 2", "lane 3")
PATTERN_LANES = [int(b) for b in "111000"]


class Run:
    def __init__(self, prefix):
        table = np.loadtxt(f"{prefix}.changes", dtype=np.int64, ndmin=2)
        if table.shape[1] != 7 or len(table) == 0:
            raise ValueError(f"{prefix}.changes: no pin changes")
        # keep the last state of each time, then only real changes
        last = np.append(table[1:, 0] != table[:-1, 0], True)
        table = table[last]
        moved = np.any(table[:, 1:] != np.vstack([np.zeros((1, 6), np.int64), table[:-1, 1:]]), axis=1)
        self.times = table[moved, 0]
        self.states = table[moved, 1:]
        self.sent = np.loadtxt(f"{prefix}.sent", dtype=np.int64, ndmin=1)
        self.events = []
        self.requests = None
        for line in Path(f"{prefix}.log").read_text().splitlines():
            if line.startswith("EVENT"):
                fields = line.split()
                if len(fields) < 4 or not fields[1].isdigit() or not fields[3].isdigit():
                    raise ValueError(f"unparsed event line: {line}")
                self.events.append((int(fields[1]) * 1000, fields[2], int(fields[3]), fields[4:]))
            elif line.startswith("pattern requests "):
                self.requests = int(line.split()[2])
        if self.requests is None:
            raise ValueError(f"{prefix}.log: no pattern request count")

    def changes(self, pin, begin=-1, end=None):
        """(time, value) of every change of one pin in [begin, end)."""
        before = np.concatenate([[0], self.states[:-1, pin]])
        keep = self.states[:, pin] != before
        keep &= self.times >= begin
        if end is not None:
            keep &= self.times < end
        return self.times[keep], self.states[keep, pin]

    def at(self, times):
        index = np.searchsorted(self.times, times, side="right") - 1
        states = self.states[np.maximum(index, 0)].copy()
        states[index < 0] = 0
        return states


def same_changes(clean, fault, pin, begin=-1, end=None):
    a, b = clean.changes(pin, begin, end), fault.changes(pin, begin, end)
    return len(a[0]) == len(b[0]) and np.array_equal(a[0], b[0]) and np.array_equal(a[1], b[1])


def bit_grid(clean):
    """Bit starts and bit centres of the clean run, from its DCO edges."""
    edges = clean.changes(0)[0]
    fco_times, fco_values = clean.changes(1)
    start = fco_times[fco_values == 1][0]
    edges = edges[edges > start]
    starts = np.zeros(len(edges) + 1, dtype=np.int64)
    starts[0] = start
    for n, edge in enumerate(edges):
        starts[n + 1] = 2 * edge - starts[n]
    return starts[:-1], edges


def parse_fault(text):
    name, _, value = text.partition("=")
    kind = name.rstrip("0123456789")
    fields = value.split(":")
    shapes = {"clock_stop": (float, float), "dco_stop": (float, float), "dco_skip": (float,),
              "lane_errors": (int, float, int), "lane_slip": (int, float), "lane_lag": (int, int, int)}
    if kind not in shapes or len(fields) != len(shapes[kind]) or name == kind:
        raise ValueError(f"unknown fault {text}")
    return kind, int(name[len(kind):]), [cast(field) for cast, field in zip(shapes[kind], fields)]


def check_fault(clean_prefix, fault_prefix, fault_text, retrain):
    clean, fault = Run(clean_prefix), Run(fault_prefix)
    kind, index, values = parse_fault(fault_text)
    failures = []

    def need(ok, text):
        if not ok:
            failures.append(text)
        return ok

    starts, centres = bit_grid(clean)
    start_set = set(starts.tolist())
    word_starts = starts[::6]
    word_fs = 6 * BIT_FS * 1.0002
    cycle_fs = 2 * BIT_FS * 1.0002
    bit_fs = BIT_FS * 1.0002
    clean_bits, fault_bits = clean.at(centres), fault.at(centres)
    rises = clean.changes(0)[0][clean.changes(0)[1] == 1]

    def on_grid(times, grid):
        near = np.searchsorted(grid, times)
        return all(any(abs(int(grid[n]) - int(t)) <= SLACK_FS for n in (m - 1, m) if 0 <= n < len(grid))
                   for t, m in zip(np.atleast_1d(times), np.atleast_1d(near)))

    def grid_index(grid, time):
        return int(np.argmin(np.abs(grid - time)))

    def snap(grid, time):
        return int(grid[grid_index(grid, time)])

    # the clean run must itself lie on its bit grid
    for pin in range(1, 6):
        need(set(clean.changes(pin)[0].tolist()) <= start_set, f"clean {PINS[pin]} changes off the bit grid")
    fco_rises = clean.changes(1)[0][clean.changes(1)[1] == 1]
    need(np.array_equal(fco_rises, word_starts[:len(fco_rises)]), "clean frame clock off the word grid")
    need(np.all(clean.sent > 0), "clean run left samples unsent")
    need(clean.requests == 1, "clean run has more than one pattern request")

    names = {"clock_stop": ["clock_stop", "clock_start"], "dco_stop": ["dco_stop", "dco_start"],
             "dco_skip": ["dco_skip"], "lane_errors": ["lane_errors"], "lane_slip": ["lane_slip"],
             "lane_lag": []}[kind]
    need(not clean.events, "events in the clean run")
    got = [event[1] for event in fault.events]
    if not need(got == names and all(event[2] == index for event in fault.events),
                f"events {got} for converter {[event[2] for event in fault.events]}, expected {names} for {index}"):
        return report(failures)
    times = [event[0] for event in fault.events]
    at_fs = values[1 if kind in ("lane_errors", "lane_slip") else 0] * 1.0e9
    sent_same = np.array_equal(clean.sent, fault.sent)

    if kind == "lane_lag":
        need(sent_same, "send times differ")
        for pin in (0, 1):
            need(same_changes(clean, fault, pin), f"{PINS[pin]} differs")
        for lane, lag in enumerate([0] + values):
            pin, delay = 2 + lane, 3 + lag
            need(set(fault.changes(pin)[0].tolist()) <= start_set, f"{PINS[pin]} changes off the bit grid")
            a, b = clean_bits[:, pin], fault_bits[:, pin]
            need(np.array_equal(a[:-delay], b[delay:]) and not b[:delay].any(),
                 f"{PINS[pin]} is not {delay} bits late")
        print(f"lane lag: lanes 1 to 3 late against lane 0 by {values} bits")
        return report(failures)

    if kind == "clock_stop":
        begin, end = times
        length = values[1] * 1.0e9
        need(at_fs - SLACK_FS <= begin < at_fs + word_fs, f"stop at {begin} fs for {at_fs:.0f} fs")
        need(on_grid([begin, end], word_starts), "stop or return off a word boundary")
        begin, end = snap(word_starts, begin), snap(word_starts, end)
        need(length - SLACK_FS <= end - begin < length + word_fs, f"clocks held {end - begin} fs for {length:.0f} fs")
        for pin in range(6):
            need(same_changes(clean, fault, pin, end=begin), f"{PINS[pin]} differs before the stop")
        held = fault.times[(fault.times > begin) & (fault.times < end)]
        need(len(held) == 0, f"{len(held)} pin changes while stopped")
        need(not np.any(fault.at([begin])[0]), "a pin not low while stopped")
        for pin in (0, 1):
            need(same_changes(clean, fault, pin, begin=end), f"{PINS[pin]} differs after the return")
        after = fault.times[fault.times >= end]
        need(set(after.tolist()) <= start_set | set(clean.changes(0)[0].tolist()), "pin changes off the bit grid after the return")
        # words after the return are the clean run's words or the pattern
        first_word = grid_index(word_starts, end)
        pattern_words = []
        for word in range(first_word, len(word_starts) - 1):
            bits = slice(6 * word, 6 * word + 6)
            a, b = clean_bits[bits, 2:], fault_bits[bits, 2:]
            if np.array_equal(a, b):
                continue
            if np.all(b == np.array(PATTERN_LANES)[:, None]):
                pattern_words.append(word)
            else:
                need(False, f"word {word} after the return is neither the file word nor the pattern")
                break
        # lane changes must match outside one block of pattern words
        if pattern_words:
            need(pattern_words == list(range(pattern_words[0], pattern_words[-1] + 1)), "pattern words not in one block")
            windows = [(end + 1, word_starts[pattern_words[0]]), (word_starts[pattern_words[-1] + 1] + 1, None)]
        else:
            windows = [(end + 1, None)]
        need(np.array_equal(fault.at([end]), clean.at([end])), "pins differ at the return")
        for pin in range(2, 6):
            need(all(same_changes(clean, fault, pin, low, high) for low, high in windows),
                 f"{PINS[pin]} differs after the return")
        if retrain:
            need(len(pattern_words) > 0, "no pattern word after the retrain")
            need(fault.requests == 2, f"{fault.requests} pattern requests, expected 2")
        else:
            need(not pattern_words, "pattern words without a retrain")
            need(fault.requests == 1, f"{fault.requests} pattern requests, expected 1")
        # sent_ps is in whole ps, the word ends of the grid in fs
        ends = clean.sent * 1000
        replaced = np.zeros(len(ends), dtype=bool)
        for word in pattern_words:
            replaced |= np.abs(ends - word_starts[word + 1]) <= SLACK_FS
        stopped = (ends > begin + SLACK_FS) & (ends <= end + SLACK_FS)
        expect_zero = stopped | replaced
        need(np.count_nonzero(stopped) > 0, "no file word fell in the stop")
        need(np.array_equal(fault.sent == 0, expect_zero), "unsent samples differ from the words stopped or replaced")
        need(np.array_equal(fault.sent[~expect_zero], clean.sent[~expect_zero]), "send times of the words sent differ")
        print(f"clock stop: held {(end - begin) / 1e9:.6f} us, {np.count_nonzero(expect_zero)} samples not sent, "
              f"{len(pattern_words)} pattern words after the return")

    elif kind in ("dco_stop", "dco_skip"):
        for pin in range(1, 6):
            need(same_changes(clean, fault, pin), f"{PINS[pin]} differs")
        need(sent_same, "send times differ")
        begin = times[0]
        need(at_fs - SLACK_FS <= begin < at_fs + cycle_fs, f"{kind} at {begin} fs for {at_fs:.0f} fs")
        need(on_grid([begin], rises), f"{kind} not on a DCO rising edge")
        begin = snap(rises, begin)
        clean_edges, clean_levels = clean.changes(0)
        fault_edges, fault_levels = fault.changes(0)
        if kind == "dco_stop":
            end = times[1]
            length = values[1] * 1.0e9
            need(on_grid([end], rises), "DCO return not on a rising edge")
            end = snap(rises, end)
            need(length - SLACK_FS <= end - begin < length + cycle_fs, f"DCO held {end - begin} fs for {length:.0f} fs")
            first = grid_index(clean_edges, begin)
            last = grid_index(clean_edges, end)
        else:
            first = grid_index(clean_edges, begin)
            last = first + 2
        removed = set(range(first, last))
        keep = np.array([n not in removed for n in range(len(clean_edges))])
        need(np.array_equal(fault_edges, clean_edges[keep]) and np.array_equal(fault_levels, clean_levels[keep]),
             "DCO edges other than the ones left out differ")
        need(len(clean_edges) - len(fault_edges) == len(removed), f"{len(clean_edges) - len(fault_edges)} DCO edges missing")
        need(not fault.at([begin])[0][0], "DCO not low")
        print(f"{kind}: {len(removed)} DCO edges left out from {begin / 1e9:.6f} us")

    else:
        lane = values[0]
        pin = 2 + lane
        begin = times[0]
        need(fault.events[0][3] == ([str(lane), str(values[2])] if kind == "lane_errors" else [str(lane)]),
             f"event detail {fault.events[0][3]}")
        need(at_fs - SLACK_FS <= begin < at_fs + bit_fs, f"{kind} at {begin} fs for {at_fs:.0f} fs")
        need(on_grid([begin], starts), f"{kind} not at a bit start")
        begin = snap(starts, begin)
        need(sent_same, "send times differ")
        for other in range(6):
            if other != pin:
                need(same_changes(clean, fault, other), f"{PINS[other]} differs")
        need(set(fault.changes(pin)[0].tolist()) <= start_set, f"{PINS[pin]} changes off the bit grid")
        first = grid_index(starts, begin)
        a, b = clean_bits[:, pin], fault_bits[:, pin]
        if kind == "lane_errors":
            flipped = np.flatnonzero(a != b)
            need(np.array_equal(flipped, np.arange(first, first + values[2])),
                 f"{len(flipped)} bits inverted from bit {flipped[0] if len(flipped) else None}, expected {values[2]} from bit {first}")
            print(f"lane errors: {len(flipped)} bits inverted on lane {lane} from {begin / 1e9:.6f} us")
        else:
            need(np.array_equal(a[:first], b[:first]), f"{PINS[pin]} differs before the slip")
            need(np.array_equal(a[first - 1:-1], b[first:]), f"{PINS[pin]} is not one bit late after the slip")
            need(np.any(a[first - 1:-1] != a[first:]), "slip not visible in the data")
            print(f"lane slip: lane {lane} one bit late from bit {first} at {begin / 1e9:.6f} us")
    return report(failures)


def report(failures):
    for text in failures:
        print("FAIL:", text)
    print(f"{1 - min(1, len(failures))} passed, {min(1, len(failures))} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    if len(sys.argv) > 1 and sys.argv[1] == "fault":
        sys.exit(check_fault(sys.argv[2], sys.argv[3], sys.argv[4], "--retrain" in sys.argv[5:]))
    sys.exit(words(*sys.argv[1:4]))
