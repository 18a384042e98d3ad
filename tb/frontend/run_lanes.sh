#!/bin/sh
# usage: run_lanes.sh [name:plusargs ...], for example skew_a:+lag1=3+lag2=-2+lag3=1
set -e
cd "$(dirname "$0")/../.."
out=build/frontend/tb_lanes
words=3000
mkdir -p $out
python3 tb/frontend/check_frontend.py write $out $words
verilator --binary --timing --timescale 1ps/1fs -Wno-fatal -Mdir $out/obj --top-module tb_lanes \
  -GDATA_FILE="\"$out/rows.hex\"" -GPATTERN_FILE="\"$out/pattern.hex\"" -GWORDS=$words \
  rtl/darter_pkg.sv rtl/reset_sync.sv rtl/cdc_sync.sv rtl/cdc_fifo.sv rtl/capture_lane.sv rtl/capture_monitor.sv \
  ${CAPTURE_RTL:-rtl/capture.sv} sim/prims/ECLKSYNCB.v sim/prims/CLKDIVF.v sim/prims/IDDRX2F.v \
  tb/frontend/tb_lanes.sv >$out/build.log 2>&1 || { cat $out/build.log; exit 1; }

# CHECKER
# A capture with one lane taken from the next sample must be refused.
if python3 tb/frontend/check_lanes.py mixed $words 2 >$out/mixed.log; then
  cat $out/mixed.log
  echo "FAIL: check_lanes.py passed a lane taken from the next sample"
  exit 1
fi
echo "checker refuses lane 2 taken from the next sample: $(grep -m1 FAIL $out/mixed.log)"

# SKEW CASES
# Skews against lane 0 of -3 to +2 bits, a lane late by three bits reading -3,
# and every lane equal at two common delays.
[ $# -gt 0 ] || set -- skew_a:+lag1=3+lag2=-2+lag3=1 skew_b:+lag1=-1+lag2=2+base=4 \
  equal:+base=0 equal_late:+base=5
status=0
for entry in "$@"; do
  name=${entry%%:*}
  args=$(echo "${entry#*:}" | sed 's/+/ +/g')
  mkdir -p $out/$name
  echo "== $name ($args)"
  if ! timeout 300 $out/obj/Vtb_lanes +cap=$out/$name/cap.txt $args >$out/$name/sim.log 2>&1; then
    tail -5 $out/$name/sim.log; echo "FAIL: $name: simulation"; status=1; continue
  fi
  grep -v '^-' $out/$name/sim.log
  grep -q "^tb_lanes: .* 0 failed$" $out/$name/sim.log || status=1
  python3 tb/frontend/check_lanes.py check $words $out/$name || status=1
done
[ $status -eq 0 ] && echo "PASS tb/frontend/run_lanes.sh" || echo "FAIL tb/frontend/run_lanes.sh"
exit $status
