#!/bin/sh
# usage: run_frontend.sh name words kind event_word [verilator options]
# kind: none, dco (lost or extra DCO cycle) or reset (one domain reset alone)
set -e
cd "$(dirname "$0")/../.."
name=$1 words=$2 kind=$3 event=$4
shift 4
out=build/frontend/tb_frontend/$name
mkdir -p $out
python3 tb/frontend/check_frontend.py write $out $words
verilator --binary --timing --timescale 1ps/1fs -Wno-fatal -Mdir $out/obj --top-module tb_frontend \
  -GDATA_FILE="\"$out/rows.hex\"" -GPATTERN_FILE="\"$out/pattern.hex\"" \
  -GCAP_FILE="\"$out/cap.txt\"" -GDDC_FILE="\"$out/ddc.txt\"" \
  -GWORDS=$words "$@" \
  rtl/darter_pkg.sv rtl/reset_sync.sv rtl/cdc_sync.sv rtl/cdc_fifo.sv rtl/capture_lane.sv rtl/capture_monitor.sv \
  ${CAPTURE_RTL:-rtl/capture.sv} rtl/dsp_mult.sv ${DDC_RTL:-rtl/ddc.sv} \
  sim/prims/ECLKSYNCB.v sim/prims/CLKDIVF.v sim/prims/IDDRX2F.v tb/frontend/tb_frontend.sv \
  >$out/build.log 2>&1 || { cat $out/build.log; exit 1; }
$out/obj/Vtb_frontend | tee $out/sim.log | grep -v '^-'
python3 tb/frontend/check_frontend.py check $out $words $kind $event
