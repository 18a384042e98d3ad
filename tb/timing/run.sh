#!/bin/sh
# Timing unit against its model, bit for bit.
set -e
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=$ROOT/build/timing/tb
mkdir -p "$OUT"
cd "$ROOT"
. tb/hazards.sh

verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --top-module tb_timing \
  -Mdir "$OUT/obj" -o tb_timing \
  rtl/darter_pkg.sv rtl/timing_sincos.sv rtl/dsp_mult.sv rtl/timing_cmul.sv rtl/timing_cordic.sv rtl/timing.sv rtl/rw_check.sv \
  tb/timing/tb_timing.sv > "$OUT/build.log" 2>&1 || { cat "$OUT/build.log"; exit 1; }

status=0
for run in "1 60" "2 100" "3 35" "4 80" "5 70" "6 100" "7 45" "8 65" "9 90" "10 75" "11 55"; do
  set -- $run
  CASE=$OUT/seed$1
  mkdir -p "$CASE"
  rm -f "$CASE/actual.txt" "$CASE/relock_actual.txt"
  python3 tb/timing/bench.py gen "$CASE" "$1" || { echo "FAIL seed $1: stimulus"; status=1; continue; }
  timeout 600 "$OUT/obj/tb_timing" +dir="$CASE" +rate="$2" +verilator+seed+"$1" || { echo "FAIL seed $1: simulation"; status=1; continue; }
  python3 tb/timing/bench.py check "$CASE" || status=1
done

# planted line collisions and takes two cycles apart, each of which must trip its own assertion
verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --top-module tb_timing_hazards \
  -Mdir "$OUT/obj_hazards" -o tb_timing_hazards \
  rtl/darter_pkg.sv rtl/timing_sincos.sv rtl/dsp_mult.sv rtl/timing_cmul.sv rtl/timing_cordic.sv rtl/timing.sv rtl/rw_check.sv \
  tb/timing/tb_timing_hazards.sv > "$OUT/build_hazards.log" 2>&1 || { cat "$OUT/build_hazards.log"; exit 1; }
planted_hazards "$OUT/hazard" accepted "$OUT/obj_hazards/tb_timing_hazards" <<'EOF' || status=1
sample|sample line word .* read and written on one cycle
product|product line word .* read and written on one cycle
early|ts_\* changed in the cycle ts_valid marks
EOF
exit $status
