#!/usr/bin/env bash
set -uo pipefail
out=$1
freq=${FREQ:-150}
mkdir -p "$out"

packages=$(grep -l "^package" rtl/*.sv | tr "\n" " ")
rtl="$packages $(grep -L "^package" rtl/*.sv | tr "\n" " ")"
prims=$(ls sim/prims/*.v | tr "\n" " ")
blackboxes=$(for f in $prims; do printf -- "--blackboxed-module %s " "$(basename "$f" .v)"; done)

run_unit() {
  unit=$1
  dir=$out/$unit
  mkdir -p "$dir"
  yosys -q -l "$dir/synth.log" -p "
read_slang $prims $rtl --top $unit $blackboxes
synth_ecp5 -top $unit -json $dir/$unit.json
tee -q -o $dir/stat.txt stat
" || { echo "$unit synthesis failed" > "$dir/summary"; return; }
  nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --json "$dir/$unit.json" \
    --freq "$freq" --seed 1 --placer static -q -l "$dir/pnr.log"
  python3 flow/unit_summary.py "$unit" "$dir" > "$dir/summary"
}

for unit in ddc timing fft_engine estimator tracker host_top reset_ctrl; do
  run_unit "$unit" &
  while [ "$(jobs -r | wc -l)" -ge "${JOBS:-4}" ]; do sleep 5; done
done
wait

printf "%-12s %8s %8s %8s %6s %7s %s\n" unit LUT4 CCU2C FF EBR MULT18 "Fmax MHz by clock"
status=0
for unit in ddc timing fft_engine estimator tracker host_top reset_ctrl; do
  cat "$out/$unit/summary" || status=1
  grep -q "failed\|missing" "$out/$unit/summary" && status=1
done
exit $status
