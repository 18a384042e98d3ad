#!/bin/sh
set -eu
cd "$(dirname "$0")/../.."
out=${1:-build/tracker/synth}
mkdir -p "$out"

yosys -q -l "$out/yosys.log" -p "
  read_slang rtl/darter_pkg.sv rtl/trk_tables.sv rtl/trk_math.sv rtl/dsp_mult.sv rtl/trk_mult.sv rtl/trk_cmul.sv rtl/trk_cordic.sv \
    rtl/trk_delay.sv rtl/trk_inverse_lane.sv rtl/trk_noise.sv rtl/trk_datapath.sv rtl/tracker.sv --top tracker -DSYNTHESIS
  synth_ecp5 -top tracker -json $out/tracker.json
  tee -o $out/stat.txt stat
"

nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --json "$out/tracker.json" \
  --freq 150 --seed 1 --report "$out/report.json" > "$out/nextpnr.log" 2>&1

grep -E "LUT4|TRELLIS_FF|DP16KD|PDPW16KD|MULT18X18D|TRELLIS_DPR16X4|CCU2C" "$out/stat.txt" | sort | uniq
grep -E "Max frequency for clock" "$out/nextpnr.log" | tail -1
