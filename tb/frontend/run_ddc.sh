#!/bin/sh
set -e
cd "$(dirname "$0")/../.."
out=build/frontend/tb_ddc
mkdir -p $out
python3 tb/frontend/check_ddc.py write $out/in.hex -
verilator --binary --timing -Wno-fatal -Mdir $out/obj --top-module tb_ddc \
  -GIN_FILE="\"$out/in.hex\"" -GOUT_FILE="\"$out/out.txt\"" \
  rtl/dsp_mult.sv ${DDC_RTL:-rtl/ddc.sv} tb/frontend/tb_ddc.sv >$out/build.log 2>&1 || { cat $out/build.log; exit 1; }
for gaps in 0 25 70; do
  $out/obj/Vtb_ddc +gaps=$gaps >$out/sim_$gaps.log
  python3 tb/frontend/check_ddc.py check $out/in.hex $out/out.txt
done
