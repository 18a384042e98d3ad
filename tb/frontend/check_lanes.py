import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_frontend import PATTERN, read_segments, segments, stimulus  # noqa: E402

TAIL_WORDS = 24                    # words still in the lanes and the gearbox when the bench stops


def lane_fields(pairs):
    """The four 6-bit lane words of each pair, lane 0 to 3."""
    code = np.asarray(pairs, dtype=np.int64) & 0xFFF
    return np.stack([code[:, 0] >> 6, code[:, 0] & 63, code[:, 1] >> 6, code[:, 1] & 63], axis=1)


def lane_sources(captured, stim):
    """For each lane, the offset from lane 0's sample of the stimulus sample it was taken from."""
    lanes, sent = lane_fields(captured), lane_fields(stim)
    reference = {tuple(sent[k:k + 8, 0]): k for k in range(len(sent) - 8)}
    for j in range(len(lanes) - 108):
        start = reference.get(tuple(lanes[j:j + 8, 0]))
        if start is None or start < 3:
            continue
        found = []
        for lane in range(4):
            match = [d for d in range(-3, 4)
                     if start + d + 100 <= len(sent)
                     and np.array_equal(lanes[j:j + 100, lane], sent[start + d:start + d + 100, lane])]
            found.append(match[0] if match else None)
        return found
    return None


def check(captured, words):
    ch0, ch1 = stimulus(words)
    stim = np.stack([ch0, ch1], axis=1)
    ok = True

    pattern = (captured == PATTERN).all(axis=1)
    lead = int(np.argmin(pattern)) if not pattern.all() else len(captured)
    runs, other = segments(captured[lead:], stim)
    print("capture: %d pairs, %d pattern pairs first, runs (index after them, length, stimulus index): %s"
          % (len(captured), lead, runs))
    if lead == len(captured):
        print("FAIL lanes: no pair after the pattern pairs")
        return False
    if len(runs) != 1 or other:
        print("FAIL lanes: %d matching runs and %d other pairs after the pattern, expected one run alone"
              % (len(runs), len(other)))
        sources = lane_sources(captured[lead:], stim)
        if sources:
            print("lanes: each lane taken from sample %s against lane 0's" % sources)
        ok = False
    elif runs[0][0] != 0 or runs[0][2] + runs[0][1] < words - TAIL_WORDS:
        print("FAIL lanes: the run starts %d pairs after the pattern and ends at stimulus %d of %d"
              % (runs[0][0], runs[0][2] + runs[0][1], words))
        ok = False
    if ok:
        print("PASS lanes: %d pattern pairs, then %d pairs bit-exact from stimulus %d"
              % (lead, runs[0][1], runs[0][2]))
    return ok


def mixed(words, lane):
    """A capture with one lane taken from the next sample, which check must refuse."""
    ch0, ch1 = stimulus(words)
    stim = np.stack([ch0, ch1], axis=1)
    fields = lane_fields(stim[100:words - 8])
    fields[:, lane] = lane_fields(stim[101:words - 7])[:, lane]
    code = np.stack([(fields[:, 0] << 6) | fields[:, 1], (fields[:, 2] << 6) | fields[:, 3]], axis=1)
    data = np.where(code >= 2048, code - 4096, code)
    return np.concatenate([np.full((40, 2), PATTERN, dtype=np.int64), data])


if __name__ == "__main__":
    mode, words = sys.argv[1], int(sys.argv[2])
    if mode == "mixed":
        good = check(mixed(words, int(sys.argv[3])), words)
    else:
        good = check(np.concatenate(read_segments(Path(sys.argv[3]) / "cap.txt", 2)), words)
    sys.exit(0 if good else 1)
