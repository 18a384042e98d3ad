import argparse
import sys
from collections import namedtuple

KINDS = ("t1", "t2", "data")
Symbol = namedtuple("Symbol", "seq n kind cut lock")
Barrier = namedtuple("Barrier", "index reason pulse")


def read_air(path):
    symbols = []
    with open(path) as f:
        for number, line in enumerate(f, 1):
            fields = line.split()
            if len(fields) != 5 or fields[2] not in KINDS:
                raise SystemExit("unparsed line %d in %s: %s" % (number, path, line.strip()))
            symbols.append(Symbol(int(fields[0]), int(fields[1]), fields[2], fields[3] == "1", int(fields[4])))
    if not symbols:
        raise SystemExit("no symbols in %s" % path)
    return symbols


def read_events(path):
    """sync and cls events in their order, H words skipped."""
    with open(path) as f:
        lines = f.read().split("\n")
    events = []
    i = 0
    while i < len(lines):
        fields = lines[i].split()
        i += 1
        if not fields:
            continue
        if fields[0] == "h":
            i += 1536
        elif fields[0] == "sync" and len(fields) == 3:
            events.append(("sync", int(fields[1])))
        elif fields[0] == "cls" and len(fields) == 4:
            events.append(("cls", int(fields[1]), fields[2] == "1", int(fields[3], 16)))
        else:
            raise SystemExit("unparsed line %d in %s: %s" % (i, path, lines[i - 1].strip()))
    return events


def barriers(symbols):
    """Symbols that no frame found before them may classify, with the symbol whose bins carried the relock."""
    found = [Barrier(0, "the start of the run", None)]
    pending = None
    for i, symbol in enumerate(symbols):
        if symbol.lock >= 0:
            pending = (symbol.lock, i)
        if symbol.cut:
            pending = None
            found.append(Barrier(i + 1, "the sector reset in count %d" % symbol.seq, None))
        elif pending is not None and (symbol.seq - pending[0]) & 0xFF < 128:
            found.append(Barrier(i, "the relock for count %d" % pending[0], pending[1]))
            pending = None
    return found


# FABRICATED OUTPUTS
# Each plant edits the bench output around the first relock, so that one
# rule check must refuse it.
def plant(name, events, symbols, ends):
    index_of = {symbol.seq: i for i, symbol in enumerate(symbols)}
    relock = next((end for end in ends if end.pulse is not None), None)
    if relock is None:
        raise SystemExit("plant %s needs a relock in the stimulus" % name)
    found = [index_of[event[1]] for event in events if event[0] == "sync"]

    if name == "stale":
        old = max((t for t in found if t < relock.index), default=None)
        if old is None:
            raise SystemExit("plant stale needs a pair found before the relock")
        header = (1 << 30) | ((relock.index - old) << 22)
        return [("cls", event[1], True, header) if event[0] == "cls" and index_of[event[1]] == relock.index
                else event for event in events]
    if name == "missed":
        first = min((t for t in found if t >= relock.index), default=None)
        if first is None:
            raise SystemExit("plant missed needs a pair found after the relock")
        return [event for event in events if not (event[0] == "sync" and index_of[event[1]] == first)]
    if name == "dropped":
        return [("cls", event[1], False, 0) if event[0] == "cls" and relock.pulse <= index_of[event[1]] < relock.index
                else event for event in events]
    raise SystemExit("unknown plant %s" % name)


def check(symbols, events, ends):
    failures = []
    index_of = {}
    for i, symbol in enumerate(symbols):
        if symbol.seq in index_of:
            raise SystemExit("count %d appears twice in the stimulus" % symbol.seq)
        index_of[symbol.seq] = i
    starts = {end.index: end for end in ends}

    def pair(t):
        return (t + 1 < len(symbols) and symbols[t].kind == "t1" and symbols[t + 1].kind == "t2"
                and not symbols[t].cut and not symbols[t + 1].cut and t + 1 not in starts)

    def ended(t, i):
        return [end for end in ends if t + 1 < end.index <= i]

    # events by symbol
    classified = {}
    found = set()
    for event in events:
        i = index_of.get(event[1])
        if i is None:
            failures.append("%s for count %d, which the stimulus never sent" % (event[0], event[1]))
        elif event[0] == "sync":
            if not pair(i):
                failures.append("sync for count %d, which is no complete pair on air" % event[1])
            found.add(i)
        elif i in classified:
            failures.append("count %d classified twice" % event[1])
        else:
            classified[i] = event[2:]
    for i, symbol in enumerate(symbols):
        if not symbol.cut and i not in classified:
            failures.append("count %d was never classified" % symbol.seq)

    # data only from a pair found since the last relock or reset
    for i, (data, header) in sorted(classified.items()):
        if not data:
            continue
        symbol = symbols[i]
        index = (header >> 22) & 63
        t = i - index
        if symbol.kind != "data":
            failures.append("count %d, %s on air, classified as data" % (symbol.seq, symbol.kind))
        elif t < 0 or t not in found or not 2 <= index <= symbol.n + 1:
            failures.append("count %d classified as data at index %d without a pair found that far back"
                            % (symbol.seq, index))
        elif ended(t, i):
            end = ended(t, i)[0]
            failures.append("count %d, at or after %s, classified by the frame of T1 %d found before it"
                            % (symbol.seq, end.reason, symbols[t].seq))

    # the first complete pair after every relock and reset is found
    for end in ends:
        t = next((t for t in range(end.index, len(symbols)) if pair(t)), None)
        if t is None:
            failures.append("no complete pair on air after %s, so the resume is not shown" % end.reason)
        elif t not in found:
            failures.append("the first complete pair after %s (T1 %d) was not found"
                            % (end.reason, symbols[t].seq))

    # a frame keeps its data symbols until a relock or reset ends it
    for t in sorted(found):
        for index in range(2, symbols[t].n + 2):
            i = t + index
            if i >= len(symbols) or symbols[i].kind != "data" or symbols[i].cut or ended(t, i):
                break
            data, header = classified.get(i, (False, 0))
            if not data or (header >> 22) & 63 != index:
                failures.append("count %d, data at index %d of the frame of T1 %d that nothing ended, "
                                "was not classified as such" % (symbols[i].seq, index, symbols[t].seq))
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("air")
    parser.add_argument("actual")
    parser.add_argument("label")
    parser.add_argument("--plant", choices=("stale", "missed", "dropped"))
    args = parser.parse_args()

    symbols = read_air(args.air)
    events = read_events(args.actual)
    ends = barriers(symbols)
    if args.plant:
        events = plant(args.plant, events, symbols, ends)
    failures = check(symbols, events, ends)
    for failure in failures[:10]:
        print("FAIL %s: %s" % (args.label, failure))
    relocks = sum(end.pulse is not None for end in ends)
    print("%s %s: frame rule over %d symbols, %d relock and %d reset boundaries"
          % ("FAIL" if failures else "PASS", args.label, len(symbols), relocks, len(ends) - 1 - relocks))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
