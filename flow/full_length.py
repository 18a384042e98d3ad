import argparse
import re
import sys

SYMBOL_US = (2048 + 512) / 22.4     # one symbol with its quarter prefix at 22.4 MS/s
LATENCY_US = 457.0
ESTIMATE_US = 2 * SYMBOL_US
SYMBOL_GBPS = 1.69
LINK_GBPS = 2.69
# The link carries 1.69 Gb/s while data symbols arrive and nothing during the
# two training symbols, so a run of whole frames averages N / (N + 2) of it.
DATA_SYMBOLS = 46
SECTORS = 3
MIN_FRAMES = 2

RATE = re.compile(r"^RATE symbols=(\d+) bins=(\d+) first_us=([\d.]+) last_us=([\d.]+) gbps=([\d.]+)\s*$")
R9_LINK = re.compile(r"^(PASS|FAIL): R9: LINK_STATUS ([0-9a-fA-F]{8}) .*status ([0-9a-fA-F]{2})\s*$")
R9_SECTOR = re.compile(r"^(PASS|FAIL): R9 sector (\d): SECTOR_STATUS ([0-9a-fA-F]{8}), status ([0-9a-fA-F]{2})\s*$")
LATENCY = re.compile(r"^(PASS|FAIL): latency: .* worst ([\d.]+) us \(sector (\d) symbol (\d+)\) over (\d+) symbols, "
                     r"(\d+) not received \(limit ([\d.]+) us\)\s*$")
R1 = re.compile(r"^(PASS|FAIL): R1 sector (\d): .* worst ([\d.]+) us over (\d+) frames, (\d+) without W "
                r"\(limit ([\d.]+) us\)\s*$")
TOTAL = re.compile(r"^(\d+) passed, (\d+) failed\s*$")


def main():
    parser = argparse.ArgumentParser(description="Summary of the full-length run of the top-level bench.")
    parser.add_argument("log", help="sim.log of the case")
    parser.add_argument("--bench-status", type=int, required=True, help="exit status of tb/top/run.sh")
    parser.add_argument("--data-symbols", type=int, default=DATA_SYMBOLS, help="N of the case")
    args = parser.parse_args()
    floor = SYMBOL_GBPS * args.data_symbols / (args.data_symbols + 2)

    try:
        with open(args.log, errors="replace") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        print("full_length: cannot read %s: %s" % (args.log, error))
        print("FULL LENGTH: FAIL")
        return 1

    problems = []
    out = []

    def parsed(prefix, pattern, what):
        starts = [line for line in lines if re.match(prefix, line)]
        matches = [pattern.match(line) for line in starts]
        for line, match in zip(starts, matches):
            if not match:
                problems.append("unparsed %s line: %s" % (what, line.strip()))
        return [m for m in matches if m]

    # RATE
    rates = parsed(r"^RATE\b", RATE, "rate")
    if len(rates) != 1:
        problems.append("expected one RATE line, found %d" % len(rates))
    else:
        symbols, bins, first, last, gbps = rates[0].groups()
        first, last, gbps = float(first), float(last), float(gbps)
        ok = int(symbols) > 0 and last > first and floor <= gbps <= LINK_GBPS
        out.append("output rate %.3f Gb/s against %.2f Gb/s of symbols (%.3f Gb/s over frames of %d data and 2 "
                   "training symbols) on the link's %.2f Gb/s (%s symbols, %s bins, %.1f to %.1f us)%s"
                   % (gbps, SYMBOL_GBPS, floor, args.data_symbols, LINK_GBPS, symbols, bins, first, last,
                      "" if ok else " FAIL"))
        if not ok:
            problems.append("output rate %.3f Gb/s outside %.3f to %.2f" % (gbps, floor, LINK_GBPS))

    # CELLS DROPPED
    links = parsed(r"^(PASS|FAIL): R9: ", R9_LINK, "R9 link")
    sectors = parsed(r"^(PASS|FAIL): R9 sector ", R9_SECTOR, "R9 sector")
    if len(links) != 1 or sorted(int(m.group(2)) for m in sectors) != list(range(SECTORS)):
        problems.append("expected one R9 link line and one R9 line per sector, found %d and %d" %
                        (len(links), len(sectors)))
    else:
        link_drops = int(links[0].group(2), 16)
        sector_drops = [int(m.group(3), 16) & 0xFFFF for m in sectors]
        ok = all(m.group(1) == "PASS" for m in links + sectors) and link_drops == 0 and not any(sector_drops)
        out.append("cells dropped: LINK_STATUS %08x, sectors %s%s" %
                   (link_drops, " ".join("%04x" % d for d in sector_drops), "" if ok else " FAIL"))
        if not ok:
            problems.append("cells dropped (R9)")

    # LATENCY
    latencies = parsed(r"^(PASS|FAIL): latency: ", LATENCY, "latency")
    if len(latencies) != 1:
        problems.append("expected one latency line, found %d" % len(latencies))
    else:
        match = latencies[0]
        worst, missing = float(match.group(2)), int(match.group(6))
        ok = match.group(1) == "PASS" and worst <= LATENCY_US and missing == 0
        out.append("worst latency %.1f us against %.0f us (sector %s symbol %s), %s symbols, %d not received%s" %
                   (worst, LATENCY_US, match.group(3), match.group(4), match.group(5), missing, "" if ok else " FAIL"))
        if not ok:
            problems.append("latency")

    # TRAINING ESTIMATE AND FRAMES
    estimates = parsed(r"^(PASS|FAIL): R1 sector ", R1, "R1")
    if sorted(int(m.group(2)) for m in estimates) != list(range(SECTORS)):
        problems.append("expected one R1 line per sector, found %d" % len(estimates))
    else:
        for match in sorted(estimates, key=lambda m: m.group(2)):
            worst, frames, without = float(match.group(3)), int(match.group(4)), int(match.group(5))
            ok = match.group(1) == "PASS" and worst <= ESTIMATE_US and without == 0 and frames >= MIN_FRAMES
            out.append("sector %s: estimate in use %.1f us after T2 against %.1f us, %d frames, %d without W%s" %
                       (match.group(2), worst, ESTIMATE_US, frames, without, "" if ok else " FAIL"))
            if not ok:
                problems.append("sector %s: estimate or frames" % match.group(2))

    # BENCH
    totals = [m for m in map(TOTAL.match, lines) if m]
    if args.bench_status != 0:
        problems.append("tb/top/run.sh exited %d" % args.bench_status)
    if not totals or int(totals[-1].group(2)) != 0:
        problems.append("bench summary missing or with failed checks")
    else:
        out.append("bench: %s passed, %s failed" % totals[-1].groups())

    out += ["problem: " + p for p in problems]
    out.append("FULL LENGTH: " + ("FAIL" if problems else "PASS"))
    print("\n".join(out))
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
