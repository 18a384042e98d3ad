#!/usr/bin/env bash
set -euo pipefail
out=$1
top=$2
grade=$3
shift 3

# The ECP5 primitive models are read as black boxes, so synth_ecp5 maps
# them to the device cells of the same name.
prims=$(ls sim/prims/*.v | tr "\n" " ")
blackboxes=$(for f in $prims; do printf -- "--blackboxed-module %s " "$(basename "$f" .v)"; done)

# The map_ffs and map_luts steps of synth_ecp5 are replaced by
# flow/ff_map.ys and flow/lut_map.ys, which maps LUTs up to five inputs.
mkdir -p "$out"
yosys -q -l "$out/synth.log" -p "
read_slang $prims $* --top $top -G GRADE=$grade $blackboxes
synth_ecp5 -top $top -run :map_ffs
script flow/ff_map.ys
script flow/lut_map.ys
synth_ecp5 -top $top -run map_cells: -json $out/$top.raw.json
tee -q -o $out/stat.txt stat
"

# The carry chains' ends are rewritten so that nextpnr adds no feed cells.
python3 flow/chain_ends.py "$out/$top.raw.json" "$out/$top.json" --top "$top" --report "$out/chains.txt"
python3 flow/unit_utilization.py "$out/$top.json" > "$out/units.txt"
