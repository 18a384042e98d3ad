#!/bin/sh
# Out-of-context synthesis and placement of one timing unit.
set -e
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=$ROOT/build/timing/synth
FREQ=${FREQ:-150}
SEEDS=${SEEDS:-1 2 3}
mkdir -p "$OUT"
cd "$ROOT"

yosys -q -l "$OUT/yosys.log" -p "read_slang rtl/darter_pkg.sv rtl/timing_sincos.sv rtl/dsp_mult.sv rtl/timing_cmul.sv rtl/timing_cordic.sv rtl/timing.sv --top timing; synth_ecp5 -top timing -json $OUT/timing.json; tee -q -o $OUT/stat.txt stat"
grep -E "LUT4|TRELLIS_FF|CCU2C|DP16KD|MULT18X18D|PFUMX|L6MUX21" "$OUT/stat.txt"

status=0
for seed in $SEEDS; do
  nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --json "$OUT/timing.json" \
    --freq "$FREQ" --seed "$seed" > "$OUT/nextpnr_seed$seed.log" 2>&1 || status=1
  fmax=$(grep "Max frequency for clock" "$OUT/nextpnr_seed$seed.log" | tail -1)
  [ -n "$fmax" ] || { echo "seed $seed: no timing report"; status=1; continue; }
  echo "seed $seed: $fmax"
done
grep -E "TRELLIS_COMB|TRELLIS_FF" "$OUT/nextpnr_seed1.log" | head -2
exit $status
