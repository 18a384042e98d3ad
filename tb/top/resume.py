"""Expected link output of a sector that restarts, from the pairs its timing unit took."""
import argparse
import bisect
import json
import re
import sys
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model import air, chain, link, tracker  # noqa: E402
from tb.link.cells import pack_noise  # noqa: E402

SYMBOL_US = air.NSYM / air.BASEBAND_RATE * 1e6
NQUAD = air.NDATA // 4
BOUND_FRAMES = 2
LATENCY_PAIRS = 4 * air.NSYM

# A sector soft reset keeps the sector's complete cells and the framer still
# sends them, so they can arrive after the release. The window is the framer's
# latency budget (specification, Output link framer, Sizes and latency). A
# proc reset clears the cells, so nothing arrives after it.
DRAIN_US = 10.0

RULES = f"""
Every `reset` line of taken<k>.txt starts a segment, and the model chain runs
again from its reset state on the pairs of each segment alone. A symbol of
got<k>.txt belongs to the segment whose reset time is the latest at or before
its done time. A symbol done within {DRAIN_US:g} us after a reset can instead be
the next expected symbol of the segment before.

Every received symbol must have the header of the next expected symbol of
its segment, and every word it carries must equal the model's word bit for
bit. A symbol may lack words only if it is the last one received in a
segment that a later reset ends, and only if it is done no later than
{DRAIN_US:g} us after that reset.

The model sees exactly the pairs that were taken, so it predicts only
symbols whose samples were all taken. In the last segment every predicted
symbol must be received whole, in order, with nothing extra, so the bench
must run for at least the latency limit (four symbol periods) after its
input ends. In an earlier segment the received symbols must be the first
ones predicted. The rest are lost to the reset, which is allowed only for a
symbol whose last sample lies within {LATENCY_PAIRS:,} pairs (the latency limit) of
the segment's last pair, because any earlier symbol must have left the link
before the reset.

The resume time runs from the last clock_start or dco_start event of the
sector, the return of its clock, to the first symbol of the last segment
done after it. Without one it runs from the last reset_end or
sector_release event of the sector or the last proc reset_end, and without
those from the last lane_errors or dco_skip event of the sector. A lane slip
that no later event follows is not detected by the capture, so no resume is
due after it, and the sector's output is checked only against the model. It must not
exceed two frames of N + 2 symbol periods, with N the sector's n.
"""

EVENT_NAMES = {"clock_stop", "clock_start", "dco_stop", "dco_start", "dco_skip", "lane_errors",
               "lane_slip", "domain_reset", "reset_end", "sector_reset", "sector_release",
               "link_disable", "link_enable"}
CLOCK_RETURN = {"clock_start", "dco_start"}
OUTAGE_END = {"reset_end", "sector_release"}
NO_OUTAGE = {"lane_errors", "dco_skip", "lane_slip"}
NO_RESUME = {"lane_slip"}
PAIRED = [("clock_stop", "clock_start"), ("dco_stop", "dco_start"), ("sector_reset", "sector_release")]

HEX12 = re.compile(r"[0-9a-fA-F]{12}")
HEX8 = re.compile(r"[0-9a-fA-F]{8}")


class InputError(Exception):
    pass


def us(ps):
    return ps / 1e6


# INPUTS
def read_case(folder):
    path = folder / "case.json"
    try:
        case = json.loads(path.read_text())
        return [{"n": int(s["n"]), "modulation": s["modulation"]} for s in case["sectors"]]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise InputError(f"{path}: {error}") from None


def signed12(values):
    values = values & 0xFFF
    return np.where(values >= 2048, values - 4096, values)


def read_taken(path):
    """[(reset_ps, pairs (n, 2) complex)] of a taken file."""
    starts, groups = [], []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) == 2 and fields[0] == "reset" and fields[1].isdigit():
            if starts and int(fields[1]) < starts[-1]:
                raise InputError(f"{path.name} line {number}: reset time goes back")
            starts.append(int(fields[1]))
            groups.append([])
        elif len(fields) == 1 and HEX12.fullmatch(fields[0]):
            if not starts:
                raise InputError(f"{path.name} line {number}: pair before the first reset line")
            groups[-1].append(int(fields[0], 16))
        else:
            raise InputError(f"{path.name} line {number}: cannot parse {line[:40]!r}")
    if not starts:
        raise InputError(f"{path.name}: no reset line")
    segments = []
    for start, values in zip(starts, groups):
        v = np.array(values, dtype=np.int64)
        parts = [signed12(v >> shift) for shift in (36, 24, 12, 0)]
        segments.append((start, np.stack([parts[0] + 1j * parts[1], parts[2] + 1j * parts[3]], axis=-1)))
    return segments


