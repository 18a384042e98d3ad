import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))
from model import link  # noqa: E402
from tb.link.cells import CellFormat  # noqa: E402

MASK64 = (1 << 64) - 1
BIT_NS = 1.86                  # one bit period at 537.6 Mb/s
LATENCY_US = 10.0              # cell FIFO and serialization budget
SETTLE_BITS = 20000            # latency figures skip this much link after a reset

# counter snapshot columns
SENT, DROP_SECTOR, DROP_FORMAT, DROP_LINK, CUT = 0, 3, 6, 7, 8
PROC_COUNTERS = range(0, 8)


def header_of(sector, number):
    return link.make_header(sector, sector, 2 + number % 8, number // 8)


def bin_word(header, index):
    value = ((header * 0x9E3779B97F4A7C15) & MASK64) ^ ((index * 0xC2B2AE3D27D4EB4F) & MASK64)
    return ((value >> 16) ^ value) & link.MASK48


def cell_words(cell_format, sector, number, index):
    """The cell as sent, from the stream words that the bench gave the framer."""
    header = header_of(sector, number)
    body = [bin_word(header, index * cell_format.body_words + n) for n in range(cell_format.body_words)]
    return cell_format.cell_from_words(header, index, index == link.CELLS_PER_SYMBOL - 1, body)


def load(out):
    rows = Path(out, "lanes.txt").read_text().split()
    if not rows or any(len(row) != 6 or set(row) - set("01") for row in rows):
        raise SystemExit("FAIL: lanes.txt is empty or has a malformed line")
    table = np.array([[int(c) for c in row] for row in rows], dtype=np.uint8)
    lanes = table[:, 4::-1].T.copy()                 # column 0 is lane 4
    clock = table[:, 5]
    events = [line.split() for line in Path(out, "events.txt").read_text().splitlines()]
    return lanes, clock, events


def read_events(events):
    expected, resets, snapshots, partial = {}, [], [], {}
    if not events or events[-1][0] != "E":
        raise SystemExit("FAIL: events.txt has no end record")
    for fields in events:
        kind = fields[0]
        if kind == "C":
            expected[(int(fields[1]), int(fields[2]), int(fields[3]))] = int(fields[5])
        elif kind == "R":
            resets.append((fields[1], int(fields[3])))
        elif kind == "P":
            partial[len(resets) - 1] = int(fields[1])
        elif kind == "K":
            values = [int(x) for x in fields[4:]]
            if len(values) != 9:
                raise SystemExit(f"FAIL: counter snapshot {' '.join(fields)}")
            snapshots.append((fields[1], np.array(values)))
        elif kind != "E":
            raise SystemExit(f"FAIL: unknown event line {' '.join(fields)}")
    if len(snapshots) != len(resets) + 1 or snapshots[-1][0] != "end":
        raise SystemExit("FAIL: every reset needs a counter snapshot, and one at the end")
    return expected, resets, snapshots, partial


def main(out, cell_format):
    lanes, clock, events = load(out)
    expected, resets, snapshots, partial = read_events(events)
    failures = []

    def check(ok, text):
        if not ok:
            failures.append(text)

    # RECEIVED CELLS
    parsed = cell_format.parse(lanes)
    received = {}
    for cell in parsed["cells"]:
        fields = link.header_fields(cell["header"])
        number = fields["frame"] * 8 + fields["symbol"] - 2
        key = (cell["sector"], number, cell["cell_index"])
        check(key not in received, f"cell {key} duplicated")
        check(key in expected, f"cell {key} was never completed by its source (stale or invented)")
        check(header_of(*key[:2]) == cell["header"], f"cell {key} header is not the source's")
        check(cell["sent"] == cell_words(cell_format, *key)[1:cell_format.crc_word], f"cell {key} payload differs")
        check(cell["last"] == (key[2] == link.CELLS_PER_SYMBOL - 1), f"cell {key} last flag wrong")
        received[key] = cell["bit"]
    for sector in range(3):
        keys = [k[1:] for k in sorted(received, key=received.get) if k[0] == sector]
        check(keys == sorted(keys), f"sector {sector} cells out of order")

    # COUNTERS PER RESET
    # Counts made after reset i show up in the next snapshot. A missing cell
    # belongs to the first reset after it was completed.
    missing = sorted(set(expected) - set(received), key=expected.get)
    owner = {}
    for key in missing:
        later = [i for i, (_, bit) in enumerate(resets) if bit >= expected[key]]
        check(later, f"cell {key} lost with no reset after it")
        if later:
            owner.setdefault(later[0], []).append(key)

    first = snapshots[0][1]
    check(first[DROP_SECTOR:].sum() == 0, f"drops before the first reset: {list(first)}")
    delta = []
    for i, (kind, _) in enumerate(resets):
        before, after = snapshots[i][1], snapshots[i + 1][1]
        base = before.copy()
        if kind == "proc":
            base[list(PROC_COUNTERS)] = 0
        if kind == "gear":
            base[CUT] = 0
        delta.append(after - base)

    for i, (kind, bit) in enumerate(resets):
        lost = len(owner.get(i, []))
        d = delta[i]
        tag = f"{kind} reset at bit {bit}"
        if kind == "gear":
            check(lost <= d[DROP_LINK] <= lost + 1, f"{tag}: {lost} cells lost, cnt_drop_link +{d[DROP_LINK]}")
            check(d[CUT] == 0, f"{tag}: cnt_cut +{d[CUT]}")
        elif kind == "format":
            check(lost == 0, f"{tag}: {lost} complete cells lost")
            check(d[DROP_FORMAT] == 4, f"{tag}: 4 stream errors made, cnt_drop_format +{d[DROP_FORMAT]}")
            check(d[DROP_LINK] == 0 and d[CUT] == 0, f"{tag}: link drops counted")
        elif kind == "pause":
            check(d[DROP_LINK] == lost, f"{tag}: {lost} cells lost, cnt_drop_link +{d[DROP_LINK]}")
            check(d[CUT] == 0, f"{tag}: cnt_cut +{d[CUT]}")
        elif kind == "proc":
            check(d[DROP_LINK] == 0, f"{tag}: cnt_drop_link +{d[DROP_LINK]}")
            check(d[CUT] <= 1 and d[CUT] <= lost, f"{tag}: {lost} cells lost, cnt_cut +{d[CUT]}")
        else:
            sector = int(kind[-1])
            want = 1 if partial.get(i) == sector else 0
            check(lost == 0, f"{tag}: {lost} complete cells lost")
            check(d[DROP_SECTOR + sector] == want,
                  f"{tag}: open cell {want}, cnt_drop_sector +{d[DROP_SECTOR + sector]}")
            check(d[DROP_LINK] == 0 and d[CUT] == 0, f"{tag}: link drops counted")
        if kind != "format":
            check(d[DROP_FORMAT] == 0, f"{tag}: cnt_drop_format +{d[DROP_FORMAT]}")

    # sent counts match the decoder, less cells sent just as a link reset hit
    sent = first[SENT:SENT + 3] + sum(d[SENT:SENT + 3] for d in delta)
    gear_resets = sum(kind == "gear" for kind, _ in resets)
    for sector in range(3):
        got = sum(1 for k in received if k[0] == sector)
        check(0 <= got - sent[sector] <= gear_resets, f"sector {sector}: {got} received, cnt_sent {sent[sector]}")

    # LATENCY
    cell_bits = cell_format.cell_groups * link.LANE_GROUP_BITS
    quiet = [k for k in received
             if all(not (bit - SETTLE_BITS < expected[k] < bit + SETTLE_BITS) for _, bit in resets)]
    check(quiet, "no cells away from resets")
    latency = max((received[k] + cell_bits - expected[k]) * BIT_NS / 1000 for k in quiet) if quiet else 0.0
    check(latency <= LATENCY_US, f"cell latency {latency:.2f} us over {LATENCY_US} us")

    # MODEL AGREEMENT
    # From the reset burst to the first reset the lanes must be exactly the
    # model's stream for the cells and idle gaps seen.
    check(parsed["locks"], "no alignment found")
    if parsed["locks"]:
        lock = parsed["locks"][0]
        first_reset = resets[0][1]
        segment = sorted((bit, key) for key, bit in received.items() if bit + cell_bits < first_reset)
        since, idle_before = link.ALIGN_BURST_RESET, []
        previous = lock + link.ALIGN_BURST_RESET * link.LANE_GROUP_BITS
        for bit, _ in segment:
            gap = (bit - previous) // link.LANE_GROUP_BITS
            previous = bit + cell_bits
            count = 0
            while gap > 0:
                if since >= link.ALIGN_PERIOD and gap >= link.ALIGN_BURST_PERIODIC:
                    since, gap = link.ALIGN_BURST_PERIODIC, gap - link.ALIGN_BURST_PERIODIC
                else:
                    since, gap, count = since + 1, gap - 1, count + 1
            idle_before.append(count)
            since += cell_format.cell_groups
        cells = [(key[0], cell_words(cell_format, *key)) for _, key in segment]
        model_lanes, model_clock = link.serialize(cell_format.group_stream(cells, idle_before=idle_before))
        span = model_lanes.shape[1]
        check(len(segment) > 20, "too few cells before the first reset to compare with the model")
        check(np.array_equal(lanes[:, lock:lock + span], model_lanes),
              "lanes differ from the model's stream before the first reset")
        check(np.array_equal(clock[lock:lock + span], model_clock), "forwarded clock differs from the model")

    lost_proc = sum(len(owner.get(i, [])) for i, (kind, _) in enumerate(resets) if kind == "proc")
    print(f"cells completed {len(expected)}, received {len(received)}, missing {len(missing)} "
          f"({lost_proc} at proc resets, uncounted by design)")
    print(f"cnt_sent {[int(x) for x in sent]}, drops per reset "
          + ", ".join(f"{kind}:{int(d[DROP_LINK])}/{int(d[CUT])}/{int(d[DROP_SECTOR:DROP_SECTOR + 3].sum())}"
                      for (kind, _), d in zip(resets, delta)) + " (link/cut/sector)")
    print(f"worst cell latency {latency:.2f} us over {len(quiet)} cells away from resets")
    # A reset may cut the idle words that follow a cell's CRC word, never
    # those of a cell it does not reach.
    for cell in parsed["cells"]:
        cut = any(cell["bit"] <= bit < cell["bit"] + cell_bits for _, bit in resets)
        check(cell["idle"] or cut, f"cell at bit {cell['bit']} without its idle words and no reset in it")
    print(f"crc errors {parsed['crc_errors']}, idle errors {parsed['idle_errors']}, "
          f"unknown groups {parsed['unknown_groups']}, "
          f"locks {len(parsed['locks'])}, resets {len(resets)}")
    if failures:
        for text in failures[:20]:
            print("FAIL:", text)
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    if len(sys.argv) not in (2, 3) or sys.argv[2:] not in ([], ["0"], ["1"]):
        raise SystemExit("usage: check.py OUT_DIR [CELL_FORMAT]")
    sys.exit(main(sys.argv[1], CellFormat(int(sys.argv[2]) if len(sys.argv) == 3 else 0)))
