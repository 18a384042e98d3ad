import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import pnr_report  # noqa: E402

PROC_CLOCK = "$glbnet$proc_clk"
PROC_LINE = re.compile(r'^\s*FREQUENCY\s+NET\s+"proc_clk"\s+([\d.]+)\s+MHz\s*;', re.M)


def proc_target(lpf):
    """The proc_clk frequency of an LPF, which must give it exactly once."""
    try:
        text = Path(lpf).read_text()
    except OSError as error:
        sys.exit("release_summary: cannot read %s: %s" % (lpf, error))
    found = PROC_LINE.findall(text)
    if len(found) != 1:
        sys.exit("release_summary: %s has %d proc_clk FREQUENCY lines, expected one" % (lpf, len(found)))
    return float(found[0])


def main():
    parser = argparse.ArgumentParser(description="Release verdict: the committed seed and one other must pass.")
    parser.add_argument("--grade", required=True, choices=["7", "8"])
    parser.add_argument("--lpf", required=True, help="LPF of the release, for the proc_clk target")
    parser.add_argument("--committed", required=True)
    parser.add_argument("--steps", help="folder of the release steps' stamps")
    parser.add_argument("--step", action="append", default=[], help="release step that must have passed")
    parser.add_argument("runs", nargs="+", help="place-and-route folders, named s<seed>")
    args = parser.parse_args()
    proc_mhz = proc_target(args.lpf)
    print("GRADE %s, proc_clk %g MHz (%s)" % (args.grade, proc_mhz, args.lpf))
    print()

    # STEPS
    failed_steps = []
    if args.step:
        if not args.steps:
            sys.exit("release_summary: --step needs --steps")
        folder = Path(args.steps)
        print("RELEASE STEPS")
        for step in args.step:
            passed = (folder / (step + ".pass")).exists()
            print("  %-16s %s" % (step, "PASS" if passed else "FAIL"))
            if not passed:
                failed_steps.append(step)
        print()

    # SEEDS
    results = {}
    unreadable = []
    print("PLACE AND ROUTE")
    for run in map(Path, args.runs):
        seed = run.name.removeprefix("s")
        try:
            result = pnr_report.read_run(run)
        except pnr_report.Unreadable as error:
            print("seed %s: UNREADABLE, %s" % (seed, error))
            unreadable.append(seed)
            results[seed] = False
            continue
        reasons = pnr_report.verdict(result)
        # A run at another proc_clk constraint belongs to the other grade.
        if result["routed"]:
            target = result["clocks"].get(PROC_CLOCK, {}).get("target")
            if target is None:
                reasons.append("no proc_clk in the timing report")
            elif abs(target - proc_mhz) > 0.05:
                reasons.append("proc_clk constrained at %.2f MHz, not %g MHz" % (target, proc_mhz))
        print("seed %s: %s" % (seed, "PASS" if not reasons else "FAIL (%s)" % "; ".join(reasons)))
        for line in pnr_report.describe(result):
            print("  " + line)
        results[seed] = not reasons

    others = [s for s in results if s != args.committed]
    print("seed verdicts: " + ", ".join("%s %s" % (s, "PASS" if ok else "FAIL") for s, ok in sorted(results.items())))
    problems = []
    if args.committed not in results or len(others) < 3:
        problems.append("need the committed seed and three others, got %s" % sorted(results))
    if unreadable:
        problems.append("seeds without a readable report: %s" % ", ".join(unreadable))
    if not results.get(args.committed):
        problems.append("committed seed %s fails" % args.committed)
    if not any(results[s] for s in others):
        problems.append("none of the other seeds passes")
    print("RELEASE TIMING: " + ("FAIL (%s)" % "; ".join(problems) if problems else "PASS"))
    if failed_steps:
        print("RELEASE: FAIL (steps not passed: %s)" % ", ".join(failed_steps))
    elif args.step:
        print("RELEASE: " + ("FAIL" if problems else "PASS"))
    return 1 if problems or failed_steps else 0


if __name__ == "__main__":
    sys.exit(main())