def read_got(path, noise=False):
    """[{done, header, words}] of a got file, with -1 for a word not received.
    With noise, the 336 noise words of format 1 cells follow the bin words."""
    symbols = []
    width = air.NDATA + (NQUAD if noise else 0)
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        where = f"{path.name} line {number}"
        if len(fields) != 3 + width:
            raise InputError(f"{where}: {len(fields)} fields, expected {3 + width}")
        if not fields[0].isdigit() or not HEX8.fullmatch(fields[1]) or not fields[2].isdigit():
            raise InputError(f"{where}: cannot parse {' '.join(fields[:3])!r}")
        words = np.full(width, -1, dtype=np.int64)
        for n, field in enumerate(fields[3:]):
            if HEX12.fullmatch(field):
                words[n] = int(field, 16)
            elif field != "-":
                raise InputError(f"{where}: word {n} is {field[:20]!r}")
        count = int(np.count_nonzero(words[:air.NDATA] >= 0))
        if count != int(fields[2]):
            raise InputError(f"{where}: {count} words present, the line says {fields[2]}")
        if noise and 4 * int(np.count_nonzero(words[air.NDATA:] >= 0)) != count:
            raise InputError(f"{where}: noise words present for other than the bins present")
        done = int(fields[0])
        if symbols and done < symbols[-1]["done"]:
            raise InputError(f"{where}: done time goes back")
        symbols.append({"done": done, "header": int(fields[1], 16), "words": words, "count": count})
    return symbols


def read_events(path):
    events = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if (len(fields) < 4 or fields[0] != "EVENT" or not fields[1].isdigit()
                or fields[2] not in EVENT_NAMES or fields[3] not in ("-", "0", "1", "2")):
            raise InputError(f"{path.name} line {number}: cannot parse {line[:60]!r}")
        events.append({"ps": int(fields[1]), "name": fields[2],
                       "sector": None if fields[3] == "-" else int(fields[3]), "detail": fields[4:]})
    return events


# MODEL
def predict(sector, settings, pairs, noise=False):
    """[{header, words, end}] that the model chain equalizes from pairs, with
    the noise words after the bin words when noise is set."""
    options = {"tracker_options": {"noise": True}} if noise else {}
    receiver = chain.SectorChain(sector, settings["n"], settings["modulation"], fixed=True, **options)
    receiver.run_baseband(pairs)
    if receiver.standins:
        raise InputError(f"no bit-exact model of {', '.join(receiver.standins)}")
    fields = receiver.noise if noise else [None] * len(receiver.codes)
    if len(fields) != len(receiver.codes):
        raise InputError(f"the model gave {len(fields)} noise fields for {len(receiver.codes)} symbols")
    return [{"header": int(header) & 0xFFFFFFFF,
             "words": np.array(link.symbol_words(values)
                               + ([] if field is None else [pack_noise(field[4 * q:4 * q + 4]) for q in range(NQUAD)]),
                               dtype=np.int64),
             "end": end}
            for (header, values), end, field in zip(receiver.codes, receiver.ends, fields)]


# MATCHING
def assign(segments, expected, received):
    resets = [start for start, _ in segments]
    drain = DRAIN_US * 1e6
    assigned = [[] for _ in segments]
    early = []
    lowest = 0
    for symbol in received:
        natural = bisect.bisect_right(resets, symbol["done"]) - 1
        if natural < 0:
            early.append(symbol)
            continue
        target = natural
        for s in range(lowest, natural):
            following = len(assigned[s])
            if following >= len(expected[s]) or expected[s][following]["header"] != symbol["header"]:
                continue
            if symbol["done"] <= resets[s + 1] + drain:
                target = s
                break
            symbol["note"] = f"it is the next symbol of segment {s} but done after the drain window"
        assigned[target].append(symbol)
        lowest = target
    return assigned, early


def check_segment(s, segments, expected, received):
    """Problems of one segment, and its counts."""
    last = s == len(segments) - 1
    pairs = len(segments[s][1])
    problems = []
    exact = incomplete = 0
    for j, symbol in enumerate(received):
        name = f"symbol {j} ({symbol['header']:08x}, done {us(symbol['done']):.1f} us)"
        if j >= len(expected):
            problems.append(f"{name} is extra, the model gives {len(expected)}")
            continue
        if symbol["header"] != expected[j]["header"]:
            note = f" ({symbol['note']})" if "note" in symbol else ""
            problems.append(f"{name} has the wrong header, expected {expected[j]['header']:08x}{note}")
            continue
        present = symbol["words"] >= 0
        wrong = np.flatnonzero(present & (symbol["words"] != expected[j]["words"]))
        if len(wrong):
            n = wrong[0]
            place = f"word {n}" if n < air.NDATA else f"noise word {n - air.NDATA}"
            problems.append(f"{name}: {len(wrong)} words differ, first {place} "
                            f"{symbol['words'][n]:012x} against {expected[j]['words'][n]:012x}")
            continue
        if symbol["count"] == air.NDATA:
            exact += 1
            continue
        window = not last and symbol["done"] <= segments[s + 1][0] + DRAIN_US * 1e6
        if last or j != len(received) - 1 or not window:
            problems.append(f"{name} has {symbol['count']} of {air.NDATA} words, outside the drain window "
                            f"at the end of a segment")
            continue
        incomplete += 1

    lost = expected[len(received):]
    for j, symbol in enumerate(lost, len(received)):
        place = "last sample unknown" if symbol["end"] is None else f"last sample at pair {symbol['end']}"
        name = f"symbol {j} ({symbol['header']:08x}, {place} of {pairs})"
        if last:
            problems.append(f"{name} not received")
        elif symbol["end"] is None or symbol["end"] < pairs - LATENCY_PAIRS:
            problems.append(f"{name} not received, and it ends more than {LATENCY_PAIRS} pairs before the reset")
    return problems, exact, incomplete, len(lost)


