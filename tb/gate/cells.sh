#!/usr/bin/env bash
# Usage: tb/gate/cells.sh [OUT_DIR [CELL ...]]
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$(realpath -m "${1:-$root/build/gatelevel/cells}")
shift || true
models=${GATE_MODELS:-$root/sim/gate}
designs=("$@")
[ ${#designs[@]} -gt 0 ] || designs=(cell_logic cell_carry cell_lutram cell_bram cell_rom cell_mult)
mkdir -p "$out"

for tool in yosys iverilog vvp; do
  command -v "$tool" > /dev/null || { echo "FAIL: $tool not found"; exit 1; }
done

# Each design must put these cells in its netlist, or its test proves nothing.
declare -A expect=(
  [cell_logic]="LUT4 PFUMX L6MUX21 TRELLIS_FF"
  [cell_carry]="CCU2C TRELLIS_FF"
  [cell_lutram]="TRELLIS_DPR16X4"
  [cell_bram]="DP16KD"
  [cell_rom]="DP16KD"
  [cell_mult]="MULT18X18D"
)

status=0
for design in "${designs[@]}"; do
  source_file="$root/tb/gate/cells/$design.sv"
  dir="$out/$design"
  mkdir -p "$dir"
  echo "== $design"
  [ -f "$source_file" ] || { echo "FAIL: $source_file not found"; status=1; continue; }

  # SYNTHESIS
  yosys -q -l "$dir/synth.log" -p "
    read_slang $source_file --top $design --unroll-limit 100000
    synth_ecp5 -top $design
    rename $design ${design}_gate
    tee -q -o $dir/stat.txt stat
    write_verilog -noattr $dir/${design}_gate.v
  " > /dev/null 2>&1 || { tail -5 "$dir/synth.log"; echo "FAIL: $design: synthesis"; status=1; continue; }

  missing=""
  for cell in ${expect[$design]:-}; do
    grep -qE "^\s+[0-9]+\s+$cell\$" "$dir/stat.txt" || missing="$missing $cell"
  done
  [ -z "$missing" ] || { echo "FAIL: $design: netlist has no$missing"; status=1; continue; }
  grep -E "^\s+[0-9]+\s+[A-Z][A-Z0-9_]+$" "$dir/stat.txt" | awk '{ printf "  %s %s", $2, $1 } END { print "" }'

  # SIMULATION
  iverilog -g2012 -s tb_cells -o "$dir/sim.vvp" -DCELL="$design" -DCELL_GATE="${design}_gate" \
    "$root/tb/gate/tb_cells.sv" "$source_file" "$dir/${design}_gate.v" "$models"/*.v \
    > "$dir/build.log" 2>&1 || { tail -10 "$dir/build.log"; echo "FAIL: $design: compile"; status=1; continue; }
  vvp -n "$dir/sim.vvp" +seed="${SEED:-1}" > "$dir/sim.log" 2>&1 || true
  grep -E "MISMATCH|ERROR|comparisons|never known" "$dir/sim.log" | head -12 || true
  if tail -3 "$dir/sim.log" | grep -qx "PASS"; then
    echo "PASS: $design"
  else
    echo "FAIL: $design"
    status=1
  fi
done
exit $status
