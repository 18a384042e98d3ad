"""Line coverage per RTL file from verilator_coverage --annotate output."""
import re
import sys
from pathlib import Path

POINT = re.compile(r"^([ %+-])(\d{6})")


def main(annotated, rtl, threshold):
    rows = []
    total_points = total_hit = 0
    for source in sorted(Path(rtl).glob("*.sv")):
        path = Path(annotated) / source.name
        if not path.exists():
            rows.append((source.name, 0, 0))
            continue
        points = hit = 0
        for line in path.read_text(errors="replace").splitlines():
            match = POINT.match(line)
            if match:
                points += 1
                if match.group(1) != "%" and int(match.group(2)) > 0:
                    hit += 1
        rows.append((source.name, points, hit))
        total_points += points
        total_hit += hit
    if total_points == 0:
        print("FAIL: no coverage points found")
        return 1
    print(f"{'file':<24} {'lines':>6} {'hit':>6} {'%':>6}")
    for name, points, hit in rows:
        share = f"{100.0 * hit / points:6.1f}" if points else "  none"
        print(f"{name:<24} {points:>6} {hit:>6} {share}")
    percent = 100.0 * total_hit / total_points
    print(f"{'total':<24} {total_points:>6} {total_hit:>6} {percent:6.1f}")
    if percent < float(threshold):
        print(f"FAIL: line coverage {percent:.1f}% below {threshold}%")
        return 1
    print(f"PASS: line coverage {percent:.1f}% (threshold {threshold}%)")
    return 0


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:4]))
