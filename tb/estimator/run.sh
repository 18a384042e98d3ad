#!/bin/sh
# Estimator testbench against the bit-exact model, both port orders.
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${BUILD:-$root/build/estimator}/tb
mkdir -p "$out"
cd "$root"
. tb/hazards.sh

# the offset table must match the model of the core in use
python3 -m model.estimator | cmp -s - rtl/est_bias_rom.sv \
  || { echo "rtl/est_bias_rom.sv is stale: python3 -m model.estimator > rtl/est_bias_rom.sv"; exit 1; }

verilator --binary --timing --assert -Wno-fatal -Wno-WIDTH -Wno-UNUSED -O2 \
  --top-module tb_estimator -Mdir "$out/obj" -o tb_estimator \
  -y rtl rtl/darter_pkg.sv rtl/estimator.sv tb/estimator/tb_estimator.sv > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }

# port order, grant delay, the symbol cut by a sector reset (-1 for none) and
# the channel level; 60000 drives the LS products and the H word into
# saturation
status=0
for mode in "0 0 -1 3000" "1 3000 -1 3000" "0 0 17 3000" "1 0 5 3000" "1 0 -1 60000" "0 0 -1 150"; do
  set -- $mode
  label="simultaneous=$1 grant=$2 reset_at=$3 level=$4"
  python3 tb/estimator/gen.py --out "$out" --seed "${SEED:-1}" --reset-at "$3" --level "$4"
  "$out/obj/tb_estimator" +dir="$out" +simultaneous="$1" +grant="$2" > "$out/sim.log" 2>&1 \
    || { tail "$out/sim.log"; status=1; continue; }
  grep -q "^errors 0$" "$out/sim.log" || { grep ERROR "$out/sim.log" | head; status=1; }
  grep "est_done" "$out/sim.log" | sort | uniq -c
  grep "cls at most" "$out/sim.log"
  python3 tb/estimator/compare.py "$out/expected.txt" "$out/actual.txt" "$label" || status=1
done
# pairs on consecutive cycles must trip the frame logic's assertion
verilator --binary --timing --assert -Wno-fatal -Wno-WIDTH -Wno-UNUSED \
  --top-module tb_frame_pairs -Mdir "$out/obj_pairs" -o tb_frame_pairs \
  rtl/darter_pkg.sv rtl/est_frame.sv tb/estimator/tb_frame_pairs.sv > "$out/build_pairs.log" 2>&1 \
  || { tail -30 "$out/build_pairs.log"; exit 1; }
if "$out/obj_pairs/tb_frame_pairs" > "$out/pairs.log" 2>&1; then
  echo "FAIL: pairs on consecutive cycles were not refused"; status=1
elif grep -q "pairs on consecutive cycles" "$out/pairs.log" && grep -q "spaced pairs accepted" "$out/pairs.log"; then
  echo "PASS: pairs on consecutive cycles refused by the assertion"
else
  tail "$out/pairs.log"; echo "FAIL: frame pairs bench ended without the assertion"; status=1
fi

# planted RAM hazards, each of which must trip its own assertion
verilator --binary --timing --assert -Wno-fatal -Wno-WIDTH -Wno-UNUSED \
  --top-module tb_est_hazards -Mdir "$out/obj_hazards" -o tb_est_hazards -y rtl \
  rtl/darter_pkg.sv rtl/est_capture.sv rtl/est_smooth.sv tb/estimator/tb_est_hazards.sv > "$out/build_hazards.log" 2>&1 \
  || { tail -30 "$out/build_hazards.log"; exit 1; }
planted_hazards "$out/hazard" accepted "$out/obj_hazards/tb_est_hazards" <<'EOF' || status=1
capture|LS bank .* read and written on one cycle
edge_gap|the inverse pass had a gap
edge|edge RAM word .* read and written on one cycle
window|window word .* read and written on one cycle
EOF
exit $status
