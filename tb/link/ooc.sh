#!/usr/bin/env bash
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
out=build/link
mkdir -p $out
srcs="rtl/darter_pkg.sv rtl/cdc_sync.sv rtl/reset_sync.sv rtl/cdc_fifo.sv rtl/link_crc.sv"
srcs="$srcs rtl/link_front.sv rtl/link_back.sv rtl/link_core.sv rtl/link.sv sim/prims/ODDRX2F.v"

# SYNTHESIS
yosys -q -l $out/synth.log -p "read_slang $srcs --top link --blackboxed-module ODDRX2F;
  synth_ecp5 -top link -json $out/link.json; tee -q -o $out/stat.txt stat"

# The ODDRX2F cells need pads, so place and route runs on link_core.
yosys -q -l $out/synth_core.log -p "read_slang $srcs --top link_core;
  synth_ecp5 -top link_core -json $out/link_core.json"

# PLACE AND ROUTE
status=0
for seed in 1 2 3; do
  nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --json $out/link_core.json \
    --pre-pack tb/link/clocks.py --seed $seed -l $out/pnr_$seed.log > /dev/null 2>&1 || status=1
  grep "Max frequency" $out/pnr_$seed.log | tail -2 || status=1
done
grep -E "LUT4|TRELLIS_FF|CCU2C|DPR16X4|DP16KD|MULT18" $out/stat.txt
exit $status