# CHECKS
def check_resume(sector, n, events, received):
    for stop, start in PAIRED:
        mine = [e for e in events if e["sector"] == sector and e["name"] in (stop, start)]
        if mine and mine[-1]["name"] == stop:
            return False, f"sector {sector}: {stop} at {us(mine[-1]['ps']):.1f} us is never followed by {start}"

    ends = [e for e in events if e["sector"] == sector and e["name"] in CLOCK_RETURN]
    if not ends:
        ends = [e for e in events if (e["sector"] == sector and e["name"] in OUTAGE_END)
                or (e["name"] == "reset_end" and e["detail"][:1] == ["proc"])]
    if not ends:
        ends = [e for e in events if e["sector"] == sector and e["name"] in NO_OUTAGE]
    if not ends:
        return False, f"sector {sector}: no event in events.txt ends an outage of the sector"
    event = max(ends, key=lambda e: e["ps"])
    label = event["name"] + (f" {event['detail'][0]}" if event["name"] == "reset_end" and event["detail"] else "")
    if event["name"] in NO_RESUME:
        return True, (f"sector {sector}: {label} at {us(event['ps']):.1f} us is not detected by the capture, "
                      f"so no resume is due until a retraining")
    after = [symbol for symbol in received if symbol["done"] > event["ps"]]
    if not after:
        return False, f"sector {sector}: no symbol of the last segment after {label} at {us(event['ps']):.1f} us"
    resume = us(after[0]["done"] - event["ps"])
    frames = resume / ((n + 2) * SYMBOL_US)
    verdict = frames <= BOUND_FRAMES
    return verdict, (f"sector {sector} resumed {resume:.1f} us ({frames:.2f} frames) after {label}, "
                     f"bound {BOUND_FRAMES} frames")


def check_sector(folder, sector, settings, noise=False):
    """(passed, message) of every check of one sector."""
    results = []
    try:
        segments = read_taken(folder / f"taken{sector}.txt")
        received = read_got(folder / f"got{sector}.txt", noise)
        events = read_events(folder / "events.txt")
        expected = [predict(sector, settings, pairs, noise) for _, pairs in segments]
    except (OSError, InputError) as error:
        return [(False, f"sector {sector}: {error}")]

    others = [symbol for symbol in received if (symbol["header"] >> 30) & 3 != sector]
    if others:
        results.append((False, f"sector {sector}: {len(others)} received symbols carry another sector's header"))

    assigned, early = assign(segments, expected, received)
    if early:
        results.append((False, f"sector {sector}: {len(early)} symbols done before the first reset line"))

    for s, (start, pairs) in enumerate(segments):
        problems, exact, incomplete, lost = check_segment(s, segments, expected[s], assigned[s])
        name = f"sector {sector} segment {s} from {us(start):.1f} us, {len(pairs)} pairs"
        counts = (f"{exact} of {len(expected[s])} expected symbols bit-exact, "
                  f"{incomplete} incomplete, {lost} lost, {len(assigned[s])} received")
        if problems:
            shown = "; ".join(problems[:4]) + (f"; {len(problems) - 4} more" if len(problems) > 4 else "")
            results.append((False, f"{name}: {counts}: {shown}"))
        else:
            results.append((True, f"{name}: {counts}"))

    results.append(check_resume(sector, settings["n"], events, assigned[-1]))
    return results


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__, epilog=RULES,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("folder", help="case folder of tb/top/run.sh")
    parser.add_argument("--sector", type=int, action="append", required=True, choices=range(3))
    parser.add_argument("--noise", action="store_true", help="format 1 cells, noise words compared as well")
    args = parser.parse_args(argv)
    folder = Path(args.folder)

    results = []
    try:
        sectors = read_case(folder)
    except InputError as error:
        results.append((False, str(error)))
    else:
        if args.noise and not hasattr(tracker, "NOISE_FOLD"):
            results.append((False, "the tracker model has no fold rule, so the noise field cannot be compared"))
            args.sector = []
        for sector in args.sector:
            if sector < len(sectors):
                results += check_sector(folder, sector, sectors[sector], args.noise)
            else:
                results.append((False, f"sector {sector}: not in case.json"))

    for passed, message in results:
        print(("PASS: " if passed else "FAIL: ") + message)
    failed = sum(not passed for passed, _ in results)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 0 if results and failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
