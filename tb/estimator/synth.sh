#!/bin/sh
# Estimator synthesis and out-of-context place and route at 150 MHz.
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$root/build/estimator/synth
mkdir -p "$out"
cd "$root"

sources="-y rtl rtl/darter_pkg.sv rtl/estimator.sv"

yosys -q -l "$out/yosys.log" -p "read_slang $sources --top estimator; \
  synth_ecp5 -top estimator -json $out/estimator.json; tee -o $out/stat.txt stat"
grep -E "LUT4|CCU2C|DP16KD|MULT18X18D|TRELLIS_FF|DPR16X4" "$out/stat.txt"

nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
  --json "$out/estimator.json" --freq 150 --seed 1 --log "$out/pnr.log" > /dev/null 2>&1 || true
grep -q "Max frequency for clock" "$out/pnr.log" || { echo "no timing report in pnr.log"; exit 1; }
grep "Max frequency for clock" "$out/pnr.log" | tail -1
