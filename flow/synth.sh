#!/usr/bin/env bash
set -euo pipefail
out=$1
top=$2
shift 2

mkdir -p "$out"
yosys -q -l "$out/synth.log" -p "
read_slang --top $top $*
synth_ecp5 -top $top -json $out/$top.json
tee -q -o $out/stat.txt stat
"
python3 flow/unit_utilization.py "$out/$top.json" > "$out/units.txt"
