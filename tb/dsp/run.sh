#!/usr/bin/env bash
# Usage: tb/dsp/run.sh [OUT_DIR]
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
out=$(realpath -m "${1:-$root/build/tb/dsp}")
mkdir -p "$out"

for tool in yosys iverilog vvp; do
  command -v "$tool" > /dev/null || { echo "FAIL: $tool not found"; exit 1; }
done

# PARAMETER SETS
# name A_WIDTH B_WIDTH P_WIDTH REGISTER_A REGISTER_B REGISTER_P, one per use in rtl/
sets=(
  "smooth    18 18 36 1 1 1"
  "product16 16 18 34 0 0 1"
  "product17 17 18 34 0 0 1"
  "product18 18 18 36 0 0 1"
  "derotate  17 13 29 1 1 1"
  "correlate 11 10 20 1 1 1"
  "ddc       16 18 34 1 1 1"
)

status=0
for set in "${sets[@]}"; do
  read -r name a_width b_width p_width register_a register_b register_p <<< "$set"
  dir=$out/$name
  mkdir -p "$dir"
  params="-G A_WIDTH=$a_width -G B_WIDTH=$b_width -G P_WIDTH=$p_width"
  params="$params -G REGISTER_A=$register_a -G REGISTER_B=$register_b -G REGISTER_P=$register_p"

  # SYNTHESIS
  yosys -q -l "$dir/synth.log" -p "
    read_slang $root/rtl/dsp_mult.sv --top dsp_mult $params
    synth_ecp5 -top dsp_mult
    rename dsp_mult dsp_mult_gate
    tee -q -o $dir/stat.txt stat
    write_verilog -noattr $dir/dsp_mult_gate.v
  " > /dev/null 2>&1 || { tail -5 "$dir/synth.log"; echo "FAIL: $name: synthesis"; status=1; continue; }

  # Every register must be inside the multiplier.
  cells=$(grep -E "^\s+[0-9]+\s+[A-Z][A-Z0-9_]+$" "$dir/stat.txt" | awk '{ printf "%s %s ", $2, $1 }')
  [ "$cells" = "MULT18X18D 1 " ] || { echo "FAIL: $name: netlist holds $cells"; status=1; continue; }

  # SIMULATION
  iverilog -g2012 -s tb_dsp -o "$dir/sim.vvp" \
    -P tb_dsp.A_WIDTH="$a_width" -P tb_dsp.B_WIDTH="$b_width" -P tb_dsp.P_WIDTH="$p_width" \
    -P tb_dsp.REGISTER_A="$register_a" -P tb_dsp.REGISTER_B="$register_b" -P tb_dsp.REGISTER_P="$register_p" \
    "$root/tb/dsp/tb_dsp.sv" "$root/rtl/dsp_mult.sv" "$dir/dsp_mult_gate.v" "$root/sim/gate/MULT18X18D.v" \
    > "$dir/build.log" 2>&1 || { tail -10 "$dir/build.log"; echo "FAIL: $name: compile"; status=1; continue; }
  vvp -n "$dir/sim.vvp" +seed="${SEED:-1}" > "$dir/sim.log" 2>&1 || true
  grep -E "MISMATCH|ERROR|cycles compared" "$dir/sim.log" | head -12 | sed "s/^/$name: /" || true
  grep -qx "PASS" "$dir/sim.log" || { echo "FAIL: $name"; status=1; }
done

if [ $status -eq 0 ]; then
  echo "PASS: dsp_mult, ${#sets[@]} parameter sets match the MULT18X18D netlist"
else
  echo "FAIL: dsp_mult netlist differs from the behavioural model"
fi
exit $status
