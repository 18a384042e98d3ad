"""Check the converter model's pins against model/converter.py."""
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model import converter  # noqa: E402


def main(rows_path, hex_path, log_path):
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


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:4]))
