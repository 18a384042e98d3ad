#!/usr/bin/env bash
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$(realpath -m "${1:-$root/build/tb/unit_tracker}")
mkdir -p "$out"
for tool in verilator python3; do
  command -v "$tool" > /dev/null || { echo "FAIL: $tool not found"; exit 1; }
done

# NOISE = 0 in $out, NOISE = 1 in $out/noise
for noise in 0 1; do
  dir=$out
  [ $noise = 0 ] || dir=$out/noise
  mkdir -p "$dir"
  verilator --binary --timing --assert -O2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_tracker -GNOISE=$noise \
    -Mdir "$dir/obj" -o tb_tracker \
    -y "$root/sim/prims" -y "$root/sim/gate" "$root/rtl/darter_pkg.sv" "$root/rtl/trk_tables.sv" "$root/rtl/dsp_mult.sv" \
    $(ls "$root"/rtl/trk_*.sv | grep -v trk_tables.sv) "$root/rtl/tracker.sv" "$root/tb/unit_tracker/tb_tracker.sv" \
    > "$dir/build.log" 2>&1 || { tail -30 "$dir/build.log"; echo "FAIL: build with NOISE = $noise"; exit 1; }

  options=()
  [ $noise = 0 ] || options=(--noise)
  python3 "$root/tb/unit_tracker/gen.py" "$dir/case" "${options[@]}" || { echo "FAIL: unit_tracker stimulus"; exit 1; }
done

run() {  # folder, then bench options
  local dir=$1
  shift
  set +e
  timeout 600 "$dir/obj/tb_tracker" "$@" > "$dir/run.log" 2>&1
  code=$?
  set -e
  summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$dir/run.log" | tail -1 || true)
  [ $code -eq 0 ] && [ -n "$summary" ] && [[ "$summary" =~ \ 0\ failed$ ]] && ! grep -q "%Error" "$dir/run.log"
}

for dir in "$out" "$out/noise"; do
  if run "$dir" $(cat "$dir/case/bench.args"); then
    cp "$dir/run.log" "$dir/sim.log"
    grep -E "^(PASS|FAIL)|^[0-9]+ passed" "$dir/sim.log"
  else
    cp "$dir/run.log" "$dir/sim.log"
    grep -v "^PASS" "$dir/sim.log" | head -30
    echo "FAIL: unit_tracker ($dir)"
    exit 1
  fi
done

# the bench must refuse a response that differs in one value, and with
# NOISE = 1 one that differs in a noise word (word 3,022 is the noise
# word of quad 268 of symbol 1)
python3 - "$out/case" 3000 "$out/noise/case" 3022 <<'PY'
import sys
for folder, index in ((sys.argv[1], int(sys.argv[2])), (sys.argv[3], int(sys.argv[4]))):
    lines = open(folder + "/expected.hex").read().split()
    lines[index] = f"{int(lines[index], 16) ^ 1:012x}"
    open(folder + "/bad_expected.hex", "w").write("\n".join(lines) + "\n")
PY
for dir in "$out" "$out/noise"; do
  if run "$dir" $(sed "s#+expected=[^ ]*#+expected=$dir/case/bad_expected.hex#" "$dir/case/bench.args"); then
    echo "FAIL: unit_tracker accepted a corrupted value ($dir)"
    exit 1
  fi
done
echo "PASS: unit_tracker with NOISE = 0 and 1 (a corrupted value and a corrupted noise word were refused)"
