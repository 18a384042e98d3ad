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

# one stimulus through the bench: FOLDER LABEL SIMULTANEOUS GRANT, then the
# options of gen.py
bench_case() {
  folder=$1 label=$2 simultaneous=$3 grant=$4 result=0
  shift 4
  mkdir -p "$folder"
  python3 tb/estimator/gen.py --out "$folder" --seed "${SEED:-1}" "$@" || return 1
  "$out/obj/tb_estimator" +dir="$folder" +simultaneous="$simultaneous" +grant="$grant" \
    < /dev/null > "$folder/sim.log" 2>&1 || { tail "$folder/sim.log"; return 1; }
  grep -q "^errors 0$" "$folder/sim.log" || { grep ERROR "$folder/sim.log" | head; result=1; }
  grep "est_done" "$folder/sim.log" | sort | uniq -c
  grep "cls at most" "$folder/sim.log"
  python3 tb/estimator/compare.py "$folder/expected.txt" "$folder/actual.txt" "$label" || result=1
  python3 tb/estimator/frame_check.py "$folder/air.txt" "$folder/actual.txt" "$label" || result=1
  return $result
}

# port order, grant delay, the symbol cut by a sector reset (-1 for none) and
# the channel level; 60000 drives the LS products and the H word into
# saturation
status=0
for mode in "0 0 -1 3000" "1 3000 -1 3000" "0 0 17 3000" "1 0 5 3000" "1 0 -1 60000" "0 0 -1 150"; do
  set -- $mode
  bench_case "$out" "simultaneous=$1 grant=$2 reset_at=$3 level=$4" "$1" "$2" --reset-at "$3" --level "$4" \
    || status=1
done

# RELOCK
# Name, port order and the relock, skip and reset options of gen.py. Frame 0
# has T1 at symbol 4 and data at 6 to 8, and the next pairs start at 9 and 19.
#  mid_frame  symbol 6 is still in the transforms, 7 is data by the old count
#  first_t1   two symbols are skipped, so T1 and T2 on air follow the lock at 7
#  pending    a later relock replaces a pending one, first with an earlier
#             count (7 for 8), then with a later one (23 for 21)
#  reset      the relock is pending for symbol 10 when a reset cuts symbol 8
while read -r name simultaneous options; do
  [ -n "$name" ] || continue
  bench_case "$out/relock_$name" "relock $name" "$simultaneous" 0 $options || status=1
done <<'EOF'
mid_frame 0 --relock 6:1
first_t1  1 --relock 6:1 --skip 6:2
pending   0 --relock 5:3 --relock 6:1 --relock 20:1 --relock 21:2
reset     1 --relock 8:2 --reset-at 8
EOF

# fabricated outputs of the mid-frame case, each refused by one rule check
while IFS='|' read -r plant message; do
  log=$out/relock_plant_$plant.log
  if python3 tb/estimator/frame_check.py --plant "$plant" "$out/relock_mid_frame/air.txt" \
      "$out/relock_mid_frame/actual.txt" "planted $plant" < /dev/null > "$log" 2>&1; then
    echo "FAIL: planted $plant output passed the frame rule check"; status=1
  elif grep -q -- "$message" "$log"; then
    echo "PASS: planted $plant output refused ($(grep -m1 -- "$message" "$log"))"
  else
    tail -5 "$log"; echo "FAIL: planted $plant output refused for another reason"; status=1
  fi
done <<'EOF'
stale|classified by the frame of T1 .* found before it
missed|the first complete pair after the relock .* was not found
dropped|that nothing ended, was not classified
EOF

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
