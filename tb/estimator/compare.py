import sys


def parse(path):
    events = {"sync": [], "cls": [], "h": []}
    with open(path) as f:
        lines = f.read().split("\n")
    i = 0
    while i < len(lines):
        line = lines[i].strip()
        i += 1
        if not line:
            continue
        kind = line.split()[0]
        if kind == "h":
            events["h"].append(lines[i:i + 1536])
            i += 1536
        elif kind in ("sync", "cls"):
            events[kind].append(line)
        else:
            raise SystemExit("unparsed line %d in %s: %s" % (i, path, line))
    return events


expected = parse(sys.argv[1])
actual = parse(sys.argv[2])
label = sys.argv[3] if len(sys.argv) > 3 else ""
failed = False
for kind in ("sync", "cls", "h"):
    e, a = expected[kind], actual[kind]
    if len(e) != len(a):
        print("FAIL %s: %d %s events expected, %d seen" % (label, len(e), kind, len(a)))
        failed = True
    for k, (x, y) in enumerate(zip(e, a)):
        if x != y:
            if kind == "h":
                bad = [u for u in range(1536) if x[u].lower() != y[u].lower()]
                print("FAIL %s: H %d differs on %d bins, first u=%d: %s vs %s"
                      % (label, k, len(bad), bad[0], x[bad[0]], y[bad[0]]))
            else:
                print("FAIL %s: %s event %d: expected '%s', seen '%s'" % (label, kind, k, x, y))
            failed = True
            break
if not expected["h"] or not expected["cls"]:
    print("FAIL %s: no events expected, the stimulus is broken" % label)
    failed = True
print("%s %s: %d sync, %d cls, %d H" % ("FAIL" if failed else "PASS", label,
                                         len(actual["sync"]), len(actual["cls"]), len(actual["h"])))
sys.exit(1 if failed else 0)
