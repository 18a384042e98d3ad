#!/usr/bin/env bash
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
[ $# -ge 2 ] || { echo "usage: $0 OUT_DIR THRESHOLD_PERCENT [CASE ...]"; exit 2; }
out=$(realpath -m "$1")
threshold=$2
shift 2
cases=("$@")
[ ${#cases[@]} -gt 0 ] || cases=(short_qpsk)
command -v verilator_coverage > /dev/null || { echo "FAIL: verilator_coverage not found"; exit 1; }

# The bench verdict is reported but does not stop the coverage count.
TOP_OBJ=obj_cov TOP_VERILATOR_FLAGS="--coverage-line" bash "$root/tb/top/run.sh" "$out" "${cases[@]}" \
  || echo "note: the top-level bench failed in the coverage build"

data=()
for name in "${cases[@]}"; do
  [ -s "$out/$name/coverage.dat" ] || { echo "FAIL: no coverage data for $name"; exit 1; }
  data+=("$out/$name/coverage.dat")
done
verilator_coverage --write "$out/coverage.dat" "${data[@]}"
rm -rf "$out/annotated"
verilator_coverage --annotate "$out/annotated" --annotate-min 1 "$out/coverage.dat" > "$out/annotate.log"

python3 "$root/tb/top/coverage_report.py" "$out/annotated" "$root/rtl" "$threshold"
