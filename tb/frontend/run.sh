#!/bin/sh
set -e
cd "$(dirname "$0")/../.."
out=build/frontend
mkdir -p $out

python3 -m pytest -q tests/model/test_converter.py tests/model/test_ddc.py

tb/frontend/run_fifo.sh
tb/frontend/run_ddc.sh

# CAPTURE CASES
tb/frontend/run_frontend.sh slow 12000 none 0 -GOFFSET_PPM=-100.0 -GWANDER_PPM=0.0
tb/frontend/run_frontend.sh fast 12000 none 0 -GOFFSET_PPM=100.0 -GWANDER_PPM=0.0
tb/frontend/run_frontend.sh drop 20000 dco 12000 -GDROP_WORD=12000 -GOFFSET_PPM=60.0 -GWANDER_PPM=40.0
tb/frontend/run_frontend.sh drop_mid 12000 dco 7000 -GDROP_WORD=7000 -GDROP_ROW=4 \
  -GOFFSET_PPM=-40.0 -GWANDER_PPM=60.0 -GWANDER_US=11.0
tb/frontend/run_frontend.sh extra 12000 dco 6000 -GEXTRA_WORD=6000
tb/frontend/run_frontend.sh gear_reset 12000 reset 5000 -GGEAR_RESET_WORD=5000
tb/frontend/run_frontend.sh word_reset 12000 reset 5000 -GWORD_RESET_WORD=5000

# PLANTED FAULTS, each must fail
sed 's/\.third(third), \.arm(aligned)/.third(third), .arm(1'"'"'b0)/' rtl/capture.sv >$out/fault_monitor.sv
grep -q "arm(1'b0)" $out/fault_monitor.sv
sed 's/18'"'"'sd5850/18'"'"'sd5851/' rtl/ddc.sv >$out/fault_ddc.sv
grep -q "sd5851" $out/fault_ddc.sv
sed 's/assign mixed = phase\[1\] ? -13'"'"'(in_sample) : 13'"'"'(in_sample);/assign mixed = phase[1] ^ phase[0] ? -13'"'"'(in_sample) : 13'"'"'(in_sample);/' \
  rtl/ddc.sv >$out/fault_mixer.sv
grep -q "phase\[1\] ^ phase\[0\]" $out/fault_mixer.sv

if CAPTURE_RTL=$out/fault_monitor.sv tb/frontend/run_frontend.sh fault_monitor 12000 dco 6000 -GDROP_WORD=6000 \
    >$out/fault_monitor.log 2>&1; then
  echo "FAIL: capture with the slip monitor disarmed passed"; exit 1
fi
echo "planted fault caught, slip monitor disarmed: $(grep -m1 FAIL $out/fault_monitor.log)"
if DDC_RTL=$out/fault_ddc.sv tb/frontend/run_ddc.sh >$out/fault_ddc.log 2>&1; then
  echo "FAIL: decimator with a wrong coefficient passed"; exit 1
fi
echo "planted fault caught, coefficient off by one: $(grep -m1 FAIL $out/fault_ddc.log)"
if DDC_RTL=$out/fault_mixer.sv tb/frontend/run_ddc.sh >$out/fault_mixer.log 2>&1; then
  echo "FAIL: decimator with a conjugated mixer passed"; exit 1
fi
echo "planted fault caught, conjugated mixer: $(grep -m1 FAIL $out/fault_mixer.log)"

# LANE SKEW CASES
tb/frontend/run_lanes.sh

echo "PASS tb/frontend/run.sh"
