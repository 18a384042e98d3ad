"""Summary and verdict of one nextpnr-ecp5 run from its log and JSON report."""
import argparse
import json
import re
import sys
from pathlib import Path

FMAX = re.compile(r"Max frequency for clock\s+'([^']+)': ([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)")
XDELAY = re.compile(r"Max delay (\S+ \S+|<async>)\s+-> (\S+ \S+|<async>)\s*: ([\d.]+) ns")
HOLD = re.compile(r"(\d+) Hold/min time violations")
PATH_REPORT = "Critical path report for"


def fail(message):
    print(f"pnr_report: {message}", file=sys.stderr)
    sys.exit(2)


def after_routing(lines):
    """Lines after the router finished, which hold the post-route analysis."""
    done = [i for i, line in enumerate(lines) if "Routing complete" in line]
    if not done:
        fail("the log does not show routing finishing")
    block = lines[done[-1]:]
    if not any(PATH_REPORT in line for line in block):
        fail("no critical path report after routing")
    return block


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run")
    parser.add_argument("--verdict", action="store_true", help="exit 1 unless every clock and hold check passes")
    parser.add_argument("--packed", action="store_true", help="exit 1 unless the bitstream packed")
    args = parser.parse_args()
    run = Path(args.run)

    for name in ("pnr.log", "nextpnr.status"):
        if not (run / name).exists():
            fail(f"{run / name} is missing")
    status = int((run / "nextpnr.status").read_text())
    lines = (run / "pnr.log").read_text(errors="replace").splitlines()
    if status != 0 and not any("Max frequency" in l for l in lines):
        tail = "\n".join(lines[-15:])
        fail(f"nextpnr exited {status} before timing analysis:\n{tail}")
    block = after_routing(lines)
    clocks = {}
    for line in block:
        match = FMAX.search(line)
        if match:
            clocks[match.group(1)] = (float(match.group(2)), float(match.group(4)), match.group(3))
    if not clocks:
        fail("no Fmax lines after routing")
    crossings = [(m.group(1), m.group(2), float(m.group(3))) for m in map(XDELAY.search, block) if m]
    holds = [int(m.group(1)) for m in map(HOLD.search, block) if m]
    hold_count = holds[-1] if holds else 0

    report = {}
    if (run / "report.json").exists():
        report = json.loads((run / "report.json").read_text())
    utilization = report.get("utilization", {})
    if not utilization:
        fail("report.json has no utilization section")

    packed = (run / "ecppack.status").exists() and (run / "ecppack.status").read_text().strip() == "0"
    seconds = (run / "seconds").read_text().strip() if (run / "seconds").exists() else "?"

    print(f"run {run.name}: nextpnr exit {status}, {seconds} s, bitstream {'packed' if packed else 'NOT packed'}")
    print("clock                                    Fmax MHz  target MHz  verdict")
    for name, (fmax, target, verdict) in sorted(clocks.items()):
        print(f"{name:40s} {fmax:9.2f} {target:11.2f}  {verdict}")
    print(f"hold violations after routing: {hold_count}"
          + ("" if holds else " (nextpnr prints the count only when it is not zero)"))
    print("crossing                                              routed max delay ns")
    for start, end, delay in crossings:
        print(f"{start:24s} -> {end:24s} {delay:8.2f}")
    print("resource        used  available")
    for kind in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "ALU54B", "EHXPLLL",
                 "ECLKSYNCB", "CLKDIVF", "DCCA", "IOLOGIC", "SIOLOGIC", "TRELLIS_IO", "DDRDLL", "DLLDELD"):
        if kind in utilization:
            entry = utilization[kind]
            print(f"{kind:14s} {entry['used']:6d} {entry['available']:10d}")

    failed = [n for n, (_, _, v) in clocks.items() if v != "PASS"]
    if args.verdict:
        if status != 0 or failed or hold_count or not packed:
            print(f"VERDICT: FAIL (exit {status}, failing clocks {failed}, hold {hold_count}, packed {packed})")
            sys.exit(1)
        print("VERDICT: PASS")
    if args.packed and not packed:
        print("VERDICT: bitstream did not pack")
        sys.exit(1)


if __name__ == "__main__":
    main()
