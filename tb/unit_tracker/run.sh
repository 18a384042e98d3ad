#!/usr/bin/env bash
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$(realpath -m "${1:-$root/build/tb/unit_tracker}")
mkdir -p "$out"
for tool in verilator python3; do
  command -v "$tool" > /dev/null || { echo "FAIL: $tool not found"; exit 1; }
done

verilator --binary --timing --assert -O2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_tracker \
  -Mdir "$out/obj" -o tb_tracker \
  -y "$root/sim/prims" -y "$root/sim/gate" "$root/rtl/darter_pkg.sv" "$root/rtl/trk_tables.sv" "$root/rtl/dsp_mult.sv" \
  $(ls "$root"/rtl/trk_*.sv | grep -v trk_tables.sv) "$root/rtl/tracker.sv" "$root/tb/unit_tracker/tb_tracker.sv" \
  > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; echo "FAIL: build"; exit 1; }

python3 "$root/tb/unit_tracker/gen.py" "$out/case" || { echo "FAIL: unit_tracker stimulus"; exit 1; }

run() {
  set +e
  timeout 600 "$out/obj/tb_tracker" "$@" > "$out/run.log" 2>&1
  code=$?
  set -e
  summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$out/run.log" | tail -1 || true)
  [ $code -eq 0 ] && [ -n "$summary" ] && [[ "$summary" =~ \ 0\ failed$ ]] && ! grep -q "%Error" "$out/run.log"
}

if run $(cat "$out/case/bench.args"); then
  cp "$out/run.log" "$out/sim.log"
  grep -E "^(PASS|FAIL)|^[0-9]+ passed" "$out/sim.log"
else
  cp "$out/run.log" "$out/sim.log"
  grep -v "^PASS" "$out/sim.log" | head -30
  echo "FAIL: unit_tracker"
  exit 1
fi

# the bench must refuse a response that differs in one value
python3 - "$out/case" <<'PY'
import sys
lines = open(sys.argv[1] + "/expected.hex").read().split()
lines[3000] = f"{int(lines[3000], 16) ^ 1:012x}"
open(sys.argv[1] + "/bad_expected.hex", "w").write("\n".join(lines) + "\n")
PY
if run $(sed "s#+expected=[^ ]*#+expected=$out/case/bad_expected.hex#" "$out/case/bench.args"); then
  echo "FAIL: unit_tracker accepted a corrupted value"
  exit 1
fi
echo "PASS: unit_tracker (a corrupted value was refused)"
