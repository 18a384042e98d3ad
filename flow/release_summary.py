"""Release timing verdict: the committed seed and at least one of the others must pass."""
import argparse
import subprocess
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--committed", required=True)
    parser.add_argument("runs", nargs="+")
    args = parser.parse_args()

    results = {}
    for run in map(Path, args.runs):
        seed = run.name.removeprefix("s")
        check = subprocess.run([sys.executable, "flow/pnr_report.py", "--verdict", str(run)],
                               capture_output=True, text=True)
        print(check.stdout, end="")
        print(check.stderr, end="", file=sys.stderr)
        if check.returncode == 2:
            sys.exit(f"seed {seed}: report could not be read")
        results[seed] = check.returncode == 0

    others = [s for s in results if s != args.committed]
    if args.committed not in results or len(others) < 3:
        sys.exit(f"need the committed seed and three others, got {sorted(results)}")
    print("seed verdicts: " + ", ".join(f"{s} {'PASS' if ok else 'FAIL'}" for s, ok in sorted(results.items())))
    if not results[args.committed] or not any(results[s] for s in others):
        print("RELEASE TIMING: FAIL")
        sys.exit(1)
    print("RELEASE TIMING: PASS")


if __name__ == "__main__":
    main()
