#!/usr/bin/env bash
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$(realpath -m "${1:-$root/build/tb/unit_fft}")
mkdir -p "$out"
for tool in verilator python3; do
  command -v "$tool" > /dev/null || { echo "FAIL: $tool not found"; exit 1; }
done

verilator --binary --timing --assert -O2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_fft -Mdir "$out/obj" -o tb_fft \
  -y "$root/sim/prims" -y "$root/sim/gate" \
  "$root/rtl/darter_pkg.sv" "$root"/rtl/fft_*.sv "$root/rtl/dsp_mult.sv" "$root/rtl/rw_check.sv" "$root/tb/unit_fft/tb_fft.sv" \
  > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; echo "FAIL: build"; exit 1; }

python3 "$root/tb/unit_fft/gen.py" "$out/case" ${FFT_SYMBOLS:+--symbols $FFT_SYMBOLS}
set +e
timeout 600 "$out/obj/tb_fft" $(cat "$out/case/bench.args") > "$out/sim.log" 2>&1
code=$?
set -e
grep -E "^(PASS|FAIL)|^[0-9]+ passed" "$out/sim.log" || true
summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$out/sim.log" | tail -1 || true)
if [ $code -ne 0 ] || [ -z "$summary" ] || ! [[ "$summary" =~ \ 0\ failed$ ]]; then
  grep -v "^PASS" "$out/sim.log" | head -20
  echo "FAIL: unit_fft"
  exit 1
fi

# the bench must refuse a response that differs in one bin
python3 - "$out/case" <<'PY'
import sys
lines = open(sys.argv[1] + "/bins.hex").read().split()
lines[5000] = f"{int(lines[5000], 16) ^ 1:012x}"
open(sys.argv[1] + "/bad_bins.hex", "w").write("\n".join(lines) + "\n")
PY
timeout 600 "$out/obj/tb_fft" $(sed "s#+bins=[^ ]*#+bins=$out/case/bad_bins.hex#" "$out/case/bench.args") > "$out/bad.log" 2>&1 || true
grep -qE "^[0-9]+ passed, [1-9][0-9]* failed$" "$out/bad.log" \
  || { echo "FAIL: unit_fft accepted a corrupted bin"; exit 1; }
echo "PASS: unit_fft (a corrupted bin was refused)"
