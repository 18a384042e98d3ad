#!/bin/sh
# Estimator synthesis and out-of-context place and route at 150 MHz, whole and
# with a registered stand-in for the core.
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${BUILD:-$root/build/estimator}/synth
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

# own logic, the core replaced by tb/estimator/core_stub.sv
own="rtl/darter_pkg.sv rtl/est_prbs.sv rtl/est_bias_rom.sv rtl/est_capture.sv rtl/est_frame.sv \
  rtl/est_smooth.sv rtl/dsp_mult.sv rtl/estimator.sv tb/estimator/core_stub.sv"
yosys -q -l "$out/own_yosys.log" -p "read_slang $own --top estimator; \
  synth_ecp5 -top estimator -json $out/own.json; tee -o $out/own_stat.txt stat"
grep -E "LUT4|CCU2C|DP16KD|MULT18X18D|TRELLIS_FF|DPR16X4" "$out/own_stat.txt"

nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
  --json "$out/own.json" --freq 150 --seed 1 --log "$out/own_pnr.log" > /dev/null 2>&1 || true
grep -q "Max frequency for clock" "$out/own_pnr.log" || { echo "no timing report in own_pnr.log"; exit 1; }
grep "Max frequency for clock" "$out/own_pnr.log" | tail -1
