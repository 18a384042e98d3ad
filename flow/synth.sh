#!/usr/bin/env bash
set -euo pipefail
out=$1
top=$2
shift 2

# The ECP5 primitive models are read as black boxes, so synth_ecp5 maps
# them to the device cells of the same name.
prims=$(ls sim/prims/*.v | tr "\n" " ")
blackboxes=$(for f in $prims; do printf -- "--blackboxed-module %s " "$(basename "$f" .v)"; done)

# LUTs are mapped up to five inputs (LUT4 pairs with a PFUMX). A six- or
# seven-input LUT takes the L6MUX21 of a whole logic tile, and at this fill
# the placer's legalizer finds such a tile only far from the rest of the
# path, so the map_luts step of synth_ecp5 runs here with a 4:5 library.
mkdir -p "$out"
yosys -q -l "$out/synth.log" -p "
read_slang $prims $* --top $top $blackboxes
synth_ecp5 -top $top -run :map_luts
check -latchonly -assert
techmap -map +/lattice/latches_map.v
abc9 -W 300 -lut 4:5
clean
synth_ecp5 -top $top -run map_cells: -json $out/$top.raw.json
tee -q -o $out/stat.txt stat
"

# The carry chains' ends are rewritten so that nextpnr adds no feed cells.
python3 flow/chain_ends.py "$out/$top.raw.json" "$out/$top.json" --top "$top" --report "$out/chains.txt"
python3 flow/unit_utilization.py "$out/$top.json" > "$out/units.txt"
